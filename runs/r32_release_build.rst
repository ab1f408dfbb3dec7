R31 to R33: a fixed environment for OpenROAD, and release 2.0 from an empty folder
===================================================================================

R31 is ``make signoff RUN=R31`` from a clean clone of commit 0eefba6 and an empty build folder (``/var/cache/pecten-grc/r31``), started at 12:21:10 UTC. It was stopped at 12:33, in the partition's detailed route, by ending its process group, so that the release run could start each OpenROAD step with a fixed environment (trials T33, below). Nothing of R31 was kept.

A fixed environment for every OpenROAD step (trials T33)
--------------------------------------------------------

Runs R29 and R29b, and trials T30 to T32, had shown that the top's tree stage follows memory addresses that the process environment moves (``runs/r29_release_build.rst``, Repeat of the tree stage). Commit d9f8eb0 starts every OpenROAD step through ``flow/common/openroad.sh``, the steps that the flow's makefiles start too (``OPENROAD_EXE``): it leaves out make's own variables (``MAKEFLAGS`` with its job server, ``MAKELEVEL``), the shell's session variables and everything that the outermost make took from its caller's environment and command line (``FIXED_ENV_DROP``), except ``PATH``, ``HOME``, ``LANG``, ``PDK_ROOT``, ``FLOW_HOME``, ``NUM_CORES`` and ``PYTHON_EXE``, and passes the rest sorted by name.

The tree stage alone (``do-4_1_cts``) was run on copies of R29's placed database (``3_place.odb`` 6a92ab40bf54ebcc..., which R32 built again byte for byte), started four ways, each with and without the script, two trials side by side at 2 threads each and nice 19:

==========================================  ==================  ==================  ==================  ==================
start                                       T33, with           T33, without        T33 script, with    T33 script,
                                                                                                        without
==========================================  ==================  ==================  ==================  ==================
from a shell                                234abb772e234d86    3e24078e8fb12e96    234abb772e234d86    625a4f74dddd9f94
one more variable of 25 bytes               234abb772e234d86    76d2ca5c4f27cc20    234abb772e234d86    d3d3872049a2d933
one more variable of 200 bytes              234abb772e234d86    3e24078e8fb12e96    234abb772e234d86    03fba7ed4d957baf
a make nested in a ``make -j 2``, ``RUN``   234abb772e234d86    76d2ca5c4f27cc20    234abb772e234d86    d3d3872049a2d933
set on the command line
==========================================  ==================  ==================  ==================  ==================

The first two columns came from a harness in the trial folder, the last two from ``scripts/tree_env_trial.sh``, which repeats it from the checkout and fails unless every start with the script gave one database. Each column's trials have work folders of one path length; the two harnesses' folders differ in path, so the databases without the script differ between them too. ``234abb772e234d86`` is the tree that R29 built under ``make signoff``. To see the check fail, ``scripts/tree_env_trial.sh`` ran once more with ``TRIAL_WRAPPER`` naming a script that starts OpenROAD unchanged: the four starts then gave three databases (d3d38720..., 03fba7ed..., 27c8500b... twice) and the script exited 1. After ``scripts/tree_env_trial.sh`` was changed to start the stage through the flow's own ``top_backend`` recipe, both runs were repeated: with the start script the four starts again gave ``234abb772e234d86`` and the script exited 0 (without it: 03fba7ed..., 76d2ca5c... twice, bee1bae3...); with the pass-through start script they gave three databases and it exited 1.

What the script does not fix: the environment that it keeps still holds the work folder's paths and the thread count. The tree stage with the script at 12 threads in the trial folder gave ``106319b16f92bc09`` (T33j), while R32 and R33 (below), at 12 threads in checkouts of one path length, gave ``19016e11b407c51d``. Builds repeat where they run at the pinned thread count from checkouts whose paths have one length.

R32 and R33: the top's tree from two starts
-------------------------------------------

R32 is ``make signoff RUN=R32`` from a clean clone of commit d9f8eb0 (``/work/r32``) and an empty build folder (``/var/cache/pecten-grc/r32``), 12 threads, one command, started at 12:33:24 UTC. R33 is a second clean clone of d9f8eb0 (``/work/r33``) whose build folder holds copies of R32's partition views and final partition results and of R32's top folder up to scan insertion; in it ``make pecten_grc-cts`` was started from a shell (no ``RUN``, make level 0) at 13:02 and then ``make pecten_grc-eco4`` at nice 19 beside R32.

The partition of R32 equals R29's (``1_2_yosys.v`` and ``6_final.odb`` byte for byte), as it did without the script. The top's placed database equals R29's. Its tree differs from R29's, since the environment is another one, and R33's tree equals R32's byte for byte (``4_1_cts.odb`` and ``4_cts.odb``, 19016e11b407c51d...). Without the script, ``make signoff`` and a make of one stage had built different trees from one placed database (R29 and R29b).

R33 then ran the top's stages from the tree to the final round (``make pecten_grc-eco4``, 13:04 to 14:12 UTC at nice 19, 12 threads) beside R32. ``scripts/compare_builds.py --level pecten_grc`` on the two folders:

=========  ===================================  ======================================================
stage      file                                 R32 against R33
=========  ===================================  ======================================================
cts        ``base/4_1_cts.odb``                 equal
grt        ``base/5_1_grt.odb``                 equal
route      ``base/5_route.odb``                 equal
finish     ``base/6_final.v``, slow SPEF        equal
eco        ``eco/6_final.v``, slow SPEF         equal
eco2       ``eco2/6_final.v``, slow SPEF        equal
eco3       ``eco3/6_final.v``, slow SPEF        equal
eco4       ``eco4/6_final.v``, slow, fast SPEF  equal
=========  ===================================  ======================================================

The script compares SPEF files without their date line. The stages up to scan insertion are equal too, but R33's are copies of R32's and prove nothing. Beyond the script: ``6_final.odb`` of every round is equal byte for byte, and so are both corners' SPEF files of every round apart from the date line. The GDS files of the rounds have one size and differ in 968 bytes of ``eco4/6_final.gds``, all in its one ``BGNLIB`` record and 241 ``BGNSTR`` records, which hold the time of writing.

The partition of R32 against R29's (``--level grc_range``): every stage equal but the bytes of ``5_1_grt.odb``, as in every earlier pair. Its detailed route, final netlist and both corners' parasitics are equal.

With the fixed environment, then, the top repeated from its tree stage to its final round between ``make signoff`` and a make of one stage, in two checkouts whose paths have one length, at 12 threads. Two full builds from empty folders were not both run: R33 started from R32's placed top, which R32 had built equal to R29's and R29b's.

R32 (d9f8eb0, one command from an empty folder)
-----------------------------------------------

Stage times from the stage markers: the partition was built and its views written by 12:53:59 (20 min 35 s), the top placed and its scan chains stitched by 12:57:26, its tree built by 12:58:33, routed and finished by 13:18:45 (detailed route 17 min), and its three routed rounds ended at 13:36:21, 13:49:10 and 14:05:17. The final round (``eco4``) ended at 14:10:28. The partition's sign-off ran from 12:54:41 to 13:33:55 beside the top's build, and the top's from 14:11:13 to 15:50:00.

The third round left setup at -0.452 ns at slow (``u_weights.clip_factor[7]``, four endpoints of that register below -0.3 ns) and hold at -0.038 ns at fast (``u_blend.sample_weight[0][21]``, the path that missed in R29), read on its sign-off extraction by the final round. The final round hung ``u_blend.out_valid`` on a leaf of its own again (one of seven slow sinks of the port registers' leaf, as in R29), resized 5 cells up for setup and inserted 6 hold buffers, then cleared the wires of 490 and 467 nets around its 12 changed cells; detailed routing finished at its first try. The flow's routed timing then read setup +0.141 ns at slow and hold +0.051 ns at fast; it counts 4 fanout items where antenna diodes hang on a net, which sign-off counts as capacitance only.

Sign-off, ``--record``, in the same command: the partition gave SIGNOFF PASS, 30 checks, with the figures of R27 and R29 (setup +0.454 ns, hold +0.057 ns, 17.996 mW, 392,605 um2). The top gave SIGNOFF PASS, 30 checks (``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable); DRC with the kit's extra rules took 5,927 s and found 0 markers, LVS passed, and both goals passed.

=====================================  =====================  =====================  =====================
figure (sign-off report)               R32 top                R30 top                release 1.1 (R20)
=====================================  =====================  =====================  =====================
setup slack, slow                      +0.141 ns              +0.104 ns              +0.036 ns
hold slack, all modes and corners      +0.051 ns (fast)       +0.053 ns (fast)       +0.011 ns (fast)
block power, workload, typical         111.02 mW              111.02 mW              150.8 mW
top's own power                        39.04 mW               39.04 mW               45.96 mW
top's own clock / registers / logic    14.30 / 19.75 / 4.98   14.29 / 19.76 / 4.98   21.84 / 19.77 / 4.35
clock edge at the sinks, typical       109.8 ps               106.6 ps               102.3 ps
mean core_clk arrival, slow / fast     2.247 / 0.914 ns       2.225 / 0.904 ns       2.082 / 0.921 ns
mean ring_clk arrival, slow / fast     0.534 / 0.221 ns       0.536 / 0.224 ns       0.489 / 0.211 ns
core skew across both levels, slow     0.655 ns               0.650 ns               0.577 ns
port skew                              0.356 ns               0.352 ns               0.232 ns
static IR drop, worst rail             0.086%                 0.089%                 0.108%
cell area, own                         654,200 um2            654,432 um2            774,460 um2
=====================================  =====================  =====================  =====================

``scripts/power_breakdown.py`` on R32: summed over the block, the clock trees take 36.79 mW, the registers 56.58 mW, the combinational logic 16.20 mW and the eight SRAMs 1.45 mW; the top's clock group is 1,151 ``sg13g2_buf_8`` and 12 clock gates. ``scripts/area_groups.tcl`` on the final round's database: flops 6,132 (389,548 um2), logic 17,325 (169,792 um2), clock buffers 1,151 (27,149 um2), repair buffers 2,929 (25,539 um2), inverters 2,490 (13,777 um2), hold buffers 790 (12,900 um2), ties 839 (6,089 um2), antenna diodes 1,008 (5,487 um2), ECO buffers 237 (3,476 um2), clock gates 12 (370 um2), other buffers 8 (73 um2); 654,200 um2 without fill.

The flow's flat clock figures (both netlists, the flow's extraction): ``core_clk`` insertion to the latest sink 2.637 ns at slow and 1.101 ns at fast, skew across both levels 0.655 and 0.301 ns, flat setup +0.141 ns and flat hold +0.051 ns at fast. Sign-off's worst setup path is the same +0.141 ns (``u_blend.sample[0][20]`` to ``u_blend.lower_high[0][54]``).

The project's checks after sign-off, in the same make: the lane report passed in every lane at both corners (insertion 0.607 ns at slow and 0.264 ns at fast, worst setup +0.966 ns and +1.079 ns, worst hold +1.373 ns and +1.463 ns; ``runs/lane_timing.rst``), the model self-test passed, the four-state run passed (4,344 core cycles, 64 outputs, 0 errors), the scan shift simulation passed through the partition's 5 chains (990 cycles) and through all 24 of the top's chains (3,856 cycles, 644 s of simulation; chains 20 to 22 of 1,927, 1,927 and 1,928 flops, chain 23 of 349), both floorplan checks gave 0 failures, and the checkout check found nothing written into the checkout root. The make ended at 16:02:51 UTC with exit 0, 3 h 29 min 27 s after its start.

``make pin-order`` on R32's folder rewrote ``doc/pin_order_grc_range.rst`` and ``doc/pin_order_pecten_grc.rst`` with no change: the pin orders equal release 1.1's byte for byte.

Release runs and hand-off
-------------------------

``signoff run --release`` on R32's folder from R32's checkout, each in its own output folder, after the recorded runs had written their rows: the partition (``-j 8``, 597 s, started at 15:50 beside the top's DRC) gave SIGNOFF PASS, 31 checks, and the top (``-j 8``, 728 s) gave SIGNOFF PASS, 31 checks, each with ``record`` passing 16 of 16 items against the rows that the recorded runs had written. At this size the release runs leave out the kit's extra DRC rules, which the recorded runs ran.

``runs/signoff.csv`` then took R32's recorded rows (the partition's equal R30's; the top's setup, hold, power, cell area and wire length differ from R30's) and ``runs/lane_timing.rst`` R32's lane report, in commit 6b488f9. ``make handoff`` in a clean clone of 6b488f9 whose build link points to R32's folder reran no stage and wrote 20 views and the manifest: commit 6b488f9, no local changes, verdicts grc_range PASS and pecten_grc PASS.

CI
--

``.ci/run`` in a clean clone of d9f8eb0 with an empty HOME and 3 threads (``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``) passed in 1,684 s while R32 shared the machine; the partition's flow in it ran through the fixed environment.

Trial T34: a top round that routes only around its changes
----------------------------------------------------------

The top's three rounds still route every net again (specification, Top clock tree), because incremental routing had stopped with ``DRT-1231`` in runs R9 and R23. The final round's finish, which clears the changed nets and every net of the cells within 10 um of each change and clears wider on ``DRT-1231``, has routed at its first try in R30 and R32. T34 ran the first round with that finish in R33's folder, from the finish database that R32's first round read, at 12 threads: the first part of ``flow/pecten_grc/eco.tcl`` up to its finish (``head`` to the line before "Route every net again") followed by ``flow/pecten_grc/eco_final.tcl`` from "Legalize only the new and resized cells" to its end, as a file beside them in R33's checkout only; then ``do-6_report`` and ``flow/common/corner_spef.py`` as in the rounds, and ``flow/common/report_routed.tcl`` on both databases.

=========================================  ==========================  ==========================
first round, from R32's finish database    every net routed again      T34, routed around the
                                           (R32 and R33)               changes
=========================================  ==========================  ==========================
cells added or resized                     550 (447 added)             636
nets cleared                               32,316                      9,797, then 10,179 to
                                                                       11,132 around antenna
                                                                       repairs
detailed routing stops (``DRT-1231``)      0                           0
antenna violations left                    0                           1 net, after 3 repairs
round time                                 16.1 min                    16.1 min
setup, slow (flow's extraction)            +0.021 ns                   -0.024 ns (TNS -0.044 ns)
hold, fast                                 -0.033 ns                   -0.025 ns
fanout items (antenna diodes counted)      4                           7
=========================================  ==========================  ==========================

The round routed without a stop, but took as long, because each of its three antenna repairs routed a third of the die again, and it left one antenna violation and a setup miss of 24 ps that the next round would have to take.

A second round of the same kind then started from T34's first round at 16:39 UTC (setup -0.024 ns, hold -0.025 ns on its extraction). It cleared 2,753 and then 3,187 nets around 127 changed cells, and its first detailed route ended with 0 violations; the antenna check then found 2 nets, and the detailed route after their repair (3,391 nets cleared) went from 4,717 violations to 225 and 98 in its first three passes and was still at 60 to 98 in its fourth after 23 minutes. It was stopped at 17:21 by ending its process group, 42 minutes in, where the full reroute of R32's second round had taken 12.8 minutes in all. So routing around the changes is not yet a finish for the rounds: the antenna repair after routing is where it loses its time. Only the flow's timing was read, and no sign-off ran on either round. T34's databases are not used by any release.
