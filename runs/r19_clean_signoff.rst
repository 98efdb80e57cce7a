Release 1.1: whole sign-off from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran on a clean clone
of commit fb35ec8 with ``build/`` linked to a new, empty folder under
``/var/cache`` and an empty home. It rebuilt synthesis, the layout with the
quadrant plan, pin map, spare cells, decap and the moved clock branches, the
GDS and the views, then ran the whole sign-off and the project's own checks.
Beside it, on the same build, ``make check-views check-views-fail`` read the
views back.

=========== ======= ======== ========================== ===============
Stage       Wall    Cells    Setup SS / FF (ps)         Hold SS / FF
=========== ======= ======== ========================== ===============
synthesis   33 s    65,730   -10.7 (ideal clocks)       not timed
place       27 s    77,469   +21.5 (ideal clocks)       not timed
cts         64 s    101,115  -12.9 / +218.9             +25.5 / +10.0
global      route   101,115  -29.3 / +201.3             +24.5 / +7.7
route       59 s    102,214  +0.3 / +211.3              +23.9 / +10.4
final       16 s    102,214  +23.7 / +231.9             +26.0 / +10.8
=========== ======= ======== ========================== ===============

Cell counts from the clock tree stage on include 22,009 decap cells; the
sign-off command counts 77,782 placed cells without decap, fill and taps.
The flow's figures are its own, after extraction, with TNS 0. Global routing
ended without overflow and detailed routing left 0 violations.

Three earlier clean runs decided the last changes. In the first (commit
8f04c4c) the crossings check found 16 of 17 synchronizers: timing-driven
repair had rebuffered the clock controllers' ``tck`` enable and moved the
first stage onto an inverter pair, so the flow now leaves the nets into
synchronizer first stages untouched. In the same run the gate-level
``scan_modes`` run stopped on an SRAM read and write of word 15 at one edge
in slice 2's load copy, made by pattern data in the first functional cycles
after test mode. The testbench now resets both domains by a capture before
``test_mode`` falls, as the integration notes require. In the second
(commit 6e046ec) the sign-off command was stopped by the out-of-memory
killer while another sign-off run shared the machine, and the views check
found the model 4.01 ps optimistic at ``disp_valid[1]`` (SS setup). A third,
without the always-on gate moved, left the return capture at -0.7 ps hold at
FF in the flow's own timing and was stopped. The gate was moved again, and
the models carry a 5 ps guard band on their checks.

The sign-off run's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  bench        17 of 17 items passed, 197 s
   PASS  macros       7 of 7 items passed, 231 s
   PASS  crossings    17 of 17 items passed, 416 s
   PASS  coverage     3 of 3 items passed, 432 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  lvs          7 of 7 items passed, 1111 s
   PASS  rtl          6 of 6 items passed, 1415 s
   PASS  gatesim      24 of 24 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 1647 s
   PASS  electrical   19 of 19 items passed, 1781 s
   PASS  parasitics   3 of 3 items passed, 1785 s
   PASS  slack        69 of 69 items passed, 1792 s
   PASS  corners      14 of 14 items passed, 1793 s
   PASS  power        4 of 4 items passed, 1907 s
   PASS  routing      6 of 6 items passed, 2086 s
   PASS  ir           2 of 2 items passed, 2188 s
   PASS  exceptions   3 of 3 items passed, 4428 s
   PASS  constrained  26 of 26 items passed, 4428 s
   PASS  clocks       27 of 27 items passed, 4428 s
   PASS  sdc          31 of 31 items passed, 4431 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65730 die_area_um2=23022 core_area_um2=21724 cell_area_um2=10666 wire_length_um=6.9727e+05 power_mw=38.261 period_ns=1.176 setup_slack_ns=0.081949 hold_slack_ns=0.003682 timed_endpoints=60107 exceptions=32 excepted_endpoints=1206 max_delays_ns=8.676
   SIGNOFF PASS shikra_iq: 29 passed; not applicable: frozen, antenna, levels, faults, record

(frozen, antenna, levels and faults were not applicable, as in release 1.0.)

=================================== ================ ================
Figure                              Release 1.1      Release 1.0 (r11)
=================================== ================ ================
setup, worst (func, SS)             +81.9 ps         +36.8 ps
hold, worst                         +3.7 ps (shift,  +2.0 ps (shift,
                                    FF)              FF)
power, functional peak              38.26 mW         37.73 mW
IR drop VDD / VSS                   0.87% / 1.06%    0.79% / 1.20%
placed cells (no decap, fill, taps) 77,782           76,043
cell area                           10,666 um2       10,493 um2
signal wire length                  697,268 um       686,533 um
port registers from the mean        38.8 ps          13.6 ps
mutants, all / control              27 of 30, 20/20  27 of 30, 20/20
coverage lines / branches           98.1% / 92.6%    98.1% / 92.6%
=================================== ================ ================

The port figure is the clocks check's largest distance of a register on a
port path from the mean arrival, against 58.8 ps allowed.

Views read back (``make check-views``, 29 min 12 s with the failing cases
and two jobs): every view read back; the model minus the block lies within
+0.27 and -23.78 ps at SS and +0.36 and -14.28 ps at FF. The case with 10 ps
less hold on ``lret_kind[0]`` and the writer's nominal model were both
rejected.

Own checks:

.. code-block:: text

   scan shift: PASS     16 chains of 597 to 598 flops, 9,566 scan flops on them, 90 spare
                        flops left out; at most 1,912 (20.0%) on one tck edge, 7,230 edges
   capture: PASS        2 core and 2 fabric pulses at 7 phases, no SRAM collision,
                        no unknown bit in 9,568 bits, the same response at every phase
   unknown outputs      0 of 1,366 control-output samples unknown after reset,
                        RTL and final netlist; scan_out 0 in functional mode
   slvt share: PASS     3,182 of 77,782 standard cells (4.1%), limit 35%
   idle power: PASS     0.778 mW idle against 28.508 mW at full load, 2.7%, limit 15%
   shift ir drop: PASS  VDD 0.74%, VSS 0.85% at 1.25 times 11.256 mW, limit 3%
   bist and tap: PASS   IDCODE 0x10A51001, bypass, all 8 SRAMs pass March C-
   outline: PASS        48.42% at the floorplan without the 111.5 um2 of spare cells
                        (48.93% with them), die 166.212 x 138.510 um, aspect 1.2000
   spares: PASS         990 spares fixed where the floorplan put them at every stage,
                        90 tie nets inside their groups, flop clocks on clock nets,
                        outputs open
   own checks passed

The whole ``make signoff`` took 103 min 14 s, of which the sign-off
command took 4,431 s.
