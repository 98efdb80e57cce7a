Placement against the plan: columns or quadrants
================================================

Release 1.0 placed the slices in four quadrants (slice 1 over slice 0, slice 3
over slice 2) while the specification planned four columns, and nothing in the
flow held either. Two trial layouts were taken to global routing from the same
synthesized netlist, each in a folder of its own, with four threads, and
compared with the release 1.0 database at the same stage.

Trial a held the column plan with placement regions: one fence for each
slice's column, with the load channels, a 3.24 um west strip, the SRAM row and
an 8.1 um dispatch band left to the shared logic, and a square for the clock
roots at the centre. A cell was fenced to a slice when it fed that slice's
registers only. Trial b kept the quadrants that placement finds by itself and
moved the SRAMs and ports to them: the SRAMs stand against the side edges in
the quadrant of their slice, the load copies of a pair on either side of the
pair boundary at mid-height, and the ports are re-ordered along each edge.

Trial a kept 99% of each slice's logic in its column, but every net between
slices had to leave a fence. Half-perimeter wire length after placement grew
from 581k to 833k um, and the first global routing had 54,898 to 61,961
overflow against 1,595. Three versions (a4 to a6, each changing the shared
areas or the fencing rule after reading the congestion map) still ended
global routing with 3,131, 1,508 and 631 overflow. The figures of trial a
below are therefore from global routing allowed to overflow on its clock tree
database (a5).

===================================== ============ ============= ============
Figure (setup at SS, hold worst)      Release 1.0  Trial a (a5)  Trial b
===================================== ============ ============= ============
whole block setup                     -36.4        -161.3        +0.2
wakeup loop setup                     +4.0         -16.7         +20.9
return capture setup, hold            -36.4, -6.3  -81.0, +4.9   +2.4, +16.8
into SRAM pins setup                  +212.2       +148.5        +89.1
issue-port outputs setup              +329.4       +213.8        +275.6
global-route wire length (um)         867,144      1,269,494     873,302
overflow                              0            1,508         0
routing usage                         30.65%       46.83%        31.03%
``core_clk`` latency after the tree   368 to 391   not compared  338 to 352
===================================== ============ ============= ============

Trial b routed in full with 0 router violations. Its return-capture gain is
mostly the shorter clock tree, since the budgets count from the mean arrival;
the SRAM paths lose slack to the longer read wires south to the issue
registers but keep 89 ps. Trial b was adopted. The flow holds it by the SRAM
positions and the port order, and the floorplan check now fails a layout
whose slices leave their quadrants. The pins of the adopted layout are a
committed input (``flow/pin_map.txt``, written by ``make pin-map``).

Not run on the trials: the final stage of trial a, sign-off, and power (the
flow has no typical corner, so power is not compared here).
