R7: first pass of the top to GDS
================================

The top was taken from the R4 placement through scan stitching (three ``core_clk`` chains of 1,945 and 1,946 flops, one ``ring_clk`` chain of 349, the registered core reset left out), clock tree, global route with antenna cells beside the partitions' pins, detailed route, fill and GDS, at 8 threads. Detailed routing took 29 min 44 s. Then ``signoff run signoff/pecten_grc.toml --only timing,layout,levels`` and a second ``--only ir`` ran on it. DRC, LVS and the function and logic groups were not run on the routed top for lack of time, so they count as failed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / fast, ns
     - hold WNS slow / fast, ns
   * - after the clock tree, flow constraints
     - -0.045 / +1.135
     - +0.060 / +0.046
   * - global route, own report
     - -0.592 / +1.127
     - +0.060 / -0.112
   * - routed, sign-off, mode ``func``
     - -1.489 / +1.136
     - -0.869 / -0.368

Two choices decided the layout. At the stock clock buffer spacing of 100 um the gated trees were 16 to 19 levels deep with 5.3 ns of insertion, so ``CTS_BUF_DISTANCE`` was set to 400 um, which met setup after the tree. Global routing first overflowed at the channel mouths, where about 2,300 top cells and 153 clock buffers had been placed, and soft blockages over the channels cut that to 92 cells and the overflow to 0.

Sign-off passed placement, antenna, grid, parasitics, corners, macros, power (47.1 mW at typical), routing (0 violations), constrained, exceptions, sdc, and ir (0.133% drop, fed where the chip's TopMetal2 straps at a 100 um pitch cross the top's own TopMetal1 straps). It failed these::

    fail setup/func/slow_1p08V_125C: -1.4895 ns ... 170 of 12598 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.86875 ns, u_blend.data_line[0][223]$_DFF_P_/Q to g_error[3].u_error_unit.reference_word_q[7]$_DFF_P_/SCD
    fail port_skew/func/slow_1p08V_125C/core_clk: 1.017 ns (at most 0.5)
    fail slew/func/typ_1p20V_25C: 333.49 ps (at most 150)
    fail slew/func/slow_1p08V_125C: 107 pins over; worst _33528_/B2 3.766 ns (at most 2.507)
    fail grc_range: no run of its own has judged this GDS

The cause of the timing misses is the top's clock tree. Flat timing with both levels' netlists and parasitics (``scripts/clock_figures_top.tcl``) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - slow, ns
     - fast, ns
     - limit, ns
   * - ``core_clk`` insertion, top pin to the latest flop or SRAM
     - 3.394
     - 1.626
     - 4.6
   * - ``core_clk`` skew across both levels
     - 1.759
     - 0.850
     - 0.7
   * - lane clock insertion to the capture flops, every lane
     - 0.660
     - 0.294
     - 1.0
   * - lane data arrival spread, 15 bits
     - 0.069
     - 0.028
     - 0.4

The top's registers are clocked between 1.64 and 3.39 ns at the slow corner, so paths along the strip lose setup and the scan data paths between distant registers lose hold. The next pass needs a trunk balanced by hand or grouped gate trees, and repair after detailed routing, which this flow does not run yet (setup fell from -0.59 ns at global route to -1.49 ns routed). The ``levels`` check needs the partition's passing run to be found on the partition's current GDS. The partition views changed during this run, after the partition ECO, so the top's timing must be repeated on the final views.
