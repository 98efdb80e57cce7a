# Shikra-IQ

Shikra-IQ is the macro-op-fused integer issue queue of a server core. Rename
dispatches up to four macro-ops per cycle into four slices of 16 entries, and
the queue issues up to six micro-ops per cycle on four ALU ports and two load
ports, with speculative load wakeup, replay on a miss and partial issue of
fused load-ops. The block is one flat level, `shikra_iq`, in ASAP7 at
850 MHz (1,176 ps), with eight `fakeregfile_32x46` payload SRAMs, an AHB-Lite
register slave on a 400 MHz fabric clock, March C- memory BIST, sixteen scan
chains and an IEEE 1149.1 TAP.

![floorplan: the SRAMs on the south edge, cells coloured by slice and shared unit, pins by edge](runs/floorplan.png)

The picture shows the placed design of run r11 (166.2 by 138.5 um). The
routed layout is in [runs/layout.png](runs/layout.png).

**Release 1.0 is commit 3dbaa72, and the design is signed off.** The release
run (`signoff run signoff/shikra_iq.toml --release`) on that commit ends
`SIGNOFF PASS shikra_iq: 30 passed; not applicable: frozen, antenna, levels,
faults` (run r14, [runs/r14_release.rst](runs/r14_release.rst)), with nothing
listed in `signoff/pending`. The whole sign-off run from a clean checkout
ends `SIGNOFF PASS shikra_iq: 29 passed; not applicable: frozen, antenna,
levels, faults, record`, and every one of the project's own checks passes.
On the release commit itself, the own checks and the hand-off views with
their read-back pass again with the same figures (run r15,
[runs/r15_release_checks.rst](runs/r15_release_checks.rst)).
The layout is built by `make signoff` from a clean checkout (run r11,
commit 7583c85): synthesis, placement on the outline frozen
at RTL freeze, clock trees, routing on M2 to M7 with the power grid on M8 and
M9, fill, GDS, the hand-off views, the whole sign-off run and the project's
own checks. No ECO was needed: the flow's final database meets timing, and
the scripted ECO stage (`make eco`) is not part of the run.

## Targets and results

Figures come from commit 7583c85 (the design, flow and constraints; later
commits change the testbench, CI, documents and records) and the runs named
in the last column. Every figure that the sign-off command measures was
compared with the release run r14 and agrees with it. The whole sign-off
run from a clean checkout is run r11, with its verdict lines in
[runs/r11_clean_signoff.rst](runs/r11_clean_signoff.rst) and its figures in
`runs/signoff.csv`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Dispatch per cycle, workload run | at least 3.9 | 4.000 | sign-off bench, run r11 |
| Issue per cycle, workload run | at least 5.8 | 6.000 | sign-off bench, run r11 |
| Setup at SS, 0.63 V, 100 C, with OCV | no negative slack | +36.8 ps worst over all modes and corners (func, SS); +1.4 ps in the flow's own report | sign-off slack, run r11 |
| Hold at SS and FF | no negative slack | +2.0 ps worst over all modes and corners (shift, FF) | sign-off slack, run r11 |
| Setup and hold in every mode | no negative slack | 69 of 69 items pass (func, shift, capture at SS, TT and FF) | sign-off slack, run r11 |
| Die area (outline frozen at RTL freeze) | 23,021 to 23,023 um2 | 23,022 um2 (166.212 by 138.510 um) | sign-off goals, run r11 |
| Static IR drop, functional peak | at most 3% at 1.25 times the power (2.4% at the power) | VDD 0.79%, VSS 1.20% at 37.73 mW; 0.99% and 1.50% at 1.25 times it | sign-off ir and power, run r11 |
| Static IR drop, scan shift | at most 3% at 1.25 times the power | VDD 0.74%, VSS 1.02% at 1.25 times 11.27 mW | own shift IR check, runs r11 and r15 |
| Power grid layers | M1 to M7 signals, M8 and M9 power | only via stacks on M3 to M7 (17,460 from rails, 264 from SRAM pins) | floorplan check, CI run of 9693f7f |
| SLVT share of cells | at most 35% | 4.7% (3,577 of 76,043 standard cells) | own SLVT check, runs r11 and r15 |
| Idle power against full load | at most 15% | 2.7% (0.750 mW idle against 28.085 mW at full load, standard cells, typical corner) | own idle power check, runs r11 and r15 |
| Scan chains | 16, within 2% | 16 chains of 597 to 598 flops (0.17%) | own scan check, runs r11 and r15 |
| Scan flops clocked on one tck edge | at most 25% | 20.0% (1,912 of 9,566), 7,230 edges (6 + 6 x 1,204) | own scan check, runs r11 and r15 |
| Capture with the SRAMs blocked | defined response | no SRAM collision, no unknown bit in 9,568 bits at 7 clock phases | own capture check, runs r11 and r15 |
| Memory BIST and TAP on the final netlist | pass | pass | own BIST and TAP check, runs r11 and r15 |
| DRC and LVS | no error beyond a stock block's | pass | sign-off drc and lvs, run r11 |
| Equivalence of the placed netlist with the RTL | proved | proved in 33 s (the team's equivalence tool); sign-off equiv and rtl pass | runs/r07, CI, run r11 |
| Mutants | 85% of 30, 70% of 20 in control | 90.0% (27 of 30), 100% (20 of 20) with the current testbench; 86.7% (26 of 30) before its BIST ownership and fabric shift checks | sign-off mutants, runs r13 and r14 (run r11 before) |
| Coverage | 90% of lines and branches | lines 98.1%, branches 92.6% | sign-off coverage, runs r11 and r13 |
| Placed cells | about 50,000 planned | 79,025 with buffers, tree and repair (65,730 at synthesis); the tag compare needs them, see the specification | run r11 |

## Open items

- Hold closes with a thin margin (+2.0 ps in shift at FF, +4.3 ps on the
  load-pipe return inputs in func at TT). The worst paths run from input ports
  into registers on the always-on subtree, whose clock arrives up to 55 ps
  after the mean arrival that the port budgets are referred to. Paths inside
  the block keep at least +9.1 ps (scan inputs, FF) and +15.6 ps (data and
  enable pins); the integration notes give the table and what the chip must
  keep (run r14, `scripts/hold_margins.py`).
- Three mutants survive (the bar is met); each is argued in the verification
  plan. A fourth, in the shift phase register, is caught since run r13.
- The equivalence proof boxes the two clock-select OR cells, so their function
  is not proved there (the sign-off command's own equiv and rtl checks pass on
  the routed netlist). Scan shift and capture are outside that proof.
- The placer puts the slices in four quadrants rather than the four columns
  that the specification's placement plan gives, as the floorplan picture
  shows. No target depends on it, and the flow does not enforce the plan.
- Figures that touch the SRAMs (timing, power, IR drop) rest on the kit's
  typical-only SRAM view and are estimates.
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutant and coverage checks beside synthesis,
floorplan and placement, the floorplan and scan check, the early sign-off
checks on the placed layout and the equivalence proof, and fails on any miss
that `signoff/pending` does not list. From a clean clone of commit bfadac8,
on an otherwise idle machine, it passed 9 of 9 steps in 11 minutes 6 seconds,
with its three lanes on 4, 5 and 6 cores (13 minutes 20 seconds for commit
6c0f56d while a sign-off check ran beside it).

| Command | What it does |
|---|---|
| `make ci` | the CI steps above |
| `python3 tb/run_bench.py` | every testbench run outside sign-off (`--entries 24` or `32` for other sizes) |
| `tests/periphery/run` | unit tests of the clocking, registers, BIST, SRAM wrapper and TAP |
| `make layout` | synthesis to GDS |
| `make signoff` | the whole flow, the whole sign-off run, then the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views check-views` | the hand-off views of the final database, and their read-back check |
| `make eco` | the ECO stage on the routed database (not needed by the current layout) |
| `make check-floorplan check-floorplan-fail` | the floorplan and scan targets, and their bad cases |
| `make own-checks own-checks-fail` | the project's own checks, and their bad cases |
| `make model` | the Murphi models of the replay protocol (not in CI) |

Required tools: the sign-off command `signoff`, which is the project's
sign-off, the machine's open tools (OpenROAD, KLayout, Verilator, Python 3)
and the team's synthesis, layout, simulation and equivalence tools, which
only [tools/](tools/README.rst) names. `build/` is a link to a folder under
`/var/cache`, made by hand.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, power grid and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/integration.rst](doc/integration.rst): views, pins, power, clocks, reset, test and BIST for chip integration
- [doc/design_review.rst](doc/design_review.rst): design review findings and what covers them
- [doc/replay_model.rst](doc/replay_model.rst): model checking of the replay protocol
- [doc/verification.rst](doc/verification.rst): the test plan and the surviving mutants
- [runs/index.rst](runs/index.rst): the runs and their records
