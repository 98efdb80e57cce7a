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
* An AHB-Lite master and a TAP controller driver run the register and test
  sequences.
* The reference model (``iq_model_pkg``) tracks each transferred macro-op
  from dispatch to issue, together with every broadcast that the interface
  rules imply, and checks each port observation.

Inputs are driven and outputs sampled at the falling edge of their own
clock, so every value belongs to exactly one cycle. All three clocks run at
their sign-off periods: ``core_clk`` at the period given by
``+period_ns`` (1.176 ns), ``fabric_clk`` at 2.5 ns, and ``tck`` at 5.0 ns in
the runs that use the TAP. ``tck`` is held low in the other runs.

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
The bench reuses a tag only when its producer has issued, its value has been
final for eight cycles and no waiting macro-op names it. Tags 0 to 31 stand
for architectural values and are always ready.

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
     - ``disp_ready`` is high whenever every slice held at most
       ``ENTRIES - 3`` live entries in the previous cycle, counting an entry
       as freed two cycles late. The rule is waived during a core reset, for
       24 cycles after its release and while a BIST run is requested.
   * - resets
     - In core reset ``disp_ready`` is low and the issue ports are idle, and
       ``disp_ready`` stays low for four cycles after the release. In fabric
       reset ``ahb_hreadyout`` is high with OKAY.
   * - registers
     - Reset values, read-only and unlisted offsets, two-cycle ERROR
       responses, snapshot counts equal to the bench's own count of port
       valids and applied misses, and the enables seen at
       ``disp_fusion_en`` and ``disp_slice_en`` 12 cycles after a write.
   * - TAP and BIST
     - IR capture value 0001, IDCODE 0x10A5_1001, BYPASS, ``tdo`` low outside
       the shift states, BIST done with every pass bit set and no fail bit,
       and ``disp_ready`` low while a run is in progress.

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
       reset, dispatch presented from the first cycle after release, a
       three-cycle pulse with non-default CTRL, and a one-cycle pulse while
       every port issues.
     - R7, S3
   * - ``+test=fabric_reset``
     - Fabric reset during a snapshot under traffic, CTRL defaults seen by
       the core, a CTRL write in the first fabric cycle after release, zero
       read registers, and a snapshot that must complete afterwards.
     - R7, S3, S5
   * - ``+test=tap_reset``
     - ``trst_n`` during a DR shift under traffic, then an IDCODE shift from
       the first ``tck`` cycle after release.
     - none
   * - ``+test=slices``
     - Slice 3 filled behind a missed load with lane 3 held, slice 3
       disabled, then drained by the refill. Slice 1 disabled with live
       entries. Fusion switched off under fused traffic, with some fused
       macro-ops still sent.
     - R8
   * - ``+test=counters``
     - Register map, snapshots at rest, during traffic and back to back,
       and reads that must not change without a snapshot.
     - R2, R7
   * - ``+test=bist``
     - IDCODE and BYPASS, BIST from an idle queue, BIST requested while
       entries wait for a refill, ``trst_n`` during a run, and a core reset
       during a run, which must then run again and pass.
     - R2
   * - ``+test=replay``
     - Consumers of an ALU producer, a load that hits and a load that
       misses, presented 0 to 10 cycles after the producer's expected
       select. Loads and ALU chains selected in every cycle of a load's
       shadow, with hits, misses, a second load missing on the other channel
       and a dependent load that misses after its replay. Pointer-chasing
       load-ops with 25% misses, and the workload with 10% misses.
     - R1, R4, R5, S1
   * - ``+test=idle_wake``
     - A refill reaching an empty, idle queue with consumers presented 0 to 5
       cycles after it. A tag reused after 200 and 600 idle cycles by a
       producer that waits for a refill, with a consumer that must wait for
       the new producer. One slice drained, then the whole queue.
     - R2, S2

R6, R9, R10 and R11 are outside the reach of this testbench.

Running
-------

``tb/run_bench.py`` builds the testbench once in Verilator under
``build/bench`` and runs every entry, printing ``N passed, N failed`` last.
``--entries 16`` or ``--entries 32`` builds a copy of the top with that
``ENTRIES`` default and passes ``+entries`` to the bench, since the bench
cannot override the parameter. ``+trace`` prints one line per core cycle.

``tb/check_faults.py`` shows that the checks fail. Each entry edits a copy of
the bench or the model (a payload bit, a wakeup one cycle late, a missing
discard, an inverted select order, a six-cycle bound of four, a lost
observation, a miscount and others) and expects the named run to fail.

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
