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
