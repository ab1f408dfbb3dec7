# PECTEN-GRC

PECTEN-GRC is the four-range diversity combiner of a radio-telescope digitizer, built in IHP SG13G2 at 120 MHz. Four 14-bit converters sample the same IF at 60 MS/s with gains 12 dB apart. Each range partition (`grc_range`, placed four times) captures its lane, holds 2,048 samples of lookahead in two 512x32 two-port SRAMs, estimates clipping and SNR over that window, and equalizes the range to a reference range with a sign-error LMS FIR. The top (`pecten_grc`) weights the four equalized streams by clip count and SNR, normalizes the weights and blends the streams into one 24-bit sample every two core cycles. Configuration travels on the chip's register ring.

![Routed pecten_grc](runs/layout.png)

The picture is the routed top of run R7: the four partitions in a row on the south edge, the shared logic in the strip along the north edge, and plain channels of 40 um between the partitions. The routed partition alone is in `runs/layout_grc_range.png`.

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers (`doc/interface.rst`) and the design review (`doc/design_review.rst`). Run records are in `runs/`.

## Status

The partition `grc_range` is routed to GDS and passes every check of `signoff run signoff/grc_range.toml` (run R6); its figures are recorded in `runs/signoff.csv`. The top `pecten_grc` is not signed off: it is routed to GDS (run R7) with zero router violations, but it misses setup by 1.49 ns and hold by 0.87 ns at the slow corner because its gated clock trees spread the top's registers over 1.75 ns, and DRC, LVS and the function and logic checks have not been run on its layout. The block as a whole is therefore not signed off. Open items stand in `signoff/pending` with their figures, and `runs/` keeps a record of each run that decided something.

RTL freeze is declared in the specification (section RTL freeze) as of commit 62f960a. A later RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and parasitics extracted by sign-off; fast is 1.32 V, -40 C. A figure names the run in `runs/` and the commit it was made from.

| target | limit | measured | run, commit |
|---|---|---|---|
| `core_clk` period, partition | 8.333 ns, setup slack >= 0 | +0.211 ns slow, +1.076 ns fast | R6, 62f960a |
| hold, partition, all corners and modes | >= 0 | +0.018 ns (fast) | R6, 62f960a |
| `core_clk` period, top | 8.333 ns, setup slack >= 0 | -1.489 ns slow, +1.136 ns fast | R7, 0ea50c1 |
| hold, top | >= 0 | -0.869 ns slow, -0.368 ns fast | R7, 0ea50c1 |
| throughput | 2 core cycles per output, at most 2.001 | 2.0000 | bench `workload`, df661c0 |
| `core_clk` insertion, pin to every flop and SRAM | 4.6 ns | partition 1.675 ns slow (its share 2.2 ns); 3.394 ns slow from the top pin, flat | R6; R7, 0ea50c1 |
| core skew across both levels | 0.7 ns | partition alone 0.312 ns slow (its share 0.25 ns); across both levels 1.759 ns slow (missed) | R6; R7, 0ea50c1 |
| lane clock insertion to the capture flops | 1.0 ns | partition part 0.691 ns slow; from the top pin 0.660 ns slow, every lane | R6; R7, 0ea50c1 |
| lane arrival spread, 15 bits | 0.4 ns | 0.055 ns slow | R6 |
| SRAM clock pin to its capture flops | 0.2 ns | 0.059 ns slow | R5 |
| start utilization of a partition | 53% | 52.9% | R2, 9bb5bb6 |
| outline | about 2.5:1 | 2.33:1 (3,931.68 x 1,689.66 um) | R4, 92a29d4 |
| channels between partitions | at most 50 um | 40.08 um | R4 |
| static IR drop, each level | 1.5% | partition 0.107%, top 0.133% | R6; R7 |
| DRC and LVS | no marker | partition 0 markers and LVS pass; top not run | R6; R7 |
| size, partition / top own logic | plan 17,000 / 14,000 cells | 25,033 / 26,146 cells | R6 / R4 |
| coverage, lines and branches | 90% | partition 99.7% / 99.3%, whole design 98.8% / 98.5% | bench, df661c0 |
| mutants, all / control | 85% / 70% | partition 93% / 100%, whole design 87% / 80% | R6; bench, df661c0 |
| power, workload at typical | (figure only) | partition 25.8 mW | R6 |


## Open items

- The top's clock tree: 1.759 ns of `core_clk` skew across both levels against 0.7 ns, which causes the top's setup and hold misses and its port-register skew of 1.017 ns.
- The top has no timing repair after detailed routing, and 107 slew, 42 capacitance and 6 fanout misses remain there.
- DRC, LVS, equivalence, gate-level simulation and the other function and logic checks have not been run on the routed top, and the top's `levels` check has not yet found the partition's passing run on its current GDS.
- The partition's own skew is 0.314 ns against its 0.25 ns share.
- The top's own LEF and Liberty views for hand-off are not written yet.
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
| `make signoff` | every level to GDS, the partition's ECO, timing, clock figures, `signoff run` at both levels and the project's checks |
| `make handoff` | collects GDS, LEF, Liberty, netlists, SPEF and SDC under `build/handoff/`; the top's own LEF and Liberty are not built yet, so it fails there |
| `make grc_range-views` | the partition's LEF and Liberty views for the top, one corner a session |
| `make pin-order` | the pin order of both levels for the converter and channelizer owners |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make model` | regenerates the test cases from the reference model |

Every stage keeps a hash of its inputs' content under `build/`, so a fresh checkout reruns only the stages whose inputs changed. `build/` may be a link to a cache folder.
