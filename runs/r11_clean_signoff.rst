Whole sign-off from a clean checkout
====================================

After the changes for the SRAMs in scan test, the shift lead-in, the frozen
outline, the SRAM orientation, the power grid on M8 and M9 and the crossing
entry, ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran on a clean
clone of commit 7583c85 with ``build/`` linked to a new, empty folder under
``/var/cache`` and an empty home. It rebuilt synthesis, the layout to GDS and
the views, ran the whole sign-off and then the project's own checks.

=========== ======= ======= =========================== ===============
Stage       Wall    Cells   Setup SS / FF (ps)          Hold SS / FF
=========== ======= ======= =========================== ===============
synthesis   59 s    65,730  -10.7 (ideal clocks)        not timed
place       33 s    76,944  -11.3 (ideal clocks)        not timed
cts         60 s    78,440  -19.4 / +204.3              +3.8 / +1.8
global      route   78,440  -36.4 / +194.7              -16.0 / -8.7
route       68 s    79,025  -36.4 / +192.0              -6.2 / -3.0
final       19 s    79,025  +1.4 / +216.7               +1.7 / +5.6
gds         139 s
=========== ======= ======= =========================== ===============

The final figures are the flow's own, after extraction, with TNS 0. Global
routing had no overflow and detailed routing left 0 violations. The die is
166.212 by 138.510 um (23,022 um², the frozen outline) at 48.49% utilization
at the floorplan, and standard-cell area is 11,397.2 um².

The sign-off run's lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 100 s
   PASS  size         2 of 2 items passed, 119 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  bench        17 of 17 items passed, 191 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 292 s
   PASS  crossings    17 of 17 items passed, 506 s
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  macros       7 of 7 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  gatesim      24 of 24 items passed, 1048 s
   PASS  lvs          7 of 7 items passed, 1303 s
   PASS  rtl          6 of 6 items passed, 1824 s
   PASS  electrical   19 of 19 items passed, 1888 s
   PASS  parasitics   3 of 3 items passed, 1889 s
   PASS  slack        69 of 69 items passed, 1898 s
   PASS  corners      14 of 14 items passed, 1902 s
   PASS  drc          3 of 3 items passed, 2045 s
   PASS  power        4 of 4 items passed, 2161 s
   PASS  routing      6 of 6 items passed, 2394 s
   PASS  ir           2 of 2 items passed, 2445 s
   PASS  exceptions   3 of 3 items passed, 5148 s
   PASS  constrained  26 of 26 items passed, 5150 s
   PASS  clocks       27 of 27 items passed, 5150 s
   PASS  sdc          31 of 31 items passed, 5153 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65730 die_area_um2=23022 core_area_um2=21724 cell_area_um2=10493 wire_length_um=6.8653e+05 power_mw=37.732 period_ns=1.176 setup_slack_ns=0.036764 hold_slack_ns=0.001957 timed_endpoints=60107 exceptions=32 excepted_endpoints=1198 max_delays_ns=8.676
   SIGNOFF PASS shikra_iq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the final netlist and DEF:

================================ ===========================================
Check                            Result
================================ ===========================================
scan shift                       16 chains of 597 to 598 flops flushed; at
                                 most 1,912 of 9,566 scan flops (20.0%) on
                                 one tck edge; 7,230 edges (6 + 6 x 1,204)
capture                          2 pulses per root at 7 phases; no SRAM
                                 collision and no unknown bit in 9,568 bits;
                                 the same response at every phase
unknown control outputs          0 of 1,366 samples on RTL and netlist;
                                 scan_out zero in functional mode
SLVT share                       4.7% (3,577 of 76,043 standard cells)
idle power                       2.7% (0.750 against 28.085 mW)
scan-shift IR drop               VDD 0.74%, VSS 1.02% at 1.25 times 11.27 mW
BIST and TAP                     IDCODE 0x10A51001, bypass, March C- done
                                 with all 8 SRAMs passing
outline                          48.49% at the floorplan, aspect 1.2000,
                                 placed die and core equal the floorplan's
================================ ===========================================

These ran as ``make own-checks`` on the same build of the clean clone while
the sign-off run was in its timing audit, and ended ``own checks passed``.
The idle power check then had no sign-off report yet and measured the full
load itself (26.746 mW, 2.8%). In the copy that ``make signoff`` runs after
the sign-off command, the report existed, and the check stopped with a Python
error, because the report gives each figure as a record with its value rather
than as a number. The check was mended to read both forms and run again on
the same build with the report: 0.750 mW idle against 28.085 mW (sign-off
power less the SRAMs), 2.7%. That copy's make therefore ended with an error,
and its other checks were still running when this record was written.

The whole run's slack agrees with the partial runs made on the same
database before it (setup +36.8 ps in func at SS, hold +2.0 ps in shift at
FF). The hold margin is thin. The worst hold paths are input ports (the
load-pipe returns in func and capture, the AHB write data in shift) into
registers on the always-on subtree, whose clock arrives up to 55 ps after
the mean arrival that the port budgets are referred to. The ECO stage was not
needed and did not run.

Not checked in this run: the hand-off views' read-back (``make
check-views``), which ran on the identical database of the working tree and
passed; ``check-floorplan``, which ran in CI on the same commit's placement
and passed. The SRAM timing and power rest on the kit's typical-only view and
are estimates.
