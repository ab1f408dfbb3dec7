R27: release 2.0 from an empty folder, with the top's routed rounds run again
==============================================================================

R27 is ``make signoff RUN=R27`` in a clean clone with an empty build folder (``/var/cache/pecten-grc/r27``), 12 threads. It ran in two parts in the same clone and folder:

1. At commit dfc7528, started at 02:07:10 UTC: both levels from synthesis to GDS, the partition's sign-off, and the top's sign-off, which failed on setup. The run was stopped at 03:38:05 by ending its process group, before the top's DRC and the project's checks.
2. At commit 6b70077, which changes only the top's routed rounds (``flow/pecten_grc/eco.tcl``), the specification and records, started at 03:38:09 UTC with the same command after ``git pull``: the stage hashes reran the top's three routed rounds and every step after them, the partition's sign-off ran again on the unchanged partition, then the top's sign-off and the project's checks.

So no single command built R27 from an empty folder to its verdicts; the partition's stages, the top's stages up to its first routed round, and both sign-offs are each from one command.

Part 1 (dfc7528)
----------------

Stage times from the stage markers: the partition was built and its views written by 02:25:47 (18 min 37 s), the top placed by 02:28:40, its tree by 02:30:27, routed and finished by 02:45:11, and its three routed rounds took until about 03:31.

The partition's sign-off (``--record``) gave SIGNOFF PASS, 30 checks, among them DRC with the kit's extra rules, LVS and IR drop. Its figures equal R26's: setup +0.454 ns, hold +0.057 ns, 17.996 mW, 392,605 um2 of cells.

The top's tree stage delayed the error units' three capture trees by six buffers and left the weights' limit tree alone (its launched paths read -0.537 ns before repair), and its repair inserted 468 hold buffers. The routed rounds started at -1.712, -0.050 and -0.040 ns of setup. The top's flat clock figures passed (skew across both levels 0.622 ns at slow and 0.350 ns at fast, latest sink 2.407 ns), and the flat setup check read +0.031 ns. Sign-off's ``slack`` failed with -0.285 ns at slow on the path from ``u_weights.reciprocal[6]`` to ``u_weights.lower_low[26]``, 5 of 12,491 endpoints, -0.874 ns in all. On that path:

- the reciprocal flop (``sg13g2_sdfrbpq_2``) drove 265 fF with a 0.85 ns edge (0.94 ns);
- the second round's repair had taken a buffer out of the reciprocal's fanout tree, which left ``fanout6922`` with 12 loads;
- the third round's fanout repair split that net with a ``sg13g2_buf_1`` (``fanout10355``) which, with its routed wire, cost 0.48 ns. The round's own timing repair could not see that wire, since a new net has no extraction.

At the start of the third round the same endpoint read +0.074 ns.

The flow's own routed timing of the third round's database, read in OpenROAD with the round's slow extraction, gave the same arrival on that path as sign-off (9.653 ns), so the gap to the flat check's +0.031 ns lies in the flat check. It was not traced further.

Part 2 (6b70077)
----------------

The routed rounds now repair setup to a margin of 0.15 ns instead of 0.05 ns, keep every buffer (``-skip_buffer_removal``), and buffer drivers with an edge over 0.8 ns (from 1.0 ns) on paths within the margin. The rounds started at -1.712, +0.011 and -0.225 ns of setup; the last figure is the scan enable's path to ``u_range0`` under its maximum delay, which the third round repaired. The rounds ended at 04:16:34, and the timing, views and clock figures at 04:18:03.

Flat clock figures: skew across both levels 0.608 ns at slow and 0.340 ns at fast, latest sink 2.398 ns at slow and 1.105 ns at fast, flat setup +0.163 ns at slow, flat hold +0.021 ns at fast.

The partition's second sign-off gave SIGNOFF PASS, 30 checks, with the same figures.

Sign-off of part 2
------------------

The top's ``signoff run signoff/pecten_grc.toml -j 12 --record`` gave SIGNOFF OPEN: 29 checks passed, ``goals`` open, ``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable (``record`` writes the figures under ``--record``). DRC with the kit's extra rules took 6,755 s and found 0 markers; LVS compared 209,751 instances, 32,439 nets and 163 ports. The open item is the top's own cell area, 662,999.9 um2 against the goal of 660,000 um2, which ``signoff/pending`` lists. The block's power goal passed.

=====================================  =====================  =====================
figure (sign-off report)               R27 top                release 1.1 (R20)
=====================================  =====================  =====================
setup slack, slow                      +0.163 ns              +0.036 ns
hold slack, fast                       +0.021 ns              +0.011 ns
block power, workload, typical         113.67 mW              150.8 mW
top's own power                        41.69 mW               45.96 mW
top's own clock / registers / logic    16.91 / 19.78 / 5.00   21.84 / 19.77 / 4.35
clock edge at the sinks, typical       98.1 ps                102.3 ps
mean core_clk arrival, slow / fast     2.021 / 0.883 ns       2.082 / 0.921 ns
mean ring_clk arrival, slow / fast     0.480 / 0.209 ns       0.489 / 0.211 ns
port skew                              0.258 ns               0.232 ns
static IR drop, VSS / VDD              0.110 / 0.093%         0.108 / 0.098%
cell area, own                         662,999.9 um2          774,460 um2
logic cells, synthesized               25,958                 25,678 (patched copy)
coverage, lines / branches             98.6 / 98.0%          98.6 / 98.0%
mutants, all / control                 96.7 / 95.0%          96.7 / 95.0%
=====================================  =====================  =====================

Release 1.1's port skew and IR drop are R18's, the same top before its ECO; its power split is R22's reading of R21. The setup path is now from ``u_blend.upper_sum[1]`` to ``u_blend.out_data[10]``, and the hold path at fast from ``u_weights.raw_carry[9][51]`` to ``u_weights.operand[11]``.

Summed over the block (four partitions of 17.996 mW and the top), the clock trees take 39.39 mW (76.86 mW in release 1.1), the registers 56.61 mW (56.88), the combinational logic 16.22 mW (15.59) and the eight SRAMs 1.45 mW (1.45), from the groups of each level's sign-off report.

The partition's ``signoff run --release`` on R27's folder (``-j 3``, its own output folder, 1,194 s) gave SIGNOFF PASS, 31 checks, with ``record`` 16 of 16 figures within 2% of the rows that part 2 recorded. At this size the release run leaves out the kit's extra DRC rules, which the recorded run ran.

The project's checks after sign-off, in the same make: the lane report passed in every lane at both corners (insertion 0.607 ns at slow, worst setup +0.965 ns, worst hold +1.373 ns; ``runs/lane_timing.rst``), and the four-state run passed. The model self-test passed (all checks), and the scan shift simulation passed through the partition's 5 chains (494 to 495 flops on ``core_clk``, 275 on ``adc_clk``). The top's scan shift simulation passed through all 24 chains (3,856 cycles; chains 20 to 22 hold 1,927, 1,927 and 1,928 flops), both floorplan checks gave 0 failures, and the checkout check found nothing written into the checkout root. The make ended at 06:21:08 UTC with exit 0 (part 2: 2 h 42 min 59 s), since SIGNOFF OPEN exits 0.

``make handoff`` on R27's folder then wrote 20 views and a manifest to ``build/handoff`` (commit 6b70077; local changes ``runs/lane_timing.rst`` and ``runs/signoff.csv``, which the recorded runs and the lane report had rewritten; verdicts grc_range PASS and pecten_grc OPEN). The top's ``signoff run --release`` was not run: its open area goal fails a release run.

``runs/signoff.csv`` now holds R27's recorded rows of both levels, and ``runs/lane_timing.rst`` R27's lane report.


Top cell area
-------------

``scripts/area_groups.tcl`` on the third round's database (count, area):

================  ======  ============
group             count   area, um2
================  ======  ============
flops             6,132   389,550
logic             17,325  169,793
clock buffers     1,142   35,885
repair buffers    2,926   25,471
inverters         2,490   13,762
hold buffers      830     13,554
ties              839     6,089
antenna diodes    910     4,953
ECO buffers       238     3,500
clock gates       12      370
other buffers     8       73
total, no fill            663,000
================  ======  ============

The goal of 660,000 um2 is missed by 3,000 um2 after the third attempt (R26 and R27: delayed early trees, no dummy loads, tie cells in 100 um squares), which saved 2,927 um2 against R25. It stays in ``signoff/pending``. Flops are 59% of the area, and all 6,132 are scan flops with a reset pin.
