# PECTEN-GRC

PECTEN-GRC is the four-range diversity combiner of a radio-telescope digitizer, built in IHP SG13G2 at 120 MHz. Four 14-bit converters sample the same IF at 60 MS/s with gains 12 dB apart. Each range partition (`grc_range`, placed four times) captures its lane, holds 2,048 samples of lookahead in two 512x32 two-port SRAMs, estimates clipping and SNR over that window, and equalizes the range to a reference range with a sign-error LMS FIR. The top (`pecten_grc`) weights the four equalized streams by clip count and SNR, normalizes the weights and blends the streams into one 24-bit sample every two core cycles. Configuration travels on the chip's register ring.

![Routed pecten_grc, release 2.1, run R41](runs/layout_r41.png)

The picture is release 2.1's final top, run R41 (commit 42da23f), drawn from its GDS with the partitions and SRAMs merged in (`scripts/merge_gds.py`, `scripts/layout_png.py`): the four partitions in a row on the south edge with their two SRAMs each (blue) and their placed cells, plain channels of 43.2 um between them, and the shared logic in the strip along the north edge. Release 2.0's top (R38) is in `runs/layout_r38.png`, release 1.1's (R20) in `runs/layout.png`, and its partition in `runs/layout_grc_range.png`.

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, listed in `runs/runs.rst`.

## Status

Release 2.1 mends two faults of release 2.0 and judges the core skew with OCV, as the targets ask. It is built as run R41 (`runs/r41_release_build.rst`) at commit 42da23f, and it is not signed off: the core skew across both levels with 5% OCV is 1.209 ns at the slow corner against 0.7 ns, and the miss stands in `signoff/pending`. Everything else passed: SIGNOFF PASS at both levels under `--record` (30 checks each, DRC with the kit's extra rules and LVS among them), and every other project check (flat clock figures at the fast corner, lane report, model self-test, four-state run, scan shift through every chain of both levels, both floorplan checks and the checkout check). R41 is not one `make signoff` from an empty folder: R39 built both levels from an empty folder at 39f5735 up to the top's finish, and R41 reran the top's routed rounds, views, timing and clock figures in a copy of that folder at 8dc2259 and 42da23f, whose inputs to the earlier stages are the same, then the top's sign-off and the project checks by their make targets, with the partition's recorded sign-off of the same folder standing.

What changed and why:

- The lane FIFO took the package's `EQ_TAPS` for its hold after a slip, so with `TAPS` 20 `look_valid` rose 8 samples early with zero words in the taps. It now takes the partition's `TAPS`; the built partition (`TAPS` 12) equals release 2.0's. `make lane-hold` checks the hold at `TAPS` 12, 16 and 20.
- The ring crossing let the two lines of one synchronizer change on one edge at a reset, so the ring side could take another access's answer with 8'h01, or the core side could perform an access twice. The ring side now owns the tag and each pair changes one line at a time (specification, Handshake). `make ring-cdc` runs the crossing alone with unequal wire delays on the bits of each synchronizer.
- The core skew is judged late against early with the sign-off derates and common-path pessimism removed (`scripts/clock_figures_top.tcl`). Three changes to the top's tree missed 0.7 ns (specification, Top clock tree). The clock alignment round that was tried last (`flow/pecten_grc/eco_align.tcl`, `flow/pecten_grc/clock_align.tcl`) stays in the tree outside the build and CI, and runs at commit 39f5735.
- The final routed round copies any clock driver over the fanout limit of 8, which each round's slow-sink repair could leave (R41's first pass failed sign-off's fanout check on the port registers' clock root).
- The specification and interface say what a configuration request right after a reset and one to a missing index get, when `coarse_shift`, `REF_DELAY` and the slip tick are taken, the partition's minimum reset once, and when `STATUS` bits 0 and 1 change.

Release 2.0 recovered power and area against release 1.1 (`runs/r38_release_build.rst`): smaller clock buffers, shared tie cells, hold repair after the tree, scan chains by clock gate, the weights' divider folded into two-step stages (`make formal-weights-fold`), and routed rounds that route only the nets that they change.

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and parasitics extracted by sign-off; fast is 1.32 V, -40 C. Release 2.1's figures are R41's (commit 42da23f; `runs/r41_release_build.rst`), release 2.0's are R38's (commit 05d12b7, one `make signoff` from an empty folder; `runs/r38_release_build.rst`), and release 1.1's are R20's, which R21 rebuilt equal in content from an empty folder. Release 2.0's skew was judged without derates; its row gives that figure.

| figure | limit or goal | release 2.1 (R41) | release 2.0 (R38) | release 1.1 (R20; R21 equal) |
|---|---|---|---|---|
| setup slack, partition, slow | >= 0 | +0.454 ns | +0.454 ns | +0.571 ns |
| hold slack, partition, all corners and modes | >= 0 | +0.057 ns | +0.057 ns | +0.050 ns |
| setup slack, top, slow | >= 0 | +0.156 ns | +0.156 ns | +0.036 ns |
| hold slack, top, all corners and modes | >= 0 | +0.050 ns (fast) | +0.053 ns (fast) | +0.011 ns (fast) |
| electrical, both levels | Liberty limits, fanout 8 | 0 slew, capacitance and fanout items | 0 slew, capacitance and fanout items | 0 items |
| clock edge at the sinks, top, typical | 150 ps | 140.6 ps | 116.3 ps | 102.3 ps |
| `core_clk` insertion, pin to every flop and SRAM, flat | 4.6 ns | 3.122 ns slow (late derate), 1.302 ns fast | 2.646 ns slow, 1.122 ns fast (no derate) | 2.467 ns slow |
| core skew across both levels, flat | 0.7 ns | **1.209 ns slow, missed** (5% OCV, late against early), 0.511 ns fast | 0.696 ns slow, 0.334 ns fast (no derate) | 0.577 ns slow, 0.315 ns fast (no derate) |
| lane clock insertion to the capture flops | 1.0 ns | 0.607 ns slow, 0.264 ns fast, every lane (`runs/lane_timing.rst`) | 0.607 ns slow, 0.264 ns fast, every lane | 0.707 ns slow, every lane |
| lane capture against the 1.6 ns window, every instance | setup and hold > 0 | setup +0.966 ns, hold +1.373 ns at slow; +1.079 / +1.463 ns at fast (`runs/lane_timing.rst`) | setup +0.966 ns, hold +1.373 ns at slow; +1.079 / +1.463 ns at fast | setup +1.078 ns, hold +1.280 ns at slow; +1.125 / +1.419 ns at fast |
| static IR drop, each level | 1.5% | partition 0.103%, top 0.100% | partition 0.103%, top 0.087% | partition 0.110%, top 0.108% |
| DRC and LVS | no marker | 0 markers with the kit's extra rules, LVS pass, both levels | 0 markers with the kit's extra rules, LVS pass, both levels | 0 markers with the kit's extra rules, LVS pass, both levels |
| throughput | 2 core cycles per output, at most 2.001 | 2.0000 (bench `workload`) | 2.0000 (bench `workload`) | 2.0000 |
| block power, workload, typical | goal 135 mW | 110.74 mW | 110.99 mW | 150.8 mW |
| partition power | goal 20 mW | 17.996 mW | 17.996 mW | 26.207 mW |
| top's own power | - | 38.76 mW | 39.00 mW | 45.96 mW |
| partition cell area | goal 400,000 um2 | 392,605 um2 | 392,605 um2 | 433,008 um2 |
| top's own cell area | goal 660,000 um2 | 652,476 um2 | 653,578 um2 | 774,460 um2 |
| flops, partition / top | - | 2,255 / 6,135 | 2,255 / 6,132 | 2,255 / 6,435 |
| logic cells, partition / top, synthesized | 34,000 / 28,000 | 24,748 / 25,713 | 24,748 / 25,958 | 24,748 / 25,678 (patched copy) |
| coverage, lines and branches | 90% | 98.6% / 98.1% | 98.6% / 98.0% | 98.6% / 98.0% |
| mutants, all / control | 85% / 70% | 96.7% / 95.0% (top) | 96.7% / 95.0% (top) | 96.7% / 95.0% |

The goals, set before release 2.0's runs in each level's configuration: block power at most 135 mW and the top's own cell area at most 660,000 um2, the partition's power at most 20 mW and its cell area at most 400,000 um2.

Outline and floorplan targets are unchanged from release 1.0: 2.50:1 (4,090.56 x 1,636.74 um), channels of 43.2 um, start utilization of a partition 52.9%.

## Open items

Release 2.1:

- The core skew across both levels with 5% OCV is 1.209 ns at slow against 0.7 ns (R41; `signoff/pending`). The late end is an SRAM clock pin of `u_range2` at 3.122 ns and the early end the blend's `data_line[0]` flops at 1.896 ns. The tree builder hangs `u_range1` and `u_range2` on one leaf between them and feeds the farther pin through one more buffer, so the partition pins arrive from 1.27 to 1.71 ns, and the top's own trees spread from 2.10 to 3.07 ns. R38's extreme sinks (2.646 and 1.951 ns without derates) give 0.925 ns late against early, less their common-path pessimism, which was not measured. Other settings of the tree builder, an alignment at the tree stage and an alignment on the routed top missed the limit (`runs/r41_release_build.rst`). A second form of the routed alignment, planned from the root down with the savings that the timing gives, was not routed: it needed 949 buffers on R39's top, which would take the top past its area goal.
- R41 is not one `make signoff` from an empty folder (Status). `make handoff` at 30135de, whose flow files are 42da23f's, found every stage up to date (Release).
- Each routed round hangs a net's slow clock sinks on a new leaf beside their old one, so the net above gains a load every round; only the final round copies a driver that ends over the fanout limit.
- The crossing's unit test found no wrong answer and no access performed twice with the new rules, but with resets of both sides close together the first request after a ring reset can be refused (8'h02, not performed) until the ring side reads the core idle again, and in a simulation that starts every register at a random two-state value the core side can perform a request before either reset is applied. A write that a core reset cuts after the core performed it is answered 8'h02, and the reset clears what it changed.
- Right after a core reset, `look_valid` rises at sample 2,048 while the equalizer's taps still hold zero words of the empty lookahead for T - 1 samples; the rule of Slip and re-centring covers slips only.
- The partition's setup margin is +0.454 ns against release 1.1's +0.571 ns: the SRAM read path, whose capture flops' local skew grew with the smaller clock cells.
- The top repeats only where two builds run at the pinned thread count from checkouts whose paths have one length (R32, R35, R37 and R38 are equal at both levels up to the top's finish). The partition repeats except the bytes of its global route database.
- The rounds' retries after `DRT-1231` have never run on a real stop, a detailed route of a few nets takes minutes, and the router also moves some wires of nets that a round did not clear.
- The flat-versus-sign-off setup gaps of R27 and R30 cannot be run again: their build folders are gone.

Carried over:

- The bench does not reach the 2^32 wrap of `OUT_COUNT` in the RTL; `make formal-out-count` proves the register's reads against the specified count in every reachable state, the wrap included (specification, Verification, Release 1.1). A hand-made mutant that drops `!bus_busy` from the clear survives every run; `make mutant-equivalence-clear` proves that it changes no output, since the crossing never presents a request while the bus is busy, and sees a mutant that clears on a read fail the same proof.
- Both levels are larger than the estimates (24,748 and 26,573 logic cells against 17,000 and 14,000), within the size limits.

## Releases

Each release is rebuilt from an empty build folder by `make signoff` at its commit.

| release | commit | rebuild | run |
|---|---|---|---|
| 1.0 | d90a3e9 | `git checkout d90a3e9 && make signoff` | R19 |
| 1.1 | a8bc215 | `git checkout a8bc215 && make signoff` (release 1.0, then the ECO stage on its top) | R21 (at 8a254c4; later commits of 1.1 add bench checks, proofs and records) |
| 2.0 | 05d12b7 | `git checkout 05d12b7 && make signoff` | R38 (from an empty folder, one command; later commits of 2.0 add records and documents); signed off before at d9f8eb0 as R32, at ff602fb as R35 and at aa6d48c as R37 |
| 2.1 | 42da23f | `git checkout 42da23f && make signoff` | R41 (not signed off: core skew; built in a copy of R39's folder, see Status) |

## Release

Release 2.1 is run R41 (`runs/r41_release_build.rst`) at commit 42da23f, not signed off because of the core skew. The partition's recorded sign-off (SIGNOFF PASS, 30 checks, DRC with the kit's extra rules in R41's first pass) and the top's (SIGNOFF PASS, 30 checks, DRC with the kit's extra rules in 6,026 s with 0 markers, LVS passed, all four goals met) stand in `runs/signoff.csv`. `signoff run --release` on R41's folder gave SIGNOFF PASS for the partition (31 checks, 1,060 s) and SIGNOFF PASS, 31 checks (1,578 s, partly beside the recorded sign-off) for the top. The hand-off was built by `make handoff` on R41's folder at commit 30135de (20 views and a manifest; no local changes; verdicts grc_range PASS and pecten_grc PASS; no stage reran), and the pin order files written from R41's final databases equal the committed ones. The integration notes (section Release 2.1) say what changes for the chip.

Release 2.0 is run R38: one `make signoff` from an empty build folder at commit 05d12b7 (4 h 7 min 11 s, beside R37; `runs/r38_release_build.rst`), SIGNOFF PASS at both levels under `--record` and `--release`, with its hand-off built at 8e2e4ca. Its core skew was judged without derates (0.696 ns); late against early with OCV its extreme sinks give 0.925 ns, less their common-path pessimism, which was not measured. Runs R37, R35 and R32 signed release 2.0 off before and are superseded by R38.

Release 1.1 is commit 62b77d8's ECO stage on the databases of R19 (release 1.0's sources at d90a3e9), run R20, with the records of later commits. The hand-off was built by `make handoff` from R20's top and R19's partition at commit 074776d (20 views and a manifest; the manifest lists `runs/signoff.csv`, which held R20's new recorded rows, as the one local change, and the sign-off verdicts grc_range PASS and pecten_grc PASS). The integration notes (section Release 1.1 and Views) describe the change and list each view with the run and commit that built it. R21 then built release 1.1 from an empty folder by one `make signoff` at commit 8a254c4 and signed it off (SIGNOFF PASS at both levels under `--record`, every project check passed, 3 h 47 min 13 s, `runs/r21_release.rst`); its databases equal R20's in content. `signoff run --release` on R21's folder gave SIGNOFF PASS for the partition (31 checks) and for the ECO's configuration (32 checks, 586 s).

Release 1.0 is commit 255c84a's sources, rebuilt as R19 (commit d90a3e9, 3 h 55 min 43 s, `runs/r19_rebuild.rst`).

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` of `signoff run signoff/NAME.toml` counts as signed off. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the model's self-test, the four-state run, the hold after a slip at `TAPS` 12, 16 and 20 (`make lane-hold`), the ring crossing with unequal wire delays and resets of both sides (`make ring-cdc`), `signoff run --only lock,design,bench,coverage,mutants` on the partition and on the top, the equivalence proof of the hand-made mutant of the clear (`make mutant-equivalence-clear`), the proof of `OUT_COUNT` (`make formal-out-count`), the partition's flow through global placement and repair with the floorplan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed partition and on a netlist of the top with the partitions as black boxes. A clean run of `.ci/run` took 1,267 s (21 min 7 s) at 3 threads with an empty HOME, at commit 4c3bbcd, while run R21 shared the machine; at 62b77d8 it took 1,464 s, at 2444ac7, alone, 1,240 s, at e53b559, while R30's sign-off shared the machine, 1,692 s, and at d9f8eb0, while R32 shared it, 1,684 s, at 6f6a5ec, while R34 and R35 shared it, 1,397 s, at b9795f1, beside trial T36, 1,398 s, at 05d12b7, while R37 and R38 shared it, 1,773 s, at dee2d9c, with no build beside it, 1,893 s, and at 39f5735, while R39 shared it, 1,767 s.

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
