Interface
=========

Shikra-IQ (top module ``shikra_iq``) is the integer issue queue of one core.
Rename dispatches up to four macro-ops per cycle into it over a valid/ready
link, and it issues up to six micro-ops per cycle, one on each of four ALU
ports and two load ports. This document gives what is seen at the ports and
registers, in enough detail to verify the block from it. Cycle numbers count
rising edges of ``core_clk``. "In cycle t" means between edge t and edge t+1,
so a value registered "at the end of t" is visible in t+1.

Ports
-----

Vectors of one field for several lanes or ports are packed lane-major: field
``f`` of width ``w`` for lane ``k`` is ``f[w*k +: w]``. Every input except the
clocks and asynchronous resets is sampled on the rising edge of its clock, and
every output changes only after a rising edge of its clock, except
``ahb_hreadyout`` and ``ahb_hresp``, which go high and OKAY as
``fabric_rst_n`` falls.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==============================================================
Port           Dir   Width  Description
============== ===== ====== ==============================================================
core_clk       in    1      core clock, 850 MHz, or 1 GHz in the 1 GHz speed grade
core_rst_n     in    1      core reset, asynchronous, active low
fabric_clk     in    1      fabric clock for the AHB slave, 400 MHz, asynchronous to core_clk
fabric_rst_n   in    1      fabric reset, asynchronous, active low
tck            in    1      IEEE 1149.1 test clock, at most 200 MHz; also the shift clock
trst_n         in    1      TAP reset, asynchronous, active low
tms            in    1      TAP mode select
tdi            in    1      TAP data in
tdo            out   1      TAP data out, changes on the falling edge of tck; 0 outside Shift-IR and Shift-DR
test_mode      in    1      0 in functional mode, 1 in scan shift and capture
scan_en        in    1      1 in scan shift
scan_in        in    16     scan chain inputs
scan_out       out   16     scan chain outputs (0 in functional mode)
============== ===== ====== ==============================================================

Dispatch (north edge)
~~~~~~~~~~~~~~~~~~~~~

Lane k always writes slice k.

============== ===== ====== ==============================================================
Port           Dir   Width  Description
============== ===== ====== ==============================================================
disp_valid     in    4      lane k presents a macro-op
disp_ready     out   1      one bit for all lanes, straight from a register
disp_kind      in    2x4    0 ALU, 1 compare-and-branch, 2 load, 3 load-op
disp_src_a     in    8x4    source A tag
disp_src_b     in    8x4    source B tag
disp_src_c     in    8x4    source C tag (compare-and-branch and load-op)
disp_src_ready in    3x4    bit 0 A, bit 1 B, bit 2 C: the value is in the register file
disp_dest      in    8x4    destination tag of the macro-op's result
disp_ltag      in    8x4    load-op: tag that names the loaded value
disp_payload   in    46x4   operation, immediate, fused second operation and branch tag
disp_fusion_en out   1      fusion enable, for rename
disp_slice_en  out   4      slice enables, for rename
============== ===== ====== ==============================================================

Issue (south edge)
~~~~~~~~~~~~~~~~~~

ALU port k belongs to slice k. Load port 0 serves slices 0 and 1, load port 1
serves slices 2 and 3.

=============== ===== ====== =============================================================
Port            Dir   Width  Description
=============== ===== ====== =============================================================
iss_alu_valid   out   4      a micro-op is on ALU port k
iss_alu_kind    out   2x4    0 ALU, 1 compare-and-branch, 2 op half of a load-op
iss_alu_payload out   46x4   payload as dispatched
iss_alu_dest    out   8x4    destination tag
iss_alu_src_a   out   8x4    source A tag as dispatched
iss_alu_src_b   out   8x4    source B tag as dispatched
iss_alu_src_c   out   8x4    source C tag as dispatched
iss_alu_ltag    out   8x4    load tag as dispatched (read by an op half)
iss_alu_spec    out   4      the micro-op was selected on a speculative wakeup
iss_alu_vec     out   4x4    load-dependence vector at the port (see Replay)
iss_ld_valid    out   2      a micro-op is on load port j
iss_ld_half     out   2      1: load half of a load-op, 0: plain load
iss_ld_payload  out   46x2   payload as dispatched
iss_ld_tag      out   8x2    tag of the loaded value (dest of a load, ltag of a load-op)
iss_ld_src_a    out   8x2    source A tag (address)
iss_ld_src_b    out   8x2    source B tag (address)
iss_ld_spec     out   2      the micro-op was selected on a speculative wakeup
iss_ld_vec      out   4x2    load-dependence vector at the port (see Replay)
=============== ===== ====== =============================================================

Fields other than ``valid`` are don't-care while ``valid`` is low. The ``spec``
bit equals the OR of the port's ``vec`` bits.

Load-pipe returns (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel j is paired with load port j.

=========== ===== ====== =================================================================
Port        Dir   Width  Description
=========== ===== ====== =================================================================
lret_kind   in    2x2    0 none, 1 hit, 2 miss, 3 refill
lret_tag    in    8x2    tag of the load (its ``iss_ld_tag``)
=========== ===== ====== =================================================================

AHB-Lite slave (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== =============================================================
Port            Dir   Width  Description
=============== ===== ====== =============================================================
ahb_hsel        in    1      slave select
ahb_haddr       in    12     byte address inside the block's 4 KiB window
ahb_htrans      in    2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite      in    1      write
ahb_hsize       in    3      not decoded; every access is taken as a word
ahb_hwdata      in    32     write data
ahb_hready      in    1      the bus's HREADY
ahb_hrdata      out   32     read data
ahb_hreadyout   out   1      this slave's HREADYOUT
ahb_hresp       out   1      0 OKAY, 1 ERROR
=============== ===== ====== =============================================================

Dispatch
--------

A lane transfers in cycle P when ``disp_valid[k]`` and ``disp_ready`` are both
high. A macro-op that transfers is always written into slice k, whether or not
the slice is enabled. Lanes are independent: any subset may transfer in one
cycle. Dispatch order, cycle first and then lane number, is the age order used
by every select.

``disp_ready`` is registered. It is high in cycle P only if all of the
following hold at the end of P-1:

* every slice, enabled or not, has at least one free entry left after the
  macro-ops already captured for it are counted;
* the core is out of reset and the synchronized configuration has settled;
* no memory BIST run is requested or running.

It may be low at other times as well, for example while an entry freed in P-1
is not yet counted. A slice has ``ENTRIES`` entries (16). The bench may rely on
this: with every slice holding at most ``ENTRIES - 3`` entries in P-1,
counting the entries freed at the end of P-1 and the macro-op captured for it
in P-1, and no reset or BIST, ``disp_ready`` is high in P.

With the queue empty and no BIST, ``disp_ready`` rises on the eleventh rising
edge of ``core_clk`` after ``core_rst_n`` rises: two edges release the core's
reset, eight more settle the configuration, and one registers
``disp_ready``. A release within the setup window of the reset
synchronizer's first flop adds one edge. In RTL simulation it rises on the
tenth edge, because the kit's flop model in the reset synchronizer takes its
new value within the edge that releases it.

Kinds and their micro-ops:

================== ========= ============================ ================
Kind               Micro-ops Sources that must be ready   Port
================== ========= ============================ ================
ALU                1         A, B                         ALU port k
compare-and-branch 1         A, B, C                      ALU port k
load               1         A, B                         pair load port
load-op            2         load half: A, B              pair load port
                             op half: C and the load tag  ALU port k
================== ========= ============================ ================

A source that a kind does not use is taken as ready, whatever
``disp_src_ready`` says. Every macro-op produces ``disp_dest``, which is
broadcast once its last micro-op is selected: a load's and a load-op's load
half broadcast the loaded value's tag (``disp_dest`` of a load, ``disp_ltag``
of a load-op) speculatively.

Meaning of ``disp_src_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``disp_src_ready`` is high when the source's value has been written to the
register file as rename sees it. Rename is assumed to see a value no later
than six cycles after the broadcast that made it final: an ALU-class
broadcast in B is visible to a macro-op presented in B+6 or later; a load's
speculative broadcast in B is visible from B+6 on only if its hit was
applied (in B+4); a refill broadcast in B is visible from B+6 on. Rename may
report a source as not ready earlier than that, and the queue then finds the
broadcast in its history of the last six cycles, so no wakeup is lost. A
source reported ready is never cancelled by a later miss.

Timing without contention
~~~~~~~~~~~~~~~~~~~~~~~~~

A macro-op presented in P with all sources ready is captured at the end of P,
written into an entry and both payload SRAM copies at the end of P+1, can be
selected in P+2, and its (first) micro-op is on its port in P+5. A micro-op
selected in G is on its port in G+3. The bound from transfer to port, with no
older request for the same port, is six cycles; this design takes five.

Wakeup and select
-----------------

A micro-op selected in G broadcasts in G+1 (ALU-class) or G+4 (a load or a
load half, speculatively). A broadcast in cycle B wakes every source with that
tag in every slice, and a micro-op that this makes fully ready can be selected
in B. So a chain of dependent ALU operations issues one per cycle on one port,
and an ALU operation that uses a load issues four cycles after the load.

Each slice's ALU select grants the oldest ready ALU-class micro-op of the slice
(ALU, compare-and-branch, op half). Each pair's load select grants the oldest
ready load-class micro-op (load, load half) of its two slices. A load-op's op
half can be selected only once its own load half has been selected and the
load tag has been woken.

When a tag is broadcast in the same cycle as a macro-op that names it is
captured or allocated, the macro-op sees the broadcast. A tag is broadcast at
most once for each producer; two producers with one tag in flight at once are
not allowed. Rename reuses a tag as a destination only once no queued
micro-op reads it and at least seven cycles after its last broadcast, so that
no record of the dispatch history (six cycles deep) can wake a consumer of the
new value.

Replay
------

Load timing: a load selected in G is on its port in G+3, broadcasts its tag
speculatively in G+4, and its hit or miss arrives on return channel j in G+7
(``lret_kind`` is 1 or 2, ``lret_tag`` is the load's tag). The message is
registered and acts on every entry and pipeline stage in G+8, before select.
A hit or miss arrives for every load that left a load port and was not
discarded by the execution side, and for no other. The block identifies the
load by the channel and the cycle, and does not read ``lret_tag`` for hits and
misses.

Every ready source carries a load-dependence vector with a bit for each load
whose speculative broadcast it depends on, directly or through other
speculative micro-ops, and whose hit or miss has not yet been applied. A
micro-op selected with a non-empty vector is speculative. On a hit the load's
bit is dropped everywhere. On a miss:

* every source that holds the bit becomes not ready, and every entry whose
  selected micro-op holds it returns to waiting (only the op half, for a
  load-op whose load half was not speculative);
* micro-ops that hold the bit and are in the grant or SRAM-read stage, or
  in the speculative wakeup delay line, are removed, so they never reach a
  port and a removed load never broadcasts. A load that holds the bit and is
  on its port in G+8 does not enter the delay line;
* the copies already on the ports in the cycle of the miss message (G+7) and
  the next (G+8) still appear, flagged by ``spec`` and ``vec``, and the
  execution side discards those that hold the missed load;
* a load discarded at its port gets no hit or miss message.

Each port's ``vec`` has two bits for each return channel j: bit 2j is set when
the micro-op depends on the load whose hit or miss is on channel j in this same
cycle, and bit 2j+1 when it depends on the one whose hit or miss was on
channel j in the previous cycle. The execution side discards a micro-op on a
port when a bit of its ``vec`` names a miss.

A refill (``lret_kind`` 3) for a missed load may arrive on either channel at
any later cycle R, with the load's tag. It is broadcast in R+1, without
speculation, and a dependent can be selected in R+1. Every miss is followed by
exactly one refill, and a refill comes only for a load that missed and whose
refill has not yet come.

Entries are freed as follows:

* an entry whose micro-op is selected with an empty vector is freed at the end
  of the next cycle;
* an entry selected with a non-empty vector keeps its state and is freed when
  the last hit that it waits for is applied, at the end of that cycle;
* a load-op's entry is freed only by its op half, by the two rules above. The
  load half never frees it.

Order where events meet
~~~~~~~~~~~~~~~~~~~~~~~

=========================================== ============================================
Events in one cycle                         Outcome
=========================================== ============================================
a broadcast and the capture or allocation   the new macro-op's source is woken
of a consumer of that tag
a hit or miss and a broadcast that carries  the applied result acts on the broadcast too:
the same load's bit                         a hit clears the bit, a miss cancels it
a miss and the capture or allocation of a   the consumer's source is not ready; a miss
consumer that matched a history record      deletes history records that hold its bit
holding the load's bit
a miss in another miss's shadow             each miss acts on its own bit; an entry that
                                            holds both returns to waiting once
a refill and a hit or miss on the two       independent; each acts in R+1
channels
a hit or miss on both channels              both apply in the same cycle
refill of tag T and the capture of a        the consumer is woken
consumer of T
=========================================== ============================================

Registers
---------

The AHB-Lite slave has a 32-bit data bus and decodes ``ahb_haddr[11:2]``. It
accepts word accesses. Writes to read-only registers are ignored, and a read
of SNAPSHOT returns zero. An offset that the table does not list (word 3 and
words 11 to 1023, byte offsets 0x00C and 0x02C to 0xFFC) is a decode error.
It gets the two-cycle ERROR response whether the core is in reset or not, a
read of it returns zero, and a write of it changes no register.

=========== ======= ==== ========== =============================================================
Name        Offset  Acc  Reset      Fields
=========== ======= ==== ========== =============================================================
CTRL        0x000   RW   0x000000F1 bit 0 ``fusion_en``, bits 7:4 ``slice_en[3:0]``; other bits
                                    read zero, and writes to them are ignored
STATUS      0x004   RO   0          bit 0 ``core_ready``: the core domain is out of reset
SNAPSHOT    0x008   WO   --         a write of any value takes a counter snapshot
ISSUE_ALU0  0x010   RO   0          micro-ops issued on ALU port 0, at the last snapshot
ISSUE_ALU1  0x014   RO   0          ALU port 1
ISSUE_ALU2  0x018   RO   0          ALU port 2
ISSUE_ALU3  0x01C   RO   0          ALU port 3
ISSUE_LD0   0x020   RO   0          load port 0
ISSUE_LD1   0x024   RO   0          load port 1
REPLAY      0x028   RO   0          miss messages applied, at the last snapshot
=========== ======= ==== ========== =============================================================

``fusion_en`` and ``slice_en`` cross to the core through a synchronizer for
each bit and drive ``disp_fusion_en`` and ``disp_slice_en`` from the core
domain, about three core cycles after the write. During a core reset,
``disp_fusion_en`` and ``disp_slice_en`` show CTRL's reset value, and they
equal CTRL again before ``disp_ready`` rises. The queue itself handles every
kind and every slice whatever their values: a macro-op that arrives in a
disabled slice is accepted, and the slice drains its live entries normally.

The counters count in the core domain, wrap at 2^32, and are cleared by core
reset. An issue counter counts every cycle in which its port's ``valid`` is
high, including copies that the execution side later discards. The replay
counter adds one for each miss message that is applied.

Snapshot. A write to SNAPSHOT raises a request that crosses to the core, which
copies all seven counters into held registers and acknowledges. The slave
copies the held values into its read registers once the acknowledge arrives,
and only then completes the write. ``ahb_hreadyout`` is low in the data phase
meanwhile, for about three ``core_clk`` cycles of request synchronizer and
copy and two ``fabric_clk`` cycles of acknowledge synchronizer, which is 4 or
5 fabric cycles at either speed grade. Reads of the counter registers
return the values of the last completed snapshot. Handshake signals return to
low in four-phase order, and a new snapshot waits until both are low. A
SNAPSHOT write that arrives before the previous handshake has returned to low
waits for the acknowledge to fall, which takes about three ``core_clk``
cycles of request synchronizer and release and two ``fabric_clk`` cycles of
acknowledge synchronizer counted from the previous SNAPSHOT's completion,
and then for its own handshake. It completes 7 or 8 fabric cycles after the
previous SNAPSHOT completed, at either speed grade, and after no fewer than
4 wait states.

Response rules:

================================================= ==========================================
Access                                            Response
================================================= ==========================================
read or write of CTRL or STATUS                   OKAY, zero wait states
SNAPSHOT read or counter write                    OKAY, zero wait states; read data zero,
                                                  write ignored
counter read or SNAPSHOT write, core out of reset OKAY (SNAPSHOT with wait states)
counter read or SNAPSHOT write, core in reset     two-cycle ERROR
read or write of an unlisted offset               two-cycle ERROR with no wait state before
                                                  it; read data zero
core reset asserted while a SNAPSHOT waits        two-cycle ERROR; the read registers keep
                                                  their previous values
================================================= ==========================================

In the first cycle of an ERROR response ``ahb_hreadyout`` is low and
``ahb_hresp`` is high, and in the second both are high. An address phase that
the master keeps on the bus through the first cycle is taken in the second
and answered by the rules above, as is an address phase held while a SNAPSHOT
write waits.

A core reset that is asserted in the cycle in which the acknowledge is seen
completes the write with OKAY and the counts taken before the reset.

Resets
------

Each reset input acts alone, and the other domains keep running.

============== ================================================= =============================================
Reset          Effect in its domain                              Seen by the other domains
============== ================================================= =============================================
core_rst_n     entries invalid, counters zero, ``disp_ready``    STATUS.core_ready reads 0; counter reads and
               low, issue ports idle, BIST stopped; after the    SNAPSHOT writes get ERROR until the core is out
               release ``disp_ready`` stays low until the        of reset
               configuration has settled
fabric_rst_n   CTRL to its reset value, read registers zero, a   the core receives the reset values of CTRL
               pending snapshot abandoned                        (through the synchronizers) and keeps running
trst_n         TAP in Test-Logic-Reset, instruction IDCODE       a BIST run in progress ends, reports not done
============== ================================================= =============================================

No port accepts a transfer while the logic behind it is in reset. The core is
held in reset for two ``core_clk`` cycles after ``core_rst_n`` rises, so
``disp_ready`` is low then. STATUS.core_ready comes from the core through a
two-flop synchronizer on ``fabric_clk``, which ``fabric_rst_n`` does not
clear, so a fabric reset alone never shows the core as in reset. A core reset
of any length keeps the core's status low for at least nine ``core_clk``
periods from the first rising edge of ``core_clk`` after ``core_rst_n``
falls, which is more than two ``fabric_clk`` periods for any core period
above 0.56 ns, so the fabric domain sees every core reset. After
``core_rst_n`` rises, the core's status rises on the tenth rising edge of
``core_clk``, after the release and eight settling cycles, and the
synchronizer passes it within two ``fabric_clk`` periods. STATUS.core_ready
therefore reads 1, and counter reads and SNAPSHOT writes answer OKAY, at most
ten ``core_clk`` periods and two ``fabric_clk`` periods after ``core_rst_n``
rises. In silicon, a status that changes within the setup window of the first
synchronizer flop can take one ``fabric_clk`` period more.

``fabric_rst_n`` must stay low across at least one rising edge of
``fabric_clk``. During ``fabric_rst_n`` low ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY, and the master is expected to drive IDLE. The slave's
internal reset lasts two fabric cycles after ``fabric_rst_n`` rises.
An address phase in that time is captured, and its data phase is held with
``ahb_hreadyout`` low until the internal reset has ended, then completes
normally. A write in the first cycle after the reset thus takes effect.

Test
----

TAP
~~~

The TAP has the IEEE 1149.1 controller and a 4-bit instruction register
(capture value 0001), and it departs from the standard in two ways. It has
no boundary-scan register, because EXTEST and SAMPLE/PRELOAD belong to the
chip's boundary scan. ``tdo`` is driven 0 instead of high impedance outside
Shift-IR and Shift-DR.

=========== ====== ======================================================================
Instruction Code   Data register
=========== ====== ======================================================================
IDCODE      0001   32 bits, selected after Test-Logic-Reset
BIST        1000   BIST_STATUS, 17 bits; the instruction starts a BIST run
BYPASS      1111   1 bit; every code not listed also selects BYPASS
=========== ====== ======================================================================

The IDCODE value is 0x20A5_1001: version 2 in bits 31:28, part number 0x0A51
in bits 27:12, a manufacturer field of zero in bits 11:1 that chip integration
replaces, and bit 0 set. Release 1.1 returns version 1 (0x10A5_1001), and
releases 1.2 and 1.3 both return version 2.

BIST_STATUS, captured in Capture-DR, bit 0 first out of ``tdo``:

==== ==================================================================
Bits Field
==== ==================================================================
0    done: the last run has finished
8:1  pass, one bit per SRAM (slice s, copy c at bit 1 + 2s + c); valid when done
16:9 fail, one bit per SRAM in the same order; valid when done
==== ==================================================================

A run starts when BIST becomes the current instruction, on the falling edge of
``tck`` in Update-IR. The start crosses to the core through a two-flop
synchronizer, and ``disp_ready`` is low from the fourth rising edge of
``core_clk`` after that falling edge. The core waits for the queue to drain,
runs March C- on all eight SRAMs in parallel, and sets done. ``disp_ready``
rises on the same ``core_clk`` edge as done. The drain lasts at least 8
cycles and ends in the first cycle after them in which all of the following
hold:

* no entry is in use;
* no micro-op is between select and its port;
* no speculative wakeup is in a delay line;
* no hit, miss or refill is captured;
* no broadcast-history record is valid.

A request made while entries wait for a refill therefore waits for the
refill, and a refill that arrives during the drain lengthens it by the
history's six cycles. A run then owns the SRAMs for 321 core cycles.

Leaving the BIST instruction, Test-Logic-Reset or ``trst_n`` ends a run in
progress and clears done. ``disp_ready`` is then no longer held low from the
fourth rising edge of ``core_clk`` after the ``tck`` edge, or the ``trst_n``
assertion, that ends the run. A core reset also ends a run. A core reset
while BIST is the current instruction starts a new run after the reset,
whether or not the last run had finished. SRAM copy 0 of slice s is the ALU
copy, copy 1 the load copy.

The done bit reaches BIST_STATUS through a two-flop synchronizer on ``tck``, and
pass and fail are captured only while the synchronized done is set. A capture
on a rising edge of ``tck`` more than two ``tck`` periods after the
``core_clk`` edge that sets done reads done set. A capture up to two ``tck``
periods after that edge reads done, pass and fail as zero, although dispatch
has resumed. In silicon, a done that changes within the setup window of the
first synchronizer flop can take one ``tck`` period more.

Scan
~~~~

Every flop except the TAP with its registers, the shift phase register, the
clock controllers' own state and the two-flop core and fabric reset
synchronizers is on one of sixteen scan chains. The reset synchronizers are
clocked in capture from state that no chain loads, so ``core_rst_n`` and
``fabric_rst_n`` must stay high through shift and capture of a pattern,
apart from the exit procedure, which relies on them. With
``test_mode`` and ``scan_en`` high, the core and fabric roots switch to
``tck``, and one of six clock groups is clocked on each rising edge of
``tck``, in the order slice 0, slice 1, slice 2, slice 3, shared datapath,
always-on and fabric. The first six rising edges of ``tck`` after
``scan_en`` rises clock no group, and the seventh clocks slice 0. This lead-in
is the same after a capture and on entry straight from functional mode
(``test_mode`` and ``scan_en`` rising together), provided ``core_clk`` and
``fabric_clk`` each run at a period of at most 2.5 ns for the first two
``tck`` periods after ``test_mode`` rises. A chain of N bits therefore takes
6 + 6N rising edges, and ``scan_en`` must fall with ``tck`` low after edge
6 + 6N, so that shift ends on a complete rotation. With ``test_mode`` high and
``scan_en`` low (capture), each root passes exactly two pulses of its
functional clock, within nine cycles of that clock after ``scan_en`` falls.
In functional mode ``scan_out`` is zero.

While ``test_mode`` is high the payload SRAMs are neither written nor read,
and their read data are zero at the logic that follows them. A capture
therefore never depends on the SRAMs' contents, and no read and write of one
word can meet at a capture edge. The SRAMs are tested by memory BIST, which
runs in functional mode only.
