Equivalence of the placed netlist with the RTL
==============================================

The equivalence tool proves the scan-stitched netlist of the placement stage
equal to the RTL in functional mode: ``scan_en`` and ``test_mode`` are held
at 0, ``scan_out`` is left out on both sides, and the three resets are
asserted together for the first eight cycles and are free afterwards. Only
exit code 0 passes. Exit 2 (no answer) fails like a difference.

Until this run the proof gave no answer within its 900 s budget, on the
synthesized netlist as on the placed one. Two RTL states were used. RTL A is
the SRAM test gating of commit e78bbb1 with a first, uncommitted form of the
shift lead-in whose registers had no asynchronous clear. RTL B is commit
6635d35. Each netlist was proved against a reference of its own RTL.

Cause
-----

The slices hold 2,704 register bits behind 129 clock gates that synthesis
infers from their enables. The reference holds these enables as multiplexers,
so the proof must take each gate for the enable of its registers. The tool
does that only where the gate's clock comes from a clock input through
buffers, inverters and other clock gates. Every root clock passes the OR of
its clock select (``u_core_clock_control.u_clock_or`` and
``u_fabric_clock_control.u_clock_or``), which joins the functional clock with
``tck``. None of the 129 gates was therefore taken for an enable, and the
search for a relation between the two register sets ran out of time.

Holding ``tck`` at 0 did not help, because the tool does not simplify the OR
under a held input. With the OR replaced by a buffer in both designs (a
diagnostic only, since it changes both circuits), the synthesized netlist
proved in 31 s. The TAP's asynchronous clear was not a cause: with the clock
selects dealt with, ``trst_n`` takes part in the reset and is free
afterwards, and the proof passes.

Fix
---

The job script turns each clock select into a box with the same pins in the
reference, in the copy of the netlist and in the copies of the synthesis
stages that guide the search. The box output is named as a clock of the job.
The box inputs are compared like those of the SRAMs, so a fault in front of
a select is still found. The select itself is the same library cell on both
sides, which the script checks before it boxes the cell, and the job fails
with an error when either select is missing or differs. The stage files must
be boxed too: without them the guided search is left out, and the placed
netlist of RTL A stayed open.

Set-up
------

The committed set-up was compared, item by item, with what the manuals of the
synthesis and equivalence tools ask for. Only the clock selects needed a
change.

========================================================== ==================================
Item                                                       Finding
========================================================== ==================================
reference written flat from the RTL, ``scan_out`` removed  as asked
netlist copy without ``scan_out``                          as asked
synthesis keeps its inner stages and clock-gating hints    as asked, but the stage files must
                                                           hold the same boxes as the designs
registers keep their names and polarity                    as asked
all three clocks named                                     as asked
glitch checks off, since there are three clocks            as asked
``scan_en`` and ``test_mode`` held at 0                    as asked
TAP clear (``trst_n``) with the other resets, then free    as asked, no change needed
clock gates may stand for the enables they replace         in place, but took effect only once
                                                           the clock selects were boxes
========================================================== ==================================

Attempts
--------

Attempts 2 to 5 each change one item of the committed set-up, and attempts 7
and 8 one item of attempt 6. The diagnostics change a netlist copy or both
designs and prove nothing about the real netlist. Times are the wall time of
the tool with 3 threads, and the budget is given in parentheses where it was
shortened from 900 s.

=== ============== ========================================================== ==== ============== ========
No. Netlist        Set-up                                                     Exit Verdict        Wall (s)
=== ============== ========================================================== ==== ============== ========
1   A synthesized  committed set-up                                           2    no answer      692
2   A synthesized  inferred gates' test enables tied low in the netlist copy  2    no answer      486 (600)
    (diagnostic)
3   A synthesized  ``tck`` held at 0 and dropped from the clocks              2    no answer      300 (300)
4   A synthesized  clock select OR replaced by a buffer on both sides         0    equivalent     31
    (diagnostic)
5   A synthesized  clock selects as boxes                                     0    equivalent     17
6   A placed       clock selects as boxes, stage files not boxed              2    no answer      456 (600)
7   A placed       as 6, gate test enables wired straight to ``scan_en``      2    no answer      270 (300)
    (diagnostic)
8   A placed       as 6, buffers before the gate enables bypassed             2    no answer      283 (300)
    (diagnostic)
9   A placed       against the A synthesized netlist, register by register    0    equivalent     5
10  B placed       committed set-up                                           2    no answer      669
11  B synthesized  clock selects as boxes, stage files boxed                  0    equivalent     34
12  B placed       clock selects as boxes, stage files boxed                  0    equivalent     35
13  B synthesized  ``make equiv-synth`` with the new job files                0    equivalent     30 (41 make)
14  B placed       ``make equiv`` with the new job files                      0    equivalent     33 (47 make)
=== ============== ========================================================== ==== ============== ========

A further run on the placed netlist of RTL A was discarded, because its stage
files came from a later synthesis of another RTL state.

Attempt 14 compared 571 outputs and 852 box pins (8 SRAMs and 2 clock
selects), with 9,680 registers in the reference and 9,809 in the netlist (the
129 gate latches). The 2,974 tap cells of the placed netlist were left out.

Bad netlists
------------

Four faults were put into copies of the placed netlist of RTL B, each on its
own, and proved with the set-up of attempt 12.

================================================================ ==== ============== ======== ==============================
Fault                                                            Exit Verdict        Wall (s) Difference found at
================================================================ ==== ============== ======== ==============================
output buffer of ``disp_ready`` replaced by an inverter          1    not equivalent 167      ``disp_ready``
core clock select with its two inputs swapped                    1    not equivalent 201      input A of the core select
asynchronous set of TAP state bit 0 tied off                     1    not equivalent 181      ``tdo``
enable of the first inferred clock gate (slice 0) tied high      2    no answer      681      none
================================================================ ==== ============== ======== ==============================

The first fault was also run through ``make equiv`` with the new job files:
the tool exited with 1 after 146 s, and make stopped with an error (158 s).

The last fault fails the rule, since only exit 0 passes, but the tool found
no trace for it within the budget. The gate clocks the kind, destination and
tags of entry 15 of slice 0. Allocation takes the lowest vacant entry, so the
fault shows only after 16 allocations into slice 0, a later change of the
dispatch data and an issue of entry 15.

Not checked
-----------

- Scan shift and capture: ``scan_en`` and ``test_mode`` are held at 0, so
  the scan paths, the clock selects' test side and the shift phase are
  outside the proof.
- Glitches on clocks and resets are not looked for, because the design has
  three clocks.
- The function of the two clock select cells is taken from the check that
  both sides hold the same cell, not proved.
- The routed netlist was not proved. The selects must then still be the same
  cell as in the RTL, or the job stops with an error.
