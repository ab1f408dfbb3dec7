# PECTEN-GRC

PECTEN-GRC is the four-range diversity combiner of a radio-telescope digitizer, built in IHP SG13G2 at 120 MHz. Four 14-bit converters sample the same IF at 60 MS/s with gains 12 dB apart. Each range partition (`grc_range`, placed four times) captures its lane, holds 2,048 samples of lookahead in two 512x32 two-port SRAMs, estimates clipping and SNR over that window, and equalizes the range to a reference range with a sign-error LMS FIR. The top (`pecten_grc`) weights the four equalized streams by clip count and SNR, normalizes the weights and blends the streams into one 24-bit sample every two core cycles. Configuration travels on the chip's register ring.

![Routed pecten_grc](runs/layout.png)

The picture is the final top of run R12 drawn from its merged GDS (`scripts/layout_png.py`): the four partitions in a row on the south edge with their two SRAMs each (blue) and their placed cells, plain channels of 43.2 um between them, and the shared logic in the strip along the north edge. The partition alone is in `runs/layout_grc_range.png`.

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`.

## Status

The block is not signed off. The partition `grc_range` passes every check of `signoff run signoff/grc_range.toml` on its final database (run R12, SIGNOFF PASS with `--record`, setup +0.588 ns, hold +0.031 ns). The top `pecten_grc` misses two of them on its final database (run R12): setup by 0.035 ns at the slow corner on 2 endpoints of the blend, and the capacitance limit on one net by 9.6 fF. Its other checks pass, DRC, LVS, equivalence, gate-level simulation, IR drop and mutants included (28 passed), and its figures are recorded in `runs/signoff.csv`. The project's own scripts pass on the final databases, except the core skew: 0.725 ns at slow across both levels against 0.7 ns, with the partition's own 0.308 ns against its 0.25 ns share. Open items stand in `signoff/pending` with their figures.

Both levels are built on the 2.5:1 outline (die 4,090.56 x 1,636.74 um, 2.50:1, 6.70 mm2), and every stage of the flow sees the parasitics that sign-off extracts, so the flow's routed timing equals sign-off's (run R10). RTL freeze is declared in the specification (section RTL freeze). Commits 0cf040e and 2c30a75 changed the RTL after the freeze, for two review cases and for copy registers of the configuration fields at their readers, with the reasons in their messages.

`signoff run signoff/grc_range.toml --release` passes on the partition's final database (SIGNOFF PASS, 31 checks, the record check included, run R12 at commit 34e9623). The top's release run waits for its misses.

`make signoff` has not yet been run as one command from an empty build folder at the final commit. Run R12 started it at 8bd4df8, which signed off the partition, and finished the top from a second checkout after two flow fixes (`runs/r12_signoff.rst`).

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and parasitics extracted by sign-off; fast is 1.32 V, -40 C. A figure names the run in `runs/` and the commit that its database was built from (R12: partition 8bd4df8, top f276a6d).

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` period, partition | 8.333 ns, setup slack >= 0 | +0.588 ns slow | R12 |
| hold, partition, all corners and modes | >= 0 | +0.031 ns fast | R12 |
| `core_clk` period, top | 8.333 ns, setup slack >= 0 | -0.035 ns slow (2 endpoints); flat across both levels -0.035 ns | R12 |
| hold, top | >= 0 | +0.049 ns fast; flat +0.112 ns slow, +0.031 ns fast | R12 |
| electrical, top | Liberty limits, fanout 8 | 1 capacitance miss (309.6 fF against 300), no slew or fanout miss | R12 |
| throughput | 2 core cycles per output, at most 2.001 | 2.0000 | bench `workload`, 4626bde |
| `core_clk` insertion, pin to every flop and SRAM | 4.6 ns | 2.718 ns slow, flat | R12 |
| core skew across both levels | 0.7 ns | 0.725 ns slow, 0.379 ns fast, flat (partition alone 0.308 ns slow against its 0.25 ns share) | R12 |
| lane clock insertion to the capture flops | 1.0 ns | 0.672 ns slow, every lane, from the top pin | R12 |
| lane arrival spread, 15 bits | 0.4 ns | 0.096 ns slow, every lane | R12 |
| lane capture against the 1.6 ns window, every instance | setup and hold > 0 | every lane passes at both corners (`runs/lane_timing.rst`) | R12 |
| start utilization of a partition | 53% | 52.9% | R12 |
| outline | about 2.5:1 | 2.50:1 (4,090.56 x 1,636.74 um) | R12 |
| channels between partitions | at most 50 um | 43.2 um | R12 |
| static IR drop, each level | 1.5% | partition 0.128%, top 0.09% VDD and 0.12% VSS, at the chip's TopMetal2 rows | R12 |
| DRC and LVS | no marker | partition 0 markers and LVS pass; top 0 markers and LVS pass | R12 |
| size, partition / top own logic | 34,000 / 28,000 cells | 24,748 / 26,785 logic cells | R12 |
| coverage, lines and branches | 90% | whole design 98.6% / 98.0% | R12 |
| mutants, all / control | 85% / 70% | whole design 29 of 30 / 18 of 20, the survivors proven equivalent (`make mutant-equivalence`) | R12 |
| power, workload at typical | (figure only) | partition 26.2 mW | R12 |

## Open items

- Top setup: 2 endpoints of the blend's partial products miss by up to 0.035 ns at the slow corner. The second round of the routed ECO could not see the wire of the 7 buffers that it added. A third round on its extraction is the next step.
- Top capacitance: one flop of the blend's delay line drives 309.6 fF against 300.
- Core skew: 0.725 ns across both levels against 0.7 ns. The partition's own 0.308 ns misses its 0.25 ns share because the routed clock feed into the SRAM pin channel runs round the upper macro.
- Both levels are larger than the estimates (24,748 and 26,785 logic cells against 17,000 and 14,000), within the size limits.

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
