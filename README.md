# PECTEN-GRC

PECTEN-GRC is the four-range diversity combiner of a radio-telescope digitizer, built in IHP SG13G2 at 120 MHz. Four 14-bit converters sample the same IF at 60 MS/s with gains 12 dB apart. Each range partition (`grc_range`, placed four times) captures its lane, holds 2,048 samples of lookahead in two 512x32 two-port SRAMs, estimates clipping and SNR over that window, and equalizes the range to a reference range with a sign-error LMS FIR. The top (`pecten_grc`) weights the four equalized streams by clip count and SNR, normalizes the weights and blends the streams into one 24-bit sample every two core cycles. Configuration travels on the chip's register ring.

![Routed pecten_grc](runs/layout.png)

The picture is the final top of run R15 (commit b529f60, third ECO round) drawn from its GDS with the partitions and SRAMs merged in (`scripts/merge_gds.py`, `scripts/layout_png.py`): the four partitions in a row on the south edge with their two SRAMs each (blue) and their placed cells, plain channels of 43.2 um between them, and the shared logic in the strip along the north edge. R15's top GDS holds the partition from before its clock tap (see Status), so the partitions are drawn as that GDS holds them. The partition alone, with its tap, is in `runs/layout_grc_range.png` (R15).

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`.

## Status

The block is not signed off. Run R15 is one `make signoff` from an empty build folder at commit b529f60 (`runs/r15_release.rst`).

- The partition `grc_range` passes every check of `signoff run signoff/grc_range.toml` on its final database (R15, SIGNOFF PASS with `--record`, setup +0.571 ns, hold +0.050 ns), and its release run passes on the same database (`--release`, SIGNOFF PASS, 31 checks, the record check included). Its own core skew is 0.201 ns at slow against its 0.25 ns share, since a clock tap now feeds the SRAM pin channel from its mouth (runs R14 and R15).
- The top `pecten_grc` of R15 fails four sign-off checks on its final database: lvs, because its GDS merged the partition's layout from before the clock tap (a path in the top's backend, fixed in commit 85d0889, not rebuilt), and slack (setup -0.408 ns on 2 endpoints of the ring read mux), electrical (2 slew items on one net of that mux, 1 fanout item of 19 loads on a repair buffer) and clocks (a 248 ps clock edge at typical on 4 flops of error unit 2, against 150 ps). All three came from the third round of the routed ECO, whose reroute lengthened weak nets that the second round's extraction had read within the margins (R15 read setup +0.117 ns and hold +0.027 ns after two rounds). A fourth round on R15's database with two more fixes (slow clock edges get a leaf buffer of their own, drivers with edges over 1.5 ns get a buffer) cleared the slew and clock items but left setup at -0.126 ns and hold at -0.011 ns (run R16, no sign-off run). The setup path's cause is in the RTL: the ring read answer ORs the four partitions' read data across the 4 mm strip into one register, against the specification's Placement rule; registering each partition's read data beside it is the next step.
- The project's own scripts pass on R15's databases except the flat setup slack: the core skew across both levels is 0.668 ns at slow against 0.7 ns (0.278 ns at fast), and every lane's insertion and spread pass. R15's top sign-off was still in its DRC decks when this session ended, so its DRC, its final verdict and the steps of `make signoff` after it (lane report, scan shift simulations, four-state run, floorplan checks) were not recorded in R15; R12's pass of those checks is on an earlier layout.

Open items stand in `signoff/pending` with their figures. Release 1.0 is not made, since the top does not pass its release bars; see Release below.

Both levels are built on the 2.5:1 outline (die 4,090.56 x 1,636.74 um, 2.50:1, 6.70 mm2), and every stage of the flow sees the parasitics that sign-off extracts, so the flow's routed timing equals sign-off's (run R10). RTL freeze is declared in the specification (section RTL freeze). Commits 0cf040e and 2c30a75 changed the RTL after the freeze, for two review cases and for copy registers of the configuration fields at their readers, with the reasons in their messages.

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and parasitics extracted by sign-off; fast is 1.32 V, -40 C. A figure names the run in `runs/` and the commit that its database was built from (R15: both levels b529f60; R12: partition 8bd4df8, top f276a6d).

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` period, partition | 8.333 ns, setup slack >= 0 | +0.571 ns slow | R15 |
| hold, partition, all corners and modes | >= 0 | +0.050 ns | R15 |
| `core_clk` period, top | 8.333 ns, setup slack >= 0 | -0.408 ns slow (2 endpoints); flat across both levels -0.408 ns | R15 |
| hold, top | >= 0 | flat +0.100 ns slow, +0.053 ns fast | R15 |
| electrical, top | Liberty limits, fanout 8 | 2 slew items (2.643 ns against 2.507 on one net), 1 fanout item (19 loads); no capacitance miss | R15 |
| clock edge at the sinks, top | 150 ps at typical | 248 ps at 4 flops of error unit 2 | R15 |
| throughput | 2 core cycles per output, at most 2.001 | 2.0000 | bench `workload`, 4626bde |
| `core_clk` insertion, pin to every flop and SRAM | 4.6 ns | 2.578 ns slow, flat | R15 |
| core skew across both levels | 0.7 ns | 0.668 ns slow, 0.278 ns fast, flat (partition alone 0.201 ns slow against its 0.25 ns share) | R15 |
| lane clock insertion to the capture flops | 1.0 ns | 0.672 ns slow, every lane, from the top pin | R15 |
| lane arrival spread, 15 bits | 0.4 ns | 0.096 ns slow, every lane | R15 |
| lane capture against the 1.6 ns window, every instance | setup and hold > 0 | every lane passes at both corners (`runs/lane_timing.rst`) | R12 |
| start utilization of a partition | 53% | 52.9% | R15 |
| outline | about 2.5:1 | 2.50:1 (4,090.56 x 1,636.74 um) | R12 |
| channels between partitions | at most 50 um | 43.2 um | R12 |
| static IR drop, each level | 1.5% | partition 0.110% (R15); top 0.09% VDD and 0.12% VSS (R12; R15's ir check passes, its figure not yet written), at the chip's TopMetal2 rows | R15, R12 |
| DRC and LVS | no marker | partition 0 markers and LVS pass (R15); top: LVS fails gds/macros on the stale partition GDS and DRC did not finish (R15), 0 markers and LVS pass on the R12 layout | R15, R12 |
| size, partition / top own logic | 34,000 / 28,000 cells | 24,748 / 26,785 logic cells | R12 |
| coverage, lines and branches | 90% | whole design 98.6% / 98.0% | R12 |
| mutants, all / control | 85% / 70% | whole design 29 of 30 / 18 of 20, the survivors proven equivalent (`make mutant-equivalence`) | R12 |
| power, workload at typical | (figure only) | partition 26.2 mW | R12 |

## Open items

- Top setup, electrical, clock edge and the merged GDS (run R15): see Status. Each is listed in `signoff/pending` with its figure and cause.
- The third ECO round moves sinks and buffers on the second round's extraction and then reroutes every net, so a net that was within its margin can leave it. The rounds do not converge by themselves; R15 shows it on the ring read mux.
- Both levels are larger than the estimates (24,748 and 26,785 logic cells against 17,000 and 14,000), within the size limits.

## Release

Release 1.0 is not made. `signoff run --release` passes on the partition's final database of R15 (SIGNOFF PASS, 31 checks). The top's release run was not made, since its sign-off fails. The hand-off views are built by `make handoff` from the final databases (see the integration notes, section Views); a hand-off built from R15 is not signed off and says so in its manifest.

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` of `signoff run signoff/NAME.toml` counts as signed off. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the model's self-test, the four-state run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement and repair with the floorplan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed partition and on a netlist of the top with the partitions as black boxes. A clean run of `.ci/run` took about 25 minutes at 3 threads.

Other targets:

| target | what it does |
|---|---|
| `make flow` | both levels from RTL through placement and the placed timing report |
| `make signoff` | every level to GDS with its ECOs, timing, clock figures, `signoff run` at both levels and the project's checks, the scan shift simulation included |
| `make grc_range-scan-shift`, `make pecten_grc-scan-shift` | the scan shift simulation through every chain of a level's final netlist |
| `make handoff` | builds and collects GDS, LEF, Liberty, netlists, SPEF and SDC of both levels under `build/handoff/` |
| `make grc_range-views` | the partition's LEF and Liberty views for the top, one corner a session |
| `make pin-order` | the pin order of both levels for the converter and channelizer owners |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make model` | regenerates the test cases from the reference model |

Every stage keeps a hash of its inputs' content under `build/`, so a fresh checkout reruns only the stages whose inputs changed. `build/` may be a link to a cache folder.
