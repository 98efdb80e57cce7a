Integration
===========

Shikra-IQ (top module ``shikra_iq``) is the integer issue queue of one core.
It is delivered as one hard block in ASAP7, routed on M1 to M7 and supplied
on M8 and M9, with three clocks, three asynchronous resets, an AHB-Lite
register slave, sixteen scan chains and a TAP that runs memory BIST on its
eight payload SRAMs. The TAP has the IEEE 1149.1 controller and instruction
register but no boundary-scan register (*Interface*, section TAP). What is seen at the ports is defined in
*Interface*. This document gives what the chip around the block must provide
and respect.

The figures of the final layout are measured on the final routed database
by ``make check-views`` and the sign-off run, and each names the run that
made it.

Hand-off views
--------------

``make views`` writes every view from the final routed database into the
``views`` folder of the layout, and ``make check-views`` reads each of them
back in a fresh session of the open tools.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Contents
   * - layout
     - ``shikra_iq.gds``
     - routing, cells and fill cells merged with the kit's cell layouts; the
       SRAM cells are empty
   * - abstract
     - ``shikra_iq.lef``
     - outline, signal pins, supply pins and obstructions
   * - timing model
     - ``shikra_iq_ss.lib``, ``shikra_iq_ff.lib``
     - functional mode at SS (0.63 V, 100 °C) and FF (0.77 V, 0 °C), with
       the block's OCV derate in its arcs and checks
   * - netlist
     - ``shikra_iq.v``
     - the routed netlist with its scan chains, without fill cells
   * - parasitics
     - ``shikra_iq.spef``
     - extracted from the routed database; the kit's extraction rules hold
       one RC corner, which serves both timing corners
   * - constraints
     - ``shikra_iq_func.sdc``, ``shikra_iq_shift.sdc``,
       ``shikra_iq_capture.sdc``
     - each mode's constraints as the flow applied them to the routed block,
       with propagated clocks and port budgets resolved to reference pins

The read-back check places the abstract in a small floorplan of its own with
the timing model, and compares its pins with the netlist and the model, its
edges and layers with the pin table below, and its supply pins with the bump
feed points of the sign-off power table. It reads the netlist with the SPEF
and each mode's SDC in static timing at SS and FF, and compares the model's
setup, hold and clock-to-output figures at every port with the block's own
(see Timing model). It also checks that the GDS has one top cell with the
abstract's outline and a label for every port.

Outline and pins
----------------

The block is a rectangle of 166.212 by 138.510 um with its
origin at the lower left corner. Its width is 1.2 times its height, as
*Shikra-IQ Specification*, section Outline, derives. The abstract declares
no symmetry, so the block is placed unrotated.

Every signal pin is one short rectangle on the outline, on the layer of its
edge. The edges follow the data flow (*Shikra-IQ Specification*, section
Pins).

.. list-table::
   :header-rows: 1
   :widths: 10 10 60 20

   * - Edge
     - Layer
     - Ports
     - Pins
   * - North
     - M5
     - ``disp_*``, lanes 1, 0, 2 and 3 over the four quarters from west
       to east, with ``disp_ready``, ``disp_fusion_en``,
       ``disp_slice_en``, ``core_clk`` and ``core_rst_n`` near the middle
     - 376
   * - South
     - M5
     - ``iss_alu_*`` ports 0 and 1 and ``iss_ld_*`` port 0 in the west
       half, ``iss_alu_*`` ports 2 and 3 and ``iss_ld_*`` port 1 in the
       east half, clear of the corner SRAMs
     - 530
   * - East
     - M4
     - ``lret_*``, level with the middle of the block
     - 20
   * - West
     - M4
     - ``ahb_*``, ``fabric_clk`` and ``fabric_rst_n`` in the upper
       quarter, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
       ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` in the
       lower half, clear of the SRAMs
     - 127

The position of every pin is fixed by the pin map, which the floorplan
reads, so that a later layout or ECO of the block keeps the chip's routes to
it. The map was written from the placed layout of release 1.1 by
``make pin-map``. It gives each port's edge, layer, centre and size in um,
edge by edge from west to east or from south to north:

.. literalinclude:: ../flow/pin_map.txt
   :lines: 3-

Every input that the block reads is received by a buffer next to its pin,
and every output is driven by one, so the chip's wire at each port sees one
cell. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are not read and have no load.

Routing over the block
----------------------

No layer is left for routing over the block. The abstract obstructs M1 to M8
over the whole outline, because M1 to M7 carry the block's signals and M8
its supply straps. On M4 and M5 the obstruction is held back from each edge
that carries pins of that layer by the depth of those pins, so that a wire of
the chip reaches a pin from outside the outline along the pin's own layer. On
M9 the supply straps are pins and the gaps between them are obstructed.
Wires of the chip must therefore run around the block, and the pin edges
need routing channels for 376 pins on the north and 530 on the south edge.

Power
-----

VDD and VSS enter only on M9. The abstract's supply pins are the block's M9
straps, each across the whole block: 27 of VDD and 27 of VSS, running
east to west, 1.5 um wide at a pitch of 5.0 um for each net, the first VDD
strap centred at y = 3.005 um and the first VSS strap at y = 5.505 um. The straps on M8 and
below are covered by the obstructions.

The bumps lie in a checkerboard on a 50 um grid centred on the block, with
VDD at the centre, and each bump's 20 um pad lands on straps of its own net.
The sign-off power table lists the feed points under each pad, and the
read-back check confirms that every one of them lies on a supply pin of its
net. For this outline the grid holds nine bumps, five of VDD and four of
VSS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload
     - Power
     - Current at 0.7 V
     - Source
   * - functional peak (all six ports issuing dependent chains)
     - 38.26 mW
     - 54.7 mA
     - sign-off power, typical corner (run r19)
   * - scan shift
     - 11.26 mW
     - 16.1 mA
     - the project's shift IR-drop check (run r19)

Both figures count each SRAM at 1.2 mW. The static drop inside the block,
from its M9 pins to the cells at the functional peak, is 0.87% of the supply
on VDD and 1.06% on VSS (run r19),
against the 2.4% that *Shikra-IQ Specification*, section IR
drop, derives from its limit of 3% at 1.25 times the power. That limit is
spent on the block alone, so the drop of the package and bumps adds to the
block's own and must be budgeted at the chip.

The block carries its own decap cells, 55.3 pF at the typical corner and
45.4 pF at the slow corner (run r19), with 0.23 uW of leakage
that the block's Liberty power does not include. The chip's decap for the
block's supply must be sized beyond this, because it holds only 6% of the
charge of one cycle at the functional peak within a 10% droop
(*Shikra-IQ Specification*, section Decoupling capacitance).

Spare cells
-----------

The block holds 90 groups of spare cells for metal-only fixes, 990 cells and
111.5 um² on a grid of 10 by 9 points at a pitch of 16.19 by 14.91 um. Each
group contains two inverters, two NAND2, two NOR2, an AOI22, an OAI21, a
buffer, a scan flop and the tie-low cell that holds the group's inputs. The
cells are named ``spare_<column>_<row>_<role>`` and are fixed. Their outputs
are open, and the spare flops are clocked from the shared root gate but lie
on no scan chain, so an ECO that uses a flop must also stitch it. The
group's contents and the reason for each cell are given in *Shikra-IQ
Specification*, section Spare cells.

Clocks
------

The three clocks are asynchronous to each other, so the chip needs no
balancing between them. Insertion delay runs from the clock pin to the
earliest sink at the early derate and to the latest sink at the late derate,
with the SRAM clock pins counted as sinks. The spread is the difference
between the two, so it contains the 10% between the derates as well as the
skew of the tree.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 12 25 25

   * - Clock
     - Pin
     - Edge, layer
     - Period
     - Insertion and spread at SS
     - Insertion and spread at FF
   * - ``core_clk``
     - ``core_clk``
     - north, M5
     - 1.176 ns
     - 286.1 to 400.1 ps (114.0)
     - 169.3 to 237.2 ps (67.9)
   * - ``fabric_clk``
     - ``fabric_clk``
     - west, M4
     - 2.5 ns
     - 184.5 to 214.5 ps (30.0)
     - 106.7 to 123.9 ps (17.2)
   * - ``test_clk``
     - ``tck``
     - west, M4
     - 5.0 ns
     - 325.7 to 372.2 ps (46.5)
     - 189.4 to 215.0 ps (25.6)

The figures are those of ``make check-views`` on the layout of run r19, from the functional SDC with
the extracted parasitics. ``core_clk`` and ``fabric_clk`` pass the root
clock controllers, which select ``tck`` only in shift (see Test interface).

Port timing
-----------

The block's port budgets are those of *Shikra-IQ Specification*, section
Interfaces.

==================== ============================== ================
Ports                Budget outside the block       Clock
==================== ============================== ================
``disp_*`` inputs    530 ps input delay             ``core_clk``
``iss_*``            470 ps output delay            ``core_clk``
``disp_ready``,      470.4 ps output delay          ``core_clk``
``disp_*_en``
outputs
``lret_*``           650 ps input delay             ``core_clk``
``ahb_*``            1,000 ps each way              ``fabric_clk``
``scan_in``          470.4 ps input delay           ``core_clk``
TAP and mode pins    2,000 ps each way              ``test_clk``
==================== ============================== ================

A budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. A dispatch input must therefore arrive at
its pin within 530 ps of the clock edge at the block's registers, that is,
within 530 ps plus the block's mean insertion delay of the edge at the
``core_clk`` pin. The chip meets the budgets when it clocks its own
registers at the ports with about the block's insertion delay. In shift the
functional ports are timed against ``test_clk`` with 2,000 ps each way.

The asynchronous resets have no budget. Their paths inside the block are
bounded by one period of the clock that each one resets, and they have no
hold check. The timing model nevertheless gives each reset a setup check
against that clock, which a chip that releases its resets asynchronously
leaves unconstrained.

Hold margins
~~~~~~~~~~~~

Every input's minimum delay is 0 ps from the same mean arrival, so the hold
margin at a port is what the chip gets when its launching register is
clocked at the block's mean insertion delay and its wire is as short as
possible. The worst hold slack of each kind of path over func, shift and
capture at SS, TT and FF, beyond the 8 ps hold uncertainty of every clock,
is this (run r19, read from its per-endpoint timing by
``scripts/hold_margins.py``; release 1.0 from run r14):

======================================= =========== =========== =====================
Path                                    Release 1.1 Release 1.0 Where (release 1.1)
======================================= =========== =========== =====================
input port to register                  +3.7 ps     +2.0 ps     shift, FF:
                                                                ``lret_tag[7]``; func
                                                                FF +4.2 ps, TT +9.2 ps
register to scan input                  +10.5 ps    +9.1 ps     FF, any mode
register to register data or enable     +16.2 ps    +15.6 ps    FF, any mode
register to SRAM pin                    +31.8 ps    +31.7 ps    FF, lane payload
======================================= =========== =========== =====================

The worst input paths end on the return capture registers, which the
always-on root gate clocks. Nominally, with the derates unset, they were
clocked within a few ps of the mean arrival in release 1.0. A port's hold is
taken from the early arrival of the register at the mean, to which the
budget refers, to the late arrival of the capture register, and the two
clock paths share only about half of the 350 ps insertion delay, so the 5%
derates took about 36 ps of the margin. The tree builder had also padded the
always-on gate's shallow branch with a buffer, and the ``tck`` side of the
fabric clock mux with a chain of buffers. In release 1.1 both clock pins are
moved up past that padding, so the return and dispatch valid capture
registers are clocked 19 to 32 ps ahead of the mean at SS and 12 to 20 ps
ahead at FF (``make clock-report``), which is within the 58.8 ps that the
sign-off clocks check allows. The margin at these ports grew less than the
clock moved, because the flow's hold repair works to its own 10 ps margin
in the flow's timing, which gives these paths about 6 ps more at FF than the
sign-off timing does, and no longer pads them.

A chip that launches ``lret_*`` from registers clocked earlier than the
block's mean insertion delay, or that drives them over a shorter path than a
port buffer, loses that margin first. It should time those ports with the
netlist and SPEF, or keep its launching registers' clock at or after the
block's mean insertion delay. The block was not timed flat inside a chip
here, so how much of the margin flat timing takes is not known.

Timing model
~~~~~~~~~~~~

The timing model is written by the layout tool from the routed database and
its extracted parasitics, in the functional mode, one corner in a session of
its own so that no delay of the other corner enters it. It reads a copy of
the functional constraints without ``set_driving_cell``, because a driving
cell would otherwise be counted into every arc and again at the chip. Each
input has setup and hold checks against its clock pin, each output a
clock-to-output arc, and each clock pin its minimum pulse width, minimum
period and clock-tree insertion arcs. ``fabric_rst_n`` also has
combinational arcs to ``ahb_hreadyout`` and ``ahb_hresp``, which it forces
while low. The Liberty area is not the outline's, which the abstract gives.

Both models contain the block's 5% OCV derate. The writer derates the setup,
hold, pulse-width and period checks but leaves every delay arc at nominal
delay, so the view build scales the delay tables of the written model as the
timer scales the same paths inside the block. The late arcs and the maximum
clock-tree insertion are multiplied by 1.05. The early arcs (the timing
groups with an ``sdf_cond``) and the minimum clock-tree insertion are
multiplied by 0.95. Transition tables are not scaled, because the derate
does not apply to slews. This is exact where every cell and wire of a port
path takes the design-wide derate, which holds because no port path passes
through an SRAM (see Estimates from the SRAM model). The chip must keep its
own derate off the model's cell
(``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the
``shikra_iq`` cell), or the block's variation is counted twice.

Every setup and hold check of both models also carries a guard band of 5 ps.
The return and dispatch valid capture registers are clocked ahead of the
mean arrival (see Hold margins), and for an input into such a register the
writer's setup check came out 4.01 ps looser than the block's own timing
(``disp_valid[1]``, SS). The guard band keeps the model on the safe side of
the block at every port, at the cost of 5 ps of pessimism at the others.

The read-back check times the model in a small instance and the block's own
netlist with its SPEF, both from the functional constraints with every port
budget replaced by zero, so that each side gives the figure that the model's
arc stands for. The block is timed with its derates, and the model as it
stands with the derate kept off its cell. The model may be optimistic by no
more than 2 ps, a quarter of the hold uncertainty, and pessimistic by no
more than 5% of the port clock's period, the share that the OCV derate
already takes. The largest differences on the final layout of release 1.1
(run r19) were +0.27 ps optimistic (SS, output hold at ``ahb_hrdata[27]``)
and 23.78 ps pessimistic (SS, input hold at ``disp_src_b[16]``). At FF they
were +0.36 ps (output hold at ``ahb_hrdata[27]``) and 14.28 ps (input hold
at ``disp_src_a[14]``).

Two faults of the installed open timer affect a chip that times the block's
netlist with the view SDCs. It does not stop ``test_clk`` at the AND gates
of the root clock muxes, where the functional and capture constraints hold
the ``tck`` side off by case analysis (``u_core_clock_control.u_tck_and/B``
and ``u_fabric_clock_control.u_tck_and/B``), so the check disables the
A-to-Y arc of both gates. It passes no clock edge through a clock gate whose
enable or test enable the mode holds at 1. These are the always-on and fabric
root gates in func and capture, and in shift every local gate through its
test enable, and the registers behind them would go untimed. The check cuts
those pins from their nets and sets the ports' case values again, which
makes the timer find its constants afresh.

Resets
------

Each reset acts alone, and the other domains keep running
(*Interface*, section Resets). Assertion is asynchronous. Release is
synchronized inside the block, so the chip may release a reset at any time
while its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What the chip must do
     - First access after the release
   * - ``core_rst_n``
     - Keep ``core_clk`` running. Reset the load pipe with the core, so that
       no return arrives for a load issued before the reset, and send no
       return while the core is in reset.
     - The core leaves reset two ``core_clk`` cycles after the pin rises.
       ``disp_ready`` rises once the synchronized configuration has settled,
       and the first transfer is the first cycle with ``disp_ready`` high.
       Counter reads and SNAPSHOT writes return ERROR until STATUS.core_ready
       reads 1 (*Interface*, section Resets, gives both times).
   * - ``fabric_rst_n``
     - Keep ``fabric_clk`` running, and hold the pin low across at least one
       rising edge of ``fabric_clk``. The master must drive IDLE while the
       pin is low, and the slave answers OKAY with ``ahb_hreadyout`` high.
     - The slave's internal reset lasts two ``fabric_clk`` cycles after the
       pin rises. An address phase in that time is captured and its data
       phase is held with ``ahb_hreadyout`` low until the reset has ended,
       so a write in the first cycle after the release takes effect.
   * - ``trst_n``
     - Nothing beyond IEEE 1149.1. The TAP is reset directly.
     - The TAP is in Test-Logic-Reset with IDCODE selected. A BIST run in
       progress ends and reports not done.

After scan test both ``core_rst_n`` and ``fabric_rst_n`` must be applied,
because every scan flop holds pattern data.

Test interface
--------------

======= ============= =========== ===============================================
Mode    ``test_mode`` ``scan_en`` Core and fabric roots
======= ============= =========== ===============================================
func    0             0           functional clocks
shift   1             1           ``tck``, one clock group per rising edge
capture 1             0           two pulses of each functional clock
======= ============= =========== ===============================================

Scan chains
~~~~~~~~~~~

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. Their lengths
are 597 to 598 flops, and the chains pass through the scan flops'
inverting outputs, so the parity of each chain is given by the netlist
(``make check-views`` lists both). ``scan_out`` is zero in functional mode.
The TAP, the shift phase register, the clock controllers' state and the
two-flop core and fabric reset synchronizers are not on the chains. The reset
synchronizers are clocked in capture from state that no chain loads, so
``core_rst_n`` and ``fabric_rst_n`` must stay high through shift and capture
of a pattern, apart from the exit procedure below, which relies on them.

Shift
~~~~~

``tck`` runs at up to 200 MHz. Shift is entered by raising ``test_mode``
and ``scan_en``, after a capture or together from functional mode. The
first six rising edges of ``tck`` after ``scan_en`` rises clock no flop,
and the seventh clocks slice 0. From then on one of six clock groups is
clocked on each rising edge, in the order slice 0, slice 1, slice 2, slice
3, shared datapath, always-on and fabric, so a chain moves one bit for
every six edges. A chain of N bits takes 6 + 6N rising edges, and
``scan_en`` must fall with ``tck`` low after edge 6 + 6N, so that shift
ends on a complete rotation. On entry straight from functional mode,
``core_clk`` and ``fabric_clk`` must run at their stated frequencies for the
first two ``tck`` periods after ``test_mode`` rises, because the
controllers stop the functional clocks before they select ``tck``.

Capture
~~~~~~~

With ``test_mode`` high and ``scan_en`` low, each root clock controller
waits at least four cycles of its functional clock for ``scan_en`` to
settle at every flop and then passes exactly two pulses of that clock
(launch and capture). Capture is therefore at speed, and ``core_clk`` and
``fabric_clk`` must run at their stated frequencies. The payload SRAMs are neither written nor read
while ``test_mode`` is high and give zero read data, so a capture never
depends on their contents. The next shift then starts with the lead-in
above.

Exit
~~~~

Test mode ends when ``test_mode`` falls. The controllers return to the
functional clocks at once, without a ``tck`` edge. Every scan flop then holds
pattern data, and the payload SRAMs are no longer held off, so the first
functional edge could write and read them as the pattern dictates, one word
at the same edge included. The block must therefore be reset before
``test_mode`` falls: assert ``core_rst_n`` and ``fabric_rst_n``, raise
``scan_en`` for at least twelve ``tck`` edges and lower it, so that the
capture that follows loads the reset values, wait for the two capture
pulses (40 ``core_clk`` cycles are enough), lower ``test_mode`` and then
release the resets (see Resets).

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all eight SRAMs in parallel in functional mode
(``test_mode`` low), on ``core_clk``, with the core out of reset. It is
started and read through the TAP (*Interface*, section TAP).

=========== ====== ======================================================
Instruction Code   Data register
=========== ====== ======================================================
IDCODE      0001   32 bits, 0x20A5_1001, selected after Test-Logic-Reset
BIST        1000   BIST_STATUS, 17 bits; becoming current starts a run
BYPASS      1111   1 bit; every code not listed also selects BYPASS
=========== ====== ======================================================

The instruction register has four bits and captures 0001. The version field
of IDCODE is 2 (release 1.1 returns 1). The manufacturer field is zero, and
chip integration replaces it.

A run starts at Update-IR when BIST becomes the current instruction. The
start crosses to the core through a two-flop synchronizer. The core holds
``disp_ready`` low, lets the queue drain and owns the SRAMs for 321
``core_clk`` cycles, 377 ns at 850 MHz. The drain takes at least 8 cycles,
and lasts until every micro-op in the queue has issued, which includes any
refill that the queue waits for. Done returns to the
``tck`` side through a two-flop synchronizer. The result is read with
BIST still current: Capture-DR loads BIST_STATUS and Shift-DR returns bit 0
first on ``tdo``.

==== ==================================================================
Bits Field
==== ==================================================================
0    done: the run has finished
8:1  pass, one bit per SRAM (slice s, copy c at bit 1 + 2s + c)
16:9 fail, in the same order
==== ==================================================================

The pass and fail bits are valid only while done is set, so the chip polls
until done reads 1. Loading BIST again while it is current does not restart
the run. Another instruction, or ``trst_n``, ends a run in progress and
clears done, and a new run starts when BIST is loaded again. A core reset
also ends a run, which starts again after the reset if BIST is still the
current instruction. Dispatch resumes once done is set.

Estimates from the SRAM model
-----------------------------

The kit gives the payload SRAM (``fakeregfile_32x46``) a typical view only.
The block reads that one view at SS and FF with a derate of 10% each way on
the SRAM's own delays, in place of the 5% on other cells. The following
rest on it and are estimates:

* every path into and out of the SRAMs at SS and FF, which are internal to
  the block and set its minimum period where they are critical, and the
  insertion delay to the SRAM clock pins;
* the BIST run at speed;
* the SRAM share of the supply current and of the IR drop, which counts each
  SRAM at the specification's 1.2 mW rather than from a model;
* the layout of the SRAMs, whose cells are empty in the GDS and must be
  replaced by the real memory before the chip's DRC and LVS.

No port path of the timing model passes through an SRAM, so its port arcs
rest on the SRAM's view only through the shared clock tree. Its minimum
period for ``core_clk`` includes the SRAM paths.

Revision 1.2
------------

Release 1.2 is a metal-only revision of release 1.1. Its cells and their
places (spare, decap and fill cells included), the clock tree, the pins and
the outline are those of release 1.1, and the change is made on 14 of the
spare cells. Both changes were requested for the chip after release 1.1 was
frozen.

* An AHB access to an offset that the register table does not list (word 3
  and words 11 to 1023 of ``ahb_haddr[11:2]``) gets the two-cycle ERROR
  response that a counter read gets while the core is in reset. The read
  data is zero and a write has no effect. In release 1.1 such an access
  completed with OKAY.
* The IDCODE is 0x20A5_1001 (version 2) in place of 0x10A5_1001. The part
  number and the manufacturer field are unchanged.

The chip tells the revisions apart by the version field of the IDCODE (bits
31 to 28), read through the TAP after Test-Logic-Reset. Software can also
read an unlisted offset such as 0x00C, which release 1.2 answers with ERROR
and release 1.1 with OKAY.

The masks that change are M1, V1, M2, V2, M3, V3 and M4. Every base layer,
V4 to V9 and M5 to M9 are those of release 1.1. M1 and V1 change because
each new connection lands on a cell pin through a V1 via, and M4 because
some of the release 1.1 nets that the ECO routed again had M4 segments; the
ECO itself routes on M2 to M4 (run r21).

============== ==========================================================
View           Change from release 1.1
============== ==========================================================
GDS            M1 to M4 and V1 to V3
LEF            none (compared line by line)
Pin map        none
Netlist        14 spare cells connected, four connections moved to new nets
SPEF           the 31 nets routed again, and the coupling near them
Liberty        at SS, ``ahb_hresp`` switches up to 57 ps later at the
               table's largest load (13.5 ps at the smallest), ``ahb_hrdata``
               up to 11 ps, the ``disp_payload`` checks move by up to 6 ps,
               and the minimum period of ``tck`` rises from 1,566 to
               1,622 ps; every other arc moves by less than 2 ps
SDC            in func and capture, the register at the mean ``tck``
               arrival, to which the TAP inputs' delays refer, is
               ``idcode_shift[22]`` in place of ``[24]``; shift is unchanged
============== ==========================================================

Revision 1.3
------------

Release 1.3 is a metal-only revision of release 1.2. Its cells and their
places, the clock tree, the pins and the outline are those of release 1.2,
and no spare cell is used. After a fabric reset alone, release 1.2 showed the
running core as in reset to the first accesses: STATUS.core_ready read 0, and
counter reads and SNAPSHOT writes got ERROR, for address phases up to the
third ``fabric_clk`` edge after ``fabric_rst_n`` rose. In release 1.3 the
synchronizers of the core status and of the snapshot acknowledge take no
reset, so such accesses complete as *Interface*, section Resets, describes.
What a core reset does is unchanged.

The change moves four gate inputs onto nets that exist already and routes
the seven nets that they touch again. The masks that change are M1 to M5 and
V1 to V4, and V5 to V9 and M6 to M9 are those of release 1.2. M5 and V4
change because one of the rerouted nets had a short M5 segment in release
1.2 that its new route does not keep.

The IDCODE stays 0x20A5_1001, so releases 1.2 and 1.3 cannot be told apart
through the TAP, and the chip must know from its own build which one it
holds.

============== ==========================================================
View           Change from release 1.2
============== ==========================================================
GDS            M1 to M5 and V1 to V4
LEF            none (compared line by line)
Pin map        none
Netlist        four gate inputs moved onto existing nets
SPEF           the seven nets routed again, and the coupling near them
Liberty        the minimum period of ``fabric_clk`` falls from 1,027 to
               1,011 ps at SS and from 537 to 530 ps at FF; every other
               arc moves by less than 1 ps
SDC            in func and capture, the register at the mean ``fabric_clk``
               arrival, to which the AHB inputs' delays refer, is
               ``u_ahb_slave.read_count[80]`` in place of
               ``u_ahb_slave.u_core_ready_sync.q``; shift is unchanged
============== ==========================================================

The 1 GHz grade
---------------

The 1 GHz grade is release 1.2's function in a new all-layer layout with
``core_clk`` at 1,000 ps. It fits the same place in the chip as release 1.2
and can replace it there. Its layout predates release 1.3's change to the
AHB slave's synchronizers, and it is not signed off. Its figures are those of
run r30.

========================== =========================================================
Equal to release 1.2       How it was compared
========================== =========================================================
Function and IDCODE        the same RTL, IDCODE 0x20A5_1001; the sign-off bench,
                           equivalence and the BIST and TAP check on the grade's
                           netlist
Outline, pins, obstruction ``diff -u`` of the two abstracts prints nothing
and M9 straps
Pin map                    ``make check-handoff-1ghz``
M8 and M9 grid, bump feeds the same floorplan stage and power table
Port budgets               the same picoseconds (*Shikra-IQ Specification*, section
                           Interfaces)
fabric_clk, tck            2.5 ns and 5.0 ns
========================== =========================================================

The two grades are not told apart by the IDCODE, which is the same. The chip
must know from its own build which grade it holds.

================================ =========================== ===========================
Figure                           Release 1.2                 1 GHz grade
================================ =========================== ===========================
``core_clk`` period              1,176 ps                    1,000 ps
Power at the functional peak     38.26 mW                    44.86 mW
Static IR drop at that peak      VDD 0.87%, VSS 1.06%        VDD 1.02%, VSS 1.26%
Worst port hold at FF, func      +4.2 ps                     +17.3 ps (``tms``)
Worst port hold at FF, shift     +3.7 ps (``lret_tag[7]``)   +18.8 ps (``lret_tag[2]``)
Port registers from the mean     38.8 ps (at most 58.8)      39.2 ps (at most 50)
Timing model against the block   within +0.36/-23.78 ps      within +0.29/-28.76 ps
SLVT share of the cells          4.1%                        7.2%
================================ =========================== ===========================

The power counts each SRAM at 1.412 mW, its 1.2 mW scaled with the clock.
The timing models of the grade are written and checked as release 1.2's
are, from its own routed database at 1,000 ps, and carry the same 5 ps guard
band on every check. A chip that moves from release 1.2 to the grade must
time the block's ports with the grade's models, because the capture
registers' clock arrival and the port paths inside the block are not those
of release 1.2, even where the budgets are the same.
