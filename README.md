# Shikra-IQ

Shikra-IQ is the macro-op-fused integer issue queue of a server core. Rename
dispatches up to four macro-ops per cycle into four slices of 16 entries, and
the queue issues up to six micro-ops per cycle on four ALU ports and two load
ports, with speculative load wakeup, replay on a miss and partial issue of
fused load-ops. The block is one flat level, `shikra_iq`, in ASAP7 at
850 MHz (1,176 ps), with eight `fakeregfile_32x46` payload SRAMs, an AHB-Lite
register slave on a 400 MHz fabric clock, March C- memory BIST, sixteen scan
chains and a TAP with the IEEE 1149.1 controller and instruction register (no
boundary-scan register).

![floorplan: the slices in four quadrants, the SRAMs on the side edges, cells coloured by slice and shared unit, pins by edge](runs/floorplan.png)

The picture shows the placed design (166.2 by 138.5 um), which releases
1.1, 1.2 and 1.3 share: the slices in the four quadrants that placement
finds, each with its two SRAMs on the side edge of its quadrant, the dispatch
registers and history along the north edge and the issue registers along the
south edge. The routed layout of release 1.3 is in
[runs/layout.png](runs/layout.png), the areas of the release 1.2 ECO in
[runs/eco_area.png](runs/eco_area.png) and the nets of the release 1.3 ECO in
[runs/eco_area_1_3.png](runs/eco_area_1_3.png).

**Release 1.3 is commit a49bd63, and the design is signed off.** It is release
1.2 with a metal-only ECO that moves four gate inputs onto existing nets, so
that the AHB slave's synchronizers of the core status and of the snapshot
acknowledge take no reset. A fabric reset alone then no longer shows the
running core as in reset to the first accesses after it. `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of 9e681ac ended `SIGNOFF PASS
shikra_iq: 30 passed` with the frozen check against release 1.2 applied,
and every own check passed (run r32); `signoff run signoff/shikra_iq.toml
--release` on a49bd63 ended `SIGNOFF PASS shikra_iq: 31 passed; not
applicable: antenna, levels, faults` with nothing listed (run r33). Later
commits are records, the tools page, the README and documents (the
snapshot wait bound and the minimum fabric reset width in the Interface).

Release 1.2 is commit 505dac4 and stays signed off (runs r23 to r25).
Release 1.1 is commit c55732c (runs r19 and r20), and release 1.0 is commit
3dbaa72.

**The 1 GHz grade is not signed off, and its work is deferred.** Its layout
(run r30, built with the flow of commit 49ece35 from release 1.2's RTL)
predates release 1.3's change to the AHB slave, so it would show the same
fault after a fabric reset. That layout passed 29 checks of the whole
sign-off run of `signoff/shikra_iq_1ghz.toml`, with setup at SS +24.1 ps and
hold at FF +12.9 ps, and failed only `record`, because `runs/signoff.csv`
holds no row for the grade. The picture shows it.

![1 GHz grade: the routed layout, M2 to M7, SRAMs on the side edges](runs/layout_1ghz.png)

## What builds which release

- At this commit, `make signoff` builds release 1.3. It rebuilds release
  1.1's layout from its committed synthesis netlist
  (`eco/release_1_1.synth.v`) with release 1.1's flow and checks it against
  the digests of release 1.1's netlist, placement and wiring
  (`eco/release_1_1.digest`). It applies the release 1.2 ECO
  (`flow/eco_release_1_2.tcl`, on release 1.1's net and cell names) and
  then the release 1.3 ECO (`flow/eco_release_1_3.tcl`) on release 1.2's
  routed database, each routing the nets that it touched again. It writes
  the GDS and views of the release 1.3 database and signs it off with
  `signoff/shikra_iq.toml`, whose `[frozen]` table starts from release
  1.2's ECO DEF and keeps everything but M1 to M5 and V1 to V4.
- `rtl/`, `tb/`, `model/`, the periphery tests and the own checks hold
  release 1.3's function. The change from release 1.1 to 1.2 was folded in
  from `eco/release_1_2.patch`, which stays as its record. The layout needs
  none of the sources, since it starts from the committed netlist.
  Synthesis of the mainline RTL serves the equivalence proofs and
  sign-off's RTL checks.
- Release 1.2 builds from commit 505dac4, and release 1.1 from commit
  c55732c, each with its own `make signoff`.
- The constraints take the core period from `constraints/period.sdc`:
  1,176 ps, unless a grade gives `CORE_PERIOD_NS`. The rebuilt layout is
  unchanged by this (digests equal, run r29).
- The 1 GHz grade builds in `build/1ghz` from the mainline RTL, with its
  design description `design_1ghz.json`, the locked limits
  `signoff/shikra_iq_1ghz.limits.toml` and the configuration
  `signoff/shikra_iq_1ghz.toml`, which runs the same constraint files with
  `CORE_PERIOD_NS = 1.0`. Its stages are release 1.2's scripts with the
  grade's switches (`mk/grade_1ghz.mk`): each mode's constraints in repair,
  delay cells for hold repair only, the matched timer options, the open
  extractor for the routed stages, and an ECO stage on the extracted
  database (`flow/eco.tcl`), whose layout is judged. The digests in
  `flow/grade_1ghz.digest` are those of run r30's layout, built from
  release 1.2's RTL, so a rebuild at this commit, from release 1.3's RTL,
  no longer matches them (`make grade-1ghz-digest`).
- `make signoff-1ghz` builds and judges the grade alone, in its own folder.
- The layout repeats release 1.1's exactly only at the thread count that
  built it (`TOOL_THREADS=8`, the default).

## Targets and results

Release 1.3 figures come from run r32, the whole sign-off from a clean
checkout of 9e681ac ([runs/r32_clean_signoff.rst](runs/r32_clean_signoff.rst)),
and the ECO record r31 ([runs/r31_metal_eco_1_3.rst](runs/r31_metal_eco_1_3.rst));
the release run is r33 ([runs/r33_release.rst](runs/r33_release.rst)).
Release 1.2 figures come from run r23 ([runs/r23_clean_signoff.rst](runs/r23_clean_signoff.rst))
and the ECO record r21 ([runs/r21_metal_eco.rst](runs/r21_metal_eco.rst)). The
1 GHz grade's figures come from run r30 on the grade's ECO database
([runs/r30_grade_1ghz.rst](runs/r30_grade_1ghz.rst)), built from release
1.2's RTL, whose sign-off record was never written. Release 1.1's figures
are in the README of commit c55732c.

| Target | Specification | Release 1.3 | Release 1.2 | 1 GHz grade (run r30, release 1.2's RTL, not signed off) | Source (1.3) |
|---|---|---|---|---|---|
| Dispatch per cycle, workload run | at least 3.9 | 4.000 | 4.000 | 4.000 | sign-off bench, run r32 |
| Issue per cycle, workload run | at least 5.8 | 6.000 | 6.000 | 6.000 | sign-off bench, run r32 |
| Setup at SS, 0.63 V, 100 C, with OCV | no negative slack | +81.9 ps worst over all modes and corners (func and capture, SS); +551.6 ps or more through the release 1.3 ECO's nets (flow timing) | +81.9 ps worst over all modes and corners (func, SS); +764.8 ps or more through the ECO's spares | +24.1 ps (func, SS, `disp_valid[1]` to the shared root gate enable) | sign-off slack, run r32; ECO stage, run r31 |
| Hold at SS and FF | no negative slack | +3.7 ps worst over all modes and corners (shift, FF, `lret_tag[7]`); +26.5 ps or more through the release 1.3 ECO's nets (flow timing) | +3.7 ps worst over all modes and corners (shift, FF, `lret_tag[7]`); +40.7 ps or more through the spares | +12.9 ps (FF, the scan path into `g_alu[0].read_vector_q[5]`); ports +17.3 ps in func and +18.8 ps in shift at FF | sign-off slack, run r32; ECO stage, run r31 |
| Setup and hold in every mode | no negative slack | 69 of 69 items pass (func, shift, capture at SS, TT and FF) | 69 of 69 items pass (func, shift, capture at SS, TT and FF) | 69 of 69 items pass | sign-off slack, run r32 |
| Port registers from the mean clock arrival | within 5% of the period (58.8 ps, the sign-off clocks check) | 38.8 ps | 38.8 ps | 39.2 ps (at most 50, 5% of 1,000 ps) | sign-off clocks, run r32 |
| Die area (outline frozen at RTL freeze) | 23,021 to 23,023 um2 | 23,022 um2 (166.212 by 138.510 um) | 23,022 um2 (166.212 by 138.510 um) | 23,022 um2, the same outline | sign-off goals, run r32 |
| Static IR drop, functional peak | at most 2.4% at the power (3% at 1.25 times it) | VDD 0.87%, VSS 1.06% at 38.26 mW | VDD 0.87%, VSS 1.06% at 38.26 mW | VDD 1.02%, VSS 1.26% at 44.86 mW | sign-off ir and power, run r32 |
| Static IR drop, scan shift | at most 3% at 1.25 times the power | VDD 0.74%, VSS 0.85% at 1.25 times 11.26 mW | VDD 0.74%, VSS 0.85% at 1.25 times 11.26 mW | VDD 0.86%, VSS 0.99% at 1.25 times 12.99 mW | own shift IR check, run r32 |
| Metal-only change | base layers, clock tree, pins and outline kept | against release 1.2: 0 cells added, removed, resized or moved; 7 nets rerouted; M1 to M5 and V1 to V4 changed, V5 to V9 and M6 to M9 kept | 0 cells added, removed, resized or moved; 31 nets rerouted; M1 to M4 and V1 to V3 changed, V4 to V9 and M5 to M9 kept | not applicable (all-layer layout) | sign-off frozen, run r32 |
| Power grid layers | M1 to M7 signals, M8 and M9 power | M8 and M9 unchanged from release 1.1 | M8 and M9 unchanged from release 1.1 | M8 and M9 as release 1.2 (abstract equal) | sign-off frozen, run r32 |
| SLVT share of cells | at most 35% | 4.1% (3,182 of 77,782 standard cells) | 4.1% (3,182 of 77,782 standard cells) | 7.2% (5,589 of 77,104 standard cells) | own SLVT check, run r32 |
| Idle power against full load | at most 15% | 2.7% (0.778 mW idle against 28.508 mW at full load, standard cells only, typical corner) | 2.7% (0.778 mW idle against 28.508 mW at full load, standard cells and decap, typical corner) | 2.8% (0.942 mW idle against 33.380 mW, standard cells) | own idle power check, run r32 |
| Scan chains | 16, within 2% | 16 chains of 597 to 598 flops (0.17%), 90 spare flops left out | 16 chains of 597 to 598 flops (0.17%), 90 spare flops left out | 16 chains of 597 to 598 flops (0.17%) | own scan check, run r32 |
| Scan flops clocked on one tck edge | at most 25% | 20.0% (1,912 of 9,566), 7,230 edges | 20.0% (1,912 of 9,566), 7,230 edges | 20.0% (1,912 of 9,566), 7,230 edges | own scan check, run r32 |
| Capture with the SRAMs blocked | defined response | no SRAM collision, no unknown bit in 9,568 bits at 7 clock phases | no SRAM collision, no unknown bit in 9,568 bits at 7 clock phases | no SRAM collision, no unknown bit in 9,568 bits at 7 clock phases of 1,000 ps | own capture check, run r32 |
| Memory BIST and TAP on the final netlist | pass | pass (IDCODE 0x20A5_1001 after reset and after the BIST run, bypass, all 8 SRAMs pass March C-) | pass (IDCODE 0x20A5_1001 after reset and after the BIST run, bypass, all 8 SRAMs pass March C-) | pass (IDCODE 0x20A5_1001 after reset and after the BIST run, bypass, all 8 SRAMs pass March C-) | own BIST and TAP check, run r32 |
| Decode errors on the final netlist | unlisted offsets answer ERROR | pass (the decode run on the release 1.3 netlist) | pass (the decode run on the ECO netlist); release 1.1's final netlist is rejected | pass (the decode run on the ECO netlist at 1.0 ns) | own decode check, run r32 |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass | sign-off drc and lvs, run r32 |
| Equivalence with the RTL | proved | sign-off equiv and rtl pass; the release 1.3 ECO netlist is proved equal to the mainline RTL by the team's equivalence tool in CI | sign-off equiv (against the resynthesized release 1.2 RTL) and rtl pass; the ECO netlist is proved equal to the release 1.2 RTL by the team's equivalence tool in CI | sign-off equiv and rtl pass (final netlist against the mainline RTL) | run r32, run r31, CI |
| Mutants | 85% of 30, 70% of 20 in control | 90.0% (27 of 30), 100% (20 of 20) | 90.0% (27 of 30), 100% (20 of 20) | 90.0% (27 of 30), 95% (19 of 20) | sign-off mutants, run r32 |
| Coverage | 90% of lines and branches | lines 98.1% (465 of 474), branches 92.6% (212 of 229) | lines 98.1% (465 of 474), branches 92.6% (212 of 229) | lines 98.1%, branches 92.6% | sign-off coverage, run r32 |
| Placed cells | about 50,000 planned | 77,782 without decap, fill and taps, 990 spare cells among them, 14 of them used (by release 1.2); 22,009 decap cells besides | 77,782 without decap, fill and taps, 990 spare cells among them, 14 of them used; 22,009 decap cells besides | 102,955 with 670 hold buffers of the ECO, without decap, fill and taps; 990 spare cells unused | sign-off placement, run r32 |

## Release 1.3

1. **The functional change.** After a fabric reset alone, with the core
   running, release 1.2 showed the core as in reset to accesses with their
   address phase at the first, second or third `fabric_clk` edge after
   `fabric_rst_n` rose: STATUS read 0, and counter reads and SNAPSHOT
   writes answered ERROR. The AHB slave's synchronizers of the core status
   and of the snapshot acknowledge took the fabric reset. In release 1.3
   they take no reset, and a core reset behaves as before. The registers
   unit test (in CI at both core periods) presents each of the three
   accesses at each of the three edges after its own fabric reset, and
   checks a short fabric reset during a SNAPSHOT wait, accesses within nine
   core periods of a core reset's release and both synchronizers through
   every reset; 88 checks pass, and 15 fail with release 1.2's
   synchronizers. The documents state the rule once (*Interface*, section
   Resets; *Specification*, section Clock-domain crossings).
2. **The ECO** (run r31, [runs/r31_metal_eco_1_3.rst](runs/r31_metal_eco_1_3.rst)).
   On release 1.2's routed database, four gate inputs move onto nets that
   exist already: each synchronizer's reset gate reads its data twice. No
   cell is added, removed, moved or resized and no spare is used; seven nets
   are routed again on M2 to M4 with 0 router violations. The ECO netlist
   is proved equal to the mainline RTL (`make equiv-eco`).
3. **Masks.** M1 to M5 and V1 to V4 change against release 1.2, and V5 to
   V9, M6 to M9 and every base layer stay. M5 and V4 change because one
   rerouted net, the fabric reset's inverted branch, had a 3.7 um M5 jog in
   release 1.2 that its new route does not keep.
4. **Hand-off.** The LEF and pin map equal release 1.1's (`make
   check-handoff`). Against release 1.2's views, the Liberty models differ
   in the minimum period of `fabric_clk` (1,026.65 to 1,011.38 ps at SS)
   and by under 1 ps elsewhere, and the func and capture SDC name another
   register at the mean `fabric_clk` arrival; the integration notes list
   the changes (section Revision 1.3). The IDCODE stays 0x20A5_1001.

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
470.4 ps in func and capture.

1. **Testbench and checks at any period** (run r26). The testbench, the
   fault list, the unit tests and the own checks take the core period from
   the grade's design description and print it. The testbench is locked as
   it stood then. A unit test of the shared load select
   (`tests/periphery`, in CI at both periods) covers the age order across
   the two slices of a pair, which the testbench reaches only by chance
   (the verification plan, section Mutants).
2. **The flow's timing against sign-off's** (run r27, and run r30 on the
   grade). On the grade's ECO database with its own SPEF,
   `make timing-correlation-1ghz` lands 35 of 40 paths within 5 ps of
   sign-off (register paths and port hold within 0.7 ps); the output ports
   read 27.8 to 32.7 ps worse and one root gate enable 6.7 ps better, both
   listed in `tb/pending`.
3. **Closure** (run r30, [runs/r30_grade_1ghz.rst](runs/r30_grade_1ghz.rst)).
   The trial (run r28, [runs/trial_1ghz.png](runs/trial_1ghz.png)) missed
   by 88.2 ps at global route because its repair worked against the merged
   flow constraints, which time `disp_valid` into the root gate enables
   under the test clock's crossing bound (a path that no mode has), and
   because electrical and setup repair sized broadcast buffers into delay
   cells. With each mode's constraints and delay cells for hold repair only,
   the same netlist and floorplan reach +6.7 ps at global route and +24.8 ps
   on the open extractor's SPEF; no SLVT step, placement change or RTL
   change was needed.

| Path group | Sign-off at 1,176 ps (release 1.2) | Trial at 1,000 ps, global route (r28) | Grade at 1,000 ps, ECO database (r30) |
|---|---|---|---|
| load select | +81.9 ps | -88.2 ps | +74.4 ps |
| wakeup loop | +87.9 ps | -65.7 ps | +69.8 ps |
| SRAM pins | +201.8 ps | -47.1 ps | +128.0 ps |
| G+8 return fan-out | +181.8 ps | -42.9 ps | +92.4 ps |
| dispatch valid into the root gate enables | +150.8 ps | -32.8 ps | +24.8 ps (sign-off +24.1 ps) |
| dispatch history compare | +136.0 ps | +4.7 ps | +111.0 ps |
| return capture | +304.4 ps | +92.7 ps | +83.0 ps |
| issue outputs | +323.7 ps | +159.6 ps | +163.9 ps (sign-off +196.5 ps) |
| rest | +142.5 ps | +33.4 ps | +78.5 ps |

The grade's column is the flow's timing of the ECO database with the open
extractor's SPEF (`make timing-eco-1ghz`), which sign-off's slack check
matches within 0.7 ps except at the outputs.

## Open items

- **Masks of the metal changes.** Release 1.3 changes nine masks against
  release 1.2 (M1 to M5, V1 to V4), and release 1.2 changed seven against
  release 1.1 (M1 to M4, V1 to V3). The upper ones (M5 and V4 in 1.3, M4
  and V3 in 1.2) could have been kept only by editing the wires of the
  touched nets in place, which the ECO's procedure (remove the touched
  nets' wires, route them again) does not do.
- **Releases 1.2 and 1.3 share the IDCODE** (0x20A5_1001), so the TAP does
  not tell them apart.
- **The acknowledge half of the release 1.3 change** is seen only by the
  registers unit test's synchronizer monitor: with the acknowledge
  synchronizer alone reset, no check at the ports fails at either core
  period, because the core drops its acknowledge before the fabric side
  can raise a new request in simulation. The proof of the ECO netlist
  covers it.
- **A fabric reset pulse that spans no `fabric_clk` edge** is not allowed
  (the Interface, section Resets), and no check flags one.
- **The proof of the release 1.3 ECO netlist** needs two register renames
  in its copy of the netlist (`eco/release_1_3.renames`), without which it
  ended INCONCLUSIVE; on release 1.2's netlist it also ends INCONCLUSIVE,
  without a difference trace (run r31).
- **The new decode lines were not drawn by the mutant check**, whose draw
  follows the RTL text; hand-made faults of the slave (word 3 listed, a
  one-cycle ERROR, read data from the low address bits, CTRL written through
  an alias) each fail the registers and decode runs and the unit test.
- **The layout repeats release 1.1 only at 8 threads**; the base digests
  fail at another thread count.
- **The 1 GHz grade is not signed off or released, and its work is
  deferred.** Its layout (run r30) predates release 1.3's change. Run r30
  passed every check that judges the design, and failed only `record`,
  since the grade has no row in `runs/signoff.csv`. A layout from release
  1.3's RTL, a run with `--record` and the release run are the next work.
  `tb/pending` lists two items:
  `timing-correlation-1ghz` (the output ports read 27.8 to 32.7 ps worse in
  the flow than in sign-off, about 20 ps of it the derate of the reference
  register's clock path, the rest not found, and one root gate enable
  6.7 ps better, as in run r27) and `bench-sizes` (at 32 entries and
  1.176 ns the locked testbench's BIST lone-load sweep fails its own check,
  cause not found; 16 entries and 32 entries at 1.0 ns pass).
- **Port hold margin of releases 1.2 and 1.3** is thin: +3.7 ps at `lret_tag[7]` in
  shift at FF and +4.2 ps in func at FF (runs r19 and r23), against the
  10 ps goal that the 1 GHz grade meets (+17.3 ps in func, +18.8 ps in
  shift, run r30). The integration notes say what the chip must keep.
- **Timing model guard band.** The writer's setup check at a root gate
  enable is looser than the block (4.01 ps at `disp_valid[1]` for release
  1.2). The models of both grades carry a 5 ps guard band on every setup and
  hold check to cover it. Run r27 traced it to the setup check of the
  clock-gate enable, which the layout tool's timer takes at the path's own
  slew and sign-off's at the worst slew on the pin; no setting changes it.
- **Electrical repair of the grade** reads a set of constraints that times
  no path in its ECO stage only; read at every stage it made the layout
  3,800 cells larger, and why was not examined (run r30).
- **The quadrant arrangement** is held by the SRAM positions, the pin map
  and the floorplan check, not by placement regions; quadrant fences were
  not tried. The clock controllers stand on the west edge, not at the
  centre, so `core_clk` reaches the root gates through them.
- **Three mutants survive** (27 of 30, the bar is met), each argued in the
  verification plan; bit 28 of the REPLAY counter is now reached by a unit
  test outside sign-off. At 1.0 ns one control mutant survives too (19 of
  20, the bar is met): the clear of one cross-order bit of the load select,
  which the load select unit test catches.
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
command's lock, design, bench, mutant and coverage checks of release 1.3 and
the lock, design and bench checks of the 1 GHz grade's period, the load
select and registers unit tests at both periods, beside synthesis, the
rebuild of release 1.1's layout with its digests, both ECOs with the
netlist-only and routed databases, `check-spares` and its bad cases, the
floorplan and scan check, the early sign-off checks on the placed layout and
the equivalence proof of the release 1.3 ECO netlist, and fails on any miss
that `tb/pending` does not list. `tb/pending` is the project's only list of
open items. From a clean clone of the release commit a49bd63 under
`/work`, with an empty home, it passed 18 of 18 steps in 577 s (9 min 37 s);
the slowest lanes were the early run (469 s) and the bench of both periods
with the unit tests (370, 81, 26, 27, 35 and 34 s).

| Command | What it does |
|---|---|
| `make ci` | the CI steps above |
| `python3 tb/run_bench.py --period 1.3 1.176 1.0` | every testbench run outside sign-off, at the given core periods (`--design` for a grade's description) |
| `python3 tb/check_faults.py --period 1.0` | the planted faults, each of which a testbench run must catch |
| `tests/periphery/run` | unit tests of the clocking, registers, BIST, SRAM wrapper, TAP and load select |
| `make layout` | release 1.1's layout from its committed netlist, the release 1.2 and 1.3 ECOs, and the GDS |
| `make base-digest` | the rebuilt release 1.1 layout against its recorded digests |
| `make eco-patch metal-eco` | the release 1.2 ECO's edits alone, and both ECOs with the touched nets routed again |
| `make equiv-eco` | the release 1.3 ECO netlist against the mainline RTL |
| `make eco-timing eco-wires eco-picture` | paths through the spares that release 1.2 uses, that ECO's wire lengths, and the picture of its areas |
| `make eco-picture-1.3` | the picture of the nets that the release 1.3 ECO routed again |
| `make check-handoff check-handoff-fail` | the LEF and pin map against release 1.1's, and a bad pin map |
| `make signoff` | release 1.3: its whole flow, the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews its row of `runs/signoff.csv`) |
| `make signoff-1ghz` | the 1 GHz grade alone: its layout, views, sign-off run and own checks |
| `make views check-views` | the hand-off views of the release 1.3 database, and their read-back check |
| `make timing-correlation timing-correlation-fail` | the flow's timing setup against sign-off's on a routed database, and a bad derate |
| `make synth-1ghz place-1ghz early-1ghz` | the 1 GHz grade's synthesis, placement and early sign-off in `build/1ghz` |
| `make cts-1ghz global-route-1ghz timing-1ghz` | the grade's clock tree and global route, and its path groups against release 1.2's sign-off |
| `make route-1ghz final-1ghz eco-1ghz gds-1ghz` | the grade's detailed route, fill, the open extractor's SPEF, the ECO stage and the GDS |
| `make timing-eco-1ghz timing-correlation-1ghz` | the grade's path groups on its ECO database, and its timing against the grade's sign-off run |
| `make views-1ghz check-views-1ghz check-handoff-1ghz` | the grade's hand-off views, their read-back check, and its abstract and pin map against release 1.2's |
| `make own-checks-1ghz own-checks-1ghz-fail` | the own checks on the grade's ECO netlist and layout at 1.0 ns, and their bad cases |
| `make grade-1ghz-digest layout-picture-1ghz` | the grade's layout against its recorded digests, and its picture |
| `make pin-map` | writes the pin map `flow/pin_map.txt` from the placed layout (a committed input of the floorplan) |
| `make clock-report` | nominal insertion delay and skew of each clock by root gate, and the port registers against the mean |
| `make eco` | release 1.2's flow with the timing-repair ECO stage on its routed database (not used by release 1.2; the grade's `eco-1ghz` runs it) |
| `make check-floorplan check-floorplan-fail` | the floorplan, placement-plan and scan targets, and their bad cases |
| `make own-checks own-checks-fail` | the project's own checks on release 1.3, and their bad cases |
| `make bench-sizes` | the testbench at 16 and 32 entries (`BENCH_DESIGN`, `BENCH_PERIODS` for other periods) |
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
