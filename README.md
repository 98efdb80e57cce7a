# Shikra-IQ

Shikra-IQ is the macro-op-fused integer issue queue of a server core. Rename
dispatches up to four macro-ops per cycle into four slices of 16 entries, and
the queue issues up to six micro-ops per cycle on four ALU ports and two load
ports, with speculative load wakeup, replay on a miss and partial issue of
fused load-ops. The block is one flat level, `shikra_iq`, in ASAP7 at
850 MHz (1,176 ps), with eight `fakeregfile_32x46` payload SRAMs, an AHB-Lite
register slave on a 400 MHz fabric clock, March C- memory BIST, sixteen scan
chains and an IEEE 1149.1 TAP.

![floorplan: the slices in four quadrants, the SRAMs on the side edges, cells coloured by slice and shared unit, pins by edge](runs/floorplan.png)

The picture shows the placed design of release 1.1 (166.2 by 138.5 um): the
slices in the four quadrants that placement finds, each with its two SRAMs
on the side edge of its quadrant, the dispatch registers and history along
the north edge and the issue registers along the south edge. The routed
layout is in [runs/layout.png](runs/layout.png).

**Release 1.1 is commit c55732c, and the design is signed off.** The release
run (`signoff run signoff/shikra_iq.toml --release`) on that commit ends
`SIGNOFF PASS shikra_iq: 30 passed; not applicable: frozen, antenna, levels,
faults` (run r20, [runs/r20_release.rst](runs/r20_release.rst)), with nothing
listed in `signoff/pending`. The whole sign-off run from a clean checkout of
commit fb35ec8 ends `SIGNOFF PASS shikra_iq: 29 passed; not applicable:
frozen, antenna, levels, faults, record`, every one of the project's own
checks passes, and the hand-off views pass their read-back on the same build
(run r19, [runs/r19_clean_signoff.rst](runs/r19_clean_signoff.rst)). The
release commit differs from fb35ec8 only in the recorded figures and the
sign-off command's patience. Release 1.0 is commit 3dbaa72 (runs r11 and
r14) and stays buildable from it.

## Targets and results

Release 1.1 figures come from commit fb35ec8 (design, flow and
constraints) and the runs named in the last column; release 1.0 figures
come from commit 7583c85 and runs r11 and r14. Run r19 is the whole sign-off
from a clean checkout, with its verdict lines in
[runs/r19_clean_signoff.rst](runs/r19_clean_signoff.rst) and its figures in
`runs/signoff.csv`.

| Target | Specification | Release 1.1 | Release 1.0 | Source (1.1) |
|---|---|---|---|---|
| Dispatch per cycle, workload run | at least 3.9 | 4.000 | 4.000 | sign-off bench, run r19 |
| Issue per cycle, workload run | at least 5.8 | 6.000 | 6.000 | sign-off bench, run r19 |
| Setup at SS, 0.63 V, 100 C, with OCV | no negative slack | +81.9 ps worst over all modes and corners (func, SS); +23.7 ps in the flow's own report | +36.8 ps | sign-off slack, run r19 |
| Hold at SS and FF | no negative slack | +3.7 ps worst over all modes and corners (shift, FF, `lret_tag[7]`) | +2.0 ps | sign-off slack, run r19 |
| Setup and hold in every mode | no negative slack | 69 of 69 items pass (func, shift, capture at SS, TT and FF) | 69 of 69 | sign-off slack, run r19 |
| Port registers from the mean clock arrival | within 5% of the period (58.8 ps, the sign-off clocks check) | 38.8 ps | 13.6 ps | sign-off clocks, run r19 |
| Die area (outline frozen at RTL freeze) | 23,021 to 23,023 um2 | 23,022 um2 (166.212 by 138.510 um) | 23,022 um2 | sign-off goals, run r19 |
| Static IR drop, functional peak | at most 2.4% at the power (3% at 1.25 times it) | VDD 0.87%, VSS 1.06% at 38.26 mW | 0.79%, 1.20% at 37.73 mW | sign-off ir and power, run r19 |
| Static IR drop, scan shift | at most 3% at 1.25 times the power | VDD 0.74%, VSS 0.85% at 1.25 times 11.26 mW | 0.74%, 1.02% | own shift IR check, run r19 |
| Power grid layers | M1 to M7 signals, M8 and M9 power | only via stacks on M3 to M7 (17,553 from rails, 264 from SRAM pins) | 17,460 and 264 | floorplan check, release 1.1 layout |
| SLVT share of cells | at most 35% | 4.1% (3,182 of 77,782 standard cells) | 4.7% | own SLVT check, run r19 |
| Idle power against full load | at most 15% | 2.7% (0.778 mW idle against 28.508 mW at full load, standard cells and decap, typical corner) | 2.7% | own idle power check, run r19 |
| Scan chains | 16, within 2% | 16 chains of 597 to 598 flops (0.17%), 90 spare flops left out | the same, no spares | own scan check, run r19 |
| Scan flops clocked on one tck edge | at most 25% | 20.0% (1,912 of 9,566), 7,230 edges | 20.0% | own scan check, run r19 |
| Capture with the SRAMs blocked | defined response | no SRAM collision, no unknown bit in 9,568 bits at 7 clock phases | the same | own capture check, run r19 |
| Memory BIST and TAP on the final netlist | pass | pass (IDCODE, bypass, all 8 SRAMs pass March C-) | pass | own BIST and TAP check, run r19 |
| DRC and LVS | no error beyond a stock block's | pass | pass | sign-off drc and lvs, run r19 |
| Equivalence with the RTL | proved | sign-off equiv and rtl pass; the placed netlist is proved by the team's equivalence tool in CI (clean-clone trial on 004cb95) | the same | run r19, CI |
| Mutants | 85% of 30, 70% of 20 in control | 90.0% (27 of 30), 100% (20 of 20) | the same | sign-off mutants, run r19 |
| Coverage | 90% of lines and branches | lines 98.1%, branches 92.6% | the same | sign-off coverage, run r19 |
| Placed cells | about 50,000 planned | 77,782 without decap, fill and taps, 990 spare cells among them (65,730 at synthesis); 22,009 decap cells besides | 76,043 | sign-off placement, run r19 |

## Release 1.1

Release 1.1 changes the layout and views of release 1.0 for chip
integration. The RTL is that of release 1.0, and the sign-off command's
equiv and rtl checks pass on the new netlists against it.

1. **Placement against the plan.** Two trial layouts went to global routing
   (run r18). Holding the specification's four columns with placement fences
   needed 50% more wire and still ended global routing with 631 to 3,131
   overflow. Keeping the quadrants that placement finds, with each slice's
   SRAMs moved to the side edge of its quadrant and the ports re-ordered to
   suit, routed with no overflow, +0.7% wire length, and setup at global
   routing of +0.2 ps against -36.4 ps. That arrangement is adopted, and the
   specification's placement sections and the picture above describe it.
   The pins come from a committed pin map (`flow/pin_map.txt`, written by
   `make pin-map` and given in the integration notes), so later layouts and
   ECOs keep them. The floorplan check holds the arrangement: at least 95%
   of each slice's registers in its planned area (99.1% to 99.6% measured)
   and 80% of the shared registers (83.9%). It rejects a layout with slice 1
   moved east.
2. **Clock at the port registers.** The always-on capture registers were
   not nominally late: the 55 ps came from the 5% derates on the 350 ps
   insertion delay, of which the reference and capture paths share about
   half, and from the buffers that the tree builder added to balance the
   always-on gate's shallow branch and the `tck` side of the fabric mux.
   Those clock pins are now moved up past that padding, and the port
   capture registers are clocked 19 to 32 ps ahead of the mean at SS
   (nominal, `make clock-report`; the sign-off limit is 58.8 ps). Port hold
   rose from +2.0 to +3.7 ps at the worst port (shift, FF) and from +4.3 to
   +9.2 ps at the return inputs in func at TT (run r19). See Open items for
   why it is not more.
3. **Decap.** After the clock tree, the flow fills the free sites with the
   kit's decap cells, to one site near the clock roots and the grant
   registers and with an 8-site margin elsewhere: 22,009 cells on 4,720.5 um2, 55.3 pF at
   the typical corner and 45.4 pF at the slow one (from circuit simulation
   of the kit's cell netlists), 0.60 times the switched capacitance of a
   cycle at the 38.26 mW peak, with 0.23 uW of leakage that the idle power
   figure now counts (run r19). Routing and timing stayed clean.
4. **Spare cells.** 990 spare cells in 90 groups on a 10 by 9 grid (16.19 by
   14.91 um pitch), 111.5 um2 or 1.0% of the cell area, each group with two
   inverters, two NAND2, two NOR2, an AOI22, an OAI21, a buffer, a scan flop
   and a tie-low cell (reasons in the specification). They are fixed at the
   floorplan, named `spare_<column>_<row>_<role>`, off the scan chains and
   every functional net. `make check-spares` shows at every stage that they
   stay where they were put and stay unconnected, and rejects a moved and a
   connected spare.
5. **Timing model.** Each corner's Liberty model now carries the block's
   derate in its delay arcs (late 1.05, early 0.95, scaled after the writer,
   which derates only its checks), and a 5 ps guard band on every setup and
   hold check. The read-back compares it with the derated block: at most
   +0.36 ps optimistic and 23.78 ps pessimistic (run r19), and it rejects
   both the 10 ps hold case and the writer's nominal model.
6. **Loose buffers.** Synthesis buffers the constant scan outputs, and scan
   stitching left those 16 buffers on the tie-low cell when it rewired the
   ports. Stitching now removes them with their nets, and the placement and
   final stages fail on any cell that drives nothing (spares aside); that
   check rejects the release 1.0 placement.
7. **Counter bit 28 mutant.** The registers unit test deposits counts just
   below 2^28 and 2^32 into every counter, runs traffic through the carry
   and the wrap, and fails on a copy of the counters with that bit stuck at
   0. The sign-off mutant still survives (27 of 30), because the sign-off
   testbench may not reach inside the design and the mutant runs use a
   flattened netlist; its argument stays in the verification plan.

Found on the way and fixed: timing repair had moved a synchronizer's first
stage onto an inverter pair, which the crossings check rejected (the nets
into synchronizer first stages are now left untouched); and the gate-level
scan_modes run stopped on an SRAM read and write of one word, made by
pattern data in the first functional cycles after test mode. The
integration notes now require the resets to be applied by a capture before
`test_mode` falls, and the testbench does so.

## Open items

- **Port hold margin** is still thin: +3.7 ps at `lret_tag[7]` in shift at
  FF and +4.2 ps in func at FF (run r19), against +10.5 ps at scan inputs
  and +16.2 ps at data pins inside the block. The capture registers now run
  ahead of the mean, but the flow's hold repair works to 10 ps in its own
  timing, which gives these paths about 6 ps more at FF than the sign-off
  timing, so it no longer pads them. The integration notes say what the chip
  must keep.
- **Timing model guard band.** With the always-on gate moved up, the
  writer's setup check at `disp_valid[1]` was 4.01 ps looser than the block
  at SS. The models carry a 5 ps guard band on every setup and hold check
  to cover it; the cause inside the writer was not found.
- **The quadrant arrangement** is held by the SRAM positions, the pin map
  and the floorplan check, not by placement regions; quadrant fences were
  not tried. The clock controllers stand on the west edge, not at the
  centre, so `core_clk` reaches the root gates through them.
- **Three mutants survive** (27 of 30, the bar is met), each argued in the
  verification plan; bit 28 of the REPLAY counter is now reached by a unit
  test outside sign-off.
- **The utilization check** counts the design's own cells, taps and SRAMs
  against the 48% from which the outline was frozen; the spare cells
  (0.51 points more) are reported beside it.
- **Decap capacitance** comes from circuit simulation of the kit's cell
  netlists, because the kit gives no figure for it.
- The equivalence proof boxes the two clock-select OR cells; scan shift and
  capture are outside it (the sign-off equiv and rtl checks pass).
- Figures that touch the SRAMs (timing, power, IR drop) rest on the kit's
  typical-only SRAM view and are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutant and coverage checks beside synthesis,
floorplan and placement, the floorplan and scan check, the early sign-off
checks on the placed layout and the equivalence proof, and fails on any miss
that `signoff/pending` does not list. From a clean clone of commit 004cb95 (the design, flow
and testbench of release 1.1) it passed 9 of 9 steps in 13 minutes 26
seconds while the release run shared the machine (11 minutes 6 seconds for
release 1.0's commit bfadac8 on an idle machine).

| Command | What it does |
|---|---|
| `make ci` | the CI steps above |
| `python3 tb/run_bench.py` | every testbench run outside sign-off (`--entries 24` or `32` for other sizes) |
| `tests/periphery/run` | unit tests of the clocking, registers, BIST, SRAM wrapper and TAP |
| `make layout` | synthesis to GDS |
| `make signoff` | the whole flow, the whole sign-off run, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views check-views` | the hand-off views of the final database, and their read-back check |
| `make pin-map` | writes the pin map `flow/pin_map.txt` from the placed layout (a committed input of the floorplan) |
| `make clock-report` | nominal insertion delay and skew of each clock by root gate, and the port registers against the mean |
| `make eco` | the ECO stage on the routed database (not needed by the current layout) |
| `make check-floorplan check-floorplan-fail` | the floorplan, placement-plan and scan targets, and their bad cases |
| `make own-checks own-checks-fail` | the project's own checks, and their bad cases |
| `make model` | the Murphi models of the replay protocol (not in CI) |

Required tools: the sign-off command `signoff`, which is the project's
sign-off, the machine's open tools (OpenROAD, KLayout, Verilator, ngspice,
Python 3) and the team's synthesis, layout, simulation and equivalence
tools, which only [tools/](tools/README.rst) names. `build/` is a link to a
folder under `/var/cache`, made by hand.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, power grid, clocking, spare cells and decap
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): views, pin map, power, clocks, hold margins, reset, test and BIST for chip integration
- [doc/design_review.rst](doc/design_review.rst): design review findings and what covers them
- [doc/replay_model.rst](doc/replay_model.rst): model checking of the replay protocol
- [doc/verification.rst](doc/verification.rst): the test plan and the surviving mutants
- [runs/index.rst](runs/index.rst): the runs and their records
