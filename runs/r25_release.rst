Release 1.2
===========

Release 1.2 is commit 505dac4. With nothing listed in ``signoff/pending``,
``signoff run signoff/shikra_iq.toml --release -j 12`` ran on that commit in
the clone of run r24, with ``build/`` linked to the build of run r24 (made
by ``make signoff`` from a clean checkout of 505dac4) and an empty home.
The configuration is release 1.2's own, with the specification's limits and
the ``[frozen]`` table that keeps release 1.1's base layers, clock tree,
pins, placement and outline with M5 to M9 and V4 to V9. The run took
3,573 s (59 min 34 s).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 124 s
   PASS  size         2 of 2 items passed, 143 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  design       14 of 14 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 510 s
   PASS  frozen       18 of 18 items passed, 701 s
   PASS  coverage     3 of 3 items passed, 743 s
   PASS  macros       7 of 7 items passed, 770 s
   PASS  bench        17 of 17 items passed, 772 s
   PASS  parasitics   3 of 3 items passed, 785 s
   PASS  electrical   19 of 19 items passed, 788 s
   PASS  slack        69 of 69 items passed, 802 s
   PASS  corners      14 of 14 items passed, 821 s
   PASS  crossings    17 of 17 items passed, 874 s
   PASS  lvs          7 of 7 items passed, 1010 s
   PASS  gatesim      24 of 24 items passed, 1384 s
   PASS  rtl          6 of 6 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 1620 s
   PASS  power        4 of 4 items passed, 1657 s
   PASS  mutants      2 of 2 items passed, 1784 s
   PASS  routing      6 of 6 items passed, 1832 s
   PASS  ir           2 of 2 items passed, 1867 s
   PASS  exceptions   3 of 3 items passed, 3514 s
   PASS  clocks       27 of 27 items passed, 3515 s
   PASS  constrained  26 of 26 items passed, 3515 s
   PASS  sdc          31 of 31 items passed, 3518 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65527 die_area_um2=23022
     core_area_um2=21724 cell_area_um2=10666 wire_length_um=6.9738e+05 power_mw=38.261 period_ns=1.176
     setup_slack_ns=0.081949 hold_slack_ns=0.003682 timed_endpoints=60107 exceptions=32
     excepted_endpoints=1206 max_delays_ns=8.676
   SIGNOFF PASS shikra_iq: 31 passed; not applicable: antenna, levels, faults

The frozen check's figures (from the run's report): cells added 0, removed
0, resized 0, moved 0; nets rerouted 31. The record check compared the
run's figures with ``runs/signoff.csv`` from run r23, which run r24 wrote
again unchanged. The project's own checks ran on the same build in run r24
and all passed; the views read-back and the hand-off comparison ran on a
copy of that build, also in run r24.
