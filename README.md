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

The picture shows the placed design (166.2 by 138.5 um), which releases 1.1
and 1.2 share: the slices in the four quadrants that placement finds, each
with its two SRAMs on the side edge of its quadrant, the dispatch registers
and history along the north edge and the issue registers along the south
edge. The routed layout of release 1.2 is in [runs/layout.png](runs/layout.png), and the
areas of the release 1.2 ECO in [runs/eco_area.png](runs/eco_area.png).

**Release 1.2 is commit 505dac4, and the design is signed off.** It is
release 1.1 with a metal-only ECO on 14 of its spare cells: unlisted AHB
offsets answer ERROR, and the IDCODE is 0x20A5_1001 (version 2).
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout ended `SIGNOFF
PASS shikra_iq: 30 passed` with the frozen check applied, and every own
check passed (run r23 on 2972f67, and run r24 on 505dac4 with the same
figures); `signoff run signoff/shikra_iq.toml --release` on 505dac4 ended
`SIGNOFF PASS shikra_iq: 31 passed; not applicable: antenna, levels,
faults` with nothing listed (run r25). Release 1.1 is commit
c55732c and stays signed off and buildable from it (runs r19 and r20);
release 1.0 is commit 3dbaa72.

Since release 1.2 the mainline sources hold its function, and the next
release, a 1 GHz speed grade of it (core clock 1,000 ps, the same outline,
pin map and power grid), is being prepared. At the mainline (commit
9ea9edb), `make signoff` from a clean checkout again ended `SIGNOFF PASS
shikra_iq: 31 passed` with the frozen check applied, every figure equal to
run r23's record, and every own check passing (run r29). The 1 GHz grade is
not signed off: its testbench and checks hold at any core period (run r26),
the flow's timing setup matches sign-off's (run r27), and a trial layout at
global route misses the core clock by 88.2 ps (run r28).

## What builds which release

- At this commit, `make signoff` builds release 1.2: it rebuilds release
  1.1's layout from its committed synthesis netlist
  (`eco/release_1_1.synth.v`) with release 1.1's flow, checks it against
  the digests of release 1.1's netlist, placement and wiring
  (`eco/release_1_1.digest`), applies the ECO (`flow/eco_release_1_2.tcl`,
  on release 1.1's net and cell names) and routes the touched nets again,
  then writes the GDS and views of the ECO database and signs it off with
  `signoff/shikra_iq.toml`, whose `[frozen]` table keeps everything but M1
  to M4 and V1 to V3.
- `rtl/`, `tb/`, `model/`, the periphery tests and the own checks hold
  release 1.2's function. The change from release 1.1 was folded in from
  `eco/release_1_2.patch`, which stays as its record. Release 1.1's layout
  needs none of the sources that it changes, since it starts from the
  committed netlist. Synthesis of the mainline RTL serves the equivalence
  proofs and sign-off's RTL checks.
- The constraints take the core period from `constraints/period.sdc`:
  1,176 ps, unless a grade gives `CORE_PERIOD_NS`. The rebuilt layout is
  unchanged by this (digests equal, run r29).
- The 1 GHz grade builds in `build/1ghz` with its own targets
  (`make synth-1ghz place-1ghz early-1ghz cts-1ghz global-route-1ghz
  timing-1ghz`), its design description `design_1ghz.json`, the locked
  limits `signoff/shikra_iq_1ghz.limits.toml` and the configuration
  `signoff/shikra_iq_1ghz.toml`, which runs the same constraint files with
  `CORE_PERIOD_NS = 1.0`. Its layout stops at global route so far.
- Release 1.1 builds from commit c55732c with the same `make signoff`.
- The layout repeats release 1.1's exactly only at the thread count that
  built it (`TOOL_THREADS=8`, the default).

## Targets and results

Release 1.2 figures come from run r23 (the whole sign-off from a clean
checkout of 2972f67, [runs/r23_clean_signoff.rst](runs/r23_clean_signoff.rst)),
which run r24 on the release commit 505dac4 and run r29 on the mainline
commit 9ea9edb repeated figure for figure
([runs/r24_clean_signoff.rst](runs/r24_clean_signoff.rst),
[runs/r29_clean_signoff.rst](runs/r29_clean_signoff.rst)), and the ECO
record r21 ([runs/r21_metal_eco.rst](runs/r21_metal_eco.rst)); the release
run is r25 ([runs/r25_release.rst](runs/r25_release.rst)). Release 1.1
figures come from commit fb35ec8 and run r19.

| Target | Specification | Release 1.2 | Release 1.1 | Source (1.2) |
|---|---|---|---|---|
| Dispatch per cycle, workload run | at least 3.9 | 4.000 | 4.000 | sign-off bench, run r23 |
| Issue per cycle, workload run | at least 5.8 | 6.000 | 6.000 | sign-off bench, run r23 |
| Setup at SS, 0.63 V, 100 C, with OCV | no negative slack | +81.9 ps worst over all modes and corners (func, SS); +764.8 ps or more through the ECO's spares | +81.9 ps | sign-off slack, run r23; `make eco-timing`, run r21 |
| Hold at SS and FF | no negative slack | +3.7 ps worst over all modes and corners (shift, FF, `lret_tag[7]`); +40.7 ps or more through the spares | +3.7 ps | sign-off slack, run r23; `make eco-timing`, run r21 |
| Setup and hold in every mode | no negative slack | 69 of 69 items pass (func, shift, capture at SS, TT and FF) | 69 of 69 | sign-off slack, run r23 |
| Port registers from the mean clock arrival | within 5% of the period (58.8 ps, the sign-off clocks check) | 38.8 ps | 38.8 ps | sign-off clocks, run r23 |
| Die area (outline frozen at RTL freeze) | 23,021 to 23,023 um2 | 23,022 um2 (166.212 by 138.510 um) | 23,022 um2 | sign-off goals, run r23 |
| Static IR drop, functional peak | at most 2.4% at the power (3% at 1.25 times it) | VDD 0.87%, VSS 1.06% at 38.26 mW | the same | sign-off ir and power, run r23 |
| Static IR drop, scan shift | at most 3% at 1.25 times the power | VDD 0.74%, VSS 0.85% at 1.25 times 11.26 mW | VDD 0.74%, VSS 0.85% at 1.25 times 11.26 mW | own shift IR check, run r23 |
| Metal-only change | base layers, clock tree, pins and outline kept | 0 cells added, removed, resized or moved; 31 nets rerouted; M1 to M4 and V1 to V3 changed, V4 to V9 and M5 to M9 kept | not applicable | sign-off frozen, run r23 |
| Power grid layers | M1 to M7 signals, M8 and M9 power | M8 and M9 unchanged from release 1.1 | only via stacks on M3 to M7 | sign-off frozen, run r23 |
| SLVT share of cells | at most 35% | 4.1% (3,182 of 77,782 standard cells) | 4.1% | own SLVT check, run r23 |
| Idle power against full load | at most 15% | 2.7% (0.778 mW idle against 28.508 mW at full load, standard cells and decap, typical corner) | 2.7% | own idle power check, run r23 |
| Scan chains | 16, within 2% | 16 chains of 597 to 598 flops (0.17%), 90 spare flops left out | 16 chains of 597 to 598 flops (0.17%) | own scan check, run r23 |
| Scan flops clocked on one tck edge | at most 25% | 20.0% (1,912 of 9,566), 7,230 edges | 20.0% (1,912 of 9,566) | own scan check, run r23 |
| Capture with the SRAMs blocked | defined response | no SRAM collision, no unknown bit in 9,568 bits at 7 clock phases | no SRAM collision, no unknown bit in 9,568 bits at 7 clock phases | own capture check, run r23 |
| Memory BIST and TAP on the final netlist | pass | pass (IDCODE 0x20A5_1001 after reset and after the BIST run, bypass, all 8 SRAMs pass March C-) | pass (IDCODE 0x10A5_1001) | own BIST and TAP check, run r23 |
| Decode errors on the final netlist | unlisted offsets answer ERROR | pass (the decode run on the ECO netlist); release 1.1's final netlist is rejected | not applicable (answers OKAY) | own decode check, run r23 |
| DRC and LVS | no error beyond a stock block's | pass | pass | sign-off drc and lvs, run r23 |
| Equivalence with the RTL | proved | sign-off equiv (against the resynthesized release 1.2 RTL) and rtl pass; the ECO netlist is proved equal to the release 1.2 RTL by the team's equivalence tool in CI | the same against release 1.1's RTL | run r23, CI |
| Mutants | 85% of 30, 70% of 20 in control | 90.0% (27 of 30), 100% (20 of 20) | 90.0% (27 of 30), 100% (20 of 20) | sign-off mutants, run r23 |
| Coverage | 90% of lines and branches | lines 98.1% (465 of 474), branches 92.6% (212 of 229) | lines 98.1%, branches 92.6% | sign-off coverage, run r23 |
| Placed cells | about 50,000 planned | 77,782 without decap, fill and taps, 990 spare cells among them, 14 of them used; 22,009 decap cells besides | 77,782, no spare used | sign-off placement, run r23 |

## Release 1.2

1. **The functional change.** A read or write of word 3 or of words 11 to
   1023 gets the two-cycle ERROR response, with zero read data and no write
   effect; the IDCODE is 0x20A5_1001. New directed tests (unlisted words
   alone, back to back with listed ones, behind a SNAPSHOT wait and in core
   reset, and the IDCODE through the TAP) fail on release 1.1's RTL and on
   its final netlist and pass on release 1.2's RTL and ECO netlist. The
   interface document and the integration notes (section Revision 1.2)
   describe the change.
2. **The base.** Release 1.1's layout, rebuilt from committed files, equals
   release 1.1's build in netlist, placement and wiring digests, and its
   stage figures equal run r19's.
3. **The ECO.** Four connections of release 1.1 cells move to new nets and
   14 spares (4 inverters, 3 NAND2, 4 NOR2, 2 AOI22, 1 OAI21 in groups 0,7,
   0,8 and 0,1) take the new logic; 31 nets are routed again on M2 to M4
   with 0 router violations; no cell is added, removed, moved or resized.
   The ECO netlist is proved equal to the release 1.2 RTL, and the release
   1.1 netlist is shown to differ. The longest ECO net is 16.79 um, the
   farthest spare 15.77 um from the cell it drives, and the paths through
   the spares keep at least +764.8 ps of setup at SS and +40.7 ps of hold at
   FF in every mode (`make eco-timing`).
4. **Masks.** M1, V1, M2, V2, M3, V3 and M4 change; V4 to V9, M5 to M9 and
   every base layer stay. M1 and V1 carry the vias onto the cell pins, and
   M4 changes because some of the nets routed again had M4 segments in
   release 1.1. Sign-off's frozen check passes with ports, clock tree,
   placement, base layers, pins, pin order, outline and the kept layers:
   cells added, removed, resized and moved 0, nets rerouted 31.
5. **Hand-off.** The LEF and the pin map equal release 1.1's line by line
   (`make check-handoff`, which rejects a pin map with two ports swapped).
   The GDS, netlist, SPEF, Liberty and the func and capture SDC change, as
   the integration notes list. `make views check-views` reads every view of
   the ECO database back, with the timing model within +0.36 and -23.78 ps
   of the block, and rejects both bad models (runs r21 and r24).
6. **Checks.** `check-spares` accepts exactly the spare connections that the
   ECO script lists and rejects a moved spare, a connected unused spare and
   a used spare on another net; the BIST and TAP check expects the new
   IDCODE; `check-decode` runs the decode cases on the netlist and rejects
   release 1.1's.

## The 1 GHz grade

The grade runs release 1.2's RTL with the core clock at 1,000 ps, and keeps
the fabric and test clocks, the uncertainties, the corners, the port budgets
in picoseconds and every target. Rename's outputs and the scan inputs keep
470.4 ps in func and capture. Three steps prepare it.

1. **Testbench and checks at any period** (run r26). The testbench, the
   fault list, the unit tests and the own checks take the core period from
   the grade's design description and print it. The BIST check had failed
   six times at 1.0 ns because it took the last TAP capture that read done
   clear as the end of the run; the *Interface* now states that a capture
   more than two `tck` periods after the edge that sets done reads it set,
   and the testbench checks exactly that. The twelve runs pass at core
   periods of 1.3, 1.176, 1.1, 1.0 and 0.9 ns; the own checks that
   simulate ran at 1.0 ns on release 1.2's netlist. The waits that assume a
   range of periods are listed in the verification plan (section Core
   periods).
2. **The flow's timing against sign-off's** (run r27). On release 1.2's
   routed database, `make timing-correlation` times 36 paths (the 20 worst
   setup endpoints at SS, port setup, port hold at FF in func and shift)
   within 0.8 ps of sign-off, using `flow/timing_setup.tcl` and sign-off's
   parasitics, where the flow's own reading was 58 ps more pessimistic in
   setup and 7 to 9 ps optimistic in port hold. The causes were the merged
   constraints (test clock on functional registers under the crossing
   bound), the flow's own extraction (9.6% more capacitance), the port
   budgets' reference register chosen before parasitics, and inputs timed
   as switching together.
3. **Trial layout** (run r28, [runs/trial_1ghz.png](runs/trial_1ghz.png)).
   Synthesis at 1,000 ps and release 1.2's floorplan, placement and clock
   tree to global route; early sign-off of the placed trial passes lock,
   placement, exceptions, constrained and sdc (SIGNOFF PARTIAL).

| Path group | Sign-off at 1,176 ps (release 1.2) | Trial at 1,000 ps, global route | Lever |
|---|---|---|---|
| load select | +81.9 ps | -88.2 ps | SLVT on the path, delay cells kept out of setup repair |
| wakeup loop | +87.9 ps | -65.7 ps | the same |
| SRAM pins | +201.8 ps | -47.1 ps | sizing and SLVT, then the SRAM places |
| G+8 return fan-out | +181.8 ps | -42.9 ps | SLVT and sizing on M5 to M7 |
| dispatch valid into the root gate enables | +150.8 ps | -32.8 ps | the enable restructured so that `disp_valid` enters last |
| dispatch history compare | +136.0 ps | +4.7 ps | none needed yet |
| return capture | +304.4 ps | +92.7 ps | none for setup; hold and the clocks window |
| issue outputs | +323.7 ps | +159.6 ps | none |
| rest | +142.5 ps | +33.4 ps | none |

## Open items

- **Release 1.2 masks.** Seven masks change (M1 to M4, V1 to V3). M4 and
  V3 could have been kept only by leaving the wires of the touched release
  1.1 nets in place, which the ECO's procedure (remove the touched nets'
  wires, route them again) does not do.
- **The new decode lines were not drawn by the mutant check**, whose draw
  follows the RTL text; hand-made faults of the slave (word 3 listed, a
  one-cycle ERROR, read data from the low address bits, CTRL written through
  an alias) each fail the registers and decode runs and the unit test.
- **The layout repeats release 1.1 only at 8 threads**; the base digests
  fail at another thread count.
- **Port hold margin** is still thin: +3.7 ps at `lret_tag[7]` in shift at
  FF and +4.2 ps in func at FF (runs r19 and r23), against +10.5 ps at scan inputs
  and +16.2 ps at data pins inside the block. The capture registers now run
  ahead of the mean, but the flow's hold repair works to 10 ps in its own
  timing, which gives these paths about 6 ps more at FF than the sign-off
  timing, so it no longer pads them. The integration notes say what the chip
  must keep.
- **Timing model guard band.** With the always-on gate moved up, the
  writer's setup check at `disp_valid[1]` was 4.01 ps looser than the block
  at SS. The models carry a 5 ps guard band on every setup and hold check
  to cover it. Run r27 traced it to the setup check of the clock-gate
  enable, which the layout tool's timer takes at the path's own slew and
  sign-off's at the worst slew on the pin; no setting changes it.
- **The 1 GHz grade is not built to sign-off.** At global route the trial
  misses the core clock by 88.2 ps (run r28), with five path groups under
  0; 27 port registers would lie outside the clocks check's 50 ps window,
  and seven hold paths at FF are under 0 (worst -1.1 ps) in its functional
  timing. Routing, closure, sign-off and views of the grade are the next
  work. The flow still extracts with its own rules, 11 to 22 ps more
  pessimistic than sign-off's, and its merged constraints time
  `disp_valid` into the root gate enables under the test clock's crossing
  bound, which at 1 GHz misses by 174 to 185 ps and draws the repair; both
  need a change of the grade's flow. The port hold goal of 10 ps is not
  met by release 1.2 (+3.7 ps).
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
command's lock, design, bench, mutant and coverage checks of release 1.2 and
the lock, design and bench checks of the 1 GHz grade, beside synthesis, the
rebuild of release 1.1's layout with its digests, the ECO with its
netlist-only and routed databases, `check-spares` and its bad cases, the
floorplan and scan check, the early sign-off checks on the placed layout and
the equivalence proof of the ECO netlist, and fails on any miss that
`tb/pending` does not list. `tb/pending`, empty now, is the project's only
list of open items. From a clean clone of
9ea9edb under `/work`, with an empty home, it passed 14 of 14 steps in 19
minutes 16 seconds while the layout and sign-off of run r29 shared the
machine; the slowest lanes were the bench of both grades (716 s and 136 s)
and the early run (1,073 s from its start after placement). A clean clone
of 4b2470e, which adds the fault list's fix, records and this file, passed
the same 14 steps in 18 minutes 7 seconds with the machine to itself.

| Command | What it does |
|---|---|
| `make ci` | the CI steps above |
| `python3 tb/run_bench.py --period 1.3 1.176 1.0` | every testbench run outside sign-off, at the given core periods (`--design` for a grade's description) |
| `python3 tb/check_faults.py --period 1.0` | the planted faults, each of which a testbench run must catch |
| `tests/periphery/run` | unit tests of the clocking, registers, BIST, SRAM wrapper and TAP |
| `make layout` | release 1.1's layout from its committed netlist, the ECO, and the GDS |
| `make base-digest` | the rebuilt release 1.1 layout against its recorded digests |
| `make eco-patch metal-eco` | the ECO's edits alone, and with the touched nets routed again |
| `make equiv-eco` | the ECO netlist against the release 1.2 RTL |
| `make eco-timing eco-wires eco-picture` | paths through the used spares, the ECO's wire lengths, and the picture of its areas |
| `make check-handoff check-handoff-fail` | the LEF and pin map against release 1.1's, and a bad pin map |
| `make signoff` | the whole flow, the whole sign-off run, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views check-views` | the hand-off views of the ECO database, and their read-back check |
| `make timing-correlation timing-correlation-fail` | the flow's timing setup against sign-off's on a routed database, and a bad derate |
| `make synth-1ghz place-1ghz early-1ghz` | the 1 GHz grade's synthesis, placement and early sign-off in `build/1ghz` |
| `make cts-1ghz global-route-1ghz timing-1ghz picture-1ghz` | the grade's clock tree and global route, its path groups against release 1.2's sign-off, and its picture |
| `make pin-map` | writes the pin map `flow/pin_map.txt` from the placed layout (a committed input of the floorplan) |
| `make clock-report` | nominal insertion delay and skew of each clock by root gate, and the port registers against the mean |
| `make eco` | a timing-repair ECO stage on the routed database (not used by either release) |
| `make check-floorplan check-floorplan-fail` | the floorplan, placement-plan and scan targets, and their bad cases |
| `make own-checks own-checks-fail` | the project's own checks, and their bad cases (`CHECK_DESIGN=design_1ghz.json` for the grade's period) |
| `make model` | the Murphi models of the replay protocol (not in CI) |

Required tools: the sign-off command `signoff`, which is the project's
sign-off, the machine's open tools (OpenROAD, KLayout, Verilator, ngspice,
Python 3) and the team's synthesis, layout, simulation and equivalence
tools, which only [tools/](tools/README.rst) names. `build/` is a link to a
folder under `/var/cache`, made by hand.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, power grid, clocking, spare cells and decap
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): views, pin map, power, clocks, hold margins, reset, test and BIST for chip integration, and what revision 1.2 changes
- [doc/design_review.rst](doc/design_review.rst): design review findings and what covers them
- [doc/replay_model.rst](doc/replay_model.rst): model checking of the replay protocol
- [doc/verification.rst](doc/verification.rst): the test plan and the surviving mutants
- [runs/index.rst](runs/index.rst): the runs and their records
