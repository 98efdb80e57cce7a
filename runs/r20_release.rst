Release 1.1
===========

Release 1.1 is commit c55732c. With nothing listed in ``signoff/pending``,
``signoff run signoff/shikra_iq.toml --release -j 12`` ran on that commit in
the clone of run r19, with ``build/`` linked to the build of run r19 and an
empty home. The design, flow and constraints of c55732c are those of fb35ec8,
from which run r19 built the layout from a clean checkout; c55732c adds the
recorded figures (``runs/signoff.csv``) and the sign-off command's patience
of 2. The run took 4,229 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 99 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  bench        17 of 17 items passed, 198 s
   PASS  crossings    17 of 17 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  coverage     3 of 3 items passed, 467 s
   PASS  lvs          7 of 7 items passed, 842 s
   PASS  macros       7 of 7 items passed, 1008 s
   PASS  rtl          6 of 6 items passed, 1108 s
   PASS  gatesim      24 of 24 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 1374 s
   PASS  mutants      2 of 2 items passed, 1482 s
   PASS  power        4 of 4 items passed, 1489 s
   PASS  routing      6 of 6 items passed, 1656 s
   PASS  ir           2 of 2 items passed, 1717 s
   PASS  electrical   19 of 19 items passed, 1777 s
   PASS  parasitics   3 of 3 items passed, 1780 s
   PASS  slack        69 of 69 items passed, 1785 s
   PASS  corners      14 of 14 items passed, 1786 s
   PASS  exceptions   3 of 3 items passed, 4225 s
   PASS  constrained  26 of 26 items passed, 4227 s
   PASS  clocks       27 of 27 items passed, 4227 s
   PASS  sdc          31 of 31 items passed, 4229 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65730 die_area_um2=23022 core_area_um2=21724 cell_area_um2=10666 wire_length_um=6.9727e+05 power_mw=38.261 period_ns=1.176 setup_slack_ns=0.081949 hold_slack_ns=0.003682 timed_endpoints=60107 exceptions=32 excepted_endpoints=1206 max_delays_ns=8.676
   SIGNOFF PASS shikra_iq: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` from
run r19. The project's own checks and the views read-back ran on the same
build in run r19 and all passed.
