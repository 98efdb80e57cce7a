Own checks and hand-off views on the release commit
====================================================

The release run r14 ran the sign-off command alone. This run adds, on a
clone of the release commit 3dbaa72 with ``build/`` linked to the build of
run r11 (the database that r14 judged) and an empty home, the project's own
checks and the hand-off views with their read-back:

.. code-block:: text

   make own-checks TOOL_THREADS=4 CHECK_THREADS=3 CHECK_NETLIST=build/flow/results/final.v \
     CHECK_DEF=build/flow/results/final.def CHECK_SPEF=build/flow/results/final.spef \
     CHECK_SIGNOFF_REPORT=<folder of run r14>/report.json
   make views check-views check-views-fail TOOL_THREADS=4 CHECK_THREADS=4

These are the arguments that ``make signoff`` passes to the own checks,
except that the idle power check reads its full-load figure from the report
of run r14. The own checks took 17 min 17 s and the views 11 min 6 s, side
by side. Both exited 0.

Own checks
----------

.. code-block:: text

   scan shift: PASS     16 chains of 597 to 598 flops, 9,566 scan flops on them,
                        at most 1,912 (20.0%) on one tck edge, 7,230 edges
   capture: PASS        2 core and 2 fabric pulses at 7 phases, no SRAM collision,
                        no unknown bit in 9,568 bits, the same response at every phase
   unknown outputs      0 of 1,366 control-output samples unknown after reset,
                        RTL and final netlist; scan_out 0 in functional mode
   slvt share: PASS     3,577 of 76,043 standard cells (4.7%), limit 35%
   idle power: PASS     0.750 mW idle against 28.085 mW at full load, 2.7%, limit 15%
   shift ir drop: PASS  VDD 0.74%, VSS 1.02% at 1.25 times 11.269 mW, limit 3%
   bist and tap: PASS   IDCODE 0x10A51001, bypass, all 8 SRAMs pass March C-
   outline: PASS        48.49% at the floorplan, die 166.212 x 138.510 um, aspect 1.2000
   own checks passed

Every figure equals the one in the record of run r11, which ran the same
checks on the same database from the commit 7583c85.

Hand-off views
--------------

The build of run r11 held views written by the view scripts of 7583c85. At
3dbaa72 ``make views`` wrote the abstract and the three mode SDCs again with
the current scripts. It did not write the timing models again, because
their script had not changed since the build was made; they are
byte-identical to the models that the current scripts write on the same
database in the main build (checked with ``sha256sum``).

.. code-block:: text

   netlist: 1053 ports, 79025 instances, 16 scan chains of 597 to 598 flops (0.17%)
   abstract: 166.212 by 138.510 um, 1053 signal pins, supply pins VDD, VSS
   abstract: pins by edge east M4 20, north M5 376, south M5 530, west M4 127
   abstract: 27 VDD straps on M9 running east-west, 1.5 um wide, at a pitch of 5 um from y = 2.255 um
   abstract: 27 VSS straps on M9 running east-west, 1.5 um wide, at a pitch of 5 um from y = 4.755 um
   gds: top shikra_iq, 166.212 by 138.510 um, 260 cells, 1053 port labels, empty masters: fakeregfile_32x46
   block func ss: core_clk insertion 294.55 to 405.13 ps, spread 110.58 ps
   block func ff: core_clk insertion 178.52 to 247.19 ps, spread 68.67 ps
   model ss input  setup  430 ports, model minus block from -11.41 ps (disp_ltag[16]) to +1.75 ps (disp_valid[3])
   model ss input  hold   427 ports, model minus block from -19.11 ps (disp_src_c[8]) to +1.01 ps (disp_payload[134])
   model ff input  hold   427 ports, model minus block from -10.20 ps (disp_src_c[8]) to +0.35 ps (scan_in[15])
   model ff input  setup  430 ports, model minus block from -5.75 ps (disp_ltag[16]) to +0.83 ps (disp_valid[3])
   model: at most 2.0 ps optimistic, at most 5% of the clock period pessimistic
   views: every view read back, and the model within its tolerance of the block
   FAIL model: ss: hold at lret_kind[0], block -313.91 ps, model -303.17 ps (+10.74, allowed -58.8 to +2.0)
   views_model: rejected as expected

The largest differences between model and block (+1.75 ps optimistic and
19.11 ps pessimistic at SS, +0.83 and 10.20 ps at FF) are those that the
integration notes give. The block's own slacks that the check prints come
from the open timer with the view SDCs and zero port budgets; the check
reports them and does not judge them, and they are not the sign-off figures.

Hold margins by path kind
-------------------------

``python3 scripts/hold_margins.py`` on the folder of run r14 reads the
sign-off command's per-endpoint timing of every mode and corner and prints
the worst hold slack of each kind of path:

.. code-block:: text

   worst port  +2.0 ps (shift, FF)
   worst d     +15.6 ps (func, FF)
   worst si    +9.1 ps (func, FF)
   worst sram  +31.7 ps (func, FF)

The script stops with an error on a missing mode or corner and on a slack it
cannot read (tried on a missing folder and on a line with a slack of
``abc``). The integration notes, section Hold margins, carry the table.

The view stage
--------------

The views were redone by the dates of their inputs. The Makefile now
redoes them when the content of the final database or of a script that
writes them changes, as it does for every layout stage. In the main build
the first ``make views`` under the new rule wrote every view again, and each
came out byte-identical to the one before; a second ``make views`` did
nothing, and after ``touch flow/views.tcl`` it still did nothing.

Not run here
------------

The equivalence proof of this database's netlist. CI proves the netlist
that it places itself: on a clean clone of bfadac8, whose design, flow and
constraints are those of 3dbaa72, the step passed (EQUIVALENT, 38 s). The
routed netlist is judged by the sign-off command's own equiv and rtl checks,
which passed in run r14.
