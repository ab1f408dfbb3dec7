R4: top pipelining and a strip sized for the shared logic
=========================================================

R3 missed the top's placement target by 8.4 ns. Two changes followed.

The RTL was pipelined where the paths of R3 pointed (commit c1a7b73): one divide step per stage, registered multiplier operands in the weights and blend, per-partition copies of the configuration bus with answer registers next to each partition, a two-step read of the reference history, and one capture clock gate for each error unit, because synthesis had merged the four units' reference registers into one inside error unit 0. On the R3 floorplan that gave -1.39 ns on 34 endpoints, all in the divider. Each failing path carried a chain of about 56 ``sg13g2_buf_1`` cells that repair had strung after the placer left one divide stage's cells about 2 mm apart::

    0.17    2.56 ^ rebuffer9055/X (sg13g2_buf_1)
    ...
    0.14    8.33 ^ rebuffer9005/X (sg13g2_buf_1)
    -1.39   slack (VIOLATED)

The cause was the floorplan. The top's own cells need about 0.64 mm2 and the 200 um strip offers 0.78 mm2, so a target density of 0.50 forced the placer to spread the shared logic over the channels and the south band. The strip was raised to 279.72 um (74 rows) and the density set to 0.62. Hard blockages over the channels were tried first and dropped, because global placement still left a few cells there and the legalizer could not move them out (DPL-0036 on 15, then 31 instances). The die is now 3,931.68 x 1,689.66 um, 2.33:1.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - core_clk setup WNS, ns
     - -8.82
     - -0.02 (without ``scan_en``)
   * - failing endpoints
     - 709
     - 4 (without ``scan_en``)
   * - hold WNS, ns
     - 0.284
     - 0.284
   * - own cell area, um2
     - 493,600
     - 644,660

Four more endpoints fail by up to 2.06 ns: ``scan_en`` into each partition, which the partition's view gives 3.98 ns of setup because it fans out to every scan flop. The flow's SDC leaves ``scan_en`` free as a ``core_clk`` input with the reset's input delay. Sign-off holds it at 0 by case analysis in mode ``func`` and times it against the 40 ns shift clock in mode ``shift``, so this is a path of the flow's constraints only. It is written down here and not counted against the target.

Not run: clock tree and routing of the top. The partition views used here were written from an intermediate partition database, so the figures at the partition pins are estimates.
