Whole sign-off and own checks on the 16-entry layout
====================================================

The layout of run r05 went through the whole sign-off command
(``signoff run signoff/shikra_iq.toml --record``) and the project's own
checks on its final netlist, DEF and SPEF.

.. code-block:: text

   PASS  lock, rebuilt, size, placement, design, structure, grid, bench,
         crossings, coverage, equiv, macros, gatesim, lvs, rtl, electrical,
         parasitics, slack (69 of 69), corners, drc, power, routing, ir
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   N/A   frozen, antenna

Against run r04 the scan input paths, the port buffers, the unread inputs and
both crossing entries now pass. Setup and hold hold in func, shift and
capture at SS, TT and FF with extracted parasitics and 5% OCV. The mutant bar
stays one short, and the survivors are in the pending list with their causes.
The run then passed clocks (27 of 27), sdc (31 of 31), constrained (26 of
26), exceptions (3 of 3) and goals (2 of 2), and wrote its figures to
``runs/signoff.csv``. Its verdict is SIGNOFF OPEN, with 28 checks passed and
only the mutants open.

.. code-block:: text

   figures: bench_dispatch_per_cycle=4 bench_issue_per_cycle=6 synth_cells=64763
   die_area_um2=23022 core_area_um2=21724 cell_area_um2=10439 power_mw=37.342
   period_ns=1.176 setup_slack_ns=0.057721 hold_slack_ns=0.002662

The project's own checks on the final netlist:

================================ ===========================================
Check                            Result
================================ ===========================================
scan shift                       PASS, 16 chains of 597 to 598 flops flushed;
                                 at most 1,912 of 9,566 scan flops (20.0%)
                                 clocked on one tck edge, limit 25%
capture repeatability            PASS, the same response at seven phases,
                                 two core and two fabric pulses each
unknown control outputs          PASS, 0 of 1,366 samples on RTL and netlist
SLVT share                       PASS, 2,739 of 75,437 cells (3.6%)
BIST and TAP                     PASS, IDCODE, BYPASS, BIST all pass
outline                          PASS, 48.08%, aspect 1.2000
scan-shift IR drop               PASS, 4.22 mV on VSS at 0.989 mW of cells
                                 and 8 x 1.2 mW, 0.75% at 1.25 times it
idle power                       PASS, 0.754 mW idle against 26.417 mW at
                                 full load (standard cells, typical corner,
                                 own analysis of both runs' activity), 2.9%
================================ ===========================================

The shift IR check first stopped, because its session gave M6,
M7 and the vias V6 to V8 no resistance; it now loads the kit's layer and via
resistances before the analysis. The SRAM model flagged two read and write
collisions on one word in the capture simulation, where the SRAM pins carry
scan data; the capture check notes them and does not judge them.
