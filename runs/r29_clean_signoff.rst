Release 1.2 at the mainline: whole sign-off from a clean checkout
=================================================================

``make signoff TOOL_THREADS=8`` ran on a clean clone of commit 9ea9edb, with
``build/`` linked to a new, empty folder under ``/var/cache`` and an empty
home, in 5,388 s (89 min 48 s; the CI trial of the same commit shared the
machine for 19 minutes of it, and the period runs of r26 for most of it). At
this commit the mainline sources hold release 1.2's function, the
constraints take the core period from ``constraints/period.sdc``, and the
own checks take it from ``design.json``. The run rebuilt release 1.1's layout
from its committed netlist, checked the three digests, applied the ECO,
wrote the GDS and views, synthesized the mainline RTL, ran the whole
sign-off with the frozen check applied and without ``--record``, and then
every own check on the ECO netlist and layout. Later commits change the
fault list of the testbench (not run by ``make signoff``), records and
documents.

=========== ======= ======== ========================== ===============
Stage       Wall    Cells    Setup SS / FF (ps)         Hold SS / FF
=========== ======= ======== ========================== ===============
place       37 s    77,471   not timed                  not timed
cts         102 s   101,115  +0.2 / +219.0              +17.0 / +3.1
route       86 s    102,214  +0.3 / +211.3              +23.9 / +10.4
final       21 s    102,214  +23.7 / +231.9             +26.0 / +10.8
metal_eco   31 s    102,214  +23.7 / +231.9             +26.0 / +10.8
=========== ======= ======== ========================== ===============

The flow's figures equal those of runs r19, r23 and r24, and the synthesized
netlist of the mainline RTL is byte for byte that of the patched copy that
r24 synthesized. The digests equal those recorded from release 1.1's build:

.. code-block:: text

   PASS netlist: equal to the recorded digest
   PASS placement: equal to the recorded digest
   PASS wiring: equal to the recorded digest
   metal_eco: 31 nets routed again on M2-M4, 0 router violations, 0 antenna violations

The sign-off run's last lines:

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 794 s
   PASS  slack        69 of 69 items passed, 1347 s
   PASS  constrained  26 of 26 items passed, 3810 s
   PASS  clocks       27 of 27 items passed, 3811 s
   PASS  exceptions   3 of 3 items passed, 3811 s
   PASS  sdc          31 of 31 items passed, 3812 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65527 die_area_um2=23022
     core_area_um2=21724 cell_area_um2=10666 wire_length_um=6.9738e+05 power_mw=38.261 period_ns=1.176
     setup_slack_ns=0.081949 hold_slack_ns=0.003682 timed_endpoints=60107 exceptions=32
     excepted_endpoints=1206 max_delays_ns=8.676
   SIGNOFF PASS shikra_iq: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, which
run r23 wrote, and every one agreed. The own checks then passed, each
printing ``core_clk period 1.176 ns, from design.json``:

.. code-block:: text

   PASS edge share: at most 1912 of 9566 scan flops (20.0%) clocked on one tck edge, limit 25%
   PASS capture repeatability: 7 phases give the same 9568-bit response; 2054 bits changed by the capture
   PASS unknown outputs (metal_eco): 0 of 1366 samples of the control outputs unknown after reset (none)
   PASS slvt share: 3182 of 77782 standard cells are SLVT (4.1%), limit 35%
   PASS idle power: 0.778 mW idle against 28.508 mW at full load, standard cells only, 2.7%, limit 15%
   PASS shift ir drop VSS: 4.74 mV at the shift power, 0.85% of 0.70 V at 1.25 times it, limit 3%
   PASS tap idcode: read 0x20a51001 after reset and 0x20a51001 after the BIST run, expected 0x20A51001
   bench run decode passed on the netlist
   PASS spares
   own checks passed

The capture check's core phases now run at sevenths of the period (0 to
1,008 ps) where they ran from 0 to 1,000 ps, with the same response. The
views check and the release run were not repeated, since the layout, the
views' inputs and the sign-off figures are those of runs r24 and r25.
