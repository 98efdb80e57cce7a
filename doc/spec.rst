Shikra-IQ Specification
=======================

Shikra-IQ (top module ``shikra_iq``) is the integer issue queue of one server
core. Rename dispatches up to four macro-ops per cycle into it, one to each
slice, and the queue issues up to six micro-ops per cycle on four ALU ports
and two load ports once their sources are ready. A fused compare-and-branch
or load-op pair occupies one entry with three 8-bit physical source tags.
The block is implemented flat, as one sign-off level, in ASAP7 at 850 MHz. It
contains about 79,000 placed cells and eight two-port payload SRAMs
(``fakeregfile_32x46``, 32 words of 46 bits, one read and one write port).

Ports, registers and the outcome of events that meet in one cycle are
defined in *Interface*.

Organization
------------

The queue is split into four identical slices. Dispatch lane k always writes
slice k, and slice k owns ALU port k. Slices 0 and 1 share load port 0, and
slices 2 and 3 share load port 1. Each slice has ``ENTRIES`` entries, 16 by
default and legal from 16 to 32.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Instances
     - Contents
   * - Slice
     - 4
     - allocation, entry state, wakeup compare, local age matrix, ALU select,
       load request
   * - Load select
     - 2
     - flat oldest-first select over the 2 × ``ENTRIES`` entries of a slice
       pair, with the pair's cross age matrix
   * - Wakeup
     - 1
     - ALU grant tags, speculative load wakeup delay lines, registered
       load-pipe returns
   * - Dispatch
     - 1
     - lane input registers, ``disp_ready``, broadcast history and its compare
       against incoming sources
   * - Issue
     - 1
     - six issue port registers, alignment of tags with SRAM read data
   * - Payload RAM
     - 8
     - SRAM wrapper with memory BIST access, two per slice
   * - Registers
     - 1
     - AHB-Lite slave on the fabric clock
   * - Counters
     - 1
     - six issue counters and a replay counter on the core clock
   * - Memory BIST
     - 1
     - March C- controller for all eight SRAMs
   * - TAP
     - 1
     - IEEE 1149.1 controller
   * - Clock and reset
     - several
     - clock controllers, root clock gates, shift phase register, clock mux,
       synchronizer and reset synchronizer wrappers

An entry holds three source tags (A, B, C), a destination tag and, for a
load-op, the load tag that names the loaded value. Each tag slot has a ready
bit and a load-dependence vector. A source that the kind does not use is
written ready. The 46-bit payload (operation, immediate, fused second
operation and branch tag) is held only in the SRAMs. Both SRAMs of a slice
are written at allocation. Copy 0 is read by the ALU port and serves ALU
operations, compare-and-branch and op halves. Copy 1 is read by the load port
and serves loads and load halves.

Slice size
~~~~~~~~~~

A slice receives at most one macro-op per cycle, so its mean occupancy is its
mean residence time in cycles. The shortest residences, counted from the
allocation cycle to the cycle at whose end the entry is freed, follow from the
pipeline and the freeing rules below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Cycles
   * - selected at the first opportunity with an empty vector
     - 3
   * - selected at the first opportunity inside a load's shadow
     - 3 to 6
   * - load-op whose load half is selected at once and hits
     - 10

A stream of load-ops at the full dispatch rate therefore holds at least ten
entries of a slice before any wait for operands. At the chosen 16 entries
only six remain for operands that are not yet ready (14 at 24 entries). The
workload run reaches the full dispatch rate at 16 entries, so the smaller
slice is enough for the stated throughput. The dispatch-rate goal under Targets allows the slices to stop
dispatch in at most about 2.5% of cycles.

*A Case Study: Energy Efficient High Throughput Chip Multi-Processor Using
Reduced-complexity Cores for Transaction Processing Workload* describes
reservation stations split by execution unit (section 2), with the integer
station built as two stations of eight entries in its baseline core (Table 1,
section 4.1). Its section 4.3 sizes each buffer from a simulated occupancy
histogram, to cover more than 60% of execution time. This queue is sized in
the same way, from occupancy rather than from the peak, but it needs a far
higher coverage because a full slice stops all four lanes. *IBM Power5 Chip: A
Dual-Core Multithreaded Processor*, section Processor core (Figure 3), shows
the same split of issue by execution pipeline, with issue and register read
as separate stages ahead of execution.

``ENTRIES`` is fixed once, after the first synthesis, at the value whose
placed cell count comes nearest the planned 50,000. That figure was an
estimate, and even the smallest legal size exceeds it. At 16 entries the
block has 65,730 cells after synthesis and 79,025 once placed (run r11), with the
clock tree and repair buffers. The tag compare accounts for the difference.
Each slice compares the three source tags of its 16 entries with all eight
tags broadcast in every cycle, and the load tag of a load-op with three of
them (432 comparators of 8 bits), and the dispatch history compares the 12
incoming source tags with the 48 tags of its six recorded cycles (576
comparators). Synthesized alone at the slow corner, one slice has 13,564
cells and the history 9,628, so the four slices and the history account for
63,884 of the 65,730 cells. No function was added or removed to meet the planned
size.

Pipeline
--------

Dispatch to issue takes five cycles without contention, inside the bound of
six.

========= ================================================================
Cycle     Action
========= ================================================================
D         macro-op presented and captured in the dispatch registers at the
          north edge
D+1       entry allocated and written, both SRAM copies written at the end
          of the cycle, sources compared with the broadcast history
D+2       earliest select
D+3       grant register addresses the SRAM of the granted port
D+4       SRAM read data and the entry's tags aligned into the issue register
D+5       micro-op on its port
========= ================================================================

``disp_ready`` is one bit for the whole group and comes from a register. It
is high only when each of the four slices, enabled or not, can take one more
macro-op after the group already in the dispatch registers is counted. A
macro-op that transfers is always written into its slice, whatever the
slice's enable. The further conditions on ``disp_ready`` are given in
*Interface*, section Dispatch.

The workload run measures dispatch and issue rates over its steady-state
window, against the throughput goals under Targets.

Entry states
------------

Hits and misses are applied at the start of a cycle, before select, and an
entry is freed at the end of a cycle.

============== ================================================================
State          Meaning
============== ================================================================
FREE           holds no macro-op and can be allocated
WAIT           allocated, and its next micro-op has not been selected
LOAD_ISSUED    load-op only: the load half has been selected and the op half
               waits for source C and the load tag
SPEC           the last micro-op was selected with a non-empty vector, and the
               entry is kept for replay
ISSUED         the last micro-op was selected with an empty vector, and the
               entry is freed at the end of this cycle
============== ================================================================

ALU, compare-and-branch and load each have one micro-op.

============== ============================================== ==============
State          Event                                          Next state
============== ============================================== ==============
FREE           allocated                                      WAIT
WAIT           selected with an empty vector                  ISSUED
WAIT           selected with a non-empty vector               SPEC
WAIT           miss on a bit of a ready source                WAIT
SPEC           hit, vector becomes empty                      FREE
SPEC           hit, other bits remain                         SPEC
SPEC           miss on a bit that the micro-op holds          WAIT
ISSUED         end of cycle                                   FREE
============== ============================================== ==============

A load-op has a load half and an op half. Its load half never frees the
entry.

============== ============================================== ==============
State          Event                                          Next state
============== ============================================== ==============
FREE           allocated                                      WAIT
WAIT           load half selected, with any vector            LOAD_ISSUED
WAIT           miss on a bit of a ready source                WAIT
LOAD_ISSUED    miss on a bit held by source A or B            WAIT
LOAD_ISSUED    any other miss, its own load's included        LOAD_ISSUED
LOAD_ISSUED    op half selected with an empty vector          ISSUED
LOAD_ISSUED    op half selected with a non-empty vector       SPEC
SPEC           hit, vector becomes empty                      FREE
SPEC           hit, other bits remain                         SPEC
SPEC           miss on a bit held by source A or B            WAIT
SPEC           any other miss on a bit that the op half holds LOAD_ISSUED
ISSUED         end of cycle                                   FREE
============== ============================================== ==============

A miss of a load-op's own load leaves the load tag not ready until the
refill, and the load half is not issued again. The load tag's vector
contains the vector of the load half, so a miss on a bit of source A or B
also cancels the op half.

An entry in ISSUED is freed one cycle after its select because its tags are
captured for the issue pipeline and its SRAM word is read in that cycle. An
entry in SPEC keeps its SRAM word, so a replayed micro-op reads the payload
again. With these rules the allocator never writes an SRAM word in the cycle
in which it is read. The SRAM model in the testbench flags a read and a write
of one word at one edge as an error.

Wakeup and replay
-----------------

ALU wakeup
~~~~~~~~~~

An ALU-class micro-op selected in cycle G broadcasts its destination tag from
the grant register in G+1, and a dependent can be selected in G+1. The loop from
the grant register through the tag mux, the broadcast to all entries of all
four slices, the compare, the request and the select back to the grant
register is the clock-setting path of the block. Eight tag buses are
broadcast each cycle: four ALU grants, two speculative load wakeups and two
refills.

Load timing
~~~~~~~~~~~

========= ==================================================================
Cycle     Load L selected in G
========= ==================================================================
G+1       grant register, load SRAM copy addressed
G+2       issue register loaded
G+3       L on its load port
G+4       delay line broadcasts L's tag speculatively, with L's bit set
G+5, G+6  dependents may be selected speculatively
G+7       hit or miss on L's return channel, 650 ps after the edge,
          registered at the east edge
G+8       hit or miss applied to all entries and stages before select
========= ==================================================================

A dependent selected in G+4 reaches its ALU port in G+7, as the load data
arrives. Micro-ops selected from G+4 to G+7 that depend on L, directly or
through other speculative micro-ops, form L's shadow.

Load-dependence vectors
~~~~~~~~~~~~~~~~~~~~~~~

A vector has one bit for each return channel and each of the four cycles
between a speculative broadcast and the application of its hit or miss,
eight bits in all. A bit is set by the speculative broadcast of a load and
names that load by channel and age. The vectors shift each cycle. A
broadcast carries the union of the vectors of the micro-op that it comes
from, and a source woken by it takes that vector. The grant, SRAM-read and
issue stages and the delay lines carry the vector of their micro-op, shifted
in the same way. The issue register keeps a bit for one cycle after its hit
or miss is applied, which gives the port vector defined in *Interface*,
section Replay.

Hit, miss and refill
~~~~~~~~~~~~~~~~~~~~

On a hit the load's bit is dropped from all entries, stages and history
records. An entry in SPEC whose vector becomes empty is freed at the end of
that cycle.

On a miss the sources that hold the load's bit become not ready, and the
entries whose selected micro-op holds it return as the state tables show.
Micro-ops that hold the bit are removed from the grant and SRAM-read stages
and from the delay lines, so they do not reach a port and a removed load does
not broadcast. Only the copies on the ports in the cycle of the miss
message and the next remain, and the execution side discards those. A load
that is removed or discarded gets no hit or miss message. A miss in another
miss's shadow acts only on its bit, and an entry that holds both bits returns
once.

The refill of a missed load arrives later on either return channel with the
load's tag. It is broadcast in the next cycle without speculation, and a
dependent can be selected in that cycle.

The applied hit or miss travels to all entries in parallel with the tag
buses. Each entry tests one vector bit per channel in place of an 8-bit tag
compare, so this path fits inside the wakeup loop's budget.

Partial issue
~~~~~~~~~~~~~

The load half of a load-op requests the pair's load port when sources A and B
are ready. Its speculative broadcast wakes the load tag in its entry. The
op half then waits for source C and for the load tag, from the speculative
wakeup or the refill, and requests the slice's ALU port. When that load
misses, only the op half replays.

Model checking
~~~~~~~~~~~~~~

The replay rules are checked in two Murphi models before their RTL is
written, one of the messages and one of the entry pipeline cycle by cycle.
Their scope and results are given in *Replay Model*.

Broadcast history
-----------------

``disp_src_ready`` means that the source's value is in the register file as
rename sees it from the write-back of the execution side. A tag is broadcast
inside the queue several cycles before rename sees that write-back, so the
dispatch stage keeps the recent broadcasts and compares incoming sources
against them. The queue assumes the following view at rename.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Broadcast in cycle B
     - Seen by rename for macro-ops presented in
   * - ALU-class, not cancelled
     - B+6 and later
   * - speculative load whose hit is applied in B+4
     - B+6 and later
   * - speculative load that missed
     - never (its refill stands for it)
   * - refill
     - B+6 and later

A macro-op presented in P is compared in its allocation cycle, P+1. It can
miss broadcasts from P-5 to P+1. The live buses of P+1 are compared as the
entry is written, and the records cover P-5 to P, which gives a history of
six cycles. With eight buses the history holds 48 records, each with a tag,
a vector and a valid bit, and it is compared against twelve source tags.

Records age with the entries. A hit or miss acts on the broadcast history and
on macro-ops being captured or allocated, in the cycle in which it is
applied. A hit drops its bit from all records and from the sources of those
macro-ops. A miss deletes every record holding its bit and makes not ready
the sources of those macro-ops that were woken with that bit.

The history's clock is open for every captured return and until all records
have expired. Without this, a refill that arrives while the queue is empty
would not be recorded, and a consumer presented in the next cycles would wait
forever. A record frozen by a closed gate would also outlive its six cycles
and could wake a consumer of a later producer with the same tag.

Select and age order
--------------------

Dispatch order, cycle first and then lane, is the age order for all selects.
Each slice keeps an age matrix over its entries, and each slice pair a cross
matrix between its two slices. Both are written at allocation and are not
changed by replay, so a replayed micro-op keeps its age.

Each ALU select grants the oldest ready ALU-class micro-op of its slice (ALU,
compare-and-branch, op half). Each load select grants the oldest ready
load-class micro-op (load, load half) of its two slices. It is flat over the
2 × ``ENTRIES`` entries of the pair. The blocking term of an entry ORs the
older requests of its slice, from the local matrix, and of the partner
slice, from the cross matrix, in one tree, so no second choice is made in
series.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 13 12 10 16 18 31

   * - SDC clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Modes
     - Drives
   * - ``core_clk``
     - ``core_clk``
     - 1.176 ns
     - 35 ps, 8 ps
     - func, capture
     - the queue, counters and BIST
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.5 ns
     - 75 ps, 8 ps
     - func, capture
     - the AHB slave
   * - ``test_clk``
     - ``tck``
     - 5.0 ns
     - 75 ps, 8 ps
     - func, shift, capture
     - the TAP and the phase register, and in shift all scan flops

The three clocks are asynchronous to each other.

======= ============= =========== ===================================================
Mode    ``test_mode`` ``scan_en`` Core and fabric roots
======= ============= =========== ===================================================
func    0             0           functional clock, root gates by their enables
shift   1             1           ``tck``, one group per edge from the phase register
capture 1             0           two functional pulses per root
======= ============= =========== ===================================================

Clock controllers
~~~~~~~~~~~~~~~~~

The core and fabric roots each have an on-chip clock controller. Its
glitch-free mux selects ``tck`` when ``test_mode`` and ``scan_en`` are both
high. It changes source only while both inputs are gated off, with the select
synchronized to each clock. In capture it passes two functional clock pulses
(launch and capture) once ``scan_en`` has settled low, so capture is at speed
and repeatable.

The controllers clear their ``tck``-side select state asynchronously while
``test_mode`` is low, so the functional clocks start with ``tck`` parked.
Otherwise a select flop that powers up set would wait for a ``tck`` edge
before releasing the mux, and with the TAP unused neither root would ever
receive a clock. The controllers' state is not on a scan chain.

Root clock gating
~~~~~~~~~~~~~~~~~

The core tree is gated at its root, and synthesis infers local gates below
the roots. When the queue is empty and nothing is dispatched, only the
always-on group, the fabric domain and the tree above the root gates switch.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Root gate
     - Open in functional mode while
   * - slice s
     - the slice holds an entry in any state but FREE, lane s transfers a
       macro-op or holds a captured one, ALU port s has a micro-op in its
       grant, SRAM-read or issue stage, the load port that slice s hosts (s
       = 0 or 2) has a micro-op of either slice of its pair in those stages,
       a BIST run is active, or the core reset is asserted
   * - shared datapath
     - any slice gate is open, a speculative wakeup is in a delay line, a
       miss or refill has been captured, a history record is valid, a counter
       snapshot is pending, a BIST run is active, or the core reset is
       asserted
   * - always-on
     - always
   * - fabric
     - always (the gate exists for shift)

Each slice group holds its entries, its age matrix, its lane's dispatch
registers and its ALU port's grant, SRAM-read and issue stages. Slices 0 and 2
also hold the pipeline of load port 0 and 1. The shared datapath holds the
wakeup delay lines, the broadcast history, the load selects, the cross
matrices and the counters. The plan put the dispatch and issue registers in
the shared group, which then held 26.9% of the scan flops at 24 entries and
32.3% at 16, so they were moved to the slice that owns them. The always-on group holds the dispatch valid capture, the return
capture, the synchronizers, the gate enables and the clock controllers.

Note that ``disp_valid`` opens its slice's gate in the cycle in
which it is presented, so that the payload is captured at the end of that
cycle. This path starts at an input with 530 ps of external delay and ends at
a root gate, whose clock pin sees the edge earlier than the leaves by the
insertion delay below it. It is one of the tightest dispatch paths.

Shift staggering
~~~~~~~~~~~~~~~~

In shift the same root gates stagger ``tck``. A one-hot phase register on the
ungated test clock opens one group on each rising edge of ``tck``, in the
order below, so a chain shifts one bit for each six edges. Local gates are
held open in shift by their test enable.

===== ============================================ =====================
Group Contents                                     Scan flops at 16 entries
===== ============================================ =====================
0     slice 0, with load port 0                    1,912 (20.0%)
1     slice 1                                      1,802 (18.9%)
2     slice 2, with load port 1                    1,912 (20.0%)
3     slice 3                                      1,802 (18.9%)
4     shared datapath                              1,798 (18.8%)
5     always-on group and the fabric tree          323 (3.4%)
===== ============================================ =====================

The counts are of the synthesized 16-entry netlist, by tracing each flop's
clock to its root gate, out of 9,549 scan flops.

Each group must hold at most 22% of the scan flops at the chosen ``ENTRIES``.
The requirement is a quarter per edge, so this keeps a margin for the share
measured in the shift simulation.

Shift starts at group 0 after a fixed lead-in. A 3-bit counter on ``tck``
counts the rising edges after ``scan_en`` rises, and the phase register holds
all groups closed until the counter has seen five edges and both controllers
have selected ``tck``. The first six rising edges of ``tck`` then clock no
group, and the seventh clocks slice 0, whether shift is entered after a
capture or straight from functional mode with ``test_mode`` and ``scan_en``
rising together. A chain of N bits takes 6 + 6N rising edges. A shift ends only
on a complete rotation, so ``scan_en`` must fall with ``tck`` low after edge
6 + 6N. All groups then shift the same number of times.

The lead-in covers the slower of the two entries. After a capture both
functional clocks are already stopped, and each controller selects ``tck``
after the falling edge that follows the second rising edge. From functional
mode, each controller must first see ``test_mode`` through its two-flop
synchronizer and stop its functional clock, which takes three functional
cycles. With ``fabric_clk`` at 2.5 ns this ends within 7.5 ns (one and a half
``tck`` periods at 5 ns), so the tck side can select ``tck`` after rising edge
4 at the latest, and the phase register sees it on edge 5. The counter waits
until edge 6, one edge of margin. The core clock stops no later at any period
up to 2.5 ns, which covers both speed grades. Entry from functional mode
therefore needs both functional clocks running at a period of at most 2.5 ns
for the first two ``tck`` periods after ``test_mode`` rises. A simulation
assertion flags a lead-in that ends before both roots run on ``tck``.

A chain that runs from one group into another must run from the group
clocked later in the rotation into the one clocked earlier, so that each flop
captures before its scan predecessor changes. Chains therefore cross only from
a higher-numbered group into a lower-numbered one. If a rotation started at
another group, the last bit of the later group at such a crossing would be
overwritten before the earlier group captured it.

Shift timing is analysed with all groups on the same ``tck`` edge. This is
pessimistic for hold at the group crossings and needs no exception. Hold in
shift is decided at these crossings and where the fabric tree meets the core
tree.

Resets
------

``core_rst_n``, ``fabric_rst_n`` and ``trst_n`` are asynchronous active-low
inputs. The TAP controller is reset by ``trst_n`` directly, as IEEE 1149.1
requires. The other two are synchronized, each in its domain, and their
internal resets are released two clock cycles after the input rises. The
flops outside the TAP and the reset synchronizers use a synchronous reset, or
none, because the ASAP7 scan flops have no reset pin. The clocks keep running during reset, because the root
gates are all open while the core reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Reset alone
     - Effect in its domain
     - Seen by the other domains
   * - ``core_rst_n``
     - entries FREE, history empty, counters zero, ``disp_ready`` low, issue
       ports idle, BIST stopped, and ``disp_ready`` kept low after the release
       until the synchronized configuration has settled
     - STATUS shows the core in reset, and counter reads and SNAPSHOT writes
       get an ERROR response until the core is out of reset
   * - ``fabric_rst_n``
     - CTRL to its reset value (fusion on, all slices on), read registers
       zero, a pending snapshot abandoned
     - the core receives the reset values of CTRL through the synchronizers
       and keeps running
   * - ``trst_n``
     - TAP in Test-Logic-Reset with IDCODE selected, BIST instruction
       cleared
     - a BIST run in progress ends and reports not done

No port accepts a transfer while the logic behind it is in reset. Load-pipe
returns are ignored while the core is in reset. The queue assumes that the
load pipe is reset with the core, so that no return arrives afterwards for a
load issued before the reset.

The AHB slave captures an address phase during its internal reset after
``fabric_rst_n`` rises. It holds ``ahb_hreadyout`` low until the reset has
ended, then completes the access. A write in the first cycle after
``fabric_rst_n`` rises therefore takes effect. While ``fabric_rst_n`` is low,
``ahb_hreadyout`` is high and the master is expected to drive IDLE.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 44

   * - From
     - To
     - Signal
     - Scheme
   * - fabric
     - core
     - ``fusion_en`` and each ``slice_en`` bit
     - two-flop synchronizer per bit (static levels)
   * - fabric
     - core
     - snapshot request
     - two-flop synchronizer, four-phase handshake
   * - core
     - fabric
     - snapshot acknowledge
     - two-flop synchronizer, four-phase handshake
   * - core
     - fabric
     - seven counter values
     - held registers, read after the synchronized acknowledge
   * - core
     - fabric
     - core reset status
     - two-flop synchronizer
   * - test
     - core
     - BIST start
     - two-flop synchronizer (level)
   * - core
     - test
     - BIST done
     - two-flop synchronizer
   * - core
     - test
     - BIST pass and fail bits
     - held registers, qualified by the synchronized done

A side of the snapshot handshake that leaves reset starts no transfer until
the other side's handshake signal is low. The synchronizers of the snapshot
request, the snapshot acknowledge and the core reset status take no reset,
because a reset of the receiving domain alone would make them report the
sending domain falsely: a fabric reset would show the core as in reset, and
an acknowledge reset to low could start a new request on an acknowledge that
is still high. The configuration synchronizers take the core reset and give
CTRL's reset values while it lasts. Rename stops steering into a slice
once it sees the slice disabled. A macro-op that still arrives is accepted,
the slice drains its live entries normally, and its root gate closes when it
is empty.

Test
----

All flops are scan flops except the TAP with its registers, the phase
register, the clock controllers' state and the two-flop core and fabric reset
synchronizers. The scan flops form sixteen
chains (``scan_in[15:0]`` to ``scan_out[15:0]``), balanced within 2% in
length and stitched by location after global placement. ``scan_en`` is
buffered as a tree.

The memory BIST runs March C- on all eight SRAMs in parallel on the core
clock, through muxes in the SRAM wrappers. The TAP starts it with a private
instruction. The core stops dispatch, waits for the queue to drain, runs the
test and sets done, and a data register returns done, pass and fail for each
SRAM. The instructions, codes and the BIST data register are defined in
*Interface*, section Test. Scan, BIST and the TAP must pass in simulation of
the final netlist.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle whose width is 1.2 times its height. Its area is
fixed at RTL freeze from 48% utilization of standard cells, tap cells and
macros over the core, because the tag broadcast is wire-bound and needs the
routing room. The core area A and its sides follow from the cell and macro
areas, and the die adds the core margin of the floorplan settings.

.. math::

   A = \frac{A_\mathrm{cells} + A_\mathrm{taps} + A_\mathrm{macros}}{0.48},
   \qquad H = \sqrt{A / 1.2}, \qquad W = 1.2\,H

The first estimate takes 50,000 cells at an assumed mean of 0.15 um² and
eight SRAMs of 6.08 by 16.8 um (817 um² together), and neglects the tap
cells. This gives A of about 17,300 um², H of about 120 um and W of about
144 um. The outline is therefore about 145 by 120 um. These figures were an
estimate until the first synthesis, and the outline joins the sign-off limits
at RTL freeze.

The RTL was frozen at the 16-entry design of commit 4c696ae, and any later
change to it needs a reason from a report, a review or a failing test. The
floorplan stage computes the outline from that netlist, with the scan flops'
extra area added before the swap:

=========================== ==============
Item                        Area (um²)
=========================== ==============
standard cells              8,843.1
scan flop growth            697.4
tap cells                   87.0
SRAMs                       817.2
total                       10,444.7
=========================== ==============

A is 10,444.7 / 0.48 = 21,759 um², and snapping the sides to the placement
rows and sites gives a core of 161.892 by 134.190 um (21,724.3 um², 48.08%
utilization). With a core margin of 2.16 um on each side the die is 166.212
by 138.510 um (23,022.0 um²), at an aspect of 1.2000.

From RTL freeze on, the floorplan takes this core as 497 rows of 2,998 sites
and no longer sizes it from the netlist, because the die area is a sign-off
goal. A later RTL change moves only the utilization, which the floorplan check
holds within half a point of 48%. The changes for the SRAMs in scan test and
the shift lead-in raised it to 48.49%.

Placement
~~~~~~~~~

Data flows from north to south. The slices take the four quadrants of the
core: slice 0 the south-west, slice 1 the north-west, slice 2 the south-east
and slice 3 the north-east. This is the arrangement that global placement
finds by itself, and the SRAMs and ports are placed to suit it. Each load pair
(slices 0 and 1, slices 2 and 3) therefore fills one half of the die, and the
boundary between its two slices runs across that half at mid-height. The
dispatch registers lie along the north edge, with the broadcast history in
the middle, where the four lanes meet. The load select of a pair and the
grant registers of its two slices lie at the pair boundary next to the side
edge, in front of the pair's load channel. The issue registers lie along the south edge by
their ports, so the read data of every SRAM runs south to them. The return
registers lie near the middle of the die, from where their broadcast reaches
all four slices, and the returns run to them from the east load channel. The
AHB slave and the counters take the north-west corner, and the TAP the west
edge of the lower half. No placement region is set, because the SRAMs and
the port order hold the slices in their quadrants. The floorplan check holds
the arrangement: at least 95% of each slice's registers must lie in its
quadrant (reaching 15 um over the mid-height), in the 30 um dispatch band on
the north edge or, for the issue registers, in the 20 um band on the south
edge of its half, and at least 80% of the shared registers in the dispatch
band, within 15 um of mid-height or in the 20 um strip on the west edge. In
the layout of release 1.1 the shares are 99.1% to 99.6% for the slices and
83.9% for the shared registers.

The clock tree builder places each slice's root gate in the middle of its
quadrant and the always-on and shared gates near the centre of the die. The
two clock controllers, which select ``tck`` for shift, stand on the west
edge beside the test ports, about 60 um west of the ``core_clk`` pin, so
``core_clk`` reaches the root gates through them.

SRAM placement
~~~~~~~~~~~~~~

The eight SRAMs stand against the side edges of the core, each in the
quadrant of its slice. The macro has all its signal pins on one long side, so
it is placed in MY (pins east) on the west edge and in R0 (pins west) on the
east edge, and always faces into the core. The ALU copies of the south slices
take the two south corners. The load copies of a pair stand on either side of
the pair boundary, the south slice's copy below it and the north slice's copy
above it, and the gap between them is the pair's load channel. The west
channel is two halos wide (3.24 um). The east channel also holds the
load-pipe returns, so it is their 14 um stretch plus two halos. The ALU copy
of a north slice stands two halos above its load copy. Every position is
snapped to a row, and to the M4 and M5 tracks at the macro's pins. Both hold
together every eight rows (2.16 um).

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - SRAM
     - Origin (um)
     - Orientation
     - Logic in front of the pins
   * - ALU copy 0
     - 2.200, 2.160
     - MY
     - slice 0 and ALU issue register 0
   * - load copy 0
     - 2.200, 49.680
     - MY
     - slice 0, load grant and load issue register 0
   * - load copy 1
     - 2.200, 71.280
     - MY
     - slice 1 (write), load grant and load issue register 0 (read)
   * - ALU copy 1
     - 2.200, 92.880
     - MY
     - slice 1 and ALU issue register 1
   * - ALU copy 2
     - 157.968, 2.160
     - R0
     - slice 2 and ALU issue register 2
   * - load copy 2
     - 157.968, 43.200
     - R0
     - slice 2, load grant and load issue register 1
   * - load copy 3
     - 157.968, 79.920
     - R0
     - slice 3 (write), load grant and load issue register 1 (read)
   * - ALU copy 3
     - 157.968, 101.520
     - R0
     - slice 3 and ALU issue register 3

A load copy's write port (46 data bits, five address bits and the enable) is
driven from its own slice, and its read address and read data belong to the
pair's load pipeline, which the even slice holds. The load copy of a north
slice therefore has its write logic above the channel and its read logic
below it, and both lie in front of its pins. An SRAM against the core edge
can have no logic behind it, so a mirrored macro is the only way for one to
face away.

An SRAM faces its logic when the mean position of the cells on its signal
nets lies beyond its pin edge, measured at right angles to that edge. Clock
pins and tie cells are left out, because a tie cell is placed at its pin in
either orientation. A cell counts once for each pin of the SRAM that its net
reaches. The floorplan check applies this rule to all eight SRAMs of the
placed design.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 63 10 18

   * - Edge
     - Ports
     - Pins
     - Mean pitch
   * - North
     - ``disp_*`` lanes 1, 0, 2 and 3 over the four quarters from west to
       east, so that the lanes of the north slices take the ends, with
       ``disp_ready``, ``disp_fusion_en``, ``disp_slice_en``, ``core_clk``
       and ``core_rst_n`` near the middle
     - 376
     - 0.39 um
   * - South
     - in each half, from its corner SRAM to the middle: the ALU port of the
       south slice, the pair's load port and the ALU port of the north slice
       (``iss_alu_*`` port 0, ``iss_ld_*`` port 0 and ``iss_alu_*`` port 1
       in the west half, ports 2, 1 and 3 in the east half)
     - 530
     - 0.27 um
   * - East
     - ``lret_*`` at mid-height, in the east load channel
     - 20
     - 6 um
   * - West
     - ``ahb_*``, ``fabric_clk`` and ``fabric_rst_n`` above the slice 1
       SRAMs, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out`` between the two slice 0
       SRAMs
     - 127
     - 0.94 um

Pins on the north and south edges are on M5 and those on the east and west
edges on M4. The south edge is the densest, with between five and six M5
tracks (48 nm pitch) per pin.

Spare cells
~~~~~~~~~~~

The floorplan stage places 90 groups of spare cells on a regular grid of 10
columns by 9 rows, one grid point every 16.19 um across and 14.91 um up the
core, after the tap cells and before any other cell is placed. Each group
lies in one row, as near its grid point as the taps and the SRAM halos allow.
Its cells are fixed and marked untouchable, so that placement, repair and the
tree builder leave them alone. The 90 groups hold 990 cells and 111.5 um²,
1.0% of the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Cell
     - Per group
     - Late fix it serves
   * - ``INVx2``
     - 2
     - polarity of an enable, a select or a valid bit
   * - ``NAND2x1``
     - 2
     - one more qualifier on a grant, request or wakeup term
   * - ``NOR2x1``
     - 2
     - the same in the other polarity, or a kill term such as a replay
   * - ``AOI22x1``
     - 1
     - a two-way select, with one of the inverters (the kit has no multiplexer)
   * - ``OAI21x1``
     - 1
     - an enable or clear added to an OR term
   * - ``BUFx4``
     - 1
     - drive on a long net, such as a bit of the tag broadcast
   * - ``SDFHx1``
     - 1
     - one more register stage or state bit
   * - ``TIELOx1``
     - 1
     - holds the inputs of the group

All spare cells are RVT to keep their leakage low in idle. Every input of a
group is on the group's own tie-low net, except the clock of the spare flop,
and every output is open. The spare flop is clocked from the shared root gate
(``u_clocks.u_shared_gate``), because a register with a tied clock is an
unclocked register to timing. That gate is closed while the queue is idle, so
the spare flops draw no clock power in idle. Chain stitching leaves the spare
flops out, and the scan shift check counts them apart from the scan flops.
The cells are named ``spare_<column>_<row>_<role>`` (``spare_4_4_nand0``),
and ``make check-spares`` holds them fixed at their floorplan places and off
every functional net at each stage.

Release 1.2 uses 14 of them, in groups (0, 7), (0, 8) and (0, 1) next to the
AHB slave and the TAP: four inverters, three NAND2, four NOR2, two AOI22 and
the OAI21 of group (0, 7). A NOR2 with both inputs on one net and an AOI22
with its inputs joined in pairs stand in for an inverter and a NOR2 where a
group had run out of them. After that ECO, ``make check-spares`` accepts on
those spares exactly the connections that the ECO script lists.

The outline was frozen at RTL freeze from 48% utilization of the design's
own cells, taps and SRAMs, and the spare cells are added to it afterwards.
The floorplan and outline checks therefore hold that utilization to 48%
within half a point without the spare cells, and give the spare area beside
it. With the spare cells the floorplan is 0.51 points fuller.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power only. The standard-cell rows
have their VDD and VSS rails on M1 and M2 (0.018 um), alternating every
0.27 um. Above the rails the grid has straps on M8 and M9 alone, and the rails
and the SRAM pins reach them through via stacks, so M3 to M7 hold no supply
shape but the stacks. M8 straps run vertically, across the rails, and M9
straps horizontally, against the routing directions of both layers, which
the router does not use. VDD and VSS bumps (20 um pads) lie in a checkerboard
on a 50 um grid centred on the die, with VDD at the centre, five of VDD and
four of VSS over this block.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Supply shapes
   * - M1, M2
     - rails of every row, 0.018 um
   * - M3 to M7
     - via stacks only, two cuts wide from a rail and four from an SRAM pin,
       at a cut pitch of 0.114 um
   * - M8
     - vertical straps 1.2 um wide, VDD and VSS alternating every 2.2 um
       (4.4 um pitch for each net), the full height of the die
   * - M9
     - horizontal straps 1.5 um wide, VDD and VSS alternating every 2.5 um
       (5.0 um pitch for each net), the full width of the die

Every rail stacks straight up to each M8 strap of its net that crosses it,
which is every 4.4 um along the rail, and each crossing of an M8 and an M9
strap of one net carries an array of 13 by 10 V8 cuts. The straps of both
layers are placed so that a VDD strap lies a quarter pitch before the die
centre, so four M9 straps of its net lie under each bump pad. Each SRAM has
eleven supply pins of each net on M4, horizontal bars 5.888 um long, and every
pin stacks up to each M8 strap of its net that crosses it. A strap of width w
at pitch p always crosses such a bar in full when w + p is at most the bar's
length, and 1.2 + 4.4 = 5.6 um meets this. The SRAM grid keeps a margin of
only 0.2 um, because neighbouring SRAMs on a side edge stand only two halos
apart and a stack inside a neighbour's margin is dropped.

The rule deck sets the spacings. An M8 or M9 shape with an edge of 1 um or
more needs 1.0 um to the next shape on its layer, so straps of a supply layer
cannot follow rails that alternate nets every 0.27 um, and every strap pair
is spaced exactly 1.0 um. The deck also limits M5 to 0.48 um across its
routing direction, which allows four cuts in one stack at the 0.114 um pitch
that V6 to V8 need for their spacing.

The sizes follow from the current at the functional peak. At the power of the
last whole sign-off run (37.3 mW at 0.7 V, run r06) the block draws 53.3 mA,
and 66.6 mA at 1.25 times that. The eight SRAMs at 1.2 mW each take 13.7 mA
of it, so the cells draw 2.4 uA per um² of core at 1.25 times the power.

.. list-table:: Currents at 1.25 times the functional peak
   :header-rows: 1
   :widths: 34 16 50

   * - Element
     - Current
     - Basis
   * - VDD bump
     - 13.3 mA
     - five bumps
   * - VSS bump
     - 16.7 mA
     - four bumps
   * - M9 strap leaving a VSS pad
     - 2.1 mA
     - four straps under the pad, both directions
   * - rail stack
     - 3 uA
     - 4.4 um of rail and half of each of its two rows
   * - SRAM pin stack
     - 0.19 mA
     - 2.14 mA per SRAM over eleven pins, one strap crossing

A rail stack of two cuts a level (37 ohm) drops 0.1 mV, and the rail between
two stacks less still, so the two cuts are set by the deck's minimum metal
area on M4 and M5, which one cut does not reach, rather than by current. An
SRAM pin stack of four cuts a level (10 ohm) drops 1.9 mV, 0.28% of the
supply, and two cuts would double that. The rest of the drop lies in the
straps between the bumps (0.4 ohm a square on M8 and M9) and is found by the
static analysis. Run r08 gives the measured drop.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage fills the gaps between the placed cells with the kit's
RVT decap cells (``DECAPx1`` to ``DECAPx10``) after the tree and its repair,
so that the router sees them. Within 6 um of a clock root (the root gates in
``u_clocks``, the clock controller ``u_core_clock_control`` and the buffers
right below the root gates) or of a grant register of the wakeup spine, a gap
is filled to one site from its neighbours. Elsewhere eight sites stay free at
each end of a gap, so that repair after global routing can still resize cells
and insert buffers. Detailed placement may shift a decap cell like any other
cell. The fill stage fills the rest with plain filler, and the decap cells
stay in the written netlist.

The kit gives no Liberty view of the decap cells, so their capacitance and
leakage come from ngspice runs of the kit's cell netlists with its BSIM-CMG
models (``scripts/decap_spice.py``, which writes
``scripts/checks/decap_cells.json``). The capacitance is taken from the
reactive supply current at 100 MHz, and the leakage from the DC current. Both
transistors of a cell are on with no voltage from drain to source, so the
leakage is gate and junction leakage alone.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 18 32

   * - Cell
     - Fins
     - C, typical (0.7 V)
     - C, slow (0.63 V)
     - Leakage, typical
   * - ``DECAPx1_ASAP7_75t_R``
     - 3 + 3
     - 0.40 fF
     - 0.32 fF
     - 1.8 pW
   * - ``DECAPx10_ASAP7_75t_R``
     - 30 + 30
     - 3.96 fF
     - 3.25 fF
     - 16.5 pW

The layout of release 1.1 (run r19) holds 22,009 decap cells on 4,720.5 um²
(10,342 of ``DECAPx10``), 55.3 pF at the typical corner and 45.4 pF at the
slow corner, with 0.23 uW of leakage. At the functional peak of 38.26 mW and
0.7 V the block draws 64.3 pC in each 1,176 ps cycle, a switched capacitance
of 91.9 pF, so the decap is 0.60 times the switched capacitance, or 1.4 nF
per watt. Within a droop of 10% of the supply it holds 3.9 pC, 6% of the
charge of one cycle. The grid and the capacitance of the cells that do not
switch supply the rest. The idle power check adds the decap leakage to both
its idle and its full-load figure: 0.23 uW against 0.778 mW of idle power
(0.03%, run r19).

Budgets
-------

Wakeup loop
~~~~~~~~~~~

The loop at SS, 0.63 V, 100 °C with 5% OCV, from the kit's LVT figures:

============================================================== =========
Step                                                           ps (LVT)
============================================================== =========
grant register clock to output (scan flop)                     85
granted tag mux                                                110
broadcast to all entries (up to 190 um, repeated)              300
8-bit compare and source ready                                 180
entry ready, request and wire to the select                    120
oldest-first select (flat, 48 inputs for a load pair)          200
setup, uncertainty and OCV                                     110
total, against a period of 1,176                               1,105
============================================================== =========

The margin is thin, so the loop's critical cells may use SLVT within the
share allowed under Targets. Placed timing of the loop is judged from the first layout.

Interfaces
~~~~~~~~~~

==================== ====================================== ===============
Interface            Budget                                 Registered at
==================== ====================================== ===============
dispatch inputs      530 ps input delay                     north edge
issue outputs        470 ps output delay                    south edge
load-pipe returns    650 ps input delay                     east edge
AHB                  1,000 ps each way                      west edge
other ports          40% of their clock's period each way   their edge
==================== ====================================== ===============

IR drop
~~~~~~~

Static IR drop must stay at or below 3% per rail at 1.25 times the power of
the functional peak (all six ports issuing dependent chains) and of scan
shift. Static drop is proportional to current, so at each workload's
power the limit is

.. math::

   \frac{\Delta V}{V_\mathrm{DD}} \le \frac{3\%}{1.25} = 2.4\%

The block is one sign-off level, so the whole limit applies to it. The
functional peak is the activity of the workload run. The scan-shift drop is
measured by the project's own script from the shift simulation.

Each SRAM is counted at 1.2 mW. The kit's SRAM Liberty gives 1.345 pJ for
each edge of its two clock pins and 129 uW of leakage. At 850 MHz this is
about 4.7 mW per SRAM (2 pins × 2 edges × 1.345 pJ × 850 MHz, plus the
leakage). Sign-off adds its 1.2 mW per macro on top of the Liberty power,
which would count each SRAM at about 5.9 mW. Sign-off therefore reads a
run-time copy of that Liberty with its power tables removed and its timing
unchanged, so each SRAM counts at 1.2 mW and the SRAMs at 9.6 mW together.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Limit
   * - setup
     - met at SS, 0.63 V, 100 °C with 5% OCV, in all modes
   * - hold
     - met at SS and at FF (0.77 V, 0 °C), in all modes, shift included
   * - SLVT share
     - at most 35% of cells
   * - idle power
     - at most 15% of full-load standard-cell power (queue empty, no
       dispatch, against the workload run)
   * - static IR drop
     - at most 3% per rail at 1.25 times the power of the functional peak
       and of scan shift, derived under IR drop
   * - scan chains
     - sixteen, balanced within 2% in length, at most 25% of scan flops
       clocked on any ``tck`` edge in the shift simulation
   * - memory BIST
     - March C- on all eight SRAMs, passing in simulation of the final
       netlist
   * - TAP
     - IEEE 1149.1 controller and instruction register, without a
       boundary-scan register (*Interface*, section TAP), passing in
       simulation of the final netlist
   * - throughput
     - at least 3.9 macro-ops dispatched and 5.8 micro-ops issued per cycle
       in the workload run

The sign-off level is ``shikra_iq`` with the modes func, shift and capture,
with one SDC per mode, at the kit's SS, TT and FF corners.
