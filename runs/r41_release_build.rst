R39 to R41: release 2.1, and the core skew judged with OCV
==========================================================

Release 2.1 changes two modules and the top's clock figure script. The lane FIFO took the package's ``EQ_TAPS`` for its hold after a slip, so at ``TAPS`` 20 ``look_valid`` rose 8 samples early. The ring crossing let a pair of synchronized lines change on one edge at a reset, so the ring side could take a stale answer as 8'h01. And ``scripts/clock_figures_top.tcl`` judged the core skew from late arrivals without derates. Commits 76ddb45 (RTL and unit tests), 9054e0e (skew with OCV, and a clock alignment round), 39f5735 (the round's window), 880278a (documents) and 8dc2259 (the round taken out of the build again).

The two modules
---------------

``tests/lane_hold`` builds ``grc_range`` at ``TAPS`` 12, 16 and 20 and stops ``adc_clk`` for 40 periods after sample 2,100. On the previous RTL:

::

   lane_hold TAPS 20: look_valid rose at sample 4205 after the slip, expected 4213 (8 early)
   lane_hold TAPS 20: ERROR sample 4205 is valid with a zero word in tap 12
   lane_hold TAPS 16: look_valid rose at sample 4205 after the slip, expected 4209 (4 early)

With the lane FIFO's own ``TAPS`` parameter every case passes. At ``TAPS`` 12 the hold is unchanged.

``tests/ring_cdc`` runs the crossing alone with a model of ``grc_sync`` that delays each bit by its own wire delay. On the previous RTL five scenarios fail: the reported case (idle wire 1 ns slow, core reset 0.4 ns before the raise; access 2 answered 01 with access 1's data and never performed), a ring reset around an answer (36 of 252 alignments perform an access twice), a request raised as the core side leaves reset (21 of 280 alignments answer 01 without performing), a core reset soon after a one-cycle ring reset (58 of 576 alignments), and the random stress. An intermediate fix that only kept ``core_tag`` through a core reset and delayed the clear of ``request_tag`` still failed the core reset after a ring reset (the two sides adopted each other's tags at once and ended swapped, after which every read returned the previous access's data), the stress, and power-up with minimum resets in four-state simulation. The committed crossing makes the ring side the owner of the tag and passes every scenario. A stress of 192,000 accesses outside the test passed too. ``make mutant-equivalence`` still proves the crossing's survivor equivalent (drawn as 104 now). CI (``.ci/run``, empty HOME, 3 threads) passed at 39f5735 in 1,767 s beside R39.

The skew with OCV
-----------------

The new figure applies the sign-off derates and takes the worst pair of sinks across both levels, late against early, less the common-path pessimism where their paths part. Trial T39 (``make pecten_grc-cts`` from an empty folder at 0ec92ef with the lane FIFO change, 12 threads) and its continuation to the routed top (T39r, 8 threads):

::

   core_clk arrivals without derates                           2.000 to 2.650 ns
     late end   u_weights.operand[36]$_DFF_P_/CLK 2.782 ns
     early end  u_blend.data_line[1][345]$_DFF_P_/CLK 1.900 ns
     paths part at core_clk, common-path pessimism 0.000 ns
   core_clk skew across both levels, with OCV                  0.882 ns  limit 0.700 ns  FAIL

Without derates the spread reads 0.650 ns, which the old script would have passed. With the late derate, the flops of the large gated trees (the blend's second, the weights' first and second, the history) arrived from 2.10 to 2.48 ns, the ungated tree's from 2.26 to 2.78 ns, the small gated trees' (error units, the weights' even and step, the blend's first) from 2.39 to 2.78 ns, and the partition pins from 1.07 to 1.30 ns.

Attempts
--------

A trial harness outside the repository measured the same figure on a placed or routed database with the partitions' own insertion range added at their pins (slow corner, late and early derates). On T39r's routed top it gave 0.882 ns, as the script did.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - buffers added
   * - TA
     - ``-balance_levels`` for the tree builder
     - CTS-0132, obsolete; the same tree
     - -
   * - TB
     - buffers every 250 um instead of 400 um
     - 0.819 ns at the tree stage (T39: 0.790 ns)
     - -
   * - T40
     - align the top's sinks to the partitions' at the tree stage (a first form of ``clock_align.tcl``)
     - routed top 0.978 ns: routing moved the branches again, partition pins 1.36 to 1.71 ns
     - 375
   * - T39r
     - align on the routed top, one pass, window from 0.06 ns before to 0.15 ns after the partitions' median
     - 0.549 ns (harness, before the ECO rounds)
     - 553
   * - R39
     - the same round in ``make signoff`` from an empty folder at 39f5735, window from 0.10 ns before
     - base 1.142 ns, after the round 0.967 ns (script)
     - 897
   * - T42
     - macro cluster diameter of 300 um at R39's tree stage
     - the same tree, 0.961 ns (harness); a cluster size of 1 stopped the tree builder (signal 11)
     - -

R39 built a different tree from T39's, since the crossing changed the top's netlist: the tree builder hung ``u_range1`` and ``u_range2`` on one leaf between them, with a feed buffer to the farther pin, and the partition pins arrived from 1.28 to 1.72 ns. The alignment round planned every change from one timing and counted 0.1 ns for each of the tree builder's delay buffers that it skipped; skipping the one above those two pins saved 0.25 ns, and the shifts of branch heads nested under one another were added twice. The round added 897 buffers (643,308 to 651,836 um2 before the ECO rounds, against the top's goal of 660,000 um2) and left 0.967 ns:

::

   core_clk arrivals without derates                           2.374 to 3.085 ns
     late end   u_weights.factor_active[1]$_DFF_P_/CLK 3.240 ns
     early end  u_range1/u_equalizer.g_multiplier[2].partial_low[23]$_DFF_P_/CLK 2.255 ns
   core_clk skew across both levels, with OCV                  0.967 ns  limit 0.700 ns  FAIL

A second form of the plan, with the heads taken from the root down, each skipped delay buffer counted at the saving that the timing gives, and the partitions' lower median as the target, predicted the top's sinks from 2.59 to 2.86 ns on R39's routed top with 949 buffers. It was not run through routing, because its buffers alone would take the top past its area goal. R39 was stopped in its first ECO round, and 8dc2259 took the round out of the build. Its scripts stay in the tree and run at 39f5735.

R41
---

R41 is ``make signoff RUN=R41`` at 8dc2259 in a copy of R39's build folder (``/var/cache/pecten-grc/r41``, checkout ``/work/r41``, 12 threads), started at 12:10:29 UTC. R39 had built the partition and the top up to the finish from an empty folder at 39f5735, whose inputs to those stages equal 8dc2259's, so R41 reran the top's ECO rounds, views, timing, clock figures and the sign-off of both levels.

In R39, the partition was built and its views written by 11:39 (23 min), the top placed by 11:41:51, its tree built by 11:42:54, routed and finished by 11:56:49. In R41 the three rounds ended at 12:30:02, 12:37:43 and 12:45:16, and the flow's timing on each round's extraction read (setup at slow, hold at fast):

=====================  ======================
after round            R41
=====================  ======================
base (finish)          -1.164 / -0.167 ns
eco                    -0.059 / -0.028 ns
eco2                   +0.084 / +0.011 ns
eco3                   +0.058 / +0.017 ns
=====================  ======================

The partition's sign-off in that make gave SIGNOFF PASS, 30 checks, with every figure of R38 (setup +0.454 ns, hold +0.057 ns, 17.996 mW, 392,605 um2). The top's sign-off failed ``electrical`` at every mode and corner:

::

   FAIL  electrical   13 of 19 items passed, 69 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_core_port_clock/X 9 (at most 8)

The port registers' clock root had driven 6, 7 and 8 buffers after the three rounds (``eco``, ``eco2``, ``eco3``) and 9 after the final one: each round's slow-sink repair hangs a net's slow sinks on a new leaf beside their old one, on the net above. 42da23f makes the final round copy any clock driver over the fanout limit after that repair (``split_buffer_fanout 8``). That make was stopped during the top's DRC, the checkout updated to 42da23f, and ``make pecten_grc-timing pecten_grc-views pecten_grc-clocks`` reran the final round (13:05:33; it copied ``clkbuf_0_core_port_clock`` for 4 of its 9 loads and read setup +0.058 ns and hold +0.017 ns before its repair) and the stages after it. The top's sign-off then ran as ``make -o grc_range-signoff pecten_grc-signoff RUN=R41``, which leaves the partition's recorded sign-off of the same folder standing, and the project checks ran by their own targets.

Sign-off and checks
-------------------

The top's sign-off under ``--record`` (13:10:18 to 14:50:56) gave SIGNOFF PASS, 30 checks (``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable), with DRC with the kit's extra rules in 6,026 s and 0 markers, LVS passed and all four goals met. ``signoff run --release`` on the same folder, each level in its own output folder: the partition SIGNOFF PASS, 31 checks (1,060 s); the top SIGNOFF PASS, 31 checks (1,578 s, partly beside the recorded sign-off). ``make handoff`` at 30135de in a clean clone with R41's folder: 20 views, no local changes, verdicts grc_range PASS and pecten_grc PASS, no stage reran. ``make pin-order`` wrote both pin order files as committed.

The flat clock figures (stage ``clocks``) failed at the slow corner on the skew alone and passed at the fast corner:

::

   core_clk arrivals without derates                           1.996 to 2.974 ns
   core_clk insertion, latest sink, late                       3.122 ns  limit 4.600 ns  pass
     late end   u_range2/u_lookahead.u_sram_high.u_macro/B_CLK 3.122 ns
     early end  u_blend.data_line[0][391]$_DFF_P_/CLK 1.896 ns
     paths part at clkbuf_0_core_clk/X, common-path pessimism 0.017 ns
   core_clk skew across both levels, with OCV                  1.209 ns  limit 0.700 ns  FAIL
   flat setup slack, core_clk registers                        0.156 ns  limit 0.000 ns  pass
   flat hold slack, core_clk registers                         0.146 ns  limit 0.000 ns  pass
   ...
   core_clk skew across both levels, with OCV                  0.511 ns  limit 0.700 ns  pass   (fast)

The other project checks passed: the lane report in every lane at both corners (insertion 0.607 and 0.264 ns, worst setup +0.966 and +1.079 ns, worst hold +1.373 and +1.463 ns), the model self-test, the four-state run, the scan shift through the partition's 5 chains and all 24 of the top's (chains 20 to 22 now 1,928, 1,928 and 1,929 flops), both floorplan checks and the checkout check.

=====================================  =====================  =====================
figure (sign-off report)               R41 top                R38 top
=====================================  =====================  =====================
setup slack, slow                      +0.156 ns              +0.156 ns
hold slack, all modes and corners      +0.050 ns              +0.053 ns (fast)
block power, workload, typical         110.74 mW              110.99 mW
top's own clock / registers / logic    14.20 / 19.75 / 4.80   14.28 / 19.76 / 4.96
clock edge at the sinks, typical       140.6 ps               116.3 ps
mean core_clk arrival, slow / fast     2.412 / 0.990 ns       2.232 / 0.909 ns
mean ring_clk arrival, slow / fast     0.538 / 0.221 ns       0.533 / 0.220 ns
port skew                              0.298 ns               0.413 ns
static IR drop, worst rail             0.100%                 0.087%
cell area, own                         652,476 um2            653,578 um2
placed cells, own                      32,605                 32,825
flops, own                             6,135                  6,132
wire length                            2,207,616 um           2,278,191 um
=====================================  =====================  =====================

Not run: the second form of the alignment plan through routing, and ``make signoff`` at 42da23f from an empty folder in one command.
