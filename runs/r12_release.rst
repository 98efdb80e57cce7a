Release run
===========

With nothing listed in ``signoff/pending``, ``signoff run
signoff/shikra_iq.toml --release -j 12`` ran on a clone of commit 28e7004,
whose design, flow and constraints are those of 7583c85, with ``build/``
linked to the build of run r11 and an empty home. The release bars fail any
open item, and the record check compares the run's main figures with
``runs/signoff.csv``. The 35 inputs that the report lists (RTL, testbench,
constraints, synthesized netlist, final DEF, GDS and the SRAM view) have the
same SHA-256 as in run r11, so this run judged the database of run r11. It
took 4,754 s, of which the timing audit of exceptions, clocks, constraints and
SDC took the last 2,550 s on three sessions.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 90 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  bench        17 of 17 items passed, 206 s
   PASS  macros       7 of 7 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  crossings    17 of 17 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 1255 s
   PASS  gatesim      24 of 24 items passed, 1601 s
   PASS  electrical   19 of 19 items passed, 1601 s
   PASS  parasitics   3 of 3 items passed, 1612 s
   PASS  slack        69 of 69 items passed, 1621 s
   PASS  corners      14 of 14 items passed, 1624 s
   PASS  rtl          6 of 6 items passed, 1650 s
   PASS  power        4 of 4 items passed, 1730 s
   PASS  drc          3 of 3 items passed, 1992 s
   PASS  ir           2 of 2 items passed, 2061 s
   PASS  mutants      2 of 2 items passed, 2077 s
   PASS  routing      6 of 6 items passed, 2204 s
   PASS  exceptions   3 of 3 items passed, 4750 s
   PASS  clocks       27 of 27 items passed, 4751 s
   PASS  constrained  26 of 26 items passed, 4751 s
   PASS  sdc          31 of 31 items passed, 4754 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65730 die_area_um2=23022 core_area_um2=21724 cell_area_um2=10493 wire_length_um=6.8653e+05 power_mw=37.732 period_ns=1.176 setup_slack_ns=0.036764 hold_slack_ns=0.001957 timed_endpoints=60107 exceptions=32 excepted_endpoints=1198 max_delays_ns=8.676
   SIGNOFF PASS shikra_iq: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared 15 figures, and each equals its value in
``runs/signoff.csv`` (written by run r11), well inside the 2% band. Every
figure of the targets table in the README that the sign-off command measures
was compared with this run's report:

=================================== ======================= ==================
Figure                              README (run r11)        This run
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
mutants, all and control            26 of 30, 20 of 20      26 of 30, 20 of 20
coverage, lines and branches        98.1%, 92.6%            98.101%, 92.576%
synthesized cells                   65,730                  65,730
placed standard cells (SLVT base)   76,043                  76,043
DRC and LVS                         pass                    pass, 0 judged
                                                            markers
=================================== ======================= ==================

The same four mutants survive as in run r11. The figures at 1.25 times the
power (IR drop 0.99% and 1.50%) are the run's drop scaled by 1.25, as the
static analysis is linear in the current. The figures that come from the
project's own checks (scan shift and its IR drop, capture, SLVT share, idle
power, BIST and TAP, outline) and from the equivalence tool were not rerun:
they come from run r11 on the same database. The count of 79,025 placed cells
in the README is the flow's own, which adds the 2,974 tap cells and the eight
SRAMs to the 76,043 standard cells that the sign-off command counts.

Not run here: the project's own checks, the hand-off views' read-back and CI.
The SRAM timing, power and IR drop rest on the kit's typical-only view and
are estimates.
