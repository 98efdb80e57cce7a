Release 1.2: whole sign-off from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran on a clean clone
of commit 2972f67 with ``build/`` linked to a new, empty folder under
``/var/cache`` and an empty home, in 5,018 s (83 min 38 s). It applied the
release 1.2 patch to its copy of the sources, rebuilt release 1.1's layout
from its committed netlist, checked the three digests, applied the ECO,
wrote the GDS and views of the ECO database, synthesized the patched RTL,
ran the whole sign-off with the frozen check applied, and then every one of
the project's own checks on the ECO netlist and layout.

=========== ======= ======== ========================== ===============
Stage       Wall    Cells    Setup SS / FF (ps)         Hold SS / FF
=========== ======= ======== ========================== ===============
place       21 s    77,471   not timed                  not timed
cts         52 s    101,115  +0.2 / +219.0              +17.0 / +3.1
global      route   101,115  -29.3 / +201.3             +24.5 / +7.7
route       52 s    102,214  +0.3 / +211.3              +23.9 / +10.4
final       16 s    102,214  +23.7 / +231.9             +26.0 / +10.8
metal_eco   22 s    102,214  +23.7 / +231.9             +26.0 / +10.8
=========== ======= ======== ========================== ===============

The flow's figures are its own, after extraction. The base stages equal run
r19's, and the digests of netlist, placement and wiring equal those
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
   PASS  placement    4 of 4 items passed, 98 s
   PASS  size         2 of 2 items passed, 114 s
   PASS  structure    7 of 7 items passed, 140 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  design       14 of 14 items passed, 167 s
   PASS  bench        17 of 17 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  macros       7 of 7 items passed, 474 s
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  frozen       18 of 18 items passed, 659 s
   PASS  crossings    17 of 17 items passed, 671 s
   PASS  gatesim      24 of 24 items passed, 827 s
   PASS  lvs          7 of 7 items passed, 990 s
   PASS  parasitics   3 of 3 items passed, 1054 s
   PASS  electrical   19 of 19 items passed, 1055 s
   PASS  slack        69 of 69 items passed, 1060 s
   PASS  corners      14 of 14 items passed, 1060 s
   PASS  rtl          6 of 6 items passed, 1249 s
   PASS  mutants      2 of 2 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 1334 s
   PASS  power        4 of 4 items passed, 1336 s
   PASS  routing      6 of 6 items passed, 1357 s
   PASS  ir           2 of 2 items passed, 1564 s
   PASS  clocks       27 of 27 items passed, 3854 s
   PASS  constrained  26 of 26 items passed, 3854 s
   PASS  exceptions   3 of 3 items passed, 3854 s
   PASS  sdc          31 of 31 items passed, 3857 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=65527 die_area_um2=23022 cell_area_um2=10666 wire_length_um=6.9738e+05
     power_mw=38.261 setup_slack_ns=0.081949 hold_slack_ns=0.003682 ...
   SIGNOFF PASS shikra_iq: 30 passed; not applicable: antenna, levels, faults, record

The frozen check kept ports, clock tree, placement, base layers, pins, pin
order, outline and M5 to M9 with V4 to V9 (18 of 18), with cells added,
removed, resized and moved 0 and nets rerouted 31. Setup (+81.9 ps), hold
(+3.7 ps, shift at FF, ``lret_tag[7]``), IR drop (VDD 0.87%, VSS 1.06%) and
port skew (38.8 ps) equal release 1.1's. Power rose from 38.2607 to 38.2612
mW and wire length from 697,268 to 697,384 um; ``runs/signoff.csv`` holds
the recorded figures.

The own checks (``own checks passed``):

.. code-block:: text

   PASS edge share: at most 1912 of 9566 scan flops (20.0%) clocked on one tck edge, limit 25%
   PASS capture repeatability: 7 phases give the same 9568-bit response; 2054 bits changed by the capture
   PASS unknown outputs (metal_eco): 0 of 1366 samples of the control outputs unknown after reset
   PASS slvt share: 3182 of 77782 standard cells are SLVT (4.1%), limit 35%
   PASS idle power: 0.778 mW idle against 28.508 mW at full load, standard cells only, 2.7%, limit 15%
   PASS shift ir drop VDD: 4.15 mV at the shift power, 0.74% of 0.70 V at 1.25 times it, limit 3%
   PASS shift ir drop VSS: 4.74 mV at the shift power, 0.85% of 0.70 V at 1.25 times it, limit 3%
   PASS tap idcode: read 0x20a51001 after reset and 0x20a51001 after the BIST run, expected 0x20A51001
   PASS memory bist: done 1, pass 0xff, fail 0x00, expected done with all 8 SRAMs passing
   bench run decode passed on the netlist
   PASS utilization: 48.42% of the core at the floorplan; spare cells 111.5 um2 beside it (48.93% with them)
   PASS metal_eco.def: 43 spare pins on the nets that the ECO lists
   PASS spares

Every chain flushed (16 chains of 597 to 598 flops). The views read-back
and the hand-off comparison were run on the same layout in run r21, not in
this run.
