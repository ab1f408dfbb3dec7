R17: make signoff from an empty build folder after the ring read fix
====================================================================

R17 is one ``make signoff NUM_CORES=12 RUN=R17`` in a fresh clone of commit 2444ac7, with ``build/`` a link to an
empty folder (``/var/cache/pecten-grc/r17``) on a machine that had no earlier build. It builds both levels from RTL
to GDS with every routed ECO round, times them, measures the clock figures, runs ``signoff run --record`` at both
levels and the project's own checks. It was started at 20:40:13. Commit 2444ac7 registers each partition's
configuration answer where it arrives in ``grc_regs`` (the cause of R15's setup miss) and empties
``signoff/pending``.

The partition was built by about 21:25 and signed off by 21:54; the top was routed with its three ECO rounds by
22:20, and its sign-off started at about 22:27 and ended at 00:19 (its DRC decks took 6,815 s). The whole command took
3 h 52 min 28 s of wall time and exited with status 2, for two failures: the top's sign-off (clocks) and the top's flat
clock figures (skew across both levels). Every other step passed.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``signoff run signoff/grc_range.toml --record``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/pecten_grc.toml --record``
     - SIGNOFF FAIL, 29 passed, failed: clocks
   * - partition timing and clock figures (``grc_range-timing``, ``grc_range-clocks``)
     - pass
   * - top timing (``pecten_grc-timing``)
     - pass
   * - top flat clock figures (``pecten_grc-clocks``)
     - fail at slow (skew 0.762 ns against 0.7), pass at fast
   * - lane report (``runs/lane_timing.rst`` of R17)
     - pass, every lane at both corners
   * - model check, four-state run
     - pass
   * - scan shift, partition and top (all 24 chains)
     - pass
   * - floorplan checks, partition and top
     - pass, 0 failures each

Partition
---------

The partition's inputs are the same as R15's, and every figure equals R15's (``runs/r15_release.rst``): setup +0.571
ns, hold +0.050 ns over all modes and corners, ``core_clk`` skew 0.201 ns at slow against its 0.25 ns share, IR drop
0.110%, DRC 0 markers.

Tool lines::

    SIGNOFF PASS grc_range: 30 passed; not applicable: rebuilt, levels, faults, record

A release run on the same database followed, in the same clone (``signoff run signoff/grc_range.toml --release -j 3
--out build/signoff_release/grc_range``)::

    SIGNOFF PASS grc_range: 31 passed; not applicable: rebuilt, levels, faults

Top
---

Each routed ECO round was timed on its own extraction of each corner (``flow/common/report_routed.tcl``, which reads
the same parasitics as sign-off; the first two rounds by hand beside the run, the third by ``make``):

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS, slow, ns
     - hold WNS, fast, ns
     - slew / capacitance items
     - fanout items (the flow counts antenna diodes)
   * - before the first (routed ``base``)
     - -1.092 (``u_weights.clip_factor[0]``)
     - 
     - 167 / 19
     - 
   * - ``eco``
     - -0.159 (``u_blend.lower_sum[37]``)
     - -0.005
     - 0 / 0
     - 6
   * - ``eco2``
     - +0.012
     - +0.040
     - 0 / 0
     - 7
   * - ``eco3``
     - +0.101
     - +0.045
     - 0 / 0
     - 1

The ring read answer, R15's worst path, no longer appears among the worst paths of any round. The fanout items of
``eco2`` that were read in the database are antenna diodes (``eco_edge_5011654``: 4 loads and 24 diodes;
``eco_edge_11011714``: 3 loads and 9 diodes); sign-off's electrical check, which does not count diodes, passed on
``eco3``.

The project's own clock figures failed on ``eco3``::

    core_clk insertion, latest sink                             2.559 ns  limit 4.600 ns  pass
    core_clk insertion, earliest sink                           1.797 ns
    core_clk insertion, top registers                           1.797 to 2.559 ns
    core_clk skew across both levels                            0.762 ns  limit 0.700 ns  FAIL

and at the fast corner 0.307 ns (pass). Every lane's insertion (0.672 ns) and spread (0.095 ns), and every lane's
capture against the window (setup +1.650 ns, hold +1.350 ns at slow), passed.

Cause of the skew miss, from the flat arrivals of every ``core_clk`` sink at slow (both netlists and both extractions):

- Late end: error unit 1's gated tree (up to 2.559 ns) and partition 2 (up to 2.550 ns). Both hang below
  ``clkbuf_leaf_2_core_clk``, which the tree builder put behind three delay buffers (``delaybuf_14`` to
  ``delaybuf_16_core_clk``). Partition 2's pin saw ``core_clk`` at 1.009 ns against 0.843 to 0.889 ns at the other
  three; error unit 1's clock gate hangs one more delay buffer down (``delaybuf_0_core_clk``) and drives two copies of
  its root buffer over 0.056 pF, so its tree ended 0.17 ns after error units 0, 2 and 3 (2.286 to 2.388 ns).
- Early end: ``u_blend.upper_product[0][69]``, one flop on the trunk buffer ``clkbuf_5_2__f_u_blend.second_clk``
  (1.797 ns); the next sinks arrive at 1.853 ns.

The top's sign-off also failed its clock edge at typical::

    FAIL  clocks       14 of 16 items passed, 182 s
            fail slew/func/typ_1p20V_25C: 163.22 ps (at most 150), g_error[2].u_error_unit.range_valid$_SDFF_PN0_/CLK; 5 of 6435 pins over

The five pins are four flops of error unit 2 (158 to 163 ps) and ``u_blend.out_valid`` (151 ps). At the slow corner
they have 0.198 to 0.205 ns, under the 0.25 ns threshold at which the routed rounds give such sinks a leaf of their
own (``hang_slow_sinks 0.25`` in ``flow/pecten_grc/eco.tcl``): on these pins the edge at typical is 0.8 times the slow
one, not the 0.6 that the threshold's comment assumes.

Every other check of the top's sign-off that had finished passed: lock, design, size, structure, placement, antenna,
grid, parasitics, electrical (19 of 19), slack (30 of 30), corners, equiv, crossings, constrained, exceptions, sdc,
macros, bench, coverage, routing, gatesim, power, rtl, ir, mutants, lvs, drc (0 markers, 6,815 s), levels and goals.
The tool's lines::

    figures: bench_core_cycles_per_output=2 synth_cells=27899 die_area_um2=6.6952e+06 core_area_um2=6.568e+06 cell_area_um2=7.7472e+05 wire_length_um=2.2592e+06 power_mw=150.77 period_ns=8.333 setup_slack_ns=0.1006 hold_slack_ns=0.045684 timed_endpoints=26244 exceptions=13 excepted_endpoints=544 max_delays_ns=8.333
    SIGNOFF FAIL pecten_grc (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The lane report of R17 (top ``eco3``) read, at slow, insertion 0.707 ns, spread 0.099 to 0.100 ns, setup +1.078 ns
and hold +1.280 ns in the worst lane; at fast 0.309 ns, 0.029 ns, +1.125 ns and +1.419 ns.

Fix
---

Both clock misses are answered by a clock ECO on the third round's database (commit 255c84a,
``flow/pecten_grc/eco_clock.tcl``, stage ``eco4``): it takes ``delaybuf_16_core_clk`` out, moves the trunk flop to
the nearest leaf of its tree with room, hangs sinks over 0.15 ns at slow on a leaf buffer of their own, and routes
only the changed nets. A first trial that routed only those nets with the clock nets' non-default rules in place left
94 spacing violations between untouched clock wires and their neighbours and did not converge (stopped by hand in
its fourth pass); with the rules taken off the clock nets, the nine changed nets routed clean in two passes. The ECO
was tried on R17's ``eco3`` in a folder of its own at 4 threads and then built by ``make`` as run R18
(``runs/r18_signoff.rst``).

The continuous integration check ``.ci/run`` passed on commit 2444ac7 in 1,240 s at 3 threads, with an empty HOME.
