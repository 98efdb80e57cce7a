Release 1.2: whole sign-off of the release commit from a clean checkout
=======================================================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran on a clean clone
of commit 505dac4, the release 1.2 commit, with ``build/`` linked to a new,
empty folder under ``/var/cache`` and an empty home, in 5,464 s (91 min
4 s; the CI trial below shared the machine for 18 minutes of it). The
design, flow, constraints and tests of 505dac4 are those of 2972f67, which
run r23 built; the build of run r23 was lost with its machine, so the
release run (run r25) needed this one. It applied the release 1.2 patch to
its copy of the sources, rebuilt release 1.1's layout from its committed
netlist, checked the three digests, applied the ECO, wrote the GDS and views
of the ECO database, synthesized the patched RTL, ran the whole sign-off
with the frozen check applied, and then every one of the project's own
checks on the ECO netlist and layout.

=========== ======= ======== ========================== ===============
Stage       Wall    Cells    Setup SS / FF (ps)         Hold SS / FF
=========== ======= ======== ========================== ===============
place       30 s    77,471   not timed                  not timed
cts         62 s    101,115  +0.2 / +219.0              +17.0 / +3.1
global      route   101,115  -29.3 / +201.3             +24.5 / +7.7
route       63 s    102,214  +0.3 / +211.3              +23.9 / +10.4
final       18 s    102,214  +23.7 / +231.9             +26.0 / +10.8
metal_eco   24 s    102,214  +23.7 / +231.9             +26.0 / +10.8
=========== ======= ======== ========================== ===============

The flow's figures are its own, after extraction, and equal those of runs
r19 and r23. The digests of netlist, placement and wiring equal those
recorded from release 1.1's build:

.. code-block:: text

   PASS netlist: equal to the recorded digest
   PASS placement: equal to the recorded digest
   PASS wiring: equal to the recorded digest
   metal_eco: 31 nets routed again on M2-M4, 0 router violations, 0 antenna violations

The sign-off run's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 160 s
   PASS  size         2 of 2 items passed, 171 s
   PASS  design       14 of 14 items passed, 173 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  structure    7 of 7 items passed, 202 s
   PASS  bench        17 of 17 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 456 s
   PASS  macros       7 of 7 items passed, 560 s
   PASS  equiv        6 of 6 items passed, 604 s
   PASS  frozen       18 of 18 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 974 s
   PASS  crossings    17 of 17 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  lvs          7 of 7 items passed, 1307 s
   PASS  electrical   19 of 19 items passed, 1370 s
   PASS  parasitics   3 of 3 items passed, 1376 s
   PASS  slack        69 of 69 items passed, 1390 s
   PASS  corners      14 of 14 items passed, 1391 s
   PASS  power        4 of 4 items passed, 1528 s
   PASS  rtl          6 of 6 items passed, 1564 s
   PASS  drc          3 of 3 items passed, 1662 s
   PASS  routing      6 of 6 items passed, 1724 s
   PASS  ir           2 of 2 items passed, 1750 s
   PASS  constrained  26 of 26 items passed, 3947 s
   PASS  clocks       27 of 27 items passed, 3947 s
   PASS  exceptions   3 of 3 items passed, 3948 s
   PASS  sdc          31 of 31 items passed, 3950 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65527 die_area_um2=23022
     core_area_um2=21724 cell_area_um2=10666 wire_length_um=6.9738e+05 power_mw=38.261 period_ns=1.176
     setup_slack_ns=0.081949 hold_slack_ns=0.003682 timed_endpoints=60107 exceptions=32
     excepted_endpoints=1206 max_delays_ns=8.676
   SIGNOFF PASS shikra_iq: 30 passed; not applicable: antenna, levels, faults, record

The ``runs/signoff.csv`` that this run wrote is byte for byte the one that
run r23 wrote and 505dac4 holds: the figures repeat.

The own checks (``own checks passed``):

.. code-block:: text

   PASS chain 0 to 15: 597 to 598 flops each, flushed through unchanged
   PASS chain coverage: all 9566 scan flops lie on the 16 chains
   PASS edge share: at most 1912 of 9566 scan flops (20.0%) clocked on one tck edge, limit 25%
   PASS capture response at 7 phases: no SRAM collision, no unknown bit in 9568 bits
   PASS capture repeatability: 7 phases give the same 9568-bit response; 2054 bits changed by the capture
   PASS unknown outputs (metal_eco): 0 of 1366 samples of the control outputs unknown after reset
   PASS slvt share: 3182 of 77782 standard cells are SLVT (4.1%), limit 35%
   PASS idle power: 0.778 mW idle against 28.508 mW at full load, standard cells only, 2.7%, limit 15%
   PASS shift ir drop VDD: 4.15 mV at the shift power, 0.74% of 0.70 V at 1.25 times it, limit 3%
   PASS shift ir drop VSS: 4.74 mV at the shift power, 0.85% of 0.70 V at 1.25 times it, limit 3%
   PASS tap idcode: read 0x20a51001 after reset and 0x20a51001 after the BIST run, expected 0x20A51001
   PASS memory bist: done 1, pass 0xff, fail 0x00, expected done with all 8 SRAMs passing
   bench run decode passed on the netlist in 13 s
   PASS utilization: 48.42% of the core at the floorplan; spare cells 111.5 um2 beside it (48.93% with them)
   PASS metal_eco.def: 43 spare pins on the nets that the ECO lists
   PASS spares

Views and hand-off
------------------

``make views check-views check-views-fail check-handoff check-handoff-fail
TOOL_THREADS=8`` ran on a copy of this run's build (its sign-off folder left
out, since the release run r25 was writing it), in a clean clone of 505dac4
with an empty home, in 20 min 42 s. The views were not rewritten, since
their inputs' content had not changed, and every figure equals run r21's:

.. code-block:: text

   model ss input  hold   427 ports, model minus block from -23.78 ps (disp_src_b[16]) to +0.00 ps (scan_en)
   model ss output setup  571 ports, model minus block from -11.28 ps (ahb_hresp) to -0.08 ps (iss_alu_payload[180])
   model ff output hold   571 ports, model minus block from -6.38 ps (ahb_hrdata[6]) to +0.36 ps (ahb_hrdata[21])
   model: at most 2.0 ps optimistic, at most 5% of the clock period pessimistic
   views: every view read back, and the model within its tolerance of the block
   views_model: rejected as expected
   views_nominal: rejected as expected
   check-handoff: the abstract and the pin map are release 1.1's
   handoff_pin_map: rejected as expected

CI trial
--------

While this run was in its sign-off phase, ``.ci/run`` ran from a clean
clone of 505dac4 under ``/work`` with an empty home and passed 14 of 14
steps in 17 min 42 s; the slowest lanes were the bench (639 s) and the
early sign-off run (1,005 s from its start after placement). The ECO steps:

.. code-block:: text

   PASS        base-digest               155 s  PASS wiring: equal to the recorded digest
   PASS        metal-eco                  53 s  metal_eco: 31 nets routed again on M2-M4, 0 router violations, 0 antenna violations
   PASS        check-spares               47 s  PASS spares
   PASS        check-spares-fail          37 s  checks_spares_unlisted: rejected as expected
   PASS        equiv-eco                  65 s  (the equivalence tool's verdict: equivalent)
   14 passed, 0 failed

The equiv-eco line ends in the equivalence tool's own message, which is
given here in words; the message is in the CI log, not in this record.
