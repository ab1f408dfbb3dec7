R37 and R38: top rounds that route only what they change, and release 2.0 from an empty folder
==============================================================================================

Runs R34 and R35 (``runs/r35_release_build.rst``) routed each top round around its changes: the changed nets and every net of the cells within 10 um of each change, which took in 26.0% of the nets in the first round. Two commits narrow that:

- aa6d48c clears the nets of the cells within 3 um of each change, retrying at 10 and then 50 um on ``DRT-1231``, as trials T35 and T36 had run it. It also moves ``cell_masters``, ``signal_net_pins`` and the lock, legalize and unlock step (``legalize_changed``) into ``flow/common/eco_start.tcl``, where both levels' finishes now call them, takes the unused ``reroute_all`` and ``antennas_before_route`` branches out of ``flow/common/eco_finish.tcl``, moves ``hang_slow_clusters`` beside ``hang_slow_sinks`` in ``flow/common/clock_groups.tcl``, and mends the comment in ``flow/common/drive_sizing.tcl`` that said each round routes every net again. These edits are inputs of the partition's stages too, so both levels were built again.
- 05d12b7 sets the reach to 0: a round clears only the new nets, the nets whose pins changed and every net of a new or resized cell (an antenna diode included), and routes only those. The retries at 10 and 50 um after ``DRT-1231`` stay.

Trials
------

T36's final database (``runs/r35_release_build.rst``; reach 3 um, in a copy of R34's folder at 4 and 8 threads) was judged by ``signoff run --only placement,routing,antenna,parasitics,slack,clocks,electrical,power,ir,goals`` at 3 threads, in a configuration copy that named T36's final round: placement, antenna, routing, parasitics, electrical, slack, power, clocks and IR passed (setup +0.160 ns, hold +0.050 ns, about 654,190 um2); ``goals`` gave an error, since its throughput figure comes from the bench, which that run left out. DRC, LVS and the function checks were not run on it.

T37 ran the first round at reach 0 with aa6d48c's scripts, from R34's base database (equal to R32's and R35's) at 4 threads, by a trial script outside the checkout that ran ``flow/pecten_grc/eco.tcl`` with the stage's settings and then the flow's final report, as for T35. It cleared 607 nets before the global route's antenna repair and 935 after it, met no ``DRT-1231``, routed in 7.9 min, repaired 14 antenna violations in one more route of 10.4 min and left none; the stage took 19.7 min, and 1,061 of 31,893 nets (3.3%) changed their routing. The flow's report on its extraction read setup +0.106 ns at slow and hold -0.015 ns at fast, which the next rounds repair. So reach 0 went into the flow before R38 started.

The runs
--------

R37 is ``make signoff RUN=R37`` from a clean clone of aa6d48c (``/work/r37``) and an empty build folder (``/var/cache/pecten-grc/r37``), started at 22:43:29 UTC. R38 is ``make signoff RUN=R38`` from a clean clone of 05d12b7 (``/work/r38``) and an empty build folder (``/var/cache/pecten-grc/r38``), started at 23:24:34 UTC, while R37 ran. Both at 12 threads, from checkouts whose paths have the length of R32's and R35's. CI (``.ci/run``, empty HOME, 3 threads) passed at 05d12b7 in 1,773 s beside both.

Repeat
------

``scripts/compare_builds.py`` on R35 and R38, and on R35 and R37: the partition is equal at every stage (netlists and SPEF of the finish and both routed rounds), except the bytes of its global route database (``5_1_grt.odb``), as in every earlier pair; so the moved procedures leave the partition's rounds as they were. The top is equal from synthesis to the finish and in the first round's netlist; from the first round's parasitics on it differs, by design, since the rounds route less.

The rounds
----------

From the logs (nets cleared before the global route's antenna repair, then after it). Around each antenna repair after routing, R38's rounds counted 0 cleared nets: the repaired nets had no wires left by then, and at reach 0 no neighbour's net is cleared.

=========  ==================  ========================  =========================  ====================
round      cells added or      nets cleared, R38         detailed routes, R38       stage time R38
           resized R38 (R35)   (R37 at 3 um)             (antenna repairs after)    (R35)
=========  ==================  ========================  =========================  ====================
eco        624 (641)           607, 935 (3,537, 3,959)   2 (1)                      17.6 min (25.4)
eco2       76 (131)            63, 124 (847, 1,042)      2 (1)                      8.4 min (9.0)
eco3       25 (61)             13, 16 (56, 62)           3 (2)                      11.8 min (6.7)
eco4       1 (3)               2, 3 (49, 53)             1 (0)                      5.1 min (4.3)
=========  ==================  ========================  =========================  ====================

The counts of added or resized cells include the antenna diodes; the first round's netlist without them is R35's. No detailed route in R37 or R38 stopped with ``DRT-1231``, so the retries at 10 and 50 um have still not run, and every round ended with no antenna violation. R38's rounds took 42.9 min in all while R37 shared the machine (R35: 45.5 min); each detailed route still took 2.3 to 8.5 min, however few its nets.

``make pecten_grc-rerouted`` (nets whose pins or routing changed, from each round's input and output DEF):

=========  ============================  ============================  ============================
round      R38, reach 0                  R37, reach 3 um               R35, reach 10 um
=========  ============================  ============================  ============================
eco        1,061 of 31,893 (3.3%)        3,390 of 31,893 (10.6%)       8,287 of 31,893 (26.0%)
eco2       168 of 32,316 (0.5%)          959 of 32,316 (3.0%)          2,604 of 32,316 (8.1%)
eco3       85 of 32,388 (0.3%)           150 of 32,410 (0.5%)          1,047 of 32,402 (3.2%)
eco4       35 of 32,396 (0.1%)           79 of 32,416 (0.2%)           117 of 32,420 (0.4%)
=========  ============================  ============================  ============================

The router also moves a few wires of nets that were not cleared: in R38's final round 3 nets were cleared and 35 changed.

The flow's timing on the sign-off extraction, read at the start of each next round (setup at slow, hold at fast):

=====================  ======================  ======================  ======================
after round            R38                     R37                     R35
=====================  ======================  ======================  ======================
eco                    +0.106 / -0.015 ns      +0.047 / -0.027 ns      +0.060 / -0.035 ns
eco2                   +0.058 / -0.009 ns      +0.145 / +0.050 ns      +0.044 / +0.045 ns
eco3                   +0.151 / +0.053 ns      -0.439 / +0.049 ns      -0.397 / +0.049 ns
=====================  ======================  ======================  ======================

In R38 the third round left no path short: the final round found no setup or hold violation and only gave ``u_blend.out_valid`` a clock leaf of its own, as in R29, R32 and R35. In R35 and R37 the third round's route had left the weights' clip factor (``u_weights.clip_factor[7]``) 0.397 and 0.439 ns short; which of the nets cleared around that round's changes moved the path was not traced.

Sign-off
--------

R38, ``--record``, in its make: the partition gave SIGNOFF PASS, 30 checks (DRC with the kit's extra rules in 2,635 s), with every figure of R35 (setup +0.454 ns, hold +0.057 ns, 17.996 mW, 392,605 um2); the top gave SIGNOFF PASS, 30 checks (``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable), DRC with the kit's extra rules in 7,934 s and 0 markers, LVS passed, and both goals passed. R37, ``--record``, in its make: both levels SIGNOFF PASS, 30 checks each (top DRC in 6,738 s, 0 markers).

Stage times of R38 from the stage markers: the partition was built and its views written by 23:50:14 (25 min 40 s), the top placed and stitched by 23:56:20, its tree built by 23:57:38, routed and finished by 00:18:24, its three rounds ended at 00:36:00, 00:44:22 and 00:56:11, and the final round at 01:01:18; the top's sign-off report was written at 03:14:32, the DRC decks being most of it. After sign-off, in the same make: the lane report passed in every lane at both corners (insertion 0.607 ns at slow and 0.264 ns at fast; worst setup +0.966 and +1.079 ns, worst hold +1.373 and +1.463 ns; ``runs/lane_timing.rst``), the model self-test passed, the four-state run passed (4,344 core cycles, 64 outputs, 0 errors), the scan shift simulation passed through the partition's 5 chains (990 cycles) and all 24 of the top's chains (3,856 cycles, 893 s of simulation), both floorplan checks gave 0 failures, and the checkout check found nothing written into the checkout root. The make ended at 03:31:45 UTC with exit 0, 4 h 7 min 11 s after its start, while R37 shared the machine until 02:25 (R35: 3 h 19 min 0 s beside R34). R37 ended at 02:25:03 with exit 0 (3 h 41 min 34 s), with every project check passed too.

=====================================  =====================  =====================  =====================  =====================
figure (sign-off report)               R38 top                R37 top                R35 top                release 1.1 (R20)
=====================================  =====================  =====================  =====================  =====================
setup slack, slow                      +0.156 ns              +0.160 ns              +0.101 ns              +0.036 ns
hold slack, all modes and corners      +0.053 ns (fast)       +0.050 ns (fast)       +0.052 ns (fast)       +0.011 ns (fast)
block power, workload, typical         110.99 mW              110.93 mW              111.02 mW              150.8 mW
top's own clock / registers / logic    14.28 / 19.76 / 4.96   14.22 / 19.75 / 4.97   14.30 / 19.76 / 4.97   21.84 / 19.77 / 4.35
clock edge at the sinks, typical       116.3 ps               107.6 ps               127.4 ps               102.3 ps
mean core_clk arrival, slow / fast     2.232 / 0.909 ns       2.225 / 0.906 ns       2.233 / 0.910 ns       2.082 / 0.921 ns
mean ring_clk arrival, slow / fast     0.533 / 0.220 ns       0.533 / 0.220 ns       0.533 / 0.220 ns       0.489 / 0.211 ns
core skew across both levels, slow     0.696 ns               0.685 ns               0.648 ns               0.577 ns
port skew                              0.413 ns               0.400 ns               0.381 ns               0.232 ns
static IR drop, worst rail             0.087%                 0.086%                 0.089%                 0.108%
cell area, own                         653,578 um2            654,186 um2            654,401 um2            774,460 um2
placed cells, own                      32,825                 32,887                 32,929                 -
wire length                            2,278,191 um           2,277,491 um           2,279,064 um           -
=====================================  =====================  =====================  =====================  =====================

Flat clock figures in R38's make, on netlists with the antenna diodes: ``core_clk`` insertion 2.646 ns at slow and 1.122 ns at fast (limit 4.6 ns), core skew across both levels 0.696 and 0.334 ns (limit 0.7 ns), flat setup +0.156 ns and hold +0.191 ns at slow, +1.586 and +0.053 ns at fast. The skew's late end is four flops of ``g_error[2].u_error_unit`` (``lane_enable_q``, ``reference_valid_q``, ``reference_word_q[15]``, ``range_valid``) at 2.644 to 2.646 ns, 0.03 ns after the next sinks at 2.612 ns; its early end is the blend's ``data_line[1]`` flops at 1.951 ns (R35: 1.972 ns, with ``u_blend.upper_sum`` at the late end, 2.619 ns). What makes those four flops late was not traced; the skew stays within its limit by 4 ps.

The top's own area by group (``scripts/area_groups.tcl`` on the final databases): R38 has 799 hold buffers (13,047 um2) and 923 antenna diodes (5,024 um2), R35 812 (13,260 um2) and 1,002 (5,454 um2); the other groups but the fill cells differ by at most 8 cells. Power by group for the block (``scripts/power_breakdown.py --run``): clock network 36.77 mW, registers 56.59, combinational 16.18, SRAM 1.45 (R35: 36.79, 56.58, 16.19, 1.45).

Release runs
------------

``signoff run --release`` on R38's folder, each level in its own output folder: the partition gave SIGNOFF PASS, 31 checks (1,129 s, beside the top's sign-off); the top gave SIGNOFF PASS, 31 checks (1,072 s; at this size the release run leaves out the kit's extra DRC rules, which the recorded run ran). The same on R37's folder: partition SIGNOFF PASS, 31 checks; top SIGNOFF PASS, 31 checks.

``make handoff`` at commit 8e2e4ca (the commit of R38's recorded rows, in a clean clone whose build folder is R38's) reran no stage and wrote 20 views and the manifest, which records no local changes and the verdicts grc_range PASS and pecten_grc PASS.

The pin order files written by ``make pin-order`` from R38's final databases equal the committed ones, which are release 1.1's, byte for byte. ``runs/layout_r38.png`` is drawn from R38's GDS with the partitions and SRAMs merged in.
