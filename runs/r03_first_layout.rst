First layout to GDS at 24 entries
=================================

The 24-entry netlist was taken through clock tree synthesis, routing, fill,
the GDS merge, the hand-off views and the scripted ECO stage, to shake out
the back end before the RTL was changed to 16 entries.

============ ======= ============ ========================== ===============
Stage        Wall    Cells        Setup SS / FF (ps)         Hold SS / FF
============ ======= ============ ========================== ===============
place        84 s    109,039      -904 (ideal clocks)        not timed
cts          176 s   110,954      -1238.5 / -1068.7          -84.2 / -57.7
route        160 s   112,179      -1271.5 / -1096.2          -90.5 / -59.6
final        35 s    112,179      -1231.6 / -1067.0          -84.6 / -56.4
eco          52 s    113,349      -1231.6 / -1067.0          -84.6 / -56.4
============ ======= ============ ========================== ===============

By clock at the final stage (SS, extracted): core_clk +49.1 ps, fabric_clk
+803.5 ps, test_clk +259.3 ps. The wakeup loop's worst path runs from
``u_core.u_issue.alu_grant_q[33]`` to ``alu_grant_q[60]`` and meets with
69.5 ps. The core_clk tree has 335 to 356 ps of insertion and 20 ps of skew.
Global routing had no overflow, and detailed routing left 0 violations.

Every remaining setup miss is on a path between a scan port and a test-clock
register, where the flow's SDC bounded a test_clk to core_clk crossing at
1,176 ps against port delays of 2,000 ps. The hold misses are the sixteen
first flops of the chains. Hold repair could not pad them without adding to
the impossible setup on the same paths, so the ECO did not change them. The
scan port budgets were corrected in the constraints.

Not checked in this run: DRC and LVS decks, IR drop, power, and the SRAM
clock arrival (65 to 110 ps later than the flops at SS).
