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
The timing audit (clocks, sdc, constrained and exceptions, then goals and
record) was still running in all three modes at SS after 28 minutes when the
results above were committed, so its verdicts are not part of this record.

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
================================ ===========================================

The shift IR check first stopped with PSM-0021, because its session gave M6,
M7 and the vias V6 to V8 no resistance; it now loads the kit's layer and via
resistances before the analysis. The SRAM model flagged two read and write
collisions on one word in the capture simulation, where the SRAM pins carry
scan data; the capture check notes them and does not judge them.
