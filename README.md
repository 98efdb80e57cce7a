# Shikra-IQ

Shikra-IQ is the macro-op-fused integer issue queue of a server core. Rename
dispatches up to four macro-ops per cycle into four slices of 16 entries, and
the queue issues up to six micro-ops per cycle on four ALU ports and two load
ports, with speculative load wakeup, replay on a miss and partial issue of
fused load-ops. The block is one flat level, `shikra_iq`, in ASAP7 at
850 MHz (1,176 ps), with eight `fakeregfile_32x46` payload SRAMs, an AHB-Lite
register slave on a 400 MHz fabric clock, March C- memory BIST and an
IEEE 1149.1 TAP. The RTL is frozen at commit 4c696ae.

![layout of the 16-entry design, 166.2 by 138.5 um](runs/layout.png)

**The design is not signed off.** The whole sign-off run on the layout of
runs/r05 (run r06, recorded in `runs/signoff.csv`) ends SIGNOFF OPEN: 28
checks pass, among them setup and hold in every mode and corner, clocks,
SDC, DRC, LVS, IR drop, crossings, equivalence and gate-level simulation, and
it stays open only on the mutant bar, which one more caught mutant would
meet. The open items are
listed below and in `signoff/pending`.

## Targets and results

Figures are from the commit that carries this README unless the source says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Dispatch per cycle, workload run | at least 3.9 | 4.000 | testbench, 12 of 12 sign-off runs pass |
| Issue per cycle, workload run | at least 5.8 | 6.000 | testbench |
| Setup at SS, 0.63 V, 100 C, with OCV | no negative slack | +57.7 ps worst over all modes and corners (sign-off); +9.2 ps in the flow's own report; the wakeup loop +68.4 ps | runs/r06, runs/r05 |
| Hold at SS and FF | no negative slack | +2.7 ps worst over all modes and corners (sign-off) | runs/r06 |
| Setup and hold in every mode, sign-off | no negative slack | pass, 69 of 69 items (func, shift, capture at SS, TT, FF) | sign-off slack, runs/r06 |
| SLVT share of cells | at most 35% | 3.6% (2,739 of 75,437) | final netlist, runs/r05 |
| Idle power against full load | at most 15% | 2.9% (0.754 mW idle, 26.417 mW full load, standard cells, typical corner) | own idle power check, runs/r06 |
| Static IR drop, functional peak | at most 3% at 1.25 times the power (2.4% at the power) | pass against 2.4% | sign-off ir, runs/r06 |
| Static IR drop, scan shift | at most 3% at 1.25 times the power | 0.75% (VSS), 0.47% (VDD) | own shift IR check, runs/r06 |
| Scan chains | 16, within 2% | 16 chains of 597 to 598 flops (0.17%) | floorplan check, runs/r05 |
| Scan flops clocked on one tck edge | at most 25% | 20.0% (1,912 of 9,566), shift simulation of the final netlist | own scan check, runs/r06 |
| Memory BIST and TAP on the final netlist | pass | pass | own BIST and TAP check, runs/r06 |
| DRC and LVS | no error beyond a stock block's | pass | sign-off drc and lvs, runs/r06 |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 100% (20 of 20) | sign-off mutants, runs/r06 |
| Coverage | 90% of lines and branches | pass | sign-off coverage, runs/r06 |
| Placed cells | about 50,000 | 78,419 with buffers, tree and repair (64,598 at synthesis) | runs/r01, runs/r05 |

## Open items

- The mutant bar is missed by one mutant (25 of 30). The survivors are a
  counter bit reached only at wrap, two in the shift phase logic that no RTL
  port shows, the fabric controller's capture step counter, and a BIST drain
  term that looks redundant at the ports.
- The equivalence proof of the placed netlist against the RTL ends without an
  answer within its budget (listed in `signoff/pending`). The sign-off
  command's own `equiv` and `rtl` checks pass on the routed netlist.
- One SRAM (slice 2, load copy) faces away from the centroid of its logic
  after placement.
- The power grid uses M7 straps (0.544 um at a 10 um pitch) to join the M1/M2
  rails to the M8 straps, which run parallel to the rails. The specification
  gives M8 and M9 to power and M1 to M7 to signals.
- A direct entry into shift from functional mode, with `test_mode` and
  `scan_en` rising together, gives a four-edge lead-in instead of three. It
  is kept as a listed miss of the testbench (`+direct_shift`), outside the
  sign-off runs.
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutant and coverage checks beside synthesis,
floorplan and placement, the floorplan and scan check, the early sign-off
checks on the placed layout and the equivalence proof, and fails on any miss
that `signoff/pending` does not list (about 22 minutes).

| Command | What it does |
|---|---|
| `make ci` | the CI steps above |
| `python3 tb/run_bench.py` | every testbench run outside sign-off (`--entries 24` or `32` for other sizes) |
| `make layout` | synthesis to GDS |
| `make eco views` | the ECO stage on the routed database, and the hand-off views |
| `make signoff` | the whole sign-off run, then the project's own checks |
| `make model` | the Murphi models of the replay protocol (not in CI) |

Required tools: the sign-off command `signoff`, which is the project's
sign-off, the machine's open tools (OpenROAD, KLayout, Verilator, Python 3)
and the team's synthesis, layout, simulation and equivalence tools, which
only [tools/](tools/README.rst) names. `build/` is a link to a folder under
`/var/cache`, made by hand.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): design review findings and what covers them
- [doc/replay_model.rst](doc/replay_model.rst): model checking of the replay protocol
- [doc/verification.rst](doc/verification.rst): the test plan
- [runs/index.rst](runs/index.rst): the runs and their records
