Run r30: the 1 GHz grade routed, closed and judged by sign-off
==============================================================

Run r28 left the grade's trial layout 88.2 ps short at global route. This
run fixed the grade's flow at the causes that runs r27 and r28 found, built
the grade to a routed and extracted ECO database with the same netlist and
floorplan as the trial, and ran the whole sign-off of
``signoff/shikra_iq_1ghz.toml`` on it. Every check that judges the design
passed. The run ended ``SIGNOFF FAIL`` only on ``record``, because
``runs/signoff.csv`` has no row for the grade until a run with ``--record``
writes one, so the grade is not yet signed off. The layout was built in
``build/1ghz`` at 8 threads with the flow of commit 49ece35, and a rebuild of
the ECO stage at that commit gave the netlist, placement and wiring digests
of the DEF that sign-off judged (``flow/grade_1ghz.digest``).

.. code-block:: text

   make eco-1ghz gds-1ghz TOOL_THREADS=8
   make signoff-1ghz-run GRADE_1GHZ_SIGNOFF_JOBS=11
   make timing-eco-1ghz timing-correlation-1ghz views-1ghz check-views-1ghz TOOL_THREADS=8
   make own-checks-1ghz TOOL_THREADS=8 CHECK_THREADS=3
   make bench-sizes BENCH_PERIODS="1.176 1.0"

Causes and fixes
----------------

Each fix is a switch of the grade's stages in ``mk/grade_1ghz.mk``. Release
1.2's stages run without them, and its rebuilt base kept the three recorded
digests with the changed scripts.

- **Repair against each mode's constraints.** ``flow/modes.tcl`` reads func,
  shift and capture as modes of their own (``FLOW_MODES``), with the scenes
  ``ss`` and ``ff`` for func and ``MODE_ss`` and ``MODE_ff`` for the others.
  The port budgets count from the register nearest the mean clock arrival,
  which the constraints measure over every scene in the session. Read
  together, the modes chose registers that the mode does not clock (TAP hold
  at -285.8 ps in capture on the trial's tree). Behind the clock tree each
  mode is therefore read in a session of its own and written out with its
  registers (``flow/mode_constraints.tcl``), and the stage reads the three
  written files. On the trial's tree database the multi-mode session then
  gave each mode's figures exactly (func setup -58.6 ps, shift hold +3.3 ps,
  capture hold +1.2 ps at SS).
- **Delay cells only in hold repair.** With ``HOLD_CELLS_FOR_HOLD=1`` the
  kit's HB cells stay barred from electrical and setup repair and are freed
  around ``repair_timing -hold`` alone.
- **The matched timing setup.** The stages source the timer options of run
  r27 (``TIMING_OPTIONS``).
- **Extraction as sign-off extracts.** With ``FLOW_EXTRACTION=open`` the
  final and ECO stages write no SPEF of their own. ``flow/extract.tcl`` runs
  the open extractor on the stage's DEF with the kit's rules file and the
  cut resistances that sign-off sets, and the ECO stage repairs on that SPEF.
- **Slews of the mode pins' trees.** Every mode holds ``test_mode`` and
  ``scan_en`` constant, so the router's timer gave their buffer trees no
  slew. The first sign-off run of this layout failed ``electrical`` with 20
  pins over the 320 ps limit in every mode (worst ``rebuffer4275/A``,
  354 ps, on the ``scan_en`` tree; the others on the ``test_mode`` tree).
  ``constraints/electrical.sdc`` times no path and leaves both free. The ECO
  stage reads it as a fourth mode and resized the two drivers (worst slew
  in sign-off then 309.9 ps). Read at every stage, the same set made the
  layout 3,800 cells larger and the routed setup 29 ps worse (-4.4 against
  +24.8 ps at the ECO's start), so only the ECO reads it. Why repair grew
  so much at placement was not examined.
- **The grade's own SRAM view.** The grade's early and sign-off targets
  build the SRAM Liberty without power tables in ``build/1ghz/kit``.

Stage figures
-------------

The flow's own figures under the grade's modes. Up to routing the parasitics
are the flow's estimates; the ECO's start reads the open extractor's SPEF of
the final stage. Setup and hold in ps, func at SS and FF, and the worst over
the other modes.

============== ======= ======== ===================== ===================== ===========
Stage          Wall    Cells    Setup SS / FF         Hold SS / FF          Other modes
============== ======= ======== ===================== ===================== ===========
place          50 s    76,631   +3.9 (ideal clocks)   not timed             not timed
cts            142 s   101,670  +5.7 / +177.9         +20.6 / +9.9          capture +8.2 setup
global route   162 s   102,285  +6.7 / +179.5         +24.1 / +10.1         capture +12.2 setup
route          146 s   102,285  no change             no change             overflow 0, 0 DRC
ECO start      105 s   102,285  +24.8 / +186.2        +24.4 / +8.9          shift hold +8.9 at FF
============== ======= ======== ===================== ===================== ===========

The trial (run r28) had -88.2 ps at global route with the same netlist and
floorplan. The ECO stage resized 26 cells and added 670 hold buffers (3
endpoints under the 10 ps hold margin at its start), and routed 1,385 nets
again without violations. The SLVT share stayed at synthesis' level: 5,589
of 77,104 standard cells (7.2%), so no SLVT step was needed.

Sign-off
--------

The whole run took 6,132 s at 11 cores, 102 minutes of it in the timing
audit. Its last lines:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1795 s
   PASS  slack        69 of 69 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 1911 s
   PASS  ir           2 of 2 items passed, 2046 s
   PASS  mutants      2 of 2 items passed, 2188 s
   PASS  clocks       27 of 27 items passed, 6130 s
   PASS  sdc          31 of 31 items passed, 6132 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for shikra_iq_1ghz: run once with --record, and commit it
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65054 die_area_um2=23022
     core_area_um2=21724 cell_area_um2=10636 wire_length_um=6.9201e+05 power_mw=44.858 period_ns=1
     setup_slack_ns=0.024131 hold_slack_ns=0.012935 timed_endpoints=60107 exceptions=32
     excepted_endpoints=1190 max_delays_ns=8.5
   SIGNOFF FAIL shikra_iq_1ghz (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

=============================== ===================================================================
Item                            Figure
=============================== ===================================================================
Setup, func at SS               +24.1 ps, ``disp_valid[1]`` to the shared root gate's enable
Hold, every mode at FF          +12.9 ps, ``g_alu[0].valid_q`` to ``read_vector_q[5]/SI``
Port hold at FF (goal 10 ps)    func +17.3 ps (``tms``), shift +18.8 ps (``lret_tag[2]``)
Port registers from the mean    39.2 ps at SS (at most 50), 0 of 939 over
Power at the functional peak    44.86 mW (workload, TT, each SRAM at 1.412 mW)
Static IR drop                  VDD 1.02%, VSS 1.26% (at most 2.4%)
Slew                            309.9 ps worst (at most 320)
Mutants                         27 of 30, 19 of 20 in control (survivor 98, see the verification plan)
Coverage                        98.1% of lines, 92.6% of branches
=============================== ===================================================================

The path groups of run r28, on the flow's timing of the ECO database with
the open extractor's SPEF (``make timing-eco-1ghz``):

====================================  =============  ===============
Path group                            Trial (r28)    ECO (this run)
====================================  =============  ===============
load select                           -88.2          +74.4
wakeup loop                           -65.7          +69.8
SRAM pins                             -47.1          +128.0
return fan-out (G+8)                  -42.9          +92.4
dispatch valid and root gate enables  -32.8          +24.8
dispatch history compare              +4.7           +111.0
return capture                        +92.7          +83.0
issue outputs                         +159.6         +163.9
rest                                  +33.4          +78.5
====================================  =============  ===============

No group needed SLVT, placement or an RTL change. The trial's misses came
from the repair: it spent its passes on the dispatch valid paths that the
merged constraints time under the test clock's crossing bound (-174 ps at
the tree, a path that no mode has), and electrical and setup repair sized
broadcast buffers into delay cells (``_103343_`` as HB1xp67, 89 ps).

Correlation
-----------

``make timing-correlation-1ghz`` times 40 paths chosen from this sign-off
run (the 20 worst setup endpoints, the worst port of the four worst input
and output buses at SS, and of the six worst input buses at FF in func and
shift) with the flow's timing setup and the grade's own SPEF. 35 land within
5 ps; the register paths and port hold paths within 0.7 ps.

.. code-block:: text

   setup01      func   setup     24.13     24.77   +0.64  u_clocks.u_shared_gate.u_icg/ENA
   setup07      func   setup     37.63     44.29   +6.66  u_clocks.g_slice[0].u_slice_gate.u_icg/ENA
   output_setup1 func   setup    196.45    163.87  -32.58  iss_alu_valid[2]
   output_setup2 func   setup    215.95    188.20  -27.75  disp_ready
   shift_hold1  shift  hold      18.80     19.37   +0.57  lret_tag[2] / u_core.u_wakeup.return_tag_q[2]$_DFF_P_/D
   timing_correlation: 5 of 40 paths beyond 5.0 ps of sign-off: setup07 output_setup1 output_setup2 output_setup3 output_setup4

The root gate enable is the case of run r27 (the enable's setup time taken at
the path's own slew in the router's timer). The outputs are the 37 ps of run
r28: the flow times every output 27.8 to 32.7 ps worse. Both pick neighbouring
reference registers (``tag_q[11][0][7]`` and ``[5]`` of slice 1). A copy of
the functional constraints with an early clock derate of 1.05 in place of
0.95 moved ``iss_alu_valid[2]`` from +163.9 to +184.2 ps, so the derate of
the reference register's clock path explains about 20 of the 32.6 ps. The
rest was not found. Both are listed in ``tb/pending``.

Views and checks
----------------

``make views-1ghz check-views-1ghz`` wrote and read back every view. The
abstract equals release 1.2's (``diff -u`` of the two LEF files printed
nothing), and the timing model lies at most 0.29 ps optimistic and 28.76 ps
pessimistic against the block. ``make own-checks-1ghz`` ran every own check
on the ECO netlist and layout with the core period of ``design_1ghz.json``
in its log, and all passed in 21 minutes:

.. code-block:: text

   PASS edge share: at most 1912 of 9566 scan flops (20.0%) clocked on one tck edge, limit 25%
   PASS capture repeatability: 7 phases give the same 9568-bit response; 2244 bits changed by the capture
   PASS unknown outputs (eco): 0 of 1550 samples of the control outputs unknown after reset (none)
   PASS slvt share: 5589 of 77104 standard cells are SLVT (7.2%), limit 35%
   PASS idle power: 0.942 mW idle against 33.380 mW at full load, standard cells only, 2.8%, limit 15%
   PASS shift ir drop VSS: 5.53 mV at the shift power, 0.99% of 0.70 V at 1.25 times it, limit 3%
   PASS tap idcode: read 0x20a51001 after reset and 0x20a51001 after the BIST run, expected 0x20A51001
   PASS memory bist: done 1, pass 0xff, fail 0x00, expected done with all 8 SRAMs passing
   bench run decode passed on the netlist in 12 s
   PASS utilization: 48.33% of the core at the floorplan, target 48% within 0.5 points
   own checks passed
   PASS spares

``make own-checks-1ghz-fail`` gave each check its bad input on the grade's
netlist and layout, and every one was rejected for its reason. The spares'
bad cases first failed without their expected line, because release 1.2's
target passes the edited DEF as a stage after its ECO, which needs the ECO's
list of used spares. The grade's own target (``check-spares-1ghz-fail``)
passes it as a plain stage, and both of its cases, a spare moved and a spare
joined to logic, were then rejected as expected.

``make bench-sizes BENCH_PERIODS="1.176 1.0"`` ran the locked testbench at 16
and 32 entries at both periods. 16 entries passed 24 of 24. At 32 entries
the bist run failed at 1.176 ns and passed at 1.0 ns (23 of 24):

.. code-block:: text

   test=bist,seed=8,entries=32      FAIL    2.8 s
       ERROR cycle 11000: bench: no lone load was the last transfer before a BIST drain

Not run or not done
-------------------

- ``--record`` and the release run of the grade, and ``make signoff`` of both
  grades from a clean checkout.
- The cause of the rest of the output ports' difference, and of the 32-entry
  bist failure.
