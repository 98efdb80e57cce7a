Runs
====

One row for each run that decided something. Slack figures are in ps at the
SS corner unless marked, from the flow's own reports (not the sign-off
command) unless the row says otherwise. Area is standard-cell area without
fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS core_clk
     - TNS (all groups)
     - Hold (SS / FF)
     - Overflow
     - Router DRC
     - Cells
     - Area (um2)
   * - :doc:`r01_first_synthesis`
     - 24 entries
     - synthesis
     - -28.3
     - not recorded
     - not timed
     - n/a
     - n/a
     - 92,652
     - not recorded
   * - :doc:`r02_first_placement`
     - 24 entries
     - placement
     - -611.9 (ideal clocks)
     - -16.46e6
     - not timed
     - 0 (estimate)
     - n/a
     - 109,039
     - 15,579.9
   * - :doc:`r03_first_layout`
     - 24 entries
     - GDS and ECO
     - +49.1
     - -34,164
     - -84.6 / -56.4
     - 0
     - 0
     - 112,179
     - 16,085.8
   * - :doc:`r04_first_signoff`
     - 16 entries
     - final, whole sign-off (stopped after ir)
     - +70.8 (flow); sign-off setup failed on scan_in paths only
     - 0 (flow)
     - +27.8 / +10.8 (flow)
     - 0
     - 0
     - 77,568
     - not recorded
   * - :doc:`r05_buffered_ports`
     - 16 entries
     - GDS
     - +9.2
     - 0
     - +16.8 / +3.5
     - 0
     - 0
     - 78,419
     - 11,342.7
   * - :doc:`r06_signoff_buffered`
     - 16 entries
     - whole sign-off and own checks on r05
     - slack PASS in every mode and corner
     - 0
     - slack PASS
     - 0
     - 0 (routing and drc PASS)
     - 78,419
     - 11,342.7
   * - :doc:`r07_equivalence`
     - 16 entries (6635d35)
     - placement; equivalence with the RTL passes
     - -11.3 (placement)
     - -23.1 (placement)
     - not timed
     - n/a
     - n/a
     - 76,944
     - 11,127.1
   * - :doc:`r09_macro_orientation`
     - 16 entries
     - final (no GDS, no sign-off)
     - -27.7 at placement, ideal clocks (unchanged flow -50.6); +1.7 final
     - -132.8 at placement (unchanged flow -598.6); 0 final
     - +1.8 / -0.5 (final)
     - 0
     - 0
     - 78,803
     - 11,378.2
   * - :doc:`r08_power_grid`
     - 16 entries
     - final and GDS; sign-off ir, slack, placement, grid, macros, routing, drc
     - +1.4 (flow); sign-off setup +36.8, slack PASS in every mode and corner
     - 0
     - +1.7 / +5.6 (flow); sign-off hold +2.0
     - 0
     - 0 (routing and drc PASS)
     - 79,025
     - 11,397.2
   * - :doc:`r10_views`
     - 16 entries, trial layout of the current RTL
     - final, views and their read-back
     - +28.4 (view SDC read-back, func); -2.4 (flow)
     - -3 (flow)
     - -10.7 / -7.5 (flow)
     - 0
     - 0
     - 78,658
     - 11,351.9
   * - :doc:`r11_clean_signoff`
     - 16 entries (7583c85)
     - GDS, views, whole sign-off from a clean checkout (SIGNOFF PASS) and own checks
     - +1.4 (flow); sign-off setup +36.8, slack PASS in every mode and corner
     - 0
     - +1.7 / +5.6 (flow); sign-off hold +2.0
     - 0
     - 0 (routing and drc PASS)
     - 79,025
     - 11,397.2
   * - :doc:`r12_release`
     - 16 entries (7583c85, database of r11)
     - whole sign-off with the release bars (SIGNOFF PASS)
     - sign-off setup +36.8, slack PASS in every mode and corner
     - 0
     - sign-off hold +2.0
     - 0
     - 0 (routing and drc PASS)
     - 79,025
     - 11,397.2
   * - :doc:`r13_testbench_checks`
     - 16 entries (7583c85, database of r11), testbench of dee917a
     - bench, coverage, mutants and gate-level simulation (27 of 30 mutants)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 79,025
     - 11,397.2
   * - :doc:`r14_release`
     - 16 entries (3dbaa72, database of r11)
     - release 1.0: whole sign-off with the release bars (SIGNOFF PASS)
     - sign-off setup +36.8, slack PASS in every mode and corner
     - 0
     - sign-off hold +2.0
     - 0
     - 0 (routing and drc PASS)
     - 79,025
     - 11,397.2
   * - :doc:`r15_release_checks`
     - 16 entries (3dbaa72, database of r11)
     - own checks and hand-off views with their read-back on the release commit (all pass)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 79,025
     - 11,397.2
   * - :doc:`r16_model_derate`
     - 16 entries (database of r11 and r15)
     - timing models with derated delay arcs, read back (pass)
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 79,025
     - 11,397.2
   * - :doc:`r17_early_port_branches`
     - 16 entries (placement of r11)
     - final, with the port capture branches moved up; sign-off slack
     - +14.0 (sign-off +72.5)
     - 0
     - +9.4 / +9.7 (sign-off ports +9.8)
     - 0
     - 0
     - 78,926
     - 11,419.4
   * - :doc:`r18_placement_trials`
     - 16 entries
     - global route: trial a (columns, fences) and trial b (quadrants, SRAMs and ports re-planned)
     - a: -161.3; b: +0.2
     - not recorded
     - b: +16.8 at the return capture
     - a: 631 to 3,131; b: 0
     - b: 0
     - not recorded
     - not recorded
   * - :doc:`r19_clean_signoff`
     - 16 entries (fb35ec8, clean checkout)
     - release 1.1: make signoff, whole sign-off (SIGNOFF PASS), own checks and views read-back
     - +23.7 (sign-off +81.9)
     - 0
     - +26.0 / +10.8 (sign-off +3.7)
     - 0
     - 0
     - 77,782 (sign-off, without decap)
     - 10,666.4 (sign-off)
   * - :doc:`r20_release`
     - 16 entries (c55732c, database of r19)
     - release 1.1: whole sign-off with the release bars
     - sign-off +81.9
     - 0
     - sign-off +3.7
     - 0
     - 0
     - 77,782
     - 10,666.4
   * - :doc:`r21_metal_eco`
     - 16 entries (release 1.1 base, release 1.2 ECO on 14 spares)
     - metal-only ECO, views, hand-off comparison
     - +23.7 (flow); paths through the spares +764.8 or more
     - 0
     - +26.0 / +10.8 (spares +40.7 or more at FF)
     - 0
     - 0
     - 77,782 (sign-off, without decap)
     - 10,666.4 (sign-off)
   * - :doc:`r22_clean_signoff`
     - 16 entries (301c99e, clean checkout)
     - release 1.2: whole sign-off SIGNOFF PASS with frozen (30 passed); five own checks failed on paths
     - sign-off +81.9
     - 0
     - sign-off +3.7
     - 0
     - 0
     - 77,782
     - 10,666.4
   * - :doc:`r23_clean_signoff`
     - 16 entries (2972f67, clean checkout)
     - release 1.2: whole sign-off SIGNOFF PASS with frozen (30 passed), every own check passed
     - sign-off +81.9
     - 0
     - sign-off +3.7
     - 0
     - 0
     - 77,782
     - 10,666.4
   * - :doc:`r24_clean_signoff`
     - 16 entries (505dac4, clean checkout)
     - release 1.2 commit: whole sign-off SIGNOFF PASS with frozen (30 passed), every own check passed, same figures as r23; views read back; CI trial 14 of 14
     - sign-off +81.9
     - 0
     - sign-off +3.7
     - 0
     - 0
     - 77,782
     - 10,666.4
   * - :doc:`r25_release`
     - 16 entries (505dac4, database of r24)
     - release 1.2: whole sign-off with the release bars
     - sign-off +81.9
     - 0
     - sign-off +3.7
     - 0
     - 0
     - 77,782
     - 10,666.4
   * - :doc:`r26_periods`
     - release 1.2 RTL and ECO netlist
     - testbench at core periods of 1.3 to 0.9 ns, own checks at 1.0 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`r27_timing_correlation`
     - 16 entries (release 1.2 ECO database of r24)
     - report-only timing against sign-off, 36 paths within 0.8 ps
     - +81.98 (sign-off +81.95)
     - n/a
     - func FF +3.63, shift FF +3.55 (sign-off +4.19, +3.68)
     - n/a
     - n/a
     - 77,782
     - 10,666.4
   * - :doc:`r28_trial_1ghz`
     - 16 entries, synthesized at 1,000 ps
     - 1 GHz trial, global route (functional constraints, matched timing setup)
     - -88.2
     - -8,292 (core_clk)
     - flow +6.4 / +0.8; -1.1 at FF functional
     - 1, then 0
     - n/a
     - 102,889
     - 16,473.9
   * - :doc:`r29_clean_signoff`
     - 16 entries (9ea9edb, clean checkout, mainline sources)
     - release 1.2 at the mainline: whole sign-off SIGNOFF PASS with frozen (31 passed, record compared), every own check passed
     - sign-off +81.9
     - 0
     - sign-off +3.7
     - 0
     - 0
     - 77,782
     - 10,666.4
   * - :doc:`r30_grade_1ghz`
     - 16 entries, synthesized at 1,000 ps (flow of 49ece35)
     - 1 GHz grade routed, ECO stage, whole sign-off: 29 passed, failed only record (no row yet), not signed off
     - sign-off +24.1 (flow +24.8 on the open extractor's SPEF)
     - 0
     - sign-off +32.3 / +12.9
     - 0
     - 0
     - 102,955
     - 16,549.2
   * - :doc:`r31_metal_eco_1_3`
     - 16 entries (9e681ac, release 1.3 ECO on release 1.2's database)
     - four gate inputs moved, 7 nets rerouted, frozen 16 of 16 against release 1.2, ECO netlist proved equal to the RTL
     - flow +23.7
     - 0
     - flow +26.0 / +10.8
     - 0
     - 0
     - 102,214
     - 16,274.5
   * - :doc:`r32_clean_signoff`
     - 16 entries (9e681ac, clean checkout)
     - release 1.3: whole sign-off SIGNOFF PASS with frozen (30 passed, record written), every own check passed
     - sign-off +81.9
     - 0
     - sign-off +3.7
     - 0
     - 0
     - 77,782
     - 10,666.4
   * - :doc:`r33_release`
     - 16 entries (a49bd63, build of r32)
     - release 1.3: signoff --release, SIGNOFF PASS (31 passed, record compared), nothing pending
     - sign-off +81.9
     - 0
     - sign-off +3.7
     - 0
     - 0
     - 77,782
     - 10,666.4
