# PECTEN-GRC

PECTEN-GRC is the four-range diversity combiner of a radio-telescope digitizer, built in IHP SG13G2 at 120 MHz. Four 14-bit converters sample the same IF at 60 MS/s with gains 12 dB apart. Each range partition (`grc_range`, placed four times) captures its lane, holds 2,048 samples of lookahead in two 512x32 two-port SRAMs, estimates clipping and SNR over that window, and equalizes the range to a reference range with a sign-error LMS FIR. The top (`pecten_grc`) weights the four equalized streams by clip count and SNR, normalizes the weights and blends the streams into one 24-bit sample every two core cycles. Configuration travels on the chip's register ring.

![Routed pecten_grc](runs/layout.png)

![Routed pecten_grc of release 2.0 work, run R25](runs/layout_r25.png)

The picture is the final top of release 1.1, run R20 (the ECO on R19's database; R21 rebuilt the same layout from an empty folder), drawn from its GDS with the partitions and SRAMs merged in (`scripts/merge_gds.py`, `scripts/layout_png.py`): the four partitions in a row on the south edge with their two SRAMs each (blue) and their placed cells, plain channels of 43.2 um between them, and the shared logic in the strip along the north edge. The partition alone is in `runs/layout_grc_range.png` (R18; the partition of R19 is the same layout). The second picture is the top of run R25 (release 2.0 work, commit 12dbf23, not signed off) on the partition of R24a, drawn the same way. Its strip holds fewer cells, since the clock buffers, tie cells and hold delay cells shrank and the divider lost 303 flops.

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`.

## Status

Release 2.0 is under way and is not signed off. It keeps release 1.1's function, ports and pins and recovers power and area. The change to `OUT_COUNT` that release 1.1 made as an ECO is part of `rtl/grc_regs.sv`, and release 1.1's testbench is the project's testbench. The ECO's patches, stage and configuration have left the main branch, and their records stay in `runs/`. Until release 2.0 is signed off, the signed-off design is release 1.1, described below.

Where the power and area of release 1.1 go was measured first (run R22, `scripts/power_breakdown.py`): the clock trees took 76.9 of the block's 150.8 mW, because the tree builder had chosen `sg13g2_buf_16` for every level, and the top's own area held a tie cell for each of its 6,435 flops and 2,497 hold delay cells. The flow now builds the trees from smaller buffers, shares tie cells, repairs hold after the tree, keeps each clock gate's flops together in the scan chains, runs OpenROAD without address randomization, routes only the changed nets in the partition's ECO rounds and has no step that names a cell (specification, Budgets, Power and area). Both levels were then built twice from the same inputs (run R24, `runs/r24_candidate.rst`):

- The partition gives 17.96 mW and 393,159 um2 (26.21 mW and 433,008 um2 in release 1.1) and passed 30 sign-off checks. Its goals of 20 mW and 400,000 um2 passed. The one failed check, `record`, compares with release 1.1's recorded figures, which these changes move on purpose.
- The top's own logic gives 40.38 mW, so the block gives 112.2 mW against the goal of 135 mW. Its own cell area is 685,330 um2 against the goal of 660,000 um2. It met setup (+0.114 ns) and hold (+0.048 ns) with larger margins than release 1.1, but the skew across both levels is 0.741 ns at slow against 0.7 ns, because one flop of the blend hangs on a trunk net of its gated tree. Its sign-off ran without `--record`.
- The partition's two builds gave equal netlists, databases and extractions at every stage, but for data in the global route database that neither its DEF nor the router uses. The top's two builds connected the sinks of two clock nets in different orders and routed differently, with equal netlists. The top's tree stage now reconnects clock sinks in name order.

The RTL then changed once: the weights' reciprocal divider is folded into eight two-step stages (specification, Top pipeline), which takes 303 flops out and is proved to leave the weights unchanged in every cycle (`make formal-weights-fold`). An independent review of the change is in the design review (DR33 to DR41). Run R25 built the top with it twice, at 8 threads (`runs/r25_fold_repeat.rst`): every stage output of the two builds was equal, the top's own area was 665,927 um2 (5,927 um2 over the goal), setup +0.014 ns, hold +0.035 ns, the skew across both levels 0.667 ns at slow, and three buffers of the routed rounds ended over the fanout limit. R25 was not signed off, and no layout of this RTL is signed off.

Release 1.1 makes `OUT_COUNT` (top register 4) read-write: a ring write of any data restarts the count (interface, section Top registers). It is made as an ECO on release 1.0's final top database, as the requirements ask for a change after hand-off. Release 1.0's RTL and scripts are unchanged, so `make` still builds release 1.0's databases. The RTL and bench changes are patches in `eco/` that `make pecten_grc_eco-source` applies to a copy under `build/`. The ECO itself is the stage `out_count` (`flow/pecten_grc/eco_out_count.tcl`) on the top's `eco4` database, and it is signed off under its own configuration, `signoff/pecten_grc_eco.toml`, with the same locked limits, a `[frozen]` table on `eco4` and goals on the cells added, the cells moved and the nets rerouted. The partition is not changed.

Signed off: `signoff run signoff/pecten_grc_eco.toml --record` on R20's top gave SIGNOFF PASS (31 checks, 6,841 s; DRC with the kit's extra rules 0 markers; equivalence with the synthesized patched RTL and the RTL check passed; `[frozen]` passed with 123 cells added, 124 removed, none moved and 364 nets rerouted, within the goals of 250, 0 and 600 set before the run). The partition's `signoff run --record` (R19) and `--release` gave SIGNOFF PASS (30 and 31 checks). The project's checks passed on R20's databases: flat clock figures at both corners, lane report, scan shift through all 24 chains of the top and 5 of the partition, four-state run on the patched copy, model self-test, and both floorplan checks with the chains traced. `signoff run signoff/pecten_grc_eco.toml --release` then gave SIGNOFF PASS (32 checks, 579 s; record 16 of 16 figures within 2%; at this size the release run leaves out the kit's extra DRC rules, which the recorded run ran).

Release 1.1 was then built and signed off by one `make signoff` with no arguments from an empty build folder, run R21 (commit 8a254c4, 12 threads, 3 h 47 min 13 s, exit 0, `runs/r21_release.rst`): it rebuilt release 1.0, applied the patches, ran the ECO stage on the rebuilt `eco4`, and gave SIGNOFF PASS for the partition (30 checks) and for `signoff/pecten_grc_eco.toml` (31 checks, DRC with the kit's extra rules 0 markers, `[frozen]` with the same 123 cells added, 124 removed, 0 moved, 364 nets rerouted), both under `--record`, and every project check passed (flat clock figures, lane report, model self-test, four-state run, scan shift through every chain of both levels, both floorplan checks). R21's databases equal R19's and R20's in content: the clock tree step happened to build R19's tree again (byte-identical `4_1_cts.odb`), every later netlist is identical and the parasitics differ only in their date line, so `runs/signoff.csv` kept its rows. `signoff run --release` on R21's folder gave SIGNOFF PASS for the partition (31 checks, at 8a254c4) and for the ECO's configuration (32 checks, 586 s, record 16 of 16 figures within 2%, at commit 819a8ec with the patched bench of that commit).

Release 1.0 was rebuilt from an empty folder by one `make signoff` with no arguments, run R19 (commit d90a3e9, 3 h 55 min 43 s, `runs/r19_rebuild.rst`). Both levels gave SIGNOFF PASS under `--record` (30 checks each), and every project step passed except the top's scan shift simulation, which failed because a second scan shift of R20 wrote the same build folder at the same time; run again alone on R19's top it passed through every chain. R19's top differs from R18's in its last digits (setup +0.034 ns against +0.111 ns), because OpenROAD's clock tree step does not repeat from the same database: four runs from R19's placed database, at 12 threads and at 1, built four different trees. The Makefile now pins the thread count at 12, but no thread count makes the top repeat exactly, so the README's release 1.0 figures are R19's, and R19's `eco4` is the ECO's start. The partition rebuilt exactly (netlist and parasitics equal to R17's).

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and parasitics extracted by sign-off; fast is 1.32 V, -40 C. A figure names its run and the commit that its database was built from: R19 is commit d90a3e9 (release 1.0's sources), R20 is the ECO stage of commit 62b77d8 on R19's folder, and R21 (commit 8a254c4, from an empty folder) rebuilt the same databases in content, so every release 1.1 figure below is R20's and R21's. The partition of all three is the same.

| target | limit | release 2.0 work (R24a, commit aee294b, not signed off) | release 1.1 (R20; R21 equal) | release 1.0 (R19) |
|---|---|---|---|---|
| `core_clk` period, partition | 8.333 ns, setup slack >= 0 | +0.448 ns slow | +0.571 ns slow | +0.571 ns slow |
| hold, partition, all corners and modes | >= 0 | +0.059 ns | +0.050 ns | +0.050 ns |
| `core_clk` period, top | 8.333 ns, setup slack >= 0 | +0.114 ns slow | +0.036 ns slow | +0.034 ns slow |
| hold, top, all corners and modes | >= 0 | +0.048 ns (fast) | +0.011 ns (fast) | +0.011 ns (fast) |
| electrical, both levels | Liberty limits, fanout 8 | 0 slew, capacitance and fanout items | 0 slew, capacitance and fanout items | 0 slew, capacitance and fanout items |
| clock edge at the sinks, top | 150 ps at typical | 133.5 ps | 102.3 ps | 102.3 ps |
| throughput | 2 core cycles per output, at most 2.001 | 2.0000 (bench `workload`) | 2.0000 (bench `workload`) | 2.0000 |
| `core_clk` insertion, pin to every flop and SRAM | 4.6 ns | 2.400 ns slow, flat | 2.467 ns slow, flat | 2.467 ns slow, flat |
| core skew across both levels | 0.7 ns | 0.741 ns slow (misses), 0.373 ns fast, flat | 0.577 ns slow, 0.315 ns fast, flat | 0.577 / 0.315 ns |
| lane clock insertion to the capture flops | 1.0 ns | 0.576 ns slow, every lane | 0.707 ns slow, every lane (lane report of R21) | 0.707 ns slow, every lane |
| lane capture against the 1.6 ns window, every instance | setup and hold > 0 | setup +1.542 ns, hold +1.436 ns at slow | setup +1.078 ns, hold +1.280 ns at slow; +1.125 / +1.419 ns at fast (`runs/lane_timing.rst`) | setup +1.078 ns, hold +1.280 ns at slow |
| static IR drop, each level | 1.5% | partition 0.105%, top 0.117% | partition 0.110%, top 0.108% | partition 0.110%, top 0.108% |
| DRC and LVS | no marker | 0 markers with the kit's extra rules, LVS pass, both levels | 0 markers with the kit's extra rules, LVS pass, both levels (R20, R19) | 0 markers with the kit's extra rules, LVS pass, both levels |
| size, partition / top own logic | 34,000 / 28,000 cells | 24,748 / 26,604 logic cells | 24,748 / 25,678 logic cells (synthesis of the patched copy, mapped for delay) | 24,748 / 26,573 |
| coverage, lines and branches | 90% | 98.6% / 98.0% | 98.6% / 98.0% (patched copy) | 98.6% / 98.0% |
| mutants, all / control | 85% / 70% | 96.7% / 95.0% top, 96.7% / 100% partition | 96.7% / 95.0% (patched copy; survivors 26 and 103, the known equivalent ones) | 96.7% / 95.0% |
| ECO goals: cells added, start cells moved, nets rerouted | 250, 0, 600 (estimate before the run) | - | 123, 0, 364 | - |
| power, workload at typical | (figure only) | block 112.2 mW (goal 135), partition 17.96 mW (goal 20) | block 150.8 mW, partition 26.2 mW | block 150.8 mW, partition 26.2 mW |

Release 2.0's goals, set before its runs in each level's configuration: block power at most 135 mW and the top's own cell area at most 660,000 um2, the partition's power at most 20 mW and its cell area at most 400,000 um2. In R24a the top's own cell area was 685,330 um2 (774,460 um2 in release 1.1) and the partition's 393,159 um2 (433,008 um2); with the divider fold the top's was 665,927 um2 in R25.

Outline and floorplan targets are unchanged from release 1.0: 2.50:1 (4,090.56 x 1,636.74 um), channels of 43.2 um, start utilization of a partition 52.9%.

## Open items

Release 2.0:

- The top's skew across both levels was 0.741 ns at slow against 0.7 ns in R24: one flop of the blend on a trunk net of its gated tree arrived 0.37 ns before the median. A routed round that moves such flops to a leaf near the median found no leaf of that tree within 200 um and was not added to the flow. R25's top met the limit (0.667 ns), by a different placement and not by a fix.
- The top's own cell area is 665,927 um2 with the divider fold (R25) against the goal of 660,000 um2.
- R25's routed rounds left three buffers over the fanout limit (20, 12 and 9 loads): the steps that buffer a driver with a slow edge or a weak drive take every load of its net. A second fanout repair after them did not remove them and cost setup (-0.255 ns), and was reverted (R25's record). Both items stand in `signoff/pending`.
- The partition's setup margin is +0.448 ns against release 1.1's +0.571 ns: the SRAM read path, whose capture flops' local skew grew to 0.115 ns with the smaller clock cells.
- The top's ECO rounds still route every net again, because with only the changed nets cleared the router stopped with `DRT-1231` (runs R9 and R23). The partition's rounds route only the changed nets.
- The top repeated exactly in R25 (two builds at 8 threads, every stage output equal) once the tree stage reconnected clock sinks in name order; in R24 the two tops had routed differently from the tree stage on. The repeat has not been shown at the pinned 12 threads for the top. The partition's two builds in R24 differed only in data of the global route database that neither its DEF nor the router uses.
- No `make signoff` from an empty build folder, hand-off or `--release` run has been made for release 2.0.

Carried over:

- The bench does not reach the 2^32 wrap of `OUT_COUNT` in the RTL; `make formal-out-count` proves the register's reads against the specified count in every reachable state, the wrap included (specification, Verification, Release 1.1). A hand-made mutant that drops `!bus_busy` from the clear survives every run; `make mutant-equivalence-clear` proves that it changes no output, since the crossing never presents a request while the bus is busy, and sees a mutant that clears on a read fail the same proof.
- Both levels are larger than the estimates (24,748 and 26,573 logic cells against 17,000 and 14,000), within the size limits.

## Releases

Each release is rebuilt from an empty build folder by `make signoff` at its commit.

| release | commit | rebuild | run |
|---|---|---|---|
| 1.0 | d90a3e9 | `git checkout d90a3e9 && make signoff` | R19 |
| 1.1 | a8bc215 | `git checkout a8bc215 && make signoff` (release 1.0, then the ECO stage on its top) | R21 (at 8a254c4; later commits of 1.1 add bench checks, proofs and records) |

## Release

Release 1.1 is commit 62b77d8's ECO stage on the databases of R19 (release 1.0's sources at d90a3e9), run R20, with the records of later commits. The hand-off was built by `make handoff` from R20's top and R19's partition at commit 074776d (20 views and a manifest; the manifest lists `runs/signoff.csv`, which held R20's new recorded rows, as the one local change, and the sign-off verdicts grc_range PASS and pecten_grc PASS). The integration notes (section Release 1.1 and Views) describe the change and list each view with the run and commit that built it. Pin orders, written again from R20's top, are unchanged. R21 then built release 1.1 from an empty folder by one `make signoff` at commit 8a254c4 and signed it off; its databases equal R20's in content (netlists identical, parasitics apart from their date line), so the hand-off built from R20 holds R21's layout and timing; its `.gds` and `.odb` files differ from R21's only in the dates and paths that they carry, which was not compared view by view. Commits after 8a254c4 add the bench checks of a ring reset during an `OUT_COUNT` write, the proofs of `OUT_COUNT` and of the hand-made mutant, and the build folder lock; they change no design file, and the ECO's release run on R21's folder was made at 819a8ec, with that commit's bench.

Release 1.0 remains commit 255c84a's sources, now rebuilt as R19 (figures above); R18's databases and hand-off are superseded by R19's, which differ in the top's last digits.

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` of `signoff run signoff/NAME.toml` counts as signed off. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the model's self-test, the four-state run, `signoff run --only lock,design,bench,coverage,mutants` on the partition and on the top, the equivalence proof of the hand-made mutant of the clear (`make mutant-equivalence-clear`), the proof of `OUT_COUNT` (`make formal-out-count`), the partition's flow through global placement and repair with the floorplan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed partition and on a netlist of the top with the partitions as black boxes. A clean run of `.ci/run` took 1,267 s (21 min 7 s) at 3 threads with an empty HOME, at commit 4c3bbcd, while run R21 shared the machine; at 62b77d8 it took 1,464 s, and at 2444ac7, alone, 1,240 s.

Other targets:

| target | what it does |
|---|---|
| `make flow` | both levels from RTL through placement and the placed timing report |
| `make signoff` | both levels to GDS with their routed ECO stages, timing, clock figures, `signoff run` on both levels, and the project's checks, the scan shift simulation included (12 threads unless `NUM_CORES` is given) |
| `make pecten_grc-signoff`, `make grc_range-signoff` | `signoff run` on one level |
| `make grc_range-scan-shift`, `make pecten_grc-scan-shift` | the scan shift simulation through every chain of a level's final netlist |
| `make handoff` | builds and collects GDS, LEF, Liberty, netlists, SPEF and SDC of both levels under `build/handoff/` |
| `make grc_range-views` | the partition's LEF and Liberty views for the top, one corner a session |
| `make pin-order` | the pin order of both levels for the converter and channelizer owners |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make model` | regenerates the test cases from the reference model |

Every stage keeps a hash of its inputs' content under `build/`, so a fresh checkout reruns only the stages whose inputs changed. `build/` may be a link to a cache folder.
