1 GHz grade: trial layout and the size of the job
=================================================

The 1 GHz grade runs the core clock at 1,000 ps instead of 1,176 ps. The
fabric and test clocks, the uncertainties, the corners, the port budgets in
picoseconds and every target stay as they are, and so do release 1.2's
outline, pin map, LEF pins and M8/M9 grid. Every single-cycle path of the core
domain therefore loses 176 ps. This trial synthesized the mainline RTL at
1,000 ps and took it through release 1.2's floorplan, placement and clock tree
stages to global routing, in the grade's own folder ``build/1ghz``, on commit
6a745d3 with the grade's make include and stage scripts added. It stops before
detailed routing, so no figure here comes from sign-off's timing of the trial.

Build
-----

Synthesis and the layout stages ran at 8 threads, one at a time, and the early
sign-off at four cores:

.. code-block:: text

   make synth-1ghz
   make place-1ghz
   make early-1ghz
   make global-route-1ghz
   make timing-place-1ghz timing-1ghz RELEASE_TIMING=$R/signoff/shikra_iq/timing/func/SS/sta.tsv
   make picture-1ghz

``$R`` is a signed-off build of release 1.2 from a clean checkout whose
sign-off figures equal run r23's (setup +81.9 ps at func SS). Synthesis takes
the core period from ``design_1ghz.json`` (1.0 ns) as ``CORE_PERIOD_NS``, and
the period goes into its stamp, so a new period reruns it. ``synth-1ghz``
fails unless the synthesis log reports the clock as 1,000 ps, and this run's
log does: the clock was applied and missed by 5 ps by synthesis' own layout
estimate, with its latest path in an issue counter's increment. The layout
stages are release 1.2's scripts with ``CORE_PERIOD_NS=1.0`` in their
environment. The floorplan put the eight SRAMs exactly where release 1.2 has
them and the pins where the committed pin map has them, and kept the spare
grid, the decap plan, the scan swap and the stitching (16 chains of 597 to 598
flops). Global routing and its repair are ``flow/global_route_1ghz.tcl``,
which is release 1.2's routing stage up to detailed routing. It keeps going
past an overflow and reports it, and it writes the global-route parasitics of
each corner as SPEF.

The timing tables come from ``flow/timing_1ghz.tcl``, which reads a stage's
database and sources the flow's timing setup (``flow/timing_setup.tcl``, with
the functional constraints, each corner's parasitics and sign-off's timer
options). Every table of functional timing below was made with it. On release
1.2's sign-off DEF and SPEF it reproduces sign-off's worst slack of each path
group within 1 ps, except the issue outputs, which it times 37 ps worse.
``scripts/path_groups.py`` groups the endpoints.

Stage figures
-------------

SLVT shares count standard cells without taps and decaps, as the plan's 4.1%
for release 1.2 does. Setup and hold are the flow's own, under the flow's
constraints (``constraints/flow.sdc``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - SLVT
     - Setup, all groups (ps)
     - Setup, core_clk group (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Wall time
   * - synthesis
     - 65,054
     -
     - 8.6%
     - -35.1 (ideal)
     -
     - -465
     -
     -
     - 27 s
   * - floorplan
     - 68,467
     - 48.84%
     -
     -
     -
     -
     -
     -
     - 3 s
   * - placement
     - 76,826
     - 51.44%
     - 5.6%
     - -27.0 (ideal)
     -
     - -451
     -
     -
     - 29 s
   * - clock tree
     - 102,506
     - 75.73%
     - 5.1%
     - -174.1
     - -58.6
     - -61,419
     - +1.1 / +1.0
     -
     - 93 s
   * - global route, repaired
     - 102,889
     - 75.83%
     - 5.1%
     - -185.3
     - -88.8
     - -68,624
     - +6.4 / +0.8
     - 1, then 0
     - 32 s
   * - release 1.2, global route
     - 102,214
     - 74.91%
     - 4.1%
     - +0.3
     -
     - 0
     - +23.9 / +10.4
     - 0
     -

The first global routing left an overflow of 1 on M3 (at 101.5, 84.0 um), and
the routing after repair ended with none, at 30.8% usage. The worst path of
the flow's own timing lies in the path-delay group, from ``disp_valid`` to the
lane registers and the shared root gate's enable. The flow's constraints leave
``test_mode`` free, so these paths are also timed into the test clock, under
the crossing bound of one core period that ignores clock latency, while the
input delay counts from the register nearest the mean (about 390 ps). They
miss that bound by 174 to 185 ps, and the repair spends its effort on them. No mode of sign-off
has these paths, because ``test_mode`` is held there. Release 1.2 met the
same bound with +0.2 ps to spare.

Under the functional constraints and the flow's timing setup:

=========================== ==================== ===============================
Clock (capture)             placement, ideal     global route, propagated
=========================== ==================== ===============================
core_clk worst              -20.9                -88.2
core_clk TNS                -307.6               -8,292 over 19,598 endpoints
fabric_clk worst            +733.7               +739.4
test_clk worst              +300.2               +270.9
hold at FF, worst           not timed            -1.1 (7 endpoints under 0)
=========================== ==================== ===============================

Early sign-off
--------------

``signoff run signoff/shikra_iq_1ghz.toml --early build/1ghz/flow/results/place.def -j 4
--out build/1ghz/early`` took 11 min 53 s. Its effective constraints carry the
1.000 ns core clock.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 18 s
           note: only taps were judged, by the rows and by the 74403 of 74403 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 707 s
   PASS  constrained  26 of 26 items passed, 708 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fabric_rst_n, trst_n
   PASS  sdc          31 of 31 items passed, 710 s
   figures: timed_endpoints=60107 exceptions=32 excepted_endpoints=1190 max_delays_ns=8.5
   SIGNOFF PARTIAL shikra_iq_1ghz (not signed off): 5 passed; not run: design, bench, ...

Path groups
-----------

Each endpoint whose path is bound by the core period (captured by
``core_clk``, or launched by it across a crossing whose bound is one core
period) takes its worst path, and the path falls in the first group that
matches it:

=============================== =============================================================
Group                           Endpoint, and startpoint where it matters
=============================== =============================================================
return capture                  ``u_wakeup.return_miss_q``, ``return_refill_q``, ``return_tag_q``
return fan-out (G+8)            any, from those registers
dispatch valid, root gates      the root clock gates' enables, or any from ``disp_valid``
SRAM pins                       an SRAM pin, at either end
issue outputs                   the ``iss_*`` ports
load select                     ``load_onehot_grant_q`` and the entries' ``load_issued_q``, from
                                a grant register, the delay lines, a slice or a load select
wakeup loop                     ``alu_onehot_grant_q`` and the entries' ready, vector,
                                occupied and op-issued bits, from the same sources
dispatch history compare        an entry, from the lane registers or the broadcast history
rest                            everything else
=============================== =============================================================

The history compare is split from the rest because it holds 284 of the 291
rest endpoints that release 1.2 closes with under 176 ps. The last column
adds to the trial's slack the difference that release 1.2 shows between the
same global-route timing of its own clock tree database (repaired to the same
102,214 cells as its routing stage) and its sign-off, group by group (10 ps
for the return fan-out, 22 for the dispatch valid, 44 for the load select,
51 for the wakeup loop). It is an estimate of the trial's sign-off slack, not
a measurement.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints (trial)
     - Sign-off 1,176 ps
     - Under 0
     - Under 176
     - Release 1.2 at global route, 1,176 ps
     - Trial 1,000 ps
     - Trial under 0
     - Estimate for sign-off at 1,000 ps
   * - return capture
     - 40
     - +304.4
     - 0
     - 0
     - +299.6
     - +92.7
     - 0
     - +97
   * - return fan-out (G+8)
     - 150
     - +181.8
     - 0
     - 0
     - +171.3
     - -42.9
     - 12
     - -32
   * - dispatch valid and root gate enables
     - 358
     - +150.8
     - 0
     - 3
     - +128.6
     - -32.8
     - 2
     - -11
   * - SRAM pins
     - 669
     - +201.8
     - 0
     - 0
     - +190.9
     - -47.1
     - 4
     - -36
   * - issue outputs
     - 530
     - +323.7
     - 0
     - 0
     - +301.6
     - +159.6
     - 0
     - +182
   * - load select
     - 254
     - +81.9
     - 0
     - 128
     - +37.7
     - -88.2
     - 128
     - -44
   * - wakeup loop
     - 3,561
     - +87.9
     - 0
     - 194
     - +36.8
     - -65.7
     - 131
     - -15
   * - dispatch history compare
     - 3,920
     - +136.0
     - 0
     - 284
     - +128.0
     - +4.7
     - 0
     - +13
   * - rest
     - 10,366
     - +142.5
     - 0
     - 7
     - +128.2
     - +33.4
     - 0
     - +48

An endpoint's worst path hides its other paths, so the G+8 fan-out is timed
again from the return registers alone. They reach 2,702 endpoints. In
release 1.2 (sign-off's parasitics, 1,176 ps) the worst of them is +124.2 ps
(``return_miss_q[1]`` to an entry's ``load_issued_q``) and 166 lie under
176 ps. In the trial the worst is -60.3 ps (``return_tag_q[13]``, the refill
tag, to ``load_issued_q[9]`` of slice 3) and 130 lie under 0.

Against release 1.2 less 176 ps, the estimates are 50 to 70 ps better on the
load select, the wakeup loop and the history compare, and 14 ps better on the
dispatch valid path. The SRAM pins are 60 ps worse and now fail as well. The
G+8 fan-out from the return registers (-60.3 ps in the trial, about -50 by
the estimate) is where release 1.2 less 176 ps puts it (-52 ps).

Worst paths at 1,000 ps
-----------------------

From ``build/1ghz/flow/reports/timing_global_route/group_paths.rpt`` (setup at
SS, propagated clocks, global-route parasitics):

.. code-block:: text

   load select   -88.2  slice_read[1].alu_onehot_grant_q[8] (QN at 490 ps) -> slice 3 load_issued_q[9], 23 stages
                        tag mux, broadcast, compare, request, pair-1 load select; 11 stages LVT or RVT (466 ps)
                        broadcast node _103343_ is HB1xp67_SL, 89 ps at fanout 9 and 151 ps slew
   wakeup loop   -65.7  same grant register and broadcast node -> slice 3 op_issued_q[11], 21 stages
                        10 stages LVT or RVT (451 ps)
   fan-out G+8   -42.9  return_tag_q[13] (QN at 445 ps, 90 ps clock to output at fanout 7)
                        -> five buffer levels to 320 ps after the clock (BUFx2_L 70 ps at fanout 10 and 11)
                        -> slice 0 compare, request, ALU select -> op_issued_q[8]; 14 of 22 stages LVT or RVT
   SRAM pins     -47.1  slice 2 occupied_q[1] -> lowest-free encoder (OR3x1 chain, fanout 20 and 23)
                        -> NOR2x1_R driving waddr_in[2] of both slice 2 copies (136 ps, 285 ps slew, 18.8 fF)
                        all 10 stages RVT (890 ps)
   dispatch      -32.8  disp_valid[1] (530 ps after the reference register's clock at 411 ps)
                        -> shared root gate enable, 10 stages, all SLVT (194 ps); the gate's clock at 181 ps
   history       +4.7   history tag_q[3][2] -> compare with lane sources -> slice 3 vector_q[7][2][7]
   return capture +92.7 lret_kind[0] -> input buffer, decode -> return_miss_q[0], 7 stages, all SLVT
   issue outputs +159.6 alu port 0 valid_q -> port buffer HB1xp67_R 134 ps -> iss_alu_valid[0]
   rest          +33.4  alu port 0 valid_q -> issue counter increment, 33 stages -> count[31]

At 1,176 ps, from sign-off's timing of release 1.2 (stage details from the
flow's timing on sign-off's parasitics), the worst paths of the failing groups
are of the same kinds: ``alu_onehot_grant_q[2]`` of slice 1 to
``load_issued_q[10]`` of slice 0 (+81.9 ps, 25 stages) and to
``op_issued_q[3]`` (+87.9 ps), ``disp_valid[2]`` to the slice 2 root gate
(+150.8 ps, 8 stages), the BIST state to ``waddr_in[1]`` of the slice 2 ALU
copy (+201.8 ps, NOR2x1 140 ps), and ``lane_src_tag_q[18]`` of lane 0 to
``ready_q[1][2]`` of slice 0 (+136.0 ps).

The broadcast node shows a habit of the clock-tree and routing stages. They
free the kit's delay cells for hold repair before the electrical and setup
repair, and that repair then sizes ordinary buffers into delay cells. Synthesis
built ``_103343_`` as a BUFx24 and placement kept it as a BUFx6f. The trial has
1,214 delay cells that hold repair did not insert, and release 1.2 has 1,045,
among them its issue-port output buffers.

Load-pipe return capture
------------------------

Today the return registers stand 40 to 82 um inside the east edge (x of 84 to
126 um against pins at 166 um), on the always-on branch, clocked ahead of the
mean. The review of the 1 GHz plan proposes capture right behind the east
pins with the clock near the mean, hold margin from delay cells on the data,
and the G+8 fan-out from the east edge counted in the loop's budget. The
kit's delay cells are about twice as slow at SS as at FF (HB2xp67, 42 against
22 ps), so with the derates each picosecond of hold bought at FF costs about
2.2 ps of setup at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, sign-off
     - Trial, present plan
     - Review's plan, estimated from the trial
   * - return registers against the mean, SS
     - -18.2 to -32.2 ps
     - -46.9 to -52.9 ps
     - about 0
   * - same, FF
     - -11.1 to -19.8 ps
     - -30.3 to -35.2 ps
     - about 0
   * - capture setup at SS (budget 315 ps at 1 GHz)
     - +304.4 at 491 ps, +128 less 176
     - +92.7
     - +66 to +88 (clock 51 ps later, wire about 10 ps shorter, 65 to 88 ps of delay cells)
   * - capture hold at FF
     - +4.2 func, +3.7 shift
     - +9.1 func
     - about -30 before delay cells, so 30 to 40 ps of delay cells at FF for 0 to +10 ps
   * - port registers over the 50 ps window at SS
     - none (farthest -32.9 ps, dispatch capture)
     - 27 (return 19, dispatch capture 2, ``disp_ready`` 1, enable outputs 5; farthest -55.5 ps)
     - none
   * - G+8 fan-out from the return registers
     - +124.2 at 1,176 ps (the flow's timing on sign-off's parasitics)
     - -60.3 (130 endpoints under 0)
     - about -130 to -150 (launch 51 ps later, 40 to 75 um more wire to the west slices)

The capture path itself has room under either plan. The present plan fails
the clocks check at 1 GHz, because the always-on branch of the trial's tree
arrives 47 to 56 ps ahead of a mean that moved later (383 against 373 ps in
release 1.2 at the same stage), while release 1.2's tree would pass with
-32.9 ps. The review's plan passes the clocks check and meets the port hold goal of
+10 ps, but it
moves the start of the G+8 fan-out later and farther from the west slices,
and that fan-out already fails. The review's clocking and hold parts should
therefore be taken with the registers kept where the fan-out starts best,
near the spine between the slice 2 and 3 quadrants: the present place, with
the clock brought within the window (about -40 ps) and the hold taken from
delay cells at the pins. The capture's +93 ps pays for the delay cells and for
the wire from the pins. Putting the registers at the pins would need the
fan-out to gain a further 70 to 90 ps.

Levers
------

In the plan's order, with the drop-in items that each would touch:

- Load select and wakeup loop (est. -44 and -15 ps). SLVT on the loop's LVT
  and RVT cells first. At the kit's roughly 18% (LVT) and 36% (RVT) speed-up
  of SLVT, the worst paths' 466 and 451 ps in those cells would give up to
  about 100 and 90 ps, which covers both by this estimate. SLVT stands at 5.1%
  against 35%. The delay cell on the broadcast node is a fault of the repair
  rather than a lever: a buffer in its place gains about 60 ps on every path
  through it, and the grade's stage scripts must keep the delay cells out of
  the electrical and setup repair. Placement of the grant registers and tag
  muxes between the quadrants, then repeater sizing and layer choice on the
  broadcast, follow only if these fall short. No drop-in item changes.
- G+8 fan-out (est. -32 ps by the endpoint table, about -50 over all paths
  from the return registers).
  SLVT on the return tag and miss trees (590 ps of LVT and RVT), and sizing of
  their BUFx2 levels with layer choice on M5 to M7 for the trunk to the west
  slices. The registers stay near the spine, as above. No drop-in item
  changes, and the pins stay where the pin map has them.
- SRAM pins (est. -36 ps). Repeater sizing of the write-address driver (one
  NOR2x1 drives both copies of a slice, 41 um apart on the east edge) and SLVT
  on the lowest-free encoder, which is all RVT. If that falls short, the SRAM
  places are the drop-in item. Bringing the two copies of a slice closer
  would shorten the net, and the grade may move them.
- Dispatch valid and root gate enables (est. -11 ps). The path is already
  SLVT, and the root gates' clock arrives about 200 ps before the mean from
  which the input budget counts, so neither SLVT nor placement gains much. The
  lever is restructuring the enable so that ``disp_valid`` enters its last
  gate or two, either by telling synthesis the root gates' early clock or in
  the RTL. An RTL change must be proved equal to release 1.2's RTL. The pin
  map stays.
- Dispatch history compare (est. +13 ps) and the rest (+48 ps, the issue
  counters' increment). SLVT on the compare's RVT cells if later stages take
  margin. Neither needs a lever now.
- The always-on branch of the clock tree (clocks check). Release 1.2's flow
  moves that gate's clock pin up past the tree builder's delay buffers. For
  the grade it must land within 50 ps of the mean, with about 10 ps to spare.

Failed or unchecked
-------------------

- The flow's constraints time ``disp_valid`` into the root gate enables and
  lane registers under the test clock's crossing bound of one core period,
  which misses by 174 to 185 ps at 1,000 ps. The constraints are not changed
  here. The grade needs this bound settled before its repair can be trusted.
- The trial's hold at FF under the functional constraints has 7 endpoints
  under 0 (-1.1 ps, ``disp_payload`` into lane registers), after the flow
  repaired hold with a 10 ps margin under its own constraints. Not
  investigated.
- The flow's timing setup times the issue outputs 37 ps worse than sign-off
  on release 1.2's layout. The other groups agree within 1 ps.
- The estimates for sign-off at 1,000 ps rest on release 1.2's differences
  between global-route and sign-off timing, group by group, and not path by
  path.
- Not run: detailed routing, extraction, sign-off timing, equivalence of the
  grade's netlist, the testbench, power and IR drop. The figures for the
  review's plan are estimates from the trial's paths and the kit's delay
  cells, not a layout.
- ``scripts/path_groups.py`` was seen to fail on bad input: an unknown line
  kind and a slack that is not a number in a copy of sign-off's report, and a
  short line in a trial report (exit 2 each), and ``--strict`` on the real
  report, which leaves 10,498 endpoints in the rest (exit 1).
- The period check of ``synth-1ghz`` was seen to fail on release 1.2's
  synthesis log, which reports 1,176 ps.
- A timing target started at 4 threads rebuilt the clock tree and global route
  stages once at 4 threads, because a new hook file changed the clock tree
  stage's inputs. Both stages were run again at 8 threads and gave DEFs equal
  to those, and every figure here is from the 8-thread databases.
- The 1 GHz sign-off configuration reads the SRAM Liberty without power
  tables from release 1.2's synthesis folder. The grade's early target does
  not build that file; it was present for this run.

.. image:: trial_1ghz.png
   :width: 720
