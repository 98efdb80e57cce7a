Run r26: the testbench and the own checks at any core period
=============================================================

The 1 GHz grade runs release 1.2's RTL with ``core_clk`` at 1.0 ns, while
``fabric_clk`` stays at 2.5 ns and ``tck`` at 5.0 ns. This run made the
testbench, its fault list, the periphery unit tests and the own checks take
the core period from the grade's design description, fixed the one check
that failed at 1.0 ns, and ran each of them at several periods. It was made
on commit 6a745d3 with the changes that this record describes, in Verilator
for the testbench and the unit tests and in the four-state simulator for the
own checks.

BIST done and BIST_STATUS
-------------------------

``signoff run signoff/shikra_iq_1ghz.toml --only lock,design,bench -j 4``
failed the bist run six times on the RTL:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 125 s
   ERROR cycle 3023: under full traffic, request 0: disp_ready high in 2811 while BIST was running
   ERROR cycle 3723: under full traffic, request 1: disp_ready high in 3511 while BIST was running
   ERROR cycle 4428: under full traffic, request 2: disp_ready high in 4216 while BIST was running
   ERROR cycle 7883: lone loads at request + 5: disp_ready high in 7669 while BIST was running
   ERROR cycle 8548: lone loads at request + 6: disp_ready high in 8335 while BIST was running
   ERROR cycle 13103: after core reset: disp_ready high in 12889 while BIST was running

The BIST controller sets done and releases ``disp_ready`` on the same
``core_clk`` edge. Done reaches BIST_STATUS through the TAP's two-flop
synchronizer on ``tck``, and the capture in Capture-DR takes the
synchronizer's output. The first synchronizer flop samples done on the first
rising ``tck`` edge after it is set, the second on the next, and the
capture register on the third, so a capture reads done set exactly when its
edge comes more than two ``tck`` periods after the ``core_clk`` edge. The
testbench took the last capture that read done clear as the end of the run.
At 1.0 ns that capture came 7 to 9 core cycles (1.56 ``tck`` periods in the
first failure) after ``disp_ready`` rose. At 1.176 ns the polls happened to
miss that window.

The *Interface* (section Test, TAP) now states both crossings of a run: the
start is registered on the falling ``tck`` edge in Update-IR and
``disp_ready`` is low from the fourth ``core_clk`` edge after it, and a
capture more than two ``tck`` periods after the edge that sets done reads
it set, an earlier one clear. The testbench checks both in time. It takes
the edge as half a core period before the first sample of ``disp_ready``
high, fails a capture that read done clear more than two periods after it
and one that read done set within two periods. A ``disp_ready`` high after
the start latency and before done is taken as the rise, so one of those two
rules fails on it. Because polls of 17 bits every 22 ``tck``
cycles rarely fall near the window, a new part of the bist run repeats a
request on a drained queue with one-bit polls every six ``tck`` cycles and a
lead of 0 to 5 cycles, until one capture has read done clear in the period
before the synchronizer passes done and one has read it set in the period
after. The lone loads of the bist run are now placed from the same start
latency, counted from the last cycle in which ``disp_ready`` can be high,
because at 1.1 ns the sweep from the request cycle missed that cycle (the
run failed with ``bench: no lone load was the last transfer before a BIST
drain``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``--only lock,design,bench`` at 1.0 ns
     - before
     - after
   * - bench
     - 16 of 17 items passed, the bist run failed
     - 17 of 17 items passed
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL (3 passed, the other checks not run)
   * - first request under full traffic
     - ``disp_ready high in 2811 while BIST was running``
     - ``captures 1.56 tck periods after disp_ready rose read done clear,
       23.56 set``

Captures nearest the synchronizer's end in the bist run, in ``tck`` periods
after ``disp_ready`` rose (the sweep's lines ``captures X tck periods after
disp_ready rose read done clear, Y set``):

===== =================== ================= ===============
Core  Sweep requests      Latest clear      Earliest set
===== =================== ================= ===============
1.3   7                   1.03              2.01
1.176 6                   1.35              2.29
1.1   6                   1.29              2.31
1.0   6                   1.96              2.96
0.9   6                   1.71              2.69
===== =================== ================= ===============

Periods in the checks
---------------------

Every simulation takes the core period from the design description of the
grade that it checks and prints the period that it applied:

* the testbench fails a run without ``+period_ns`` and prints ``clocks:
  core_clk 1.000 ns, fabric_clk 2.500 ns, tck 5.000 ns`` first;
* ``tb/run_bench.py`` and ``tb/check_faults.py`` take ``--design`` and
  ``--period`` (one or more periods, each with the same build);
* the own checks take ``--design``, which ``mk/checks.mk`` passes as
  ``CHECK_DESIGN`` (``design.json`` unless given), give ``+period_ns`` to
  the check testbench and the four-state testbench, and fail when the
  simulation log does not echo the period;
* the capture check places ``core_clk`` at sevenths of its period (0, 143,
  286, 429, 571, 714 and 857 ps at 1.0 ns, 0 to 1,008 ps at 1.176 ns),
  where its phases ran from 0 to 1,000 ps before;
* the power checks pass the period to the constraints, the shift drop check
  counts each SRAM at 1.2 mW scaled with the clock (1.412 mW at 1.0 ns), and
  the idle power check uses the sign-off report as full load only when the
  report's workload ran the same core period, and otherwise its own
  analysis of the workload run;
* the periphery unit tests get the half period as a parameter, and the
  clocking test places its core phases as parts of the period.

Other assumptions of a clock ratio were found and fixed: a capture in the
testbench now waits 16 fabric cycles as well as 40 core cycles before
``scan_en`` rises again or ``test_mode`` falls, the clocking unit test's
count of fabric edges in 20 core cycles follows the period, and the BIST
unit test counts its mid-run waits in core cycles from the start of March
C-. Those that remain hold over a stated range of core periods, listed in
the *Verification* document (section Core periods).

Testbench at five periods
-------------------------

``python3 tb/run_bench.py --period 1.3 1.176 1.1 1.0 0.9 --jobs 4``:

========================= ======= ======= ======= ======= =======
Run                       1.3     1.176   1.1     1.0     0.9
========================= ======= ======= ======= ======= =======
workload                  pass    pass    pass    pass    pass
idle                      pass    pass    pass    pass    pass
random, seed 1            pass    pass    pass    pass    pass
random, seed 2            pass    pass    pass    pass    pass
core_reset, seed 3        pass    pass    pass    pass    pass
registers, seed 4         pass    pass    pass    pass    pass
scan_modes, seed 5        pass    pass    pass    pass    pass
slices, seed 6            pass    pass    pass    pass    pass
age, seed 7               pass    pass    pass    pass    pass
bist, seed 8              pass    pass    pass    pass    pass
replay, seed 9            pass    pass    pass    pass    pass
idle_wake, seed 10        pass    pass    pass    pass    pass
bist simulated time (us)  22      21      20      19      18
========================= ======= ======= ======= ======= =======

``60 passed, 0 failed``, with ``FIGURE dispatch_per_cycle 4.000`` and
``FIGURE issue_per_cycle 6.000`` at every period. The first sweep, before
the lone loads were placed from the start latency, failed the bist run at
1.1 ns as described above and passed the other 59.

Planted faults
--------------

``python3 tb/check_faults.py NAME --period 1.176 1.0`` for each of the 30
faults, four faults at a time, each built once and run at both periods:
every fault was caught at both periods (30 of 30 at 1.176 ns, 30 of 30 at
1.0 ns). The three faults added for the BIST crossings were built at -O1,
the others at -O0. Their first errors:

.. code-block:: text

   bist_done_within_one_period    1.176 ns caught  done sweep, lead 4: disp_ready high in 13552 while BIST was running: the capture in 13557 read done clear 1.35 tck periods after it rose, more than 1
   bist_done_within_one_period        1 ns caught  under full traffic, request 0: disp_ready high in 2811 while BIST was running: the capture in 2818 read done clear 1.56 tck periods after it rose, more than 1
   bist_done_after_three_periods  1.176 ns caught  done sweep, lead 5: BIST_STATUS read done in the capture in 14131, 2.29 tck periods after disp_ready rose in 14122, not more than 3
   bist_done_after_three_periods      1 ns caught  from idle: BIST_STATUS read done in the capture in 1283, 2.96 tck periods after disp_ready rose in 1269, not more than 3
   bist_start_one_edge_early      1.176 ns caught  under full traffic, request 2: disp_ready back in 3554, 0 cycles after a micro-op was on an issue port in 3554, ...
   bist_start_one_edge_early          1 ns caught  from idle: disp_ready high in 939 while BIST was running: the capture in 1173 read done clear 46.96 tck periods after it rose, more than 2

At 1.176 ns the two done faults are caught only by the sweep's requests,
which shows that the polls of the other requests never fell near the end of
the synchronizer there. The fault ``shift_lead_in_three_edges`` could not
be applied at commit 6a745d3: its text had stood twice in the testbench
since the fabric shift check was added, so ``tb/check_faults.py`` stopped
with ``shift_lead_in_three_edges: text to edit found 2 times``. Its text now
carries the indentation of the scan episode's loop, and the run fails on the
design's assertion ``scan_en fell in mid-rotation``.

``signoff run signoff/shikra_iq.toml --only lock,design,bench -j 4`` (release
1.2 at 1.176 ns) with the changed testbench: ``PASS bench 17 of 17 items
passed``.

Own checks at 1.0 ns
--------------------

``make check-scan check-capture check-xprop check-bist check-decode
check-idle-power check-shift-ir`` and the ``-fail`` targets of the same
checks ran on release 1.2's routed netlist, DEF and SPEF (the metal ECO
layout), with ``CHECK_DESIGN=design_1ghz.json``, ``CHECK_THREADS=2`` and
``CHECKS_DIR`` outside the tree. Every simulation log holds the period line
(``CHECK_TB period core_clk=1.000 ns``, ``XPROP period core_clk=1.000 ns``
or ``clocks: core_clk 1.000 ns``), 24 of them in the bad-input cases, and
each check prints ``core_clk period 1 ns, from design_1ghz.json``.

==================== =================================================================
Check                Result at 1.0 ns
==================== =================================================================
scan                 ``PASS edge share: at most 1912 of 9566 scan flops (20.0%)``, 16
                     chains of 597 to 598 flops flushed unchanged
capture              ``core_clk phases 0, 143, 286, 429, 571, 714, 857 ps``;
                     ``PASS capture repeatability: 7 phases give the same 9568-bit
                     response; 2054 bits changed by the capture``
xprop                ``PASS unknown outputs (rtl): 0 of 1550 samples``, the same on
                     ``metal_eco``
bist                 ``PASS tap idcode``, ``PASS tap bypass``, ``PASS memory bist:
                     done 1, pass 0xff, fail 0x00``
decode               ``bench run decode passed on the netlist``
idle power           ``PASS idle power: 0.853 mW idle against 31.870 mW at full load,
                     standard cells only, 2.7%``, full load from its own analysis of
                     the workload run, because the sign-off report ran its workload
                     at 1.176 ns
shift drop           ``SRAMs 8 x 1.412 mW``; ``PASS shift ir drop VSS: 5.55 mV ...
                     0.99% of 0.70 V at 1.25 times it``
bad inputs           every case rejected: ``checks_scan``, ``checks_scan_enable``,
                     ``checks_capture`` (80 core and 32 fabric pulses),
                     ``checks_capture_collision``, ``checks_capture_unknown``,
                     ``checks_xprop``, ``checks_bist`` (pass 0x00), ``checks_decode``,
                     ``checks_idle_power`` (100.0%), ``checks_shift_ir`` (3.97%)
==================== =================================================================

The idle power and shift drop figures at 1.0 ns are release 1.2's layout run
at another period, not the 1 GHz grade's figures.

Own checks at 1.176 ns
----------------------

The same seven checks with ``CHECK_DESIGN`` left at ``design.json``, after
the changes, against the same checks at commit 6a745d3 before them (from an
archive of that commit, with the same inputs):

==================== ============================== ==============================
Figure               before                         after
==================== ============================== ==============================
scan edge share      1912 of 9566 (20.0%)           1912 of 9566 (20.0%)
capture              7 phases, 0 to 1,000 ps, 2054  7 phases, 0 to 1,008 ps, 2054
                     bits changed, none differing   bits changed, none differing
xprop, rtl and       0 of 1366 samples unknown      0 of 1366 samples unknown
metal_eco
bist                 done 1, pass 0xff, fail 0x00   done 1, pass 0xff, fail 0x00
decode               passed on the netlist          passed on the netlist
idle power           0.778 against 28.508 mW,       0.778 against 28.508 mW,
                     2.73%, from the sign-off       2.73%, from the sign-off
                     report                         report
shift drop           11.256 mW, VSS 0.846%          11.256 mW, VSS 0.846%
==================== ============================== ==============================

Every check printed the period 1.176 ns, and every simulation log its
period line. The only difference is the capture check's core phases, now at sevenths of the
period (0, 168, 336, 504, 672, 840 and 1,008 ps).

Periphery unit tests
--------------------

``tests/periphery/run`` with ``DESIGN=design.json`` (``core_clk period
1.176 ns (design.json), half period 588 ps``) and with
``DESIGN=design_1ghz.json`` (``half period 500 ps``): ``periphery: 19
passed, 0 failed`` at each. The registers test reports 5 snapshot wait
states at 1.176 ns and 4 at 1.0 ns, and ``cfg_ready rises 11 core edges
after core_rst_n`` at 1.0 ns. The first run at 1.0 ns failed to build the
SRAM model's test, which had no period parameter yet (``Parameters from the
command line were not found in the design: CORE_HALF``). It now has one and
runs at the core period, where it ran at 1.0 ns before.

Not run or not checked
----------------------

* The sign-off coverage and mutant checks were not run with the changed
  testbench, at either period. The bist run is longer (19 us of simulated
  time at 1.0 ns against 15 us before), which the mutant check repeats many
  times.
* The periphery unit tests ran at 1.176 and 1.0 ns, and the SRAM and macro
  tests also at 1.1 ns with ``PERIOD_NS``. The testbench ran at 16 entries
  only, not at the other sizes of ``make bench-sizes``.
* A disp_ready that stays high past the start latency is caught, but through
  the done check or the ownership check (``bist_start_one_edge_early``
  above), not by a message of its own.
* The testbench checks the RTL's latency of the done synchronizer exactly.
  The one ``tck`` period more that a late-resolving synchronizer can add in
  silicon is stated in the *Interface* and not simulated.
* The idle power and shift drop figures at 1.0 ns come from release 1.2's
  layout and are not figures of the 1 GHz grade.
* No run showed a fault of the design, and no row was added to
  ``tb/pending``.
