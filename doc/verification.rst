Verification
============

The top-level testbench ``shikra_iq_tb`` drives the whole block through its
ports, as the core around it would, and judges every output against a
reference model written from the *Interface* description. It instantiates
the design once as ``dut`` with its default parameters, uses no DPI, writes
no files and never looks inside the design. The same sources run in
Verilator (``--binary --timing``) and in the four-state simulator.

Testbench
---------

The testbench has three active parts and a scoreboard.

* The rename side presents groups of up to four macro-ops and holds a group
  until ``disp_ready`` takes it. It allocates tags from a pool, reports
  ``disp_src_ready`` from the write-back it would see, and stops steering
  into a slice once ``disp_slice_en`` shows it disabled.
* The execution side answers every load that stays on a load port with a
  hit or a miss exactly four cycles later, discards port copies whose
  ``vec`` names a miss, and sends one refill for every miss on a free
  channel at a later cycle.
* An AHB-Lite master, which runs single transfers or transfers back to
  back, and a TAP controller driver run the register and test sequences.
* The reference model (``iq_model_pkg``) tracks each transferred macro-op
  from dispatch to issue, together with every broadcast that the interface
  rules imply, and checks each port observation. It also holds the register
  rules that give the expected response of an AHB access, and the IDCODE
  value.

Inputs are driven and outputs sampled at the falling edge of their own
clock, so every value belongs to exactly one cycle. ``core_clk`` runs at the
period given by ``+period_ns``, which sign-off takes from the grade's design
description (1.176 ns in ``design.json``, 1.0 ns in ``design_1ghz.json``).
A run without it fails. ``fabric_clk`` runs at 2.5 ns, and ``tck`` at 5.0 ns
in the runs that use the TAP or scan. ``tck`` is held low in the other runs.
Each run prints the three periods first. The scan run stretches single
``tck`` half-periods to move its phase against the functional clocks.

No output is judged before a reset has acted. In the core domain the first
four cycles of a reset are skipped, and in the fabric domain the first four
fabric cycles. The bench keeps its own random generator (``+seed``), so a
run repeats in every simulator.

Rename timing
~~~~~~~~~~~~~

A producer's value is final when its last broadcast carries no pending load
(a hit has been applied, or the broadcast came from a refill). Rename
reports the source ready from a lag after that broadcast. The lag is six
cycles, the latest that the *Interface* allows, in the workload and the
directed cases, so that the dispatch history is used as much as possible. In
random traffic it is drawn between three and six cycles for each producer.
In traffic the bench reuses a tag only when its producer has issued, its
value has been final for eight cycles and no waiting macro-op names it. One
directed case reuses a tag seven cycles after its broadcast, the least that
the *Interface* allows, and the bench fails any earlier reuse. Tags 0 to 31
stand for architectural values and are always ready.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - fields
     - Payload, kind, destination, sources A and B, source C (for
       compare-and-branch and op halves) and the load tag (for op halves) are
       as dispatched, on the port that the lane implies.
   * - exactly once
     - Every micro-op of a transferred macro-op leaves its port once without
       being discarded. Discarded copies do not count, and a micro-op that
       has left may not appear again. At the end of a run the queue must
       drain within 3,000 cycles.
   * - wakeup
     - A micro-op on a port in cycle t was selected in t-3, and each source
       it uses was ready then: reported ready at dispatch, or named in a
       broadcast (ALU-class in G+1, load in G+4, refill in R+1) that no
       applied miss had cancelled. Discarded copies are exempt.
   * - vector
     - ``vec`` holds exactly the loads, named by channel and by this or the
       previous cycle, whose hit or miss has not been applied at the port,
       and ``spec`` is its OR.
   * - shadow
     - No micro-op that depends on a missed load leaves a port after the
       cycle in which the miss is applied. Copies on the port in the miss
       cycle and the next must name the miss.
   * - oldest first
     - When a port grants in cycle G, no older micro-op for that port was
       ready in G. When a port is idle, none was ready, unless a miss arrived
       in G or G+1 and may have removed the grant. Only micro-ops whose
       readiness rests on no missed load are judged.
   * - dispatch latency
     - A first micro-op that is ready in P+2 and P+3, with no older micro-op
       for its port and no miss in between, is on its port by P+6.
   * - full slice
     - Counting entries freed by the rules of the *Interface*, no slice holds
       more than ``ENTRIES`` macro-ops after an allocation.
   * - room
     - ``disp_ready`` is high in P whenever every slice held at most
       ``ENTRIES - 3`` entries in P-1, counting the entries freed at the end
       of P-1 and the macro-op captured for it in P-1. The bench counts an
       entry as freed two cycles late, so it checks the rule only where it
       holds with that margin. The rule is waived during a core reset, for
       24 cycles after its release and while a BIST run is requested.
   * - resets
     - In core reset ``disp_ready`` is low and the issue ports are idle, and
       ``disp_ready`` stays low for four cycles after the release. In fabric
       reset ``ahb_hreadyout`` is high with OKAY.
   * - registers
     - Reset values, read-only offsets, two-cycle ERROR responses, snapshot
       counts equal to the bench's own count of port valids and applied
       misses, and the enables seen at ``disp_fusion_en`` and
       ``disp_slice_en`` 12 cycles after a write.
   * - decode errors
     - Every unlisted offset tried answers with exactly the two cycles of
       the ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high,
       then both high), with no wait state before it, and reads as zero.
       The offsets are word 3, words 11 to 16, words 0x100 and 0x200, whose
       low bits alias CTRL, word 0x3F5, whose low bits alias ISSUE_ALU1, and
       word 1023. Each is written and read alone, and unlisted accesses run
       back to back with listed ones, behind a SNAPSHOT write that holds
       ``ahb_hreadyout`` low, and while the core is in reset. CTRL and the
       enables keep their values after every unlisted write. The expected
       response of each access comes from the register rules of the
       reference model.
   * - TAP and BIST
     - IR capture value 0001, IDCODE 0x20A5_1001 in a register of exactly 32
       bits, BYPASS, ``tdo`` low outside
       the shift states, BIST done with every pass bit set and no fail bit,
       and ``disp_ready`` low while a run is in progress.
   * - BIST crossings
     - The latencies of the *Interface* (section Test, TAP), in time. From
       the fourth ``core_clk`` edge after the falling ``tck`` edge in
       Update-IR that makes BIST current, ``disp_ready`` is low until it
       rises with done. Every capture of BIST_STATUS more than two ``tck``
       periods after that edge reads done set, and every earlier one reads
       it clear. The edge is half a core period before the first sample in
       which ``disp_ready`` is high. The offsets of the last capture that
       read done clear and the first that read it set are printed for each
       run.
   * - BIST ownership
     - After every BIST run that is polled to done, ``disp_ready`` returns at
       least 323 cycles after the last cycle in which any issue port was
       valid. If the last micro-op is on its port in cycle L, the run owns
       the SRAMs from L+1 to L+321 at the earliest, so L+322 is the first
       cycle without a run in progress. ``disp_ready`` is registered, so
       L+323 is the first cycle in which it can be high. The gap of each run
       is printed.
   * - age order
     - In the age run, the micro-ops that one broadcast wakes together are
       selected on each port in exactly their dispatch order, one select
       cycle strictly after the other.
   * - enables
     - ``disp_fusion_en`` and each bit of ``disp_slice_en`` equal the CTRL
       field 12 cycles after every write, for all 32 combinations, and after
       each reset alone (core reset with a non-default CTRL, fabric reset,
       ``trst_n``).
   * - scan modes
     - Every shift takes 6 + 6N rising edges of ``tck``, whether ``scan_en``
       rises after ``test_mode`` has settled or together with it from
       functional mode. The design's own simulation assertions report a
       lead-in that ends before both roots run on ``tck`` and a shift that
       ends in mid-rotation. With ``core_rst_n`` released in capture,
       ``disp_ready`` stays low from 20 to 40 core cycles into capture,
       because the core receives only two clock pulses. After ``test_mode``
       falls and both domains are reset, ``disp_ready`` rises within 60
       cycles, registers and counters read their reset values and traffic
       passes every check. ``scan_out`` is zero in every functional cycle.
   * - fabric in shift
     - In a shift with the fabric domain out of reset, the core in reset and
       a counter read held on the bus, ``ahb_hreadyout`` and ``ahb_hresp``
       change only after rising ``tck`` edge 12 and every sixth edge after
       it, the edges that clock the always-on and fabric group. In the RTL
       the repeated ERROR response changes at every clock of the slave, so
       a clock of that group on any other edge is seen. The edges with a change are
       printed (12, 18 and 24 in a shift of three rotations).
   * - capture pulses
     - In a capture entered straight from functional mode, a counter read is
       held on the bus while the core is in reset, so the two-cycle ERROR
       response repeats and ``ahb_hreadyout`` changes at every edge of the
       fabric root. After ``test_mode`` rises the changes stop, then come
       back for exactly two consecutive fabric cycles, and ``ahb_hresp``
       stays high throughout.

Runs
----

Each run is one plusargs entry. The design review cases are those of the
*Design Review* table.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - Stimulus
     - Review cases
   * - ``+test=workload``
     - Lanes 0 and 2 send load-ops in eight interleaved pointer chains, all
       hits. Lanes 1 and 3 each send one chain of ALU operations, each using
       the previous result, so the wakeup loop is used in every cycle. After 400 cycles a
       window of 2,500 cycles is measured and ``FIGURE dispatch_per_cycle``
       and ``FIGURE issue_per_cycle`` are printed. The run gives the
       activity for full-load power.
     - R3, R4
   * - ``+test=idle``
     - Reset, then 3,000 cycles with an empty queue and no dispatch. The run
       gives the activity for idle power.
     - R2
   * - ``+test=random`` (seeds 1 and 2)
     - Random kinds and dependences with 15% misses and refills after 1 to
       40 cycles, a burst at full rate, one lane alone so that three slices
       drain, a snapshot from idle, then 30% misses with refills after 1 to
       8 cycles so that refills meet hits and misses on the other channel.
     - R1, R2, R4, R5, S1
   * - ``+test=core_reset``
     - Core reset asserted during a snapshot's data phase under traffic
       (ERROR, registers kept), STATUS, counter reads and SNAPSHOT during
       reset, then CTRL, STATUS, a counter, SNAPSHOT and unlisted offsets
       back to back during reset, dispatch presented from the first cycle after release, a
       three-cycle pulse with CTRL at 0x60, and a one-cycle pulse while
       every port issues.
     - R7, S3
   * - ``+test=registers``
     - Register map, snapshots at rest, during traffic and back to back, and
       reads that must not change without a snapshot. At rest, with the read
       registers holding non-zero counts, the unlisted offsets are written
       and read alone and back to back with CTRL and STATUS, and three of
       them are taken behind SNAPSHOT writes. All 32 values of the
       enables are written in Gray order under traffic, before and after a
       fabric reset during a snapshot under traffic. The fabric reset is
       followed by the CTRL defaults seen by the core, a CTRL write in the
       first fabric cycle after release, zero read registers, and a snapshot
       that must complete afterwards.
     - R2, R7, S3, S5
   * - ``+test=scan_modes``
     - Traffic, enable writes and IDCODE shifts with ``tck`` running at five
       phases against the functional clocks. Then seven scan episodes at
       different phases. Each holds both resets and raises ``test_mode``
       and ``scan_en``, four of them four ``tck`` cycles apart and three
       together, shifts random data for 6 + 6N edges, releases the resets in
       capture, shifts again, captures again and returns to functional mode,
       where both domains are reset and the block must work. Then three
       captures straight from functional mode, with ``test_mode`` raised at
       three phases against ``fabric_clk``, each followed by the same return
       to functional mode. Last, two shifts of three rotations with the
       fabric domain out of reset, the core in reset and a counter read held
       on the bus, one entered after a capture and one straight from
       functional mode.
     - R6 (in part)
   * - ``+test=slices``
     - Slice 3 filled behind a missed load with lane 3 held, slice 3
       disabled, then drained by the refill. Slice 1 disabled with live
       entries. Fusion switched off under fused traffic, with some fused
       macro-ops still sent.
     - R8
   * - ``+test=age``
     - Seven rounds, each with two loads that miss and whose refills the bench
       holds. Macro-ops on all lanes that are ready, wait for the first
       refill or wait for the final wake are interleaved, the ready ones free
       scattered entries, younger waiters take them, and the first refill
       frees more. Every slice is then filled to ``ENTRIES`` with waiters,
       the emptiest first, and one broadcast wakes them all. The wake is the
       refill itself, an ALU producer woken by it, or a load woken by it
       whose speculative broadcast wakes the queue before its hit. Two rounds
       have only load-class waiters and one only ALU-class waiters, so that
       every pair of entries of a slice, and of a slice pair, meets at its
       port. Random traffic follows. The run prints the fill of each slice
       and the number of waiters for each port at every wake (all four slices
       held 16 of 16 entries at all seven wakes at the default size).
     - R3
   * - ``+test=bist``
     - IDCODE, its register length and BYPASS, BIST from an idle queue, BIST requested while
       entries wait for a refill, ``trst_n`` during a run, and a core reset
       during a run, which must then run again and pass. Three BIST requests
       under the full workload, so that micro-ops are in flight as the queue
       empties. Twelve requests on a drained queue, each with a plain load
       for each load port presented from six cycles before to five cycles
       after the last cycle in which ``disp_ready`` can be high after the
       request, so that in one of them the two loads are the last transfer
       and are between select and port when their entries are freed (the run
       fails otherwise). That cycle follows from the falling ``tck`` edge in
       Update-IR and the start latency of the *Interface*. Up to 18 requests
       on a drained queue, polled with one-bit scans of BIST_STATUS every
       six ``tck`` cycles, after 0 to 5 cycles in Run-Test/Idle, until one
       capture has read done clear in the last ``tck`` period before the
       synchronizer passes done and one has read it set in the first period
       after (the run fails otherwise). Then
       ``trst_n`` during a DR shift under traffic, an IDCODE shift from the
       first ``tck`` cycle after release, and the enables unchanged by
       ``trst_n``.
     - R2
   * - ``+test=replay``
     - Consumers of an ALU producer, a load that hits and a load that
       misses, presented 0 to 10 cycles after the producer's expected
       select. Loads and ALU chains selected in every cycle of a load's
       shadow, with hits, misses, a second load missing on the other channel
       and a dependent load that misses after its replay. The replay model's
       bench cases 5, 7, 10 and 12 as directed sequences (a dependent load on
       its port when its address load's miss is applied, on both pairs, an
       op half and a younger reader of its load tag selected in P+6 and P+7,
       a tag reused seven cycles after its broadcast with consumers in that
       cycle and the next, and a load-op whose own load misses after its op
       half was selected). Pointer-chasing load-ops with 25% misses, and the
       workload with 10% misses.
     - R1, R4, R5, S1
   * - ``+test=idle_wake``
     - A refill reaching an empty, idle queue with consumers presented 0 to 6
       cycles after it. A tag reused after 200 and 600 idle cycles by a
       producer that waits for a refill, with a consumer that must wait for
       the new producer. One slice drained, then the whole queue.
     - R2, S2

R9, R10 and R11 are outside the reach of this testbench. For R6 the
testbench checks only what the ports show in the RTL, because the scan
chains are stitched in the layout and ``scan_out`` is constant there.

Running
-------

``tb/run_bench.py`` builds the testbench once in Verilator under
``build/bench`` (``--build`` chooses another folder) and runs every entry,
then the known misses below, printing ``N passed, N failed`` last. It takes
the runs and the core period from ``design.json``, or from the description
that ``--design`` names. ``--period`` gives one or more core periods in ns
instead, and every run is made at each of them with the same build, with
its logs in a folder for each period.
``--entries 24`` or ``--entries 32`` builds a copy of the top with that
``ENTRIES`` default and passes ``+entries`` to the bench, since the bench
cannot override the parameter. ``+trace`` prints one line per core cycle.

``+test=decode`` runs the decode and IDCODE cases of the registers,
core_reset and bist runs on their own, after a short stretch of random
traffic and a snapshot. It is not a sign-off run. It takes about a thousand
core cycles, so it is the run used on a netlist in the four-state simulator,
with ``scripts/checks/activity_tb.sv`` around the testbench as the idle
power check uses it.

``tb/check_faults.py`` shows that the checks fail. Each entry edits a copy of
the bench or the model (a payload bit, a wakeup one cycle late, a missing
discard, an inverted select order, a six-cycle bound of four, a lost
observation, a miscount, an age order expected in reverse, enable bits
compared with the wrong CTRL field, ``disp_ready`` expected high in capture,
a load tag reader expected one cycle late, a shift lead-in of three edges,
three capture pulses expected, SRAM ownership taken as six cycles longer,
lone loads presented only after the drain has begun, the fabric group
expected one edge early in shift, the IDCODE of release 1.1 expected,
unlisted offsets expected to answer OKAY in the registers and core_reset
runs, the done of BIST expected in BIST_STATUS one ``tck`` period early or
late, ``disp_ready`` expected low one ``core_clk`` edge early after a BIST
request, and others) and expects the named run to fail. ``--build``,
``--jobs``, ``--design`` and ``--period`` act as for ``tb/run_bench.py``,
and each fault is built once and run at every period given.

``tests/periphery/run`` takes the core period from the description that
``DESIGN`` names (``design.json`` unless given), or from ``PERIOD_NS``, and
passes its half period to each unit test as the parameter ``CORE_HALF``.

Core periods
------------

The testbench, the periphery unit tests and the own checks take the core
period from the grade's design description, or from ``--period`` in a sweep,
and each prints the period that it applied. No check assumes a ratio of
``core_clk`` to ``fabric_clk`` or ``tck``. Crossings are checked at the
latencies that the *Interface* gives, in the periods of the receiving clock.
Where a wait counted in one clock covers an event in another, it holds over
the range of core periods below. Run r26 covered 0.9 to 1.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Wait
     - Core periods
   * - watchdog of 30,000 core cycles (the bist run, the longest in core
       cycles, took 18 us at 0.9 ns)
     - above 0.65 ns
   * - enables judged 12 core cycles after a CTRL write, which lands within
       half a fabric period and takes three core cycles to reach the ports
     - above 0.16 ns
   * - CTRL defaults seen by the core 8 fabric cycles into a fabric reset
     - below 5.5 ns
   * - every core reset seen by the fabric (the *Interface*, section Resets)
     - above 0.56 ns
   * - scan lead-in from functional mode (the *Interface*, section Test,
       Scan)
     - up to 2.5 ns
   * - a capture waits 40 core cycles and 16 fabric cycles, each root's
       pulses come within nine cycles of its own clock
     - any
   * - periphery clocking test: one fabric edge in the first four core
       cycles
     - above 0.32 ns

Readings of the interface
-------------------------

The testbench takes the following readings where the *Interface* leaves room.

* Source C is compared only for compare-and-branch and op halves, and the
  load tag only for op halves, because the other kinds give these inputs no
  meaning.
* The history covers six cycles, and a tag is reused only after its
  history records have expired. Reuse within six cycles of the final
  broadcast is not exercised.
* After a core reset the configuration is taken to settle within 24
  cycles.
* A core reset pulse of any width is expected to act before the release,
  so that ``disp_ready`` is low in the four cycles after it.
* ``ENTRIES`` is taken as 16, the default of the top, unless ``+entries``
  gives another value.
* After a scan episode every scan flop holds pattern data, so the testbench
  resets the core and fabric domains before it judges any output again. It
  applies both resets by a capture before ``test_mode`` falls, as the
  integration notes require, because the SRAMs are released when
  ``test_mode`` falls and pattern data could otherwise read and write one
  word at the same edge, which the SRAM model stops on.
  Nothing is judged while ``test_mode`` is high, except ``disp_ready`` in the
  first capture, the bus response in a capture entered from functional
  mode, and the edges at which the bus response changes in a shift with the
  fabric domain out of reset.
* In capture the core receives two clock pulses, so a core reset released
  in capture leaves ``disp_ready`` low until functional mode returns.
* A micro-op has left the queue once it is no longer on its port, so a BIST
  run takes the SRAMs in the cycle after the last port cycle at the
  earliest. A run is in progress in every cycle in which it owns the SRAMs.
* When capture is entered straight from functional mode, the fabric clock
  runs on for a few cycles while its controller synchronizes ``test_mode``.
  The testbench takes every change of the bus response after the first pause
  as a capture pulse.

Decode errors and IDCODE of release 1.2
---------------------------------------

Release 1.2 answers every unlisted register offset with the ERROR response
and returns IDCODE version 2. The mainline RTL, reference model, testbench,
periphery unit tests and BIST and TAP check hold this function. The results
below were taken while release 1.2's change was a patch applied to a copy
of release 1.1's sources. The mainline took that change over unchanged, and
its testbench has changed since (run r26). The decode error and IDCODE cases were run on the RTL and the final
netlist of release 1.1 (commit c55732c), where they must fail, and on the
RTL and the ECO netlist of release 1.2, where they must pass. For the RTL of
release 1.1, ``rtl/iq_ahb_slave.sv`` and ``rtl/iq_tap.sv`` were taken from
c55732c, the only RTL files in which the two releases differ.
The netlist runs use the file list of the idle power check and its
simulator command (``make check-decode``, which runs
``bench_activity.py NETLIST FOLDER --runs decode``); ``make
check-decode-fail`` runs it on release 1.1's final netlist and expects it
to fail.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Design
     - Run
     - Result
   * - RTL of release 1.2
     - ``signoff run signoff/shikra_iq.toml --only lock,design,bench``
     - ``PASS bench 17 of 17 items passed``
   * - RTL of release 1.2
     - ``+test=decode`` in Verilator and in the four-state simulator;
       ``tests/periphery/run``
     - ``BENCH PASS``; ``periphery: 19 passed, 0 failed``
   * - RTL of release 1.1
     - the same sign-off command with ``--only design,bench``
     - ``FAIL bench 13 of 17 items passed``. The registers run fails first
       on ``unlisted offset alone: AHB write 00c answered 1/0
       (ahb_hreadyout/ahb_hresp in each data-phase cycle), expected the
       two-cycle ERROR``, the core_reset run on ``core in reset: AHB read
       00c answered 1/0``, and the bist and scan_modes runs on ``IDCODE
       10a51001, expected 20a51001``. The other eight runs pass.
   * - RTL of release 1.1
     - ``+test=decode``
     - ``BENCH FAIL`` with 36 errors: the IDCODE, 22 accesses alone, 6 back
       to back, 3 behind a SNAPSHOT wait and 4 in core reset. Every unlisted
       access answered ``1/0`` (OKAY with no wait state).
   * - RTL of release 1.1
     - ``tests/periphery/run registers bist``
     - The registers test fails 10 checks, from ``FAIL unlisted writes:
       two-cycle ERROR`` to ``FAIL core reset: STATUS, counter read and
       unlisted write back to back``. The BIST test fails its 5 IDCODE
       checks (``FAIL IDCODE instruction``), which also fails the two stuck
       SRAM cases that share them.
   * - final netlist of release 1.1
     - ``make check-decode-fail``
     - ``FAIL bench activity: bench run decode on the netlist did not
       pass``, with the same 36 errors as on its RTL.
   * - final netlist of release 1.1
     - ``make check-bist CHECK_NETLIST=...``
     - ``FAIL tap idcode: read 0x10a51001 after reset and 0x10a51001 after
       the BIST run, expected 0x20A51001``. BYPASS and the memory BIST pass.
       ``make check-bist-fail`` still rejects its SRAM model with stuck bits
       (``FAIL memory bist``).
   * - netlist of release 1.2 from ``make synth``
     - ``+test=decode``, and the registers, core_reset and bist runs with
       their seeds, through ``bench_activity.py``
     - ``bench run decode passed on the netlist``, and the same line for
       the other three runs.

Four faults of the slave, each made by hand in a copy of the RTL of release
1.2, were run in the four-state simulator with ``+test=registers`` and
``+test=decode``, and with the registers unit test. All three fail on each
of them: word 3 decoded as listed, an ERROR response of one cycle, read data
decoded from the low four bits of the word address (word 0x3F5 read the
count of ISSUE_ALU1), and CTRL written through an unlisted word whose low
eight bits are zero. The decode cases ran first on the synthesized netlist
of release 1.2. On the netlist of the metal change the decode run passed in
the own checks of run r24 and in those of run r26 (at 1.176 and 1.0 ns), and
the sign-off gatesim check passed in run r25.

Fabric reset and the core-domain synchronizers of release 1.3
--------------------------------------------------------------

Release 1.3 leaves the AHB slave's synchronizers of the core status and of
the snapshot acknowledge out of the fabric reset. The registers unit test in
``tests/periphery`` keeps the core running through nine fabric resets alone,
each 2 to 5 fabric cycles long and released 300 to 2,200 ps after a rising
edge, and presents a STATUS read, a counter read or a SNAPSHOT write with its
address phase at the first, second or third rising edge of ``fabric_clk``
after ``fabric_rst_n`` rises. STATUS must read 1, a counter read zero with
OKAY, and a SNAPSHOT write must complete OKAY with the counts of the moment
of the write, while core traffic runs until the address phase so that older
counts differ. A fabric reset of 1,400 ps that falls during a SNAPSHOT wait
after the acknowledge rose is followed by a new SNAPSHOT write, which must
complete OKAY with new counts. Accesses at the first fabric edge after a core
reset, and at the last one inside nine core periods of its release, must
still see the core in reset. Two monitors check the four-phase order at the
slave's ports, and that each synchronizer's output equals its input as
sampled two fabric edges earlier, through every reset.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Design
     - Run
     - Result
   * - RTL of release 1.3
     - ``tests/periphery/run registers``, at 1.176 and 1.0 ns
     - 88 checks pass at each period
   * - both synchronizers reset by the fabric reset (release 1.2)
     - the expected failure ``registers_sync_fabric_reset``
     - 15 checks fail at each period: every access at E1, E2 and E3, the
       SNAPSHOT after the short reset (ERROR after 2 wait states) and the
       synchronizer monitor
   * - the acknowledge synchronizer alone reset by the fabric reset
     - the expected failure ``registers_ack_sync_reset``
     - only the synchronizer monitor fails, at each period

The ECO netlist of release 1.3 is proved equal to the mainline RTL (``make
equiv-eco``). The same job on the ECO netlist of release 1.2 ends without an
answer (INCONCLUSIVE at the end of its 900 s budget, with no difference
trace), so ``make equiv-eco`` fails on it (run r31).

Known misses and limits
-----------------------

No run is listed as a known miss. ``tb/run_bench.py`` keeps a list for runs
that fail on the current design, which it runs after the others and reports
as ``MISS``.

The following are not checked by this testbench.

* The 32-bit counters are never brought near their wrap at 2^32, and their
  high bits never toggle in a run of this length. The registers unit test in
  ``tests/periphery`` covers the carry into bit 28 and the wrap with
  deposited counts, in the RTL only.
* The shift phase register, its lead-in count and the two controllers'
  ``tck_selected`` outputs act only on which clock group a ``tck`` edge
  reaches in shift. In the RTL only the always-on and fabric group is seen
  at the ports, through the bus response in the fabric shifts of
  ``+test=scan_modes``. The slice and shared groups are not seen, because
  ``scan_out`` is zero and the chains do not exist yet. For them the
  design's own assertions on the lead-in and on the end of a rotation are
  the only checks, and they are removed in synthesis and in the mutant
  check.
* The length of the BIST drain is not checked. The *Interface* (section
  Test, TAP) gives at least 8 cycles and no upper bound, because a run
  requested while entries wait for a refill drains until the refill has
  come and the woken micro-ops have issued. In ``+test=bist`` that request
  came in cycle 1456 and ``disp_ready`` returned in 1901, 445 cycles later.
* The load select's age order across the two slices of a pair is reached
  only by chance after an entry of the second slice is freed and allocated
  again while an older entry of the first slice waits. The condition
  belongs to one pair of entries at a time. Allocation takes the lowest
  free entry, so the testbench cannot steer a macro-op into a chosen entry,
  and high entries are allocated only in nearly full slices. All twelve
  runs together reach the condition on 139 to 154 of the 256 entry pairs of
  a slice pair, and the set changes with the core period (see Mutants). The
  load select unit test in ``tests/periphery`` drives every entry pair in
  both orders, in a shared allocation cycle and after a reallocation on
  either side, in the RTL only.
* The testbench passed release 1.2 (run r23), which shows the running core
  as in reset to accesses within three fabric edges of a fabric reset
  alone, so no run of it checks such an access. The registers unit test
  does, in the RTL only.
* With the acknowledge synchronizer alone cleared by the fabric reset, no
  check at the ports fails at either core period. The fabric side cannot
  raise a new request before the fourth fabric edge after the release, and
  the core drops its acknowledge within about three core cycles of the
  request falling, so the reset value agrees with the real acknowledge in
  simulation. Only the unit test's synchronizer monitor catches it.
* A fabric reset pulse that spans no rising edge of ``fabric_clk`` is not
  allowed (*Interface*, section Resets), and no check flags one.
* Bench case 13 of the *Replay Model* (a woken consumer held off its port
  through the shadow by older ready ALU operations) has no directed
  sequence. Only the shadow sequences and random traffic reach it.
* The capture pulses on the core root are bounded only from above. With a
  core reset released in capture, ``disp_ready`` rises only after enough
  pulses for the reset synchronizer and the configuration settle count to
  finish, and no core output changes at every edge while the core is in
  reset. The fabric root's two pulses are counted only in a capture entered
  from functional mode, because after a shift the bus state in a stitched
  netlist is scan data.

Mutants
-------

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic, and runs every sign-off run on each. A mutant
is caught when a run fails or hangs, and the bars are 85% of the first 30
and 70% of the other 20. The draw follows the text of the RTL, so the rows
below are not the same set of mutants.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - RTL and testbench
     - All modules
     - Control logic
   * - three-edge lead-in, testbench without the capture pulse check (run
       r06)
     - 25 of 30 (83.3%)
     - not recorded
   * - six-edge lead-in, testbench before the BIST ownership and fabric
       shift checks
       (``signoff run signoff/shikra_iq.toml --only bench,coverage,mutants``,
       and run r12)
     - 26 of 30 (86.7%)
     - 20 of 20
   * - six-edge lead-in, testbench with the BIST ownership and fabric
       shift checks (run r13)
     - 27 of 30 (90.0%)
     - 20 of 20
   * - RTL of release 1.2, this testbench
       (``signoff run signoff/shikra_iq.toml --only coverage,mutants``)
     - 27 of 30 (90.0%)
     - 20 of 20
   * - RTL of release 1.2 at the 1 GHz grade's core period of 1.0 ns, this
       testbench (``signoff run signoff/shikra_iq_1ghz.toml``, run r30)
     - 27 of 30 (90.0%)
     - 19 of 20

In the second run one further mutant, of the configuration settle count, was
proved equivalent and replaced by the check. The capture pulse check of
``+test=scan_modes`` catches the mutant that inverts bit 0 of the fabric
controller's step count at its increment, which leaves the fabric root
without capture pulses. Four mutants survive that run. The fabric shift
check, added since, catches the one of the phase register, first in a
hand-made copy and then in the sign-off mutant check of run r13 (in
``+test=scan_modes``). The other three survive run r13, and none of them can
be caught by a run that passes on the design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor of run r12
     - Reason
   * - Bit 28 of the REPLAY counter's adder (``iq_counters``) stuck at 0
     - The bit differs only once 2^28 misses have been applied. At two
       misses per cycle this takes at least 2^27 core cycles (158 ms at
       850 MHz), and the counters can be neither written nor preset. The
       registers unit test in ``tests/periphery`` reaches the bit instead. It
       deposits counts just below 2^28, and then just below 2^32, into the
       counter registers, drives traffic until every counter has passed the
       boundary, and compares a snapshot read over AHB with its own count.
       ``tests/periphery/run`` also builds it with this change made to a copy
       of the module and expects it to fail (REPLAY read 71 where 268,435,527
       was expected). The mutant check cannot use such a deposit, because
       this testbench does not reach inside the design and the check
       simulates a flattened netlist whose registers have generated names.
   * - The fabric controller's ``tck_selected`` stuck at 1 where it enters
       the phase register (``shikra_iq``)
     - The phase register then waits for the core controller alone. The two
       differ only at a rising ``tck`` edge at which the lead-in has ended
       and the core root runs on ``tck`` but the fabric root does not, which
       is the condition of the design's own assertion (roots not on ``tck``
       at the end of the shift lead-in). Under the clocks that the
       *Interface* (section Test, Scan) requires for entry into shift, the
       fabric controller selects ``tck`` before the lead-in ends. A run that
       showed the mutant would therefore fail on the design too. The
       clocking unit test in ``tests/periphery`` stops each functional clock
       in turn and expects that assertion. ``+test=scan_modes`` passes on a
       hand-made copy with this change, with the fabric response changing
       after edges 12, 18 and 24 as on the design.
   * - Bit 5 of the phase register's next value stuck at 1 while the phase
       is zero (``iq_shift_phase``)
     - The always-on and fabric group is clocked once as soon as both roots
       run on ``tck``, before the lead-in ends, and the rotation then runs
       ahead of the count. In the RTL the fabric flops take their next
       functional state on every clock of their group, so the bus response
       shows the early clock. The fabric shift check of ``+test=scan_modes``
       fails on this change made by hand to a copy of the module, with the
       design's assertions removed as the mutant check removes them. The
       response changed after edges 4, 10, 16 and 22 in the shift entered
       after a capture and after edges 5, 11, 17 and 23 in the one entered
       straight from functional mode, against 12, 18 and 24 on the design.
       The testbench without that check passes the copy. The clocking unit
       test in ``tests/periphery`` also fails on this change (group 0 first
       on ``tck`` edge 4 instead of 7). In a stitched netlist the fabric
       flops carry scan data in shift, so only the RTL and the synthesized
       netlist show the mutant this way.
   * - ``~pipeline_live`` stuck at 1 in ``queue_empty`` (``iq_core``)
     - The term differs from the design's only in a cycle in which a load
       selected with an empty vector is in its SRAM-read or port stage and
       nothing else is live. Every wakeup is a broadcast, which stays in the
       six-cycle history, and a load keeps the delay line, the history or its
       miss message live from the fourth to at least the eighth cycle after
       its select. Such a load therefore became ready at its allocation, and
       at most one other load was selected ahead of it, so it was allocated
       at most two cycles before its select. The last allocation comes in the
       cycle after the last transfer, which is the first cycle of the drain,
       so the load has left its port by the seventh cycle of the drain, and
       its own broadcast keeps the queue live after that. The drain first
       looks at ``queue_empty`` in its eighth cycle. March C- therefore never
       starts earlier than in the design, and no port can show the mutant.
       The BIST ownership check does not catch it either (see below).

The run on the RTL of release 1.2 leaves the same three survivors, and one
mutant of its draw was proved equivalent and replaced by the check. Its
coverage check gave 98.1% of lines (465 of 474) and 92.6% of branches (212 of
229), with no line of the decode error uncovered.

The reasons above come from reading the RTL. Beyond the mutant check, the
phase register mutant was simulated in the clocking unit test, and three
survivors were simulated on hand-made copies of the RTL in the four-state
simulator, with this testbench and with the testbench before the BIST
ownership and fabric shift checks. These were the phase register and
``tck_selected`` mutants in ``+test=scan_modes`` and the ``queue_empty``
mutant in ``+test=bist``. The copies with the ``queue_empty`` and phase
register mutants also ran every run of the sign-off bench check in Verilator,
with the same outcome. The sign-off mutant check of run r13 agrees: it
catches the phase register mutant and leaves the other three.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL, ``+test=bist +seed=8``
     - Smallest gap (at least 323)
     - This testbench
     - Previous testbench
   * - design
     - 328
     - pass
     - pass
   * - ``~pipeline_live`` dropped
     - 328
     - pass
     - pass
   * - ``~pipeline_live`` dropped, drain looks from its fifth cycle
     - 322
     - fail
     - pass

The gap is 328 cycles under traffic, where an ALU micro-op leaves last, and
331 with the lone loads, so the design passes the ownership check by five
cycles. With the term dropped, every line that the run prints is the same
as on the design. A probe in a copy of the top counted 24 cycles in which
only the issue pipeline kept the queue busy, 13 of them in a drain and none
at the cycle in which the drain looks at ``queue_empty``. With the drain
also shortened, the ownership check fails with the lone loads presented 5
and 6 cycles after the request, as intended, and no other check fails.

The 1 GHz grade draws the same mutants and leaves the same three survivors
in the first draw. In the control draw it leaves one more, which at 1.176 ns
only ``+test=random +seed=1`` catches.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor at 1.0 ns
     - Reason
   * - The clear of one bit of the cross matrix of slices 2 and 3
       (``cross_q[5][10]`` in ``u_core.g_pair[1].u_load_select``) stuck at
       0, listed by the check as the value after ``cross_q[i][j] <=
       occupied_second[j];`` stuck at 0 (``iq_load_select``). The netlist
       that the check simulates applies the change to this bit alone.
     - The bit must be cleared when entry 10 of slice 3 is allocated, because
       the new macro-op is younger than the one in entry 5 of slice 2. With
       the clear stuck the bit keeps the order of the entry's previous
       macro-op. The grant changes only in a cycle in which entry 5 of slice
       2 was allocated while entry 10 of slice 3 was occupied, entry 10 was
       freed and allocated again while entry 5 kept waiting, and entry 5 is
       the oldest load-class request of the pair while entry 10 also
       requests. The condition belongs to one of the 256 entry pairs, and
       the testbench cannot choose entries, since allocation takes the
       lowest free entry. A probe bound to the load select in a copy of the
       design, run in Verilator, counted the cycles in which such a stale
       bit would change the grant of slices 2 and 3. Over all twelve runs it
       found 306 at 1.176 ns, on 154 of the 256 pairs, two of them on pair
       (5, 10) in ``+test=random +seed=1`` and ``+test=scan_modes +seed=5``.
       At 1.0 ns the runs take other sequences and it found 319 on 143
       pairs, none on pair (5, 10). No pair with entry 15 of slice 3 was
       reached at either period, because that entry is allocated only into
       a full slice. A hand-made copy with this clear disabled in the load
       select of slices 2 and 3 alone failed ``+test=random +seed=1`` at
       1.176 ns (``ld1: idle in 2320 while macro-op 1989 was ready in select
       cycle 2317``) and passed the other eleven runs there and all twelve
       at 1.0 ns, as in the mutant check. The scan_modes run passed on that
       copy, and why its one cycle on this pair was not judged was not
       examined. The load select unit test in ``tests/periphery`` drives the
       same sequence for every entry pair. ``tests/periphery/run`` builds it
       with the clear of bit (5, 10) disabled in a copy of the module, in
       every instance, and expects it to fail (``second slice entry freed
       and reallocated behind the first: 1 of 256 pairs wrong``).

Other faults of the cross order are seen by this testbench in most runs. A
hand-made copy with ``occupied_second[j]`` replaced by 0 in the load select
of slices 2 and 3 fails ten of the twelve runs at both periods, and only the
workload and idle runs pass. ``tests/periphery/run`` also builds the unit
test with that change, in every instance of the module, and expects it to
fail (``second slice allocated first: 256 of 256 pairs wrong``).
