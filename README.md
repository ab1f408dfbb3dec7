# PECTEN-GRC

PECTEN-GRC is the four-range diversity combiner of a radio-telescope digitizer, built in IHP SG13G2 at 120 MHz. Four 14-bit converters sample the same IF at 60 MS/s with gains 12 dB apart. Each range partition (`grc_range`, placed four times) captures its lane, holds 2,048 samples of lookahead in two 512x32 two-port SRAMs, estimates clipping and SNR over that window, and equalizes the range to a reference range with a sign-error LMS FIR. The top (`pecten_grc`) weights the four equalized streams by clip count and SNR, normalizes the weights and blends the streams into one 24-bit sample every two core cycles. Configuration travels on the chip's register ring.

![Routed pecten_grc](runs/layout.png)

The picture is the routed top of run R9 after its second ECO: the four partitions (drawn from their abstract) in a row on the south edge, the shared logic in the strip along the north edge, and plain channels of 40 um between the partitions. The routed partition alone is in `runs/layout_grc_range.png`.

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers (`doc/interface.rst`), the design review (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Run records are in `runs/`.

## Status

The partition `grc_range` is routed to GDS and passes every check of `signoff run signoff/grc_range.toml` (run R8, after the review fixes); its figures are recorded in `runs/signoff.csv`. The top `pecten_grc` is routed to GDS with two routed ECOs (run R9) and is not signed off. Its last sign-off run misses setup by 0.513 ns at the slow corner on 20 endpoints of one configuration register's fan-out, hold by 0.002 ns at one scan data pin at the fast corner, and has 2 slew, 3 capacitance and 3 fanout misses. Its DRC, LVS, equivalence, gate-level simulation and IR-drop checks pass. The clock figures that the project's own scripts measure are all within their limits at the top, flat across both levels. The block as a whole is therefore not signed off. Open items stand in `signoff/pending` with their figures, and `runs/` keeps a record of each run that decided something.

RTL freeze is declared in the specification (section RTL freeze) as of commit 62f960a. Commit 0cf040e changed the RTL after the freeze for two cases of a second review of the plan (the holding window after a slip and the new `BLEND_HOLD` register), with the reason in its message.

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and parasitics extracted by sign-off; fast is 1.32 V, -40 C. A figure names the run in `runs/` and the commit it was made from.

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` period, partition | 8.333 ns, setup slack >= 0 | +0.425 ns slow | R8, 42afa60 |
| hold, partition, all corners and modes | >= 0 | +0.034 ns | R8, 42afa60 |
| `core_clk` period, top | 8.333 ns, setup slack >= 0 | -0.513 ns slow (20 endpoints), flat across both levels +0.113 ns | R9, 4e24cc6 |
| hold, top | >= 0 | -0.002 ns fast (1 endpoint), flat across both levels +0.048 ns slow, +0.004 ns fast | R9, 4e24cc6 |
| throughput | 2 core cycles per output, at most 2.001 | 2.0000 | bench `workload`, 8b900a5 |
| `core_clk` insertion, pin to every flop and SRAM | 4.6 ns | 2.525 ns slow from the top pin, flat | R9, 4e24cc6 |
| core skew across both levels | 0.7 ns | 0.656 ns slow, 0.336 ns fast, flat (partition alone 0.308 ns slow against its 0.25 ns share) | R9, 4e24cc6; R8, 42afa60 |
| lane clock insertion to the capture flops | 1.0 ns | 0.659 ns slow, every lane, from the top pin | R9, 4e24cc6 |
| lane arrival spread, 15 bits | 0.4 ns | 0.079 ns slow, every lane | R9, 4e24cc6 |
| lane capture against the 1.6 ns window, every instance | setup and hold > 0 | setup +1.652 ns slow, hold +1.351 ns slow, +1.481 ns fast (worst lane) | R9, 4e24cc6 |
| SRAM clock pin to its capture flops | 0.2 ns | 0.047 ns slow | R8, 42afa60 |
| start utilization of a partition | 53% | 52.9% | R2, 9bb5bb6 |
| outline | about 2.5:1 | 2.33:1 (3,931.68 x 1,689.66 um) | R4, 92a29d4 |
| channels between partitions | at most 50 um | 40.08 um | R4, 92a29d4 |
| static IR drop, each level | 1.5% | partition 0.107%, top 0.12% VDD and 0.15% VSS | R6, 62f960a; R9, 4e24cc6 |
| DRC and LVS | no marker | partition 0 markers and LVS pass; top 0 markers and LVS pass (partitions as black boxes, each passed in its own run) | R8, 42afa60; R9, 4e24cc6 |
| size, partition / top own logic | plan 17,000 / 14,000 cells | 25,033 / 26,146 cells | R6, 62f960a / R4, 92a29d4 |
| coverage, lines and branches | 90% | partition 99.7% / 99.4%, whole design 98.6% / 98.0% | bench, 8b900a5 |
| mutants, all / control | 85% / 70% | partition 29 of 30 / 20 of 20, whole design 29 of 30 / 18 of 20 | bench, 8b900a5 |
| power, workload at typical | (figure only) | partition 25.7 mW | R8, 42afa60 |


## Open items

- Top setup: 20 endpoints from `CONTROL.clip_shift` (`u_regs.control[14]`) to the weights' clip factors miss by up to 0.513 ns at the slow corner after the second ECO, which repaired them against estimates for its new nets.
- Top hold: one scan data pin misses by 0.002 ns at the fast corner.
- Top electrical: 2 slew misses (2.558 ns against 2.507), 3 capacitance misses (up to 320.9 fF against 300) and 3 clock buffers with 9 loads against 8. The second ECO's clock-net split moves half the loads of a buffer to a new one, which leaves the old buffer one load over the limit.
- The partition's own skew is 0.308 ns against its 0.25 ns share; the limit across both levels is met.
- Both levels are larger than planned (25,033 and 26,146 cells against 17,000 and 14,000), with `TAPS` at 12, the accepted value nearest the plan.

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
