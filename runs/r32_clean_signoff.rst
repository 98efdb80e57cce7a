Release 1.3: whole sign-off from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` ran on a clean clone
of commit 9e681ac, with ``build/`` linked to a new, empty folder under
``/var/cache`` and an empty home, in 2,656 s (44 min 16 s, 18.1 GB at the
peak). The run rebuilt release 1.1's layout from its committed netlist,
checked the three digests, applied the release 1.2 ECO and then the release
1.3 ECO on its routed database, wrote the GDS and views, synthesized the
mainline RTL, ran the whole sign-off with the frozen check against release
1.2's ECO DEF and with ``--record``, and then every own check on the release
1.3 netlist and layout. Later commits add the unit test of ``disp_ready``
after a core reset, records and documents, and change none of the inputs
that the run read.

============== ======= ======== ========================== ===============
Stage          Wall    Cells    Setup SS / FF (ps)         Hold SS / FF
============== ======= ======== ========================== ===============
place          18 s    77,471   not timed                  not timed
cts            39 s    101,115  +0.2 / +219.0              +17.0 / +3.1
route          43 s    102,214  +0.3 / +211.3              +23.9 / +10.4
final          14 s    102,214  +23.7 / +231.9             +26.0 / +10.8
metal_eco      12 s    102,214  +23.7 / +231.9             +26.0 / +10.8
metal_eco_1_3  10 s    102,214  +23.7 / +231.9             +26.0 / +10.8
============== ======= ======== ========================== ===============

.. code-block:: text

   PASS netlist: equal to the recorded digest
   PASS placement: equal to the recorded digest
   PASS wiring: equal to the recorded digest
   metal_eco: 31 nets routed again on M2-M4, 0 router violations, 0 antenna violations
   metal_eco_1_3: 7 nets routed again on M2-M4, 0 router violations, 0 antenna violations

The release 1.3 DEF equals the one that run r31 built in the working tree
(the same MD5). The sign-off run's lines:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  frozen       16 of 16 items passed, 435 s
   PASS  crossings    17 of 17 items passed, 531 s
   PASS  slack        69 of 69 items passed, 596 s
   PASS  lvs          7 of 7 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 766 s
   PASS  rtl          6 of 6 items passed, 828 s
   PASS  drc          3 of 3 items passed, 853 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  power        4 of 4 items passed, 909 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  sdc          31 of 31 items passed, 1816 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=65575 die_area_um2=23022
     core_area_um2=21724 cell_area_um2=10666 wire_length_um=6.9738e+05 power_mw=38.261 period_ns=1.176
     setup_slack_ns=0.081949 hold_slack_ns=0.003682 timed_endpoints=60107 exceptions=32
     excepted_endpoints=1206 max_delays_ns=8.676
   SIGNOFF PASS shikra_iq: 30 passed; not applicable: antenna, levels, faults, record

Against release 1.2's record (run r23), two figures of ``runs/signoff.csv``
change: ``synth_cells`` from 65,527 to 65,575 (synthesis of the new RTL,
which sign-off's size check reads) and ``wire_length_um`` from 697,384 to
697,383. Setup (+81.9 ps, SS), hold (+3.7 ps, shift at FF), power
(38.26 mW), IR drop (VDD 0.87%, VSS 1.06%), the port registers' spread
(38.8 ps), mutants (27 of 30, 20 of 20) and coverage (98.1% of lines, 92.6%
of branches) equal release 1.2's. The frozen check found 0 cells added,
removed, resized or moved and 7 nets rerouted, with M6 to M9 and V5 to V9
unchanged.

Every own check then passed on ``metal_eco_1_3``:

.. code-block:: text

   PASS chain coverage: all 9566 scan flops lie on the 16 chains
   PASS edge share: at most 1912 of 9566 scan flops (20.0%) clocked on one tck edge, limit 25%
   PASS capture repeatability: 7 phases give the same 9568-bit response; 2054 bits changed by the capture
   PASS unknown outputs (metal_eco_1_3): 0 of 1366 samples of the control outputs unknown after reset (none)
   PASS slvt share: 3182 of 77782 standard cells are SLVT (4.1%), limit 35%
   PASS idle power: 0.778 mW idle against 28.508 mW at full load, standard cells only, 2.7%, limit 15%
   PASS shift ir drop VDD: 4.15 mV at the shift power, 0.74% of 0.70 V at 1.25 times it, limit 3%
   PASS shift ir drop VSS: 4.74 mV at the shift power, 0.85% of 0.70 V at 1.25 times it, limit 3%
   PASS tap idcode: read 0x20a51001 after reset and 0x20a51001 after the BIST run, expected 0x20A51001
   PASS memory bist: done 1, pass 0xff, fail 0x00, expected done with all 8 SRAMs passing
   bench run decode passed on the netlist
   PASS utilization: 48.42% of the core at the floorplan
   PASS spares
   own checks passed

Not run here: the views' read-back check, the hand-off comparison and the
own checks' bad cases, which were run on the same layout in the working
tree, and the release run. Run r33 records both.
