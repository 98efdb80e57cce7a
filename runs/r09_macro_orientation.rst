Load copies across the load channel
===================================

The floorplan check failed on the orientation of the load copies. On the
placement of the previous RTL it flagged the load copy of slice 2 (MY, pins
east toward the slice 2/3 boundary), and on a placement of the current RTL
with the unchanged flow it flagged three load copies:

.. code-block:: text

   FAIL macro orientation: 8 srams, 3 facing away {u_core.g_slice\[0\].u_sram_load.u_macro (MY) turns its pins away from its logic}
        {u_core.g_slice\[1\].u_sram_load.u_macro (R0) turns its pins away from its logic}

Both placements were measured per pin group, as the mean x of the cells on
each net relative to the SRAM's centre, and one level further back at the
registers that drive or take those nets. For the load copy of slice 2 on the
previous RTL's placement (pins east, so a positive offset is in front):

================== ======= ============== ===================================
Pins               Cells   Offset (um)    Registers behind them (offset, um)
================== ======= ============== ===================================
rdata_out          138     +6.7           load issue register 1 (+9.4),
                                          BIST compare (-47.6)
wdata_in           46      -15.3          lane 2 payload (-16.6), BIST (-46.4)
waddr_in           5       -0.8           slice 2 allocation (-3.4)
wen_in             1       -22.5          lane 2 capture (-34.2)
raddr_in, ren_in   6       -6.1, +2.4     slice 2 load grant (+29.6)
wmask_in (ties)    46      +5.0           none
all                242     +1.6 (y +6.8)
================== ======= ============== ===================================

A load copy has two groups of logic. The write port (52 pins) is driven from
its own slice's dispatch registers and allocation, through BIST multiplexers
that it shares with the slice's ALU copy, so those cells sit between the two
copies of the slice, behind the load copy. The read port (52 pins) feeds the
pair's load issue register in the load channel, in front of it. The balance
is close and changes from one placement to the next. On the current RTL's
placement the logic of all four load copies lay in front of their pins, but
only by 0.46 to 2.39 um beyond the pin edge.

The check itself had two faults. It took the dot product of the pin centroid
and the cell centroid about the SRAM's centre in x and y. The signal pins'
centroid lies 0.80 um below the centre in either orientation and the logic
lies north, so the y term was always negative. For slice 2 on the previous
placement the x term was +5.0 um² and the y term -5.4 um², and the mirrored
orientation would also have failed. The three failures on the current
placement had their logic in front of the pins in x and failed only on the y
term. The check also counted the 46 wmask tie cells, which are placed at the
pins in either orientation.

Each load copy now stands across the load channel from its own slice, on the
site that the other load copy of the pair used, and faces the channel. Its
write logic and its read logic then both lie in front of its pins. The eight
SRAM sites and orientations are unchanged, so the grid, halos, taps and pins
are as before. The check now measures at right angles to the pin edge, leaves
tie cells out, and requires the mean of the cells to lie beyond the pin edge
rather than beyond the centre. The specification gives the placement, its
reason and the rule (*Shikra-IQ Specification*, section SRAM placement).

The test case ``floorplan_macro_flipped`` mirrors the load copy of slice 2 in
place on the new placement, and the check rejects it with this reason alone:

.. code-block:: text

   FAIL macro orientation: 8 srams, 1 facing away, logic at least -12.45 um beyond the pin edge (u_core.g_slice\[2\].u_sram_load.u_macro)
        {u_core.g_slice\[2\].u_sram_load.u_macro (MY) has its logic 12.45 um behind its pin edge}

The previous RTL's placement fails the new rule on all four load copies
(logic 0.75 to 1.96 um behind the pin edge). The new placement passes both
the new rule and the old one.

Both placements of the current RTL were made from the same synthesis netlist
with three threads. The placement is repeatable, and a second run of the
unchanged flow wrote an identical DEF. The SRAM slacks in the table come from
a timing query of each placed database with placement parasitics, the other
figures from the flow's log and the floorplan check.

=============================== ================= =================
Placement                       Unchanged flow    Load copies moved
=============================== ================= =================
worst slack, core_clk (ideal)   -50.59 ps         -27.70 ps
TNS                             -598.61 ps        -132.76 ps
instances                       76,612            76,705
standard-cell area              11,085.6 um2      11,088.3 um2
estimated wirelength            856,205 um        864,971 um
least SRAM write-side slack     149.3 ps          155.2 ps
orientation, old rule           3 facing away     0 facing away
load copies 0, 1, 2, 3, margin  2.39, 0.58,       5.93, 9.33,
beyond the pin edge (um)        2.24, 0.46        6.39, 7.30
ALU copies, margin (um)         12.31 to 13.73    12.84 to 16.23
=============================== ================= =================

The estimated wirelength grew by 1.0%, because the write wires of a load copy
now cross the channel. The SRAM read paths keep more than 450 ps of slack in
both. The worst placed paths are in the wakeup loop in both runs
(``op_issued_q`` and ``load_issued_q`` of the slices), not at the SRAMs, and
they move by tens of picoseconds with any change to the floorplan. A probe
that placed the load copies on the new sites but facing away from the
channel gave -19.14 ps. That probe failed the new rule on all four load
copies after placement (logic 8.59 to 12.64 um behind the pin edge), so the
rule holds against a placer that pulls logic toward the pins.

Both layouts were then taken through the clock tree, routing and the final
stage with the flow's own reports:

=============================== ================= =================
Final stage                     Unchanged flow    Load copies moved
=============================== ================= =================
setup slack SS / FF             -2.4 / +230.0 ps  +1.7 / +229.4 ps
setup TNS                       -3 ps             0 ps
hold slack SS / FF              -10.7 / -7.5 ps   +1.8 / -0.5 ps
global routing overflow         0                 0
router and antenna violations   0 and 0           0 and 0
cells, standard-cell area       78,658, 11,351.9  78,803, 11,378.2
=============================== ================= =================

Hold at FF misses in both layouts (-0.5 ps with the moved load copies), and
is not addressed here. No GDS was built and the sign-off command was not run
on either layout. The rule counts every cell on an SRAM's nets, so a gate
such as the read data's test-mode gate, which the placer puts beside the
pins, counts as logic in front of them. The previous RTL's placement was
checked as found, not rebuilt.

These layouts were made before the floorplan took the outline frozen at RTL
freeze. They were sized from the current netlist and came out at 166.860 by
139.050 um, outside the die-area goal. The same SRAM placement on the frozen
outline is in run r11.
