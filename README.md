# PECTEN-GRC

PECTEN-GRC is the four-range diversity combiner of a radio-telescope digitizer, built in IHP SG13G2 at 120 MHz. Four 14-bit converters sample the same IF at 60 MS/s with gains 12 dB apart. Each range partition (`grc_range`, placed four times) captures its lane, holds 2,048 samples of lookahead in two 512x32 two-port SRAMs, estimates clipping and SNR over that window, and equalizes the range to a reference range with a sign-error LMS FIR. The top (`pecten_grc`) weights the four equalized streams by clip count and SNR, normalizes the weights and blends the streams into one 24-bit sample every two core cycles. Configuration travels on the chip's register ring.

![Routed pecten_grc](runs/layout.png)

The picture is the final top of run R18 (commit 255c84a, after the clock ECO) drawn from its hand-off GDS with the partitions and SRAMs merged in (`scripts/merge_gds.py`, `scripts/layout_png.py`): the four partitions in a row on the south edge with their two SRAMs each (blue) and their placed cells, plain channels of 43.2 um between them, and the shared logic in the strip along the north edge. The partition alone is in `runs/layout_grc_range.png` (R18).

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`.

## Status

Release 1.0 is built from commit 255c84a (run R18, `runs/r18_signoff.rst`). Both levels pass `signoff run --record` (SIGNOFF PASS, 30 checks each; the partition in R17 and R18 on the same database) and `signoff run --release` (SIGNOFF PASS, 31 checks each) on their final databases, the top after its clock ECO `eco4`.

- The top's first recorded run of R18 failed for two faults of the run, not of the design: its lvs and levels checks ran before the partition's sign-off had written its report, and the out-of-memory killer ended three of its KLayout DRC decks while three sign-off runs shared the machine. A second recorded run of the top alone on the same database passed (`signoff run signoff/pecten_grc.toml --record`, SIGNOFF PASS, 30 checks, DRC with the kit's extra rules 0 markers), and `runs/signoff.csv` holds its figures. `make signoff` now runs the top's sign-off after the partition's (commit af39b97).
- One `make signoff` from an empty build folder, run R17 (commit 2444ac7, 12 threads, 3 h 52 min 28 s), built both levels and passed every step but two: the top's sign-off failed its clock edge at typical (163 ps on five flops against 150 ps) and the project's flat clock figures failed the core skew across both levels (0.762 ns against 0.7 ns). Run R18 is that folder carried on by `make signoff` at commit 255c84a, which rebuilt only the top's clock ECO and what follows it; the clock figures then pass (0.618 ns).
- Commit 2444ac7 changed the RTL after the freeze: each partition's configuration answer is registered where it arrives in `grc_regs`, the cause of R15's setup miss of 0.408 ns. A partition's answer is seen one core cycle later and the bus time-out is 11 cycles.

Both levels are built on the 2.5:1 outline (die 4,090.56 x 1,636.74 um, 2.50:1, 6.70 mm2), and every stage of the flow sees the parasitics that sign-off extracts, so the flow's routed timing equals sign-off's (R18: setup +0.111 ns and hold +0.045 ns in both). RTL freeze is declared in the specification (section RTL freeze); commits 0cf040e, 2c30a75 and 2444ac7 changed the RTL after it, with the reasons in their messages.

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and parasitics extracted by sign-off; fast is 1.32 V, -40 C. A figure names the run in `runs/` and the commit that its database was built from. R18 is commit 255c84a; its partition database is R17's (commit 2444ac7), whose partition inputs are the same as 255c84a's, so R18 did not rebuild it.

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` period, partition | 8.333 ns, setup slack >= 0 | +0.571 ns slow | R18 |
| hold, partition, all corners and modes | >= 0 | +0.050 ns | R18 |
| `core_clk` period, top | 8.333 ns, setup slack >= 0 | +0.111 ns slow | R18 |
| hold, top, all corners and modes | >= 0 | +0.045 ns (fast) | R18 |
| electrical, both levels | Liberty limits, fanout 8 | 0 slew, capacitance and fanout items | R18 |
| clock edge at the sinks | 150 ps at typical | top 91.7 ps, partition 38.3 ps | R18 |
| throughput | 2 core cycles per output, at most 2.001 | 2.0000 | R18 (bench `workload`) |
| `core_clk` insertion, pin to every flop and SRAM | 4.6 ns | 2.471 ns slow, flat | R18 |
| core skew across both levels | 0.7 ns | 0.618 ns slow, 0.296 ns fast, flat (partition alone 0.201 ns slow against its 0.25 ns share) | R18 |
| lane clock insertion to the capture flops | 1.0 ns | 0.707 ns slow, every lane (lane report) | R18 |
| lane arrival spread, 15 bits | 0.4 ns | 0.100 ns slow, every lane | R18 |
| lane capture against the 1.6 ns window, every instance | setup and hold > 0 | setup +1.078 ns, hold +1.280 ns at slow; +1.125 / +1.419 ns at fast (`runs/lane_timing.rst`) | R18 |
| start utilization of a partition | 53% | 52.9% | R17 |
| outline | about 2.5:1 | 2.50:1 (4,090.56 x 1,636.74 um) | R17 |
| channels between partitions | at most 50 um | 43.2 um | R17 |
| static IR drop, each level | 1.5% | partition 0.110%, top 0.108% (VSS) and 0.098% (VDD), at the chip's TopMetal2 rows | R18 |
| DRC and LVS | no marker | partition 0 markers, LVS pass (R18, record and release); top 0 markers with the kit's extra rules and LVS pass (R18, second recorded run; the release run, which leaves the extra rules out at this size, also 0 markers) | R18 |
| size, partition / top own logic | 34,000 / 28,000 cells | 24,748 / 26,573 logic cells | R18 |
| coverage, lines and branches | 90% | partition 99.7% / 99.3%, whole design 98.6% / 98.0% | R18 |
| mutants, all / control | 85% / 70% | 96.7% / 95.0% at the top, 96.7% / 100% in the partition; survivors 26 and 102 proven equivalent (`make mutant-equivalence`) | R18 |
| power, workload at typical | (figure only) | block 150.8 mW, partition 26.2 mW | R18 |

## Open items

- `make signoff` started both levels' sign-off side by side, so the top's started before the partition's report existed in R18. The top's target now waits for the partition's (commit af39b97); no full run has used that order yet.
- The one `make signoff` from an empty build folder (R17, commit 2444ac7) failed two clock items that the clock ECO of 255c84a fixes; no run from an empty folder has been made at 255c84a or later, so the clock ECO has been built only on R17's folder (R18).
- The routed ECO rounds (`flow/pecten_grc/eco.tcl`) hang clock sinks with a slow edge only above 0.25 ns at slow, which misses sinks of 0.2 ns that exceed 150 ps at typical (R17); the clock ECO applies 0.15 ns. The rounds' threshold was left, since changing it rebuilds every top round.
- Every routed ECO round reroutes every net, so a round can move weak long nets by tenths of a nanosecond after its repair has judged them; R17's rounds converged (+0.012 then +0.101 ns), R15's did not. The clock ECO routes only the nets that it changes.
- Both levels are larger than the estimates (24,748 and 26,573 logic cells against 17,000 and 14,000), within the size limits.

## Release

Release 1.0 is commit 255c84a, the databases of run R18. Signed off: both levels pass `signoff run --record` (`grc_range`: 30 checks; `pecten_grc`: 30 checks, its second recorded run) and `signoff run --release` (31 checks each; the top's release run compared its record against R17's recorded figures of the same top before the clock ECO, 16 of 16 within 2%, and R18's recorded figures equal the release run's). The hand-off was built by `make handoff`'s script from R18's databases and recorded runs (20 views and a manifest; the manifest lists the two run records that differed from 255c84a in the working tree, `runs/lane_timing.rst` and `runs/signoff.csv`). Open: no `make signoff` from an empty folder at 255c84a (see Open items). The hand-off views are built by `make handoff` from the final databases and the recorded sign-off reports (integration notes, section Views).

## Tools

The project needs the installed tools of the IHP SG13G2 flow: Yosys (with read_slang), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` of `signoff run signoff/NAME.toml` counts as signed off. The kit is read from `$PDK_ROOT/ihp-sg13g2`.

## Test command

```
make ci
```

`make ci` is what `.ci/run` calls. It runs the model's self-test, the four-state run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement and repair with the floorplan check (`scripts/check_floorplan.py`), and `signoff run --early` on the placed partition and on a netlist of the top with the partitions as black boxes. A clean run of `.ci/run` took 1,240 s (20 min 40 s) at 3 threads with an empty HOME, at commit 2444ac7.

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
