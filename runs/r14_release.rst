Release 1.0
===========

Release 1.0 is commit 3dbaa72. With nothing listed in ``signoff/pending``,
``signoff run signoff/shikra_iq.toml --release -j 12`` ran on a clone of that
commit, with ``build/`` linked to the build of run r11 and an empty home. The
design, flow and constraints of 3dbaa72 are those of 7583c85, from which run
r11 built the layout from a clean checkout, and the testbench is the one of
run r13. Of the 35 inputs that the report lists, only ``tb/shikra_iq_tb.sv``
differs from run r12. The run took 3,620 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 101 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  bench        17 of 17 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  crossings    17 of 17 items passed, 383 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  macros       7 of 7 items passed, 761 s
   PASS  lvs          7 of 7 items passed, 993 s
   PASS  gatesim      24 of 24 items passed, 1227 s
   PASS  parasitics   3 of 3 items passed, 1304 s
   PASS  rtl          6 of 6 items passed, 1304 s
   PASS  electrical   19 of 19 items passed, 1305 s
   PASS  slack        69 of 69 items passed, 1311 s
   PASS  corners      14 of 14 items passed, 1312 s
   PASS  power        4 of 4 items passed, 1503 s
   PASS  drc          3 of 3 items passed, 1616 s
   PASS  routing      6 of 6 items passed, 1680 s
   PASS  mutants      2 of 2 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 1752 s
   PASS  exceptions   3 of 3 items passed, 3616 s
   PASS  constrained  26 of 26 items passed, 3617 s
   PASS  clocks       27 of 27 items passed, 3617 s
   PASS  sdc          31 of 31 items passed, 3620 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65730 die_area_um2=23022 core_area_um2=21724 cell_area_um2=10493 wire_length_um=6.8653e+05 power_mw=37.732 period_ns=1.176 setup_slack_ns=0.036764 hold_slack_ns=0.001957 timed_endpoints=60107 exceptions=32 excepted_endpoints=1198 max_delays_ns=8.676
   SIGNOFF PASS shikra_iq: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 15 figures with ``runs/signoff.csv`` and found each
equal. Of all the figures in the report, only two differ from run r12: the
mutant score (90.0% against 86.7%) and the bench's own simulation time.
Every figure of the README's targets table that the sign-off command measures
was compared with this run:

=================================== ======================= ==================
Figure                              README                  This run
=================================== ======================= ==================
dispatch, issue per cycle           4.000, 6.000            4.0, 6.0
worst setup slack                   +36.8 ps (func, SS)     +36.764 ps (func
                                                            and capture, SS)
worst hold slack                    +2.0 ps (shift, FF)     +1.957 ps (shift,
                                                            FF)
slack items                         69 of 69                69 of 69
die area                            23,022 um2              23,022.02 um2
power, functional peak              37.73 mW                37.732 mW
IR drop at the power, VDD and VSS   0.79%, 1.20%            0.788%, 1.1997%
mutants, all and control            27 of 30, 20 of 20      27 of 30, 20 of 20
coverage, lines and branches        98.1%, 92.6%            98.101%, 92.576%
synthesized cells                   65,730                  65,730
placed standard cells (SLVT base)   76,043                  76,043
DRC and LVS                         pass                    pass, 0 judged
                                                            markers
=================================== ======================= ==================

Three mutants survive, as in run r13, and are argued in the verification
plan. The IR drop at 1.25 times the power (0.99% and 1.50%) is this run's
drop scaled by 1.25. The count of 79,025 placed cells is the flow's own, the
76,043 standard cells with the 2,974 tap cells and the eight SRAMs.

Not rerun for the release: the project's own checks (scan shift and its IR
drop, capture, SLVT share, idle power, BIST and TAP on the netlist, outline),
the hand-off views' read-back and the equivalence tool's proof. Their figures
in the README come from run r11, r10 and r07 on the same database and RTL.
The SRAM timing, power and IR drop rest on the kit's typical-only view and
are estimates.
