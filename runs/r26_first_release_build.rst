R26: a first make signoff of release 2.0 from an empty folder, stopped on the top's setup
=======================================================================================

R26 is ``make signoff RUN=R26`` from a clean clone of commit b1e0fe8 and an empty build folder, 12 threads, started at 00:40:34 UTC. It was stopped at 02:07 by ending its process group, once the top's timing and clock figures had failed and the cause was found. The partition's sign-off had finished; the top's sign-off had run its timing, clock, power and simulation checks but not DRC, LVS or IR drop, and the project's checks after sign-off (lane report, scan shift, four-state run, floorplan checks) did not run.

What b1e0fe8 changed against R25 (commit a30dda6):

- The routed rounds' edge and weak-driver buffers take at most 8 loads each (``buffer_beside`` in ``flow/common/drive_sizing.tcl``), so no buffer that they add passes the fanout limit.
- After the top's tree, a gated tree whose flops arrive on average more than 0.05 ns before the median gets a ``sg13g2_buf_8`` between its clock gate and the tree, up to four (``delay_early_trees`` in ``flow/common/clock_groups.tcl``).
- The top's tree builder adds no dummy loads (``-dont_use_dummy_load``).
- Tie cells are shared in 100 um squares instead of 50 um.

Trials before the run
---------------------

The tree stage alone was run three ways on a copy of R25b's placed database (6 threads each, outside the Makefile's stages). The spread of the top's flops' clock arrivals is at the slow corner with the placement estimate, and the hold buffers are those that the tree stage's repair inserted.

=====================================  ============  ===========  ============  ============
tree stage on R25b's placement         first 1%, ns  median, ns   last 1%, ns   hold buffers
=====================================  ============  ===========  ============  ============
R25 (as built)                         2.048         2.268        2.632         512
early trees delayed                    2.154         2.286        2.632         437
early trees delayed, no dummy loads    2.147         2.283        2.625         405
=====================================  ============  ===========  ============  ============

The earliest register in each of the three is a port register at 0.045 ns, which the first percentile leaves out.

Results
-------

The partition (``signoff run signoff/grc_range.toml --record``, inside the make) gave SIGNOFF PASS, 30 checks: setup +0.454 ns, hold +0.057 ns, 17.996 mW, 392,605 um2 of cells (R24a: +0.448 ns, +0.059 ns, 17.963 mW, 393,159 um2). Tie sharing in 100 um squares left 341 of its 2,376 tiehi cells and 54 of its 383 tielo cells.

The top:

==========================================  ==============  ==============
figure                                      R25 (12dbf23)   R26 (b1e0fe8)
==========================================  ==============  ==============
own cell area                               665,927 um2     662,383 um2
  hold delay cells                          870, 14,207     815, 13,309
  clock tree cells                          1,194, 37,134   1,143, 35,887
  tie cells                                 970, 7,040      839, 6,089
hold buffers inserted at the tree stage     512             407
flat setup slack, slow                      +0.014 ns       -0.169 ns
sign-off setup slack, slow                  +0.014 ns       -0.232 ns
flat hold slack, fast                       +0.035 ns       +0.049 ns
skew across both levels, slow / fast        0.667 / 0.363   0.581 / 0.329 ns
insertion, latest sink, slow                -               2.392 ns
clock edge at the sinks, typical            -               168.2 ps (limit 150)
electrical items                            3 fanout        0
==========================================  ==============  ==============

The counts and areas (count first) come from ``scripts/area_groups.tcl`` on the third routed round's database of each run; its total leaves fill cells out and equals sign-off's ``cell_area_um2`` for R25. Its clock group holds the tree builder's and the flow's clock buffers, the new delay buffers and R25's 60 dummy loads included, so R25's figure differs from R25's record, which counted otherwise.

The top's sign-off failed two checks. ``slack``: setup -0.232 ns at slow on the path from ``u_weights.reciprocal[7]`` to ``u_weights.lower_low[26]``, 4 of 12,491 endpoints, -0.407 ns in all. ``clocks``: 168.2 ps of edge at ``u_blend.out_valid``'s clock pin at typical, in both modes. Power, electrical, equivalence, the bench, coverage, the gate-level simulation and the RTL check passed.

Causes
------

- Setup. The path starts on the weights' limit tree, which the tree stage had delayed by three buffers to bring its 617 flops, 0.16 ns early on average, to the median. Its launch arrived at 2.167 ns, of which 0.34 ns came from the three buffers, and it ends on the weights' first tree, which arrives at 1.77 ns. The delay thus went onto the weights' most critical path. At the start of the third round the same endpoint read +0.003 ns; the round's repair and reroute left it at -0.232 ns.
- Clock edge. The 25 output registers hang on one group before the tree, and the tree builder put ``u_blend.out_valid``, 1,260 um west of the others at x = 480 um, on a leaf at x = 1,740 um. Its pin read 0.216 ns at slow, under the routed rounds' threshold of 0.25 ns for a leaf of its own, and 168 ps at typical. The threshold's comment had taken 0.25 ns at slow for about 150 ps at typical; this pin shows a ratio of about 1.29, so 0.25 ns at slow is about 194 ps.

Changes (commit dfc7528)
------------------------

- ``delay_early_trees`` delays a tree only while every path that its flops launch has at least 0.5 ns of setup slack at the tree stage (the worst setup slack read 0.263 ns there and +0.014 ns after routing in R25). On R26's placed database (4 threads, outside the stages) the limit tree, whose launched paths read -0.537 ns before repair, was left alone, the error units' capture trees got six buffers, and the tree stage's repair inserted 468 hold buffers.
- The routed rounds give a clock sink a leaf of its own from 0.17 ns at slow, about 130 ps at typical.

R27 then started from an empty folder at dfc7528.

Repeat at 12 threads
--------------------

A second build of b1e0fe8, R26b, ran from another clean clone and empty folder at the pinned 12 threads, at a lower priority beside R26 and R27 (``make pecten_grc-views``). ``scripts/compare_builds.py`` compared it with R26:

- The partition's stages were equal at every stage but the bytes of ``5_1_grt.odb``, as in R24. R27's partition (commit dfc7528, whose partition inputs differ from b1e0fe8's only in a procedure that the partition does not call) also compared equal to R26's in the same way.
- The top's stages were equal through scan insertion and differed from the tree stage on. The two tree stage logs are the same line for line but for paths and the legalizer's figures: the tree stage's detailed placement read an HPWL of 2,101,537.9 um before legalization in R26 and 2,101,550.0 um in R26b, so the tree's buffers were placed slightly differently, and one later arrival differed by 6 ps. From there the routed rounds went apart: the third round started at -0.130 ns of setup in R26 and -0.448 ns in R26b, and the tops' own areas were 662,383 and 662,419 um2. R25 had built the top twice at 8 threads with every stage equal. Where the tree builder's order depends on the thread count was not found; the top's repeat at 12 threads stays open.

Not done
--------

R26's top was not checked for DRC, LVS or IR drop, and none of the project's checks after sign-off ran on it. The ``runs/signoff.csv`` rows that R26 wrote stayed in its clone and were not committed.
