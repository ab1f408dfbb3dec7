R29 and R30: release 2.0 from an empty folder, and its final routed round
=========================================================================

R28 is ``make signoff RUN=R28`` from a clean clone of commit 360fe01 and an empty folder, started at 06:37:31 UTC. It was stopped at 06:43, in the partition's detailed route, by ending its process group, so that the release run could take the top tree of trial T29 (below). Nothing of R28 was kept.

R29 is ``make signoff RUN=R29`` from a clean clone of commit afa1553 and an empty build folder (``/var/cache/pecten-grc/r29``), 12 threads, one command, started at 06:44:13 UTC. afa1553 builds the top's clock tree from ``sg13g2_buf_8`` alone and takes the area row out of ``signoff/pending``. R29 built both levels and signed them off; the top failed setup, hold and one clock edge after its third routed round (below).

R30 is R29's databases with a final routed round: ``make signoff RUN=R30`` in a clean clone of commit 0d6d1b3 whose build folder (``/var/cache/pecten-grc/r30``) is a copy of R29's ``grc_range`` and ``pecten_grc`` folders and of the partition's sign-off folder. The stage hashes ran only the new stage ``eco4`` and every step after it: the top's timing, views and clock figures, both sign-offs (the partition's again on the unchanged partition) and the project's checks. So release 2.0's databases come from two commands, like R27's; no single command has built them from an empty folder.

Trials before the run
---------------------

The top's tree stage alone (``do-4_1_cts``) was run on copies of R27's placed database, outside the Makefile's stages, and read with ``scripts/tree_stats.tcl`` at the slow corner with the placement estimate. Arrivals are those of the top's ``core_clk`` scan flops (5,783), the hold buffers are those that the tree stage's repair inserted, and the cell area leaves fill out.

======================================  ==========  ==============  ============  ==============  ===========  ===========
tree stage on R27's placement           clock bufs  clock buf area  hold buffers  cell area, um2  first 1% to  worst setup
                                                    um2                                           last 1%, ns  slack, ns
======================================  ==========  ==============  ============  ==============  ===========  ===========
R27 (as built, 12 threads)              1,135       35,655          690           650,954         2.053-2.611  0.27
T28: trunks buf_8 only, root buf_16     1,139       32,723          545           645,678         2.096-2.708  0.26
T29: every tree buffer buf_8            1,136       26,795          597           640,590         2.218-2.742  0.29
======================================  ==========  ==============  ============  ==============  ===========  ===========

T28 and T29 ran at 3 threads. In R27 the tree builder had used ``sg13g2_buf_16`` for 358 trunk and root buffers and its 50 delay buffers; T28 took it out of the list but kept it as the root buffer, and the tree builder still used it for 215 trunk buffers and 53 delay buffers, so the root buffer serves the trunks too. T29 uses ``sg13g2_buf_8`` for every buffer. Its flops arrive about 0.1 ns later and spread no wider (0.524 against 0.558 ns from the first to the last percentile), the partitions' ``core_clk`` pins spread over 0.132 ns against 0.178 ns, each with a clock slew of 0.105 to 0.107 ns, and the 99th percentile of the flops' clock slew is 0.138 against 0.128 ns. Commit afa1553 made T29's tree the flow's.

Repeat of the tree stage
------------------------

R29 and a second build of the same commit beside it (R29b, ``make pecten_grc-views`` from its own clean clone and empty folder, 12 threads, at nice 19) gave equal partitions at every stage but the bytes of ``5_1_grt.odb``, as in R24, R26 and R27, and R29's partition equalled R27's in the same way. The tops were equal through scan insertion (``3_place.odb`` byte for byte, and equal to R27's) and differed from the tree stage on, as R26 and R26b had. R29b was stopped at 07:36, after its top's detailed route.

The tree stage was then run alone from that placed database, with afa1553's flow, outside the Makefile (``do-4_1_cts`` at ``NUM_CORES=12``, under ``setarch -R`` as in the flow):

=======================================  ================================  ==========================  ===================
runs                                     how started                       HPWL before and after the   database (SHA-1)
                                                                           first legalization, um
=======================================  ================================  ==========================  ===================
R29                                      ``make signoff``                  2,101,698.9 / 2,107,168.1   234abb772e234d86...
R29b                                     ``make pecten_grc-views``         2,101,686.9 / 2,107,156.1   36a3f20b917d58d3...
T30a, T30b                               from a shell, one after the       2,101,686.9 / 2,107,156.1   36a3f20b917d58d3...
                                         other
T30c, T30cc, T30ccc, T30cccc             from a shell through ``nice``,    2,101,699.0 / 2,107,164.8   d3d3872049a2d933...
                                         build paths of four lengths
T31a, T31b                               through ``nice``, side by side,   2,101,699.0 / 2,107,164.8   d3d3872049a2d933...
                                         one thread from the first hook
T31c                                     from a shell, one thread from     2,101,686.9 / 2,107,156.1   36a3f20b917d58d3...
                                         the first hook
T32_1                                    from a shell, one more            2,101,686.9 / 2,107,156.1   36a3f20b917d58d3...
                                         environment variable of 1 byte
T32_25                                   the same, 25 bytes                -                           106319b16f92bc09...
T32_200                                  the same, 200 bytes               -                           96488ab413fb5688...
=======================================  ================================  ==========================  ===================

The tree builders' logs of R29 and R29b are the same line for line. Between them, the two leaf buffers of the port registers' group, ``clkbuf_2_0__f_core_port_clock`` and ``clkbuf_2_1__f_core_port_clock``, trade places, and the later hold buffers are numbered in another order. Runs started the same way gave the same database every time, side by side or not, at one thread or at 12, and with build paths of different lengths (T30c to T30cccc). What decides the outcome is the process environment: one more environment variable of 25 or 200 bytes gave two more databases (T32). The environment moves the memory addresses that the tree stage's order follows, which turning address randomization off does not fix, and ``make signoff`` passes OpenROAD another environment than ``make pecten_grc-views`` (R26 and R26b differed the same way). The partition's stages showed no such dependence in any of these builds. A remedy, such as starting each OpenROAD step with a fixed environment, is not in release 2.0's flow, since R29, its release run, was already past the tree stage; the top's repeat stays open. Two ``make signoff`` runs from clones of the same path length were not tried.

R29 (afa1553, one command from an empty folder)
-----------------------------------------------

Stage times from the stage markers: the partition was built and its views written by 07:03:34 (19 min 21 s), the top placed by 07:07:10, its tree by 07:08:25, routed and finished by 07:37:55 (detailed route 26 min), and its three routed rounds ended at 08:16:53. The rounds started at -1.127, +0.017 and +0.015 ns of setup and -0.062, -0.048 and -0.030 ns of hold.

The partition's sign-off (``--record``) gave SIGNOFF PASS, 30 checks, with the same figures as R27's, and its databases equal R27's (below).

The top's own cell area after the third round is 654,354 um2 by ``scripts/area_groups.tcl``, within the goal of 660,000 um2:

================  ======  ============  ======  ============
group             R29                   R27
----------------  --------------------  --------------------
                  count   area, um2     count   area, um2
================  ======  ============  ======  ============
flops             6,132   389,555       6,132   389,550
logic             17,325  169,795       17,325  169,793
clock buffers     1,150   27,125        1,142   35,885
repair buffers    2,931   25,697        2,926   25,471
inverters         2,490   13,762        2,490   13,762
hold buffers      799     13,047        830     13,554
ties              839     6,089         839     6,089
antenna diodes    992     5,400         910     4,953
ECO buffers       232     3,440         238     3,500
clock gates       12      370           12      370
other buffers     8       73            8       73
total, no fill            654,354               663,000
================  ======  ============  ======  ============

The top's sign-off failed three things, read from a ``signoff run --only clocks,slack`` on R29's folder (its own output folder) while the full run went on:

- setup at slow, -0.173 ns from the core reset register ``core_reset_n`` to ``u_regs.answer_rdata[27]``, 7 of 12,491 endpoints, -0.717 ns in all. The path runs through the reset's fanout tree of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` repair buffers and round buffers, one of which (a ``sg13g2_buf_4``) drove 713 fF with a 0.91 ns edge;
- hold at fast, -0.054 ns from ``u_weights.g_limit[3].weight_q[5]`` to ``u_blend.sample_weight[0][21]`` (2 endpoints; -0.016 ns at typical);
- the clock edge at ``u_blend.out_valid``, 206 ps at typical against 150 ps. Its leaf net held six output registers at x = 2,050 to 2,110 um and ``u_blend.out_valid`` at x = 480 um, next to its pin; all seven were slow, so each round's ``hang_slow_sinks`` put a new leaf at their centre near the six (three nested leaves by the third round), and the seventh kept 1.6 mm of wire, 0.295 ns of edge at slow.

The third round's repair ended at +0.154 ns of setup and +0.050 ns of hold with the extraction that it read; after its full reroute the reset paths read -0.173 ns, a move of at least 0.327 ns.

R29's top sign-off (``--record``) gave SIGNOFF FAIL: 28 checks passed, ``slack`` and ``clocks`` failed with the items above, and ``frozen``, ``rebuilt``, ``faults`` and ``record`` were not applicable. DRC with the kit's extra rules took 7,152 s and found 0 markers; LVS and IR drop passed, and so did the goals: 654,354 um2 of the top's own cells and 111.01 mW for the block. The project's checks after sign-off all passed: lane report (insertion 0.607 ns at slow, worst setup +0.966 ns, worst hold +1.373 ns), model self-test, four-state run, scan shift through the partition's 5 chains and the top's 24 (3,856 cycles, chains 20 to 22 of 1,927, 1,927 and 1,928 flops), both floorplan checks and the checkout check. The make ended at 10:32:21 UTC with exit 2, after 3 h 48 min 8 s.

R30 (0d6d1b3, the final round on R29's databases)
-------------------------------------------------

The final round (``flow/pecten_grc/eco_final.tcl``, stage ``eco4``) reads the third round's sign-off extraction of each corner, gives each distant cluster of slow clock sinks a leaf of its own, repairs setup to a margin of 0.1 ns and hold to 0.05 ns, and routes only the changed nets and every net of the cells within 10 um of each new, resized or antenna diode cell. It took three tries in R30's folder, each a ``make signoff RUN=R30`` that was stopped once the try had failed:

1. Commit 4823da7 cleared only the nets with a pin within 10 um of a changed cell, before legalization. Detailed routing stopped with ``DRT-1231`` at ``u_weights.factor_snr[1]$_DFF_P_/SCD``, a pin of an untouched flop, after the antenna repair had put two diodes in.
2. Commit a0a1331 gave the round its own finish: it clears every net of each cell within 10 um of a changed or diode cell after legalization and again after each antenna repair, and on ``DRT-1231`` clears within 20 and then 50 um and routes again. Routing finished without a stop (386 nets cleared, then 397 and 443 after two antenna repairs, 7.5 min), but the round's ``repair_design`` had split the net of ``u_weights.clip_shift_q[0]``, which the flow counts at 22 loads with its antenna diodes against the fanout limit of 8 and sign-off does not, with 4 buffers whose wire the timing repair could not see. That path then missed setup by 0.28 ns (flow's routed timing, slow).
3. Commit 0d6d1b3 drops ``repair_design`` from the final round. The round hung ``u_blend.out_valid`` on a new leaf, resized 3 cells up for setup and inserted 3 hold buffers; it cleared 260 and then 254 nets around 7 changed cells and took 4.4 min. The flow's routed timing then read setup +0.104 ns at slow and hold +0.053 ns at fast, and the flat clock figures passed (skew across both levels 0.650 ns at slow and 0.302 ns at fast, latest sink 2.615 and 1.098 ns, flat setup +0.152 ns, flat hold +0.053 ns).

The third try is R30. Its make started at 08:52:39 UTC.

R30's sign-off
--------------

The partition's sign-off (``--record``) gave SIGNOFF PASS again, 30 checks, with the same figures. The top's ``signoff run signoff/pecten_grc.toml -j 12 --record`` gave SIGNOFF PASS: 30 checks passed, ``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable. DRC with the kit's extra rules (862 KLayout rules) took 6,614 s and found 0 markers; LVS found 0 opens and 0 shorts; the goals passed (654,432 um2 of the top's own cells against 660,000 um2, and 111.02 mW for the block against 135 mW).

=====================================  =====================  =====================  =====================
figure (sign-off report)               R30 top                R27 top                release 1.1 (R20)
=====================================  =====================  =====================  =====================
setup slack, slow                      +0.104 ns              +0.163 ns              +0.036 ns
hold slack, fast                       +0.053 ns              +0.021 ns              +0.011 ns
block power, workload, typical         111.02 mW              113.67 mW              150.8 mW
top's own power                        39.04 mW               41.69 mW               45.96 mW
top's own clock / registers / logic    14.29 / 19.76 / 4.98   16.91 / 19.78 / 5.00   21.84 / 19.77 / 4.35
clock edge at the sinks, typical       106.6 ps               98.1 ps                102.3 ps
mean core_clk arrival, slow / fast     2.225 / 0.904 ns       2.021 / 0.883 ns       2.082 / 0.921 ns
mean ring_clk arrival, slow / fast     0.536 / 0.224 ns       0.480 / 0.209 ns       0.489 / 0.211 ns
core skew across both levels, slow     0.650 ns               0.608 ns               0.577 ns
port skew                              0.352 ns               0.258 ns               0.232 ns
static IR drop, worst rail             0.089%                 0.110%                 0.108%
cell area, own                         654,432 um2            662,999.9 um2          774,460 um2
=====================================  =====================  =====================  =====================

Summed over the block (four partitions of 17.996 mW and the top), the clock trees take 36.78 mW (39.39 in R27, 76.86 in release 1.1), the registers 56.59 mW, the combinational logic 16.20 mW and the eight SRAMs 1.45 mW (``scripts/power_breakdown.py`` on R30). The top's clock group is 1,151 ``sg13g2_buf_8`` and 12 clock gates. ``scripts/area_groups.tcl`` on the final round's database: clock buffers 1,151 cells and 27,149 um2 (R27: 1,142 and 35,885), hold buffers 802 and 13,096 um2 (830 and 13,554), antenna diodes 992 and 5,400 um2 (910 and 4,953); flops, logic, inverters and ties are as in R27.

The smaller trunk buffers cost skew and arrival: the top's flops arrive about 0.2 ns later on average, the skew across both levels rose from 0.608 to 0.650 ns against the limit of 0.7 ns, and the port skew from 0.258 to 0.352 ns.

The project's checks after sign-off, in the same make: the lane report passed in every lane at both corners (insertion 0.607 ns at slow and 0.264 ns at fast, worst setup +0.966 ns and +1.079 ns, worst hold +1.373 ns and +1.463 ns; ``runs/lane_timing.rst``), the four-state run passed. The model self-test passed (all checks), and the scan shift simulation passed through the partition's 5 chains (494 to 495 flops on ``core_clk``, 275 on ``adc_clk``) and through all 24 of the top's chains (3,856 cycles; chains 20 to 22 hold 1,927, 1,927 and 1,928 flops, chain 23 the ring node's 349). Both floorplan checks gave 0 failures, and the checkout check found nothing written into the checkout root. R30's make ended at 11:27:03 UTC with exit 0, 2 h 34 min 24 s after its start.

``make pin-order`` on R30's folder rewrote ``doc/pin_order_grc_range.rst`` and ``doc/pin_order_pecten_grc.rst`` with no change: the pin orders of release 2.0 equal release 1.1's byte for byte. ``runs/signoff.csv`` now holds R30's recorded rows of both levels, and ``runs/lane_timing.rst`` R30's lane report.

Release runs
------------

``signoff run --release`` on R30's folder, each in its own output folder, after the recorded runs had written their rows: the partition (``-j 3``, about 1,270 s) gave SIGNOFF PASS, 31 checks, and the top (``-j 6``, 1,051 s) gave SIGNOFF PASS, 31 checks, each with ``record`` 16 of 16 figures within 2% of the recorded rows. At this size the release runs leave out the kit's extra DRC rules, which the recorded runs ran. ``signoff/pending`` is gone: release 2.0 has no open sign-off item.

CI
--

``.ci/run`` on a clean clone of e53b559 with an empty HOME and 3 threads passed in 1,692 s, while R30's sign-off shared the machine. A first try with ``PDK_ROOT`` left out of its environment stopped in the four-state run after 1 s (``PDK_ROOT is not set``): ``.ci/run`` takes the kit's location from ``PDK_ROOT``.

Hand-off
--------

``make handoff`` on R30's folder at commit 2a4e6ec (the commit that records R30, pulled into R30's clone) wrote 20 views and the manifest to ``build/handoff``: commit 2a4e6ec, local changes none, sign-off verdicts grc_range PASS and pecten_grc PASS. No stage ran again. The top's views come from its ``eco4`` database and sign-off's netlist and parasitics of R30, the partition's from its ``tap`` database and R30's partition sign-off.
