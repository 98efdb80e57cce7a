Design Review
=============

The plan of Shikra-IQ was reviewed before any design work, independently of
its writing and from the requirements and the plan alone. Each finding below
was shown with a concrete failing case, and each was accepted and fixed in
the *Shikra-IQ Specification*. Rows R1 to R11 come from that review. Rows S1
to S5 come from a second review of the revised plan, made by reading it
against the requirements. Nothing was simulated or run in either review. Row C1
comes from a measurement and a review of the change that fixed it. Rows C2
and C3 come from simulations of the scan protocol after RTL freeze, and each
changed the RTL. Rows G1 to G6 come from a review of the plan for the
1 GHz speed grade, made by reading it against the budgets, the clock ratios
and the mode changes, and from a run of the testbench on release 1.2's RTL
with the core clock at 1.0 ns. The last column names the run or check that
covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Producer selected in cycle 20 broadcasts in 21. Its consumer is
       presented in 22 as not ready, because rename cannot have seen the
       write-back, and the dispatch compare covered only 22 and 23. The
       consumer waits forever. A consumer of a load presented between the
       speculative wakeup and the hit either hangs or issues on missing
       data.
     - high
     - ``disp_src_ready`` means the value is in the register file as rename
       sees it. The dispatch stage keeps six cycles of broadcasts with their
       vectors and compares incoming sources against them.
     - testbench runs replay, idle_wake and random; the pipeline model of the replay protocol
   * - R2
     - A slice's last entry is selected and freed, and in the next cycle its
       root gate closes on the edge that reads the SRAM word and clears the
       grant register. The issue register takes a stale payload and a stuck
       grant broadcasts its tag every cycle. The shared gate likewise stopped
       with micro-ops in the issue registers, a snapshot pending or BIST
       running.
     - high
     - Each root gate's enable includes the grant, SRAM-read and issue
       stages, the delay lines, retained entries, a pending snapshot, a BIST
       run and the core reset.
     - testbench runs bist and registers (BIST and a snapshot started from idle) and idle_wake; the core unit test with gate-enable terms removed
   * - R3
     - An entry selected with an empty vector was freed at the end of the
       select cycle. It was reallocated in the next cycle, and the SRAM
       write met the old occupant's read at one edge while the issue stage
       still needed its tags.
     - high
     - Such an entry is freed at the end of the cycle after its select, its
       tags are registered for the issue pipeline, and no SRAM word is
       written in the cycle in which it is read. The testbench's SRAM model
       flags a read and a write of one word at one edge.
     - the SRAM model flags a read and a write of one word at one edge in every run; the pipeline model
   * - R4
     - The freeing rules contradicted each other for a load-op. One reading
       freed the entry when its load half's vector emptied, before the op
       half issued, so its result was never produced. The other never freed
       an entry whose op half issued in its own load's shadow, and a
       16-entry slice filled in about 32 cycles.
     - high
     - A load-op's entry is freed only when its op half has been selected
       and the op half's vector is empty. The load half never frees it.
     - testbench runs replay and workload; the pipeline model
   * - R5
     - Load L2 takes its address from L1 and is selected in G+7, and L1's
       miss is applied in G+8. L2 was still in the grant register, reached
       its port in G+10 with L1's bit gone, ran at a wrong address, and its
       delay line woke a dependent.
     - high
     - The grant, SRAM-read and issue stages and the delay lines carry
       vectors, and an applied miss removes every micro-op holding its bit.
       Only the port copies of the miss cycle and the next remain, for the
       execution side to discard.
     - testbench run replay, which checks that no micro-op holding a missed bit leaves a port after the miss is applied
   * - R6
     - The root mux select was ``test_mode & scan_en``. When ``scan_en``
       fell, the core root switched from ``tck`` to a running ``core_clk``
       at any phase, giving runt pulses and a varying number of capture
       edges, so capture could not be repeated.
     - high
     - An on-chip clock controller at each root switches only while both
       clocks are gated off, with synchronized selects, and passes two
       functional pulses in capture.
     - capture repeatability check at seven clock phases (passed on the placed 24-entry netlist); testbench run scan_modes
   * - R7
     - A short core reset could be missed by the fabric's toggle
       synchronizer, leaving the core's enables at their defaults while the
       registers showed other values. A fabric reset during a snapshot
       toggle let a read just after the reset return a mix of two snapshots
       with an OKAY response.
     - medium
     - Each enable crosses as a synchronized level, ``disp_ready`` stays low
       after a core reset until the configuration has settled, and the
       snapshot uses a four-phase handshake whose sides start nothing until
       the other side is idle.
     - testbench runs core_reset and registers
   * - R8
     - Slice 3 was full with ``disp_valid[3]`` held high. Software cleared
       ``slice_en[3]``, ``disp_ready`` was recomputed over slices 0 to 2,
       and lane 3 transferred into the full slice, so the macro-op was lost
       or overwrote a live entry.
     - high
     - ``disp_ready`` counts all four slices whatever their enables, and a
       macro-op that transfers is always written into its slice. Rename
       stops steering into a slice once it sees it disabled.
     - testbench run slices
   * - R9
     - A load select that picked each slice's candidate and then compared
       the two put two 24-input trees in series, about 435 ps against
       200 ps. With clock-to-output and compare figures below the kit's
       Liberty, the loop came to about 1,345 ps at LVT against 1,176 ps.
     - high
     - A flat 48-input load select, whose blocking term ORs the older
       requests of both slices, and a budget re-derived from LVT figures,
       now 1,105 ps.
     - placed and routed timing of the wakeup loop, runs r03 and r05 (+68.4 ps at the final stage)
   * - R10
     - At 16 entries the fifth shift group held about 2,288 of 8,496 scan
       flops (26.9%), because the cross matrices and issue registers belong
       to no slice. The fabric tree had no root gate, so fabric flops were
       clocked on every ``tck`` edge.
     - high
     - Six groups, with the always-on logic and the fabric tree behind its
       own root gate as the sixth, each at most 22% of the scan flops, and
       the TAP off the chains.
     - scan shift check (26.9% on the first placed netlist, then row C1)
   * - R11
     - Sign-off counted each SRAM at about 5.9 mW. The kit's Liberty gives
       about 4.7 mW at 850 MHz from clock pin energy and leakage, and
       sign-off adds 1.2 mW per macro on top.
     - medium
     - Sign-off reads a run-time copy of the SRAM Liberty with its power
       tables removed, so each SRAM counts at 1.2 mW.
     - sign-off power and ir checks, run r04
   * - S1
     - Load L broadcasts speculatively in B and misses. Its history record
       kept the tag, and once L's bit had aged out it looked final. A
       consumer presented in B+5 matched the record and issued without
       speculation on missing data. A miss applied while a matching consumer
       was in the capture or allocation stage likewise left it ready.
     - high
     - A hit or miss acts on the broadcast history and on macro-ops being
       captured or allocated. A miss deletes every record holding its bit.
     - testbench runs replay and idle_wake; the pipeline model
   * - S2
     - The queue is empty and the shared root gate closed when a refill
       arrives. Its broadcast is not recorded, and a consumer presented in
       the following cycles, which rename still reports not ready, waits
       forever. A record frozen by the closed gate also outlives its six
       cycles and can wake a consumer of a later producer with the same
       tag.
     - high
     - The history's clock is open for every captured return and until all
       records have expired.
     - testbench run idle_wake; the pipeline model
   * - S3
     - After power-up in functional mode ``tck`` is parked. A clock
       controller whose ``tck``-side select flop comes up set waits for a
       ``tck`` edge to release the mux, so neither the core nor the fabric
       tree receives a clock and no reset can take effect.
     - high
     - The clock controllers clear their ``tck``-side select state
       asynchronously while ``test_mode`` is low, so the functional clocks
       start with ``tck`` parked.
     - periphery clocking unit test with tck parked low and high and the tck-side state starting at 1
   * - S4
     - The phase register runs freely on ``tck``. When ``scan_en`` rises it
       stands at group 3 and the fabric controller has not yet switched.
       Groups 3 to 5 shift before groups 0 to 2, so at a chain's crossing
       from group 3 into group 2 a bit is overwritten before it is captured,
       and the fabric flops miss their first edge. A shift that ends
       mid-rotation leaves groups shifted unequal numbers of times.
     - high
     - The phase register holds all groups closed until both controllers
       have selected ``tck``, then starts at group 0 after a fixed count of
       ``tck`` edges. A shift ends only on a complete rotation.
     - periphery clocking unit test; scan shift check
   * - S5
     - ``fabric_rst_n`` rises, and the slave's internal reset lasts two more
       fabric cycles with ``ahb_hreadyout`` high. A write to CTRL in the
       first cycle after the rise completes with OKAY but is dropped, so the
       slice enables keep their reset values.
     - medium
     - The AHB slave captures an address phase during its internal reset,
       holds ``ahb_hreadyout`` low until the reset has ended, and then
       completes the access.
     - testbench run registers; periphery registers unit test
   * - C1
     - Measured on the first placed netlist, the shared group held 3,786 of
       14,097 scan flops at 24 entries, so 26.9% of them were clocked on
       one ``tck`` edge against the limit of 25% (32.3% at 16 entries).
       The plan's grouping put every dispatch and issue register there.
     - high
     - Each lane's dispatch registers and each ALU port's pipeline move to
       the owning slice's gate, and load port p's pipeline to slice 2p. The
       slice gates open for these stages and for a transfer on their lane.
       A review of this change, by reading the diff and running the
       testbench, found no fault in the gating, shift grouping, capture or
       reset, and found the specification text still on the old grouping,
       since corrected. Largest group now 20.0% at 16 entries.
     - scan shift check; testbench at 16, 24 and 32 entries
   * - C2
     - In the capture simulation of the first signed-off layout, scan data
       reached the SRAM pins and the SRAM model flagged two reads and writes
       of one word at one edge. On a tester such a read is undefined, and the
       response also depends on SRAM contents that no pattern loads.
     - high
     - While ``test_mode`` is high the SRAMs are neither written nor read,
       and their read data are forced to zero. Memory BIST runs in
       functional mode only.
     - capture check (fails on a collision or an unknown bit); periphery
       SRAM unit test
   * - C3
     - Entered straight from functional mode, with ``test_mode`` and
       ``scan_en`` rising together, shift gave four idle ``tck`` edges
       before group 0, against three after a capture, because the fabric
       controller needs three ``fabric_clk`` cycles to stop its clock.
       Patterns would then depend on how shift was entered.
     - medium
     - A lead-in counter holds every group closed for six ``tck`` edges
       after ``scan_en`` rises, so group 0 is clocked on the seventh edge on
       both entries. An assertion flags a lead-in that ends before both
       roots run on ``tck``.
     - testbench run scan_modes (both entries); periphery clocking unit
       test; scan shift check
   * - G1
     - At 1,000 ps every single-cycle core path loses 176 ps, and the
       budget named only the wakeup loop. The SRAM pin paths and the path
       from ``disp_valid[k]`` into the root clock-gate enables are near it
       too, and neither closes by the loop's levers while the SRAM places
       stay frozen.
     - high
     - The job is sized from release 1.2's sign-off slack per endpoint,
       grouped by path kind, with a lever for each group under 176 ps. The
       SRAM places may move in the grade.
     - path group table of the 1 GHz trial placement (run r28); every
       group above 0 on the grade's ECO database, SRAM places unchanged
       (run r30)
   * - G2
     - The load-return capture keeps 315 ps of setup at 1 GHz where it had
       491, its registers are clocked 19 to 32 ps ahead of the mean about
       80 um inside the east edge, its hold at FF is +3.7 ps, and the clocks
       check's window falls from 58.8 to 50 ps.
     - high
     - Capture behind the east pins with the clock near the mean, hold from
       delay cells on the data, and the G+8 fan-out counted in the loop's
       budget. The trial weighs this against the present capture.
     - return paths of the 1 GHz trial (run r28); sign-off clocks (port
       registers 39.2 ps from the mean, at most 50) and slack (return
       capture +83.0 ps) of the grade (run r30)
   * - G3
     - The catch-all port entry gives 40% of the period, 400 ps at 1 GHz, to
       rename's outputs and, in func and capture, to the scan inputs, which
       have 470.4 ps at 850 MHz.
     - high
     - The grade's limits give these ports 470.4 ps in func and capture.
     - sign-off sdc check of the grade (early run of r28)
   * - G4
     - A sign-off of the grade would pass at +0.1 ps of port hold, since the
       plan's 10 ps floor is not in the limits.
     - medium
     - The requirement stays no negative slack. The 10 ps floor at the
       ports is a design goal of the grade, reported from sign-off's hold
       slack, and a miss is listed with its figure.
     - sign-off hold slack of the grade: ports +17.3 ps in func and
       +18.8 ps in shift at FF (run r30)
   * - G5
     - The own checks ran at 850 MHz whatever the grade: the netlist and
       four-state testbenches, the activity script, the bench runner and
       the unit tests fixed 1,176 ps, and the capture check's phases spanned
       0 to 1,000 ps.
     - high
     - Every check takes the core period from the grade's design
       description and prints it, and the capture phases span one period.
     - own checks at 1.0 ns on release 1.2's netlist (run r26)
   * - G6
     - At 1.0 ns the bist run failed six times: ``disp_ready`` rose 7 to 9
       core cycles before the last TAP capture of BIST_STATUS that still
       read done low, because the testbench took that capture as the end of
       the run without the done bit's crossing into the ``tck`` domain.
     - high
     - The *Interface* states the latency of done into BIST_STATUS in
       ``tck`` periods, and the testbench allows exactly that.
     - testbench run bist at 1.3, 1.176, 1.1, 1.0 and 0.9 ns (run r26)
