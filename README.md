# PECTEN-GRC

PECTEN-GRC is the four-range diversity combiner of a radio-telescope digitizer, built in IHP SG13G2 at 120 MHz. Four 14-bit converters sample the same IF at 60 MS/s with gains 12 dB apart. Each range partition (`grc_range`, placed four times) captures its lane, holds 2,048 samples of lookahead in two 512x32 two-port SRAMs, estimates clipping and SNR over that window, and equalizes the range to a reference range with a sign-error LMS FIR. The top (`pecten_grc`) weights the four equalized streams by clip count and SNR, normalizes the weights and blends the streams into one 24-bit sample every two core cycles. Configuration travels on the chip's register ring.

![Routed pecten_grc, release 2.0, run R38](runs/layout_r38.png)

The picture is release 2.0's final top, run R38 (commit 05d12b7, from an empty folder), drawn from its GDS with the partitions and SRAMs merged in (`scripts/merge_gds.py`, `scripts/layout_png.py`): the four partitions in a row on the south edge with their two SRAMs each (blue) and their placed cells, plain channels of 43.2 um between them, and the shared logic in the strip along the north edge. Release 1.1's top (R20) is in `runs/layout.png` and its partition in `runs/layout_grc_range.png`.

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`, listed in `runs/runs.rst`.

## Status

Release 2.0 keeps release 1.1's function, ports and pins and recovers power and area. It is signed off on run R38 (`runs/r38_release_build.rst`), one `make signoff` from an empty build folder at commit 05d12b7: SIGNOFF PASS at both levels under `--record` (partition 30 checks, top 30 checks, DRC with the kit's extra rules and LVS among them) and under `--release` (partition 31 checks, top 31 checks). Every project check passed in the same command: flat clock figures at both corners, lane report, model self-test, four-state run, scan shift through every chain of both levels, both floorplan checks and the checkout check. Both of release 2.0's goals are met. Every routed round of both levels now routes only the nets that it changes (at the top 3.3%, 0.5%, 0.3% and 0.1% of the nets in R38's four rounds), and every OpenROAD step starts with a fixed environment. R38's partition, and its top up to the rounds, equal those of R35 and R32, each built from an empty folder; R37, a build from an empty folder whose rounds also cleared the nets of the cells within 3 um of each change, passed sign-off too.

What changed and why:

- Where the power and area of release 1.1 go was measured first (run R22, `scripts/power_breakdown.py`): the clock trees took 76.9 of the block's 150.8 mW because the tree builder had chosen `sg13g2_buf_16` for every level, and the top's own area held a tie cell for each of its 6,435 flops and 2,497 hold delay cells.
- The flow builds the trees from smaller buffers (the top's from `sg13g2_buf_8` alone), shares tie cells (up to 8 loads in 100 um squares), repairs hold after the tree, keeps each clock gate's flops together in the scan chains, delays a gated tree that arrives early as a whole where the paths that it launches have room, adds no dummy loads at the top, runs OpenROAD without address randomization and with a fixed environment, routes only the nets that a routed round changes, and names no cell in any script or list (specification, Top clock tree and Power and area).
- One RTL change: the weights' reciprocal divider is folded into eight two-step stages (specification, Top pipeline), which takes 303 flops out and is proved to leave the weights unchanged in every cycle (`make formal-weights-fold`). An independent review of it is in the design review (DR33 to DR41).
- The change to `OUT_COUNT` that release 1.1 made as an ECO is part of `rtl/grc_regs.sv`, and release 1.1's testbench is the project's testbench. Release 1.1's ECO patches, stage and configuration have left the main branch; their records stay in `runs/`.

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and parasitics extracted by sign-off; fast is 1.32 V, -40 C. Release 2.0's figures are R38's (commit 05d12b7, one `make signoff` from an empty folder; its partition equals R35's, R32's, R29's and R27's; `runs/r38_release_build.rst`); release 1.1's are R20's, which R21 rebuilt equal in content from an empty folder.

| figure | limit or goal | release 2.0 (R38) | release 1.1 (R20; R21 equal) |
|---|---|---|---|
| setup slack, partition, slow | >= 0 | +0.454 ns | +0.571 ns |
| hold slack, partition, all corners and modes | >= 0 | +0.057 ns | +0.050 ns |
| setup slack, top, slow | >= 0 | +0.156 ns | +0.036 ns |
| hold slack, top, all corners and modes | >= 0 | +0.053 ns (fast) | +0.011 ns (fast) |
| electrical, both levels | Liberty limits, fanout 8 | 0 slew, capacitance and fanout items | 0 items |
| clock edge at the sinks, top, typical | 150 ps | 116.3 ps | 102.3 ps |
| `core_clk` insertion, pin to every flop and SRAM, flat | 4.6 ns | 2.646 ns slow, 1.122 ns fast | 2.467 ns slow |
| core skew across both levels, flat | 0.7 ns | 0.696 ns slow, 0.334 ns fast | 0.577 ns slow, 0.315 ns fast |
| lane clock insertion to the capture flops | 1.0 ns | 0.607 ns slow, 0.264 ns fast, every lane (`runs/lane_timing.rst`) | 0.707 ns slow, every lane |
| lane capture against the 1.6 ns window, every instance | setup and hold > 0 | setup +0.966 ns, hold +1.373 ns at slow; +1.079 / +1.463 ns at fast (`runs/lane_timing.rst`) | setup +1.078 ns, hold +1.280 ns at slow; +1.125 / +1.419 ns at fast |
| static IR drop, each level | 1.5% | partition 0.103%, top 0.087% | partition 0.110%, top 0.108% |
| DRC and LVS | no marker | 0 markers with the kit's extra rules, LVS pass, both levels | 0 markers with the kit's extra rules, LVS pass, both levels |
| throughput | 2 core cycles per output, at most 2.001 | 2.0000 (bench `workload`) | 2.0000 |
| block power, workload, typical | goal 135 mW | 110.99 mW | 150.8 mW |
| partition power | goal 20 mW | 17.996 mW | 26.207 mW |
| top's own power | - | 39.00 mW | 45.96 mW |
| power by group, block (clock network, registers, combinational, SRAM) | - | 36.77, 56.59, 16.18, 1.45 mW | 76.86, 56.88, 15.59, 1.45 mW (R22) |
| partition cell area | goal 400,000 um2 | 392,605 um2 | 433,008 um2 |
| top's own cell area | goal 660,000 um2 | 653,578 um2 | 774,460 um2 |
| flops, partition / top | - | 2,255 / 6,132 | 2,255 / 6,435 |
| hold delay cells, top | - | 799 | 2,497 |
| logic cells, partition / top, synthesized | 34,000 / 28,000 | 24,748 / 25,958 | 24,748 / 25,678 (patched copy) |
| coverage, lines and branches | 90% | 98.6% / 98.0% | 98.6% / 98.0% |
| mutants, all / control | 85% / 70% | 96.7% / 95.0% (top) | 96.7% / 95.0% |
| run time, `make signoff` | - | 4 h 7 min 11 s (R38, from an empty folder, beside R37; R35 3 h 19 min 0 s beside R34) | 3 h 47 min 13 s (R21, from an empty folder) |

Release 2.0's goals, set before its runs in each level's configuration: block power at most 135 mW and the top's own cell area at most 660,000 um2, the partition's power at most 20 mW and its cell area at most 400,000 um2.

Outline and floorplan targets are unchanged from release 1.0: 2.50:1 (4,090.56 x 1,636.74 um), channels of 43.2 um, start utilization of a partition 52.9%.

## Open items

Release 2.0:

- The top repeats only where two builds run at the pinned thread count from checkouts whose paths have one length: the environment that OpenROAD keeps still holds the work folder's paths and the thread count, and the tree stage in a trial folder at 12 threads gave another tree (T33j, `runs/r32_release_build.rst`). R32, R35, R37 and R38, each from an empty folder in checkouts of one path length at 12 threads, are equal at both levels up to the top's finish. The partition repeats except the bytes of its global route database, which neither its DEF nor the router uses.
- The core skew across both levels is 0.696 ns at slow against the limit of 0.7 ns, and the port skew 0.413 ns (R38; R35 0.648 and 0.381 ns, R37 0.685 and 0.400 ns). In R38 the late end is four flops of `g_error[2].u_error_unit` at 2.644 to 2.646 ns, 0.03 ns after the next sinks, and the early end the blend's `data_line[1]` flops at 1.951 ns (R35: 1.972 ns); R38's rounds route fewer nets again than R35's, and what makes those four flops late was not traced. The `sg13g2_buf_8` tree costs skew for its 8,736 um2 and 2.6 mW. The worst clock edge at typical is 116.3 ps against 150 ps.
- The rounds' retries after `DRT-1231` (clearing within 10 and then 50 um) have never run on a real stop: no round of R37, R38 or trials T35 to T37 stopped there. A detailed route of a few nets still takes 2.3 to 8.5 minutes (pin access, and the router's one-thread "guides tiles" pass); R38's rounds took 42.9 minutes, against 45.5 in R35.
- The router also moves some wires of nets that a round did not clear (in R38's final round 3 nets were cleared and 35 changed), so "routes only the nets that it changes" holds for what the round clears, not for every wire that detailed routing touches.
- The final round's repairs of new nets are judged without their wire. In R35 and R37 the third round's route left the weights' clip factor 0.397 and 0.439 ns short, which the final round closed; R38's third round left no path short.
- The partition's setup margin is +0.454 ns against release 1.1's +0.571 ns: the SRAM read path, whose capture flops' local skew grew with the smaller clock cells.
- The flat clock figures of R38's make read netlists with the antenna diodes: flat setup +0.156 ns, as in sign-off. The larger gaps between flat and sign-off setup in R27 (+0.031 against -0.285 ns) and R30 were not run again with such netlists, and cannot be: their build folders are gone.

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

## Release

Release 2.0 is run R38: one `make signoff` from an empty build folder at commit 05d12b7 (4 h 7 min 11 s, beside R37; `runs/r38_release_build.rst`). Both levels gave SIGNOFF PASS under `--record` in that command (partition 30 checks, top 30, DRC with the kit's extra rules in 7,934 s at the top) and under `--release` on R38's folder, each in its own output folder (partition 31 checks, 1,129 s; top 31 checks, 1,072 s; at this size the release runs leave out the kit's extra DRC rules, which the recorded runs ran). The hand-off was built by `make handoff` on R38's folder at commit 8e2e4ca (20 views and a manifest; no local changes; verdicts grc_range PASS and pecten_grc PASS; no stage reran). The integration notes (sections Release 2.0 and Views) list each view with the run and commit that built it. The pin order files written from R38's final databases equal release 1.1's byte for byte. Run R37 (commit aa6d48c, from an empty folder, rounds clearing within 3 um of each change) also passed sign-off at both levels under `--record` and every project check. Run R35 (commit ff602fb, `runs/r35_release_build.rst`), whose rounds cleared within 10 um of each change, signed off release 2.0 before and is superseded by R38, as is R32 (commit d9f8eb0, `runs/r32_release_build.rst`), whose rounds routed every net again; their hand-offs were built at 5290a9f and 6b488f9. Run R30 (`runs/r29_release_build.rst`) is superseded by R32.

Release 1.1 is commit 62b77d8's ECO stage on the databases of R19 (release 1.0's sources at d90a3e9), run R20, with the records of later commits. The hand-off was built by `make handoff` from R20's top and R19's partition at commit 074776d (20 views and a manifest; the manifest lists `runs/signoff.csv`, which held R20's new recorded rows, as the one local change, and the sign-off verdicts grc_range PASS and pecten_grc PASS). The integration notes (section Release 1.1 and Views) describe the change and list each view with the run and commit that built it. R21 then built release 1.1 from an empty folder by one `make signoff` at commit 8a254c4 and signed it off (SIGNOFF PASS at both levels under `--record`, every project check passed, 3 h 47 min 13 s, `runs/r21_release.rst`); its databases equal R20's in content. `signoff run --release` on R21's folder gave SIGNOFF PASS for the partition (31 checks) and for the ECO's configuration (32 checks, 586 s).

Release 1.0 is commit 255c84a's sources, rebuilt as R19 (commit d90a3e9, 3 h 55 min 43 s, `runs/r19_rebuild.rst`).

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` of `signoff run signoff/NAME.toml` counts as signed off. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the model's self-test, the four-state run, `signoff run --only lock,design,bench,coverage,mutants` on the partition and on the top, the equivalence proof of the hand-made mutant of the clear (`make mutant-equivalence-clear`), the proof of `OUT_COUNT` (`make formal-out-count`), the partition's flow through global placement and repair with the floorplan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed partition and on a netlist of the top with the partitions as black boxes. A clean run of `.ci/run` took 1,267 s (21 min 7 s) at 3 threads with an empty HOME, at commit 4c3bbcd, while run R21 shared the machine; at 62b77d8 it took 1,464 s, at 2444ac7, alone, 1,240 s, at e53b559, while R30's sign-off shared the machine, 1,692 s, and at d9f8eb0, while R32 shared it, 1,684 s, at 6f6a5ec, while R34 and R35 shared it, 1,397 s, at b9795f1, beside trial T36, 1,398 s, at 05d12b7, while R37 and R38 shared it, 1,773 s, and at dee2d9c, with no build beside it, 1,893 s.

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
