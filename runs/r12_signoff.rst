R12: both levels on the 2.5:1 outline, make signoff and sign-off runs
=====================================================================

R12 builds both levels from committed files in a fresh checkout with an empty build folder (``/var/cache/pecten-grc/clean``, 8 threads), and runs the sign-off command with ``--record`` on each level's final database.

How the run went
----------------

``make signoff`` was started once from the empty folder at commit 8bd4df8. It built the partition, signed it off and ran the partition's own checks, and it was stopped in the top's tree stage when the trial top of R11 showed the spill out of the strip. It exited after 3,983 s with the top missing::

    SIGNOFF PASS grc_range: 30 passed; not applicable: rebuilt, levels, faults, record
    core_clk skew across the partition                  0.308 ns  limit 0.250 ns  FAIL
    SCAN SHIFT PASS                                   (grc_range, 5 chains, 990 cycles)
    0 failures                                        (check_floorplan.py, routed partition)

The top was then rebuilt in the same build folder from a second checkout: at 35a0044 (density 0.75, 74-row strip) through the first round of the routed ECO, and at f276a6d with the second round. A second ``make signoff`` from that checkout found every partition stage changed, because the stage hashes named the previous stage by its absolute path, and started to rebuild the partition. It was stopped. The stage hashes now use paths inside the checkout (commit 7afb338). The top's sign-off and the own checks were then run by hand, with the commands of ``make signoff``. So the requirement of one ``make signoff`` from an empty folder is not met by this run.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - wall time
   * - partition, synthesis to views
     - 8bd4df8
     - 34 min
   * - partition sign-off (``-j 4``, beside the top's build)
     - 8bd4df8
     - 29 min
   * - top, synthesis to the first ECO round and views
     - 35a0044
     - 46 min
   * - top, both ECO rounds, views, timing, clock figures
     - f276a6d
     - 36 min
   * - top sign-off (``-j 8``)
     - 4626bde (same layout as f276a6d)
     - 121 min, 116 of them the DRC decks

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``grc_range``
     - ``pecten_grc``
   * - sign-off verdict
     - SIGNOFF PASS, recorded
     - SIGNOFF FAIL: slack and electrical open, 28 passed, figures recorded
   * - setup WNS, slow, ns (sign-off / flow)
     - +0.588 / +0.588
     - -0.0353 / -0.035 (2 endpoints, ``u_blend.upper_low[0][26]``, ``lower_low[0][26]``)
   * - hold WNS, ns (sign-off / flow, fast)
     - +0.031 / +0.031
     - +0.049 / +0.049 (fast), flat +0.031
   * - capacitance misses
     - 0
     - 1: ``u_blend.data_line[0][595]/Q`` 309.6 fF against 300
   * - static IR drop
     - 0.128% (feed points on the chip's TopMetal2 rows)
     - passes (feed points from ``scripts/feed_points.py``)
   * - ``core_clk`` skew, own script, slow / fast
     - 0.308 / 0.192 ns (share 0.25)
     - 0.725 / 0.379 ns across both levels (limit 0.7)
   * - ``core_clk`` insertion, slow
     - 1.791 ns
     - 2.718 ns from the top pin, flat
   * - lane insertion / spread, slow, every lane
     - 0.703 / 0.064 ns at the partition pins
     - 0.672 / 0.096 ns from the top pins
   * - lane capture, worst lane (``make lane-report``)
     - -
     - every lane within its limits at both corners (``runs/lane_timing.rst``)
   * - die
     - 980.16 x 1,323.00 um
     - 4,090.56 x 1,636.74 um, 2.50:1

Top sign-off items that passed: drc, levels, goals, lock, design, size, structure, antenna, equiv, placement, parasitics, corners, constrained, clocks, exceptions, sdc, bench, grid, crossings, routing, macros, coverage, power, gatesim, rtl, lvs, ir.

The flow's routed timing and sign-off's agree to the picosecond at both levels, since the flow reads the same corner extraction (R10).

Cause of the remaining misses
-----------------------------

The two setup endpoints are the blend's first partial products for range 0. The second ECO round read +0.059 ns before it routed its 7 new buffers, which again had no wire in its view. The capacitance miss is one of the delay line's flops (``data_line[0][595]``), whose net the reroute lengthened. A third round on the extraction of the second would likely close both, but there was no time left to route it and sign it off again. The skew across both levels (0.725 ns) is set by the partition's own 0.308 ns and the top registers, which arrive from 1.99 to 2.72 ns. Its cause in the partition is the feed into the SRAM pin channel (R10).

The partition's release run (``signoff run signoff/grc_range.toml --release``, commit 34e9623, same database) gave ``SIGNOFF PASS grc_range: 31 passed; not applicable: rebuilt, levels, faults``, with the record check passing against the figures recorded above.

Not done in this run: the merged hand-off (``make handoff`` needs the top's finished sign-off), the release runs, and one ``make signoff`` from an empty folder with the final commit.
