R11: top on the 2.5:1 outline, trial passes
============================================

The top was rebuilt on the partition of R10 at 4,090.56 um wide, with the configuration copy registers of commit 2c30a75, sign-off parasitics in every stage, and the tree stage changed as described in the specification (Top clock tree). Three causes turned up before the layout was worth routing, each at the stage where it shows.

Rebuffer chains after the tree
------------------------------

Setup repair after the tree, against the placement estimate, strung chains of rebuffer cells on paths that it then failed to fix::

    Buffer chain of 44 from rebuffer10909        (u_blend.lower_sum -> out_data[0])
    Buffer chain of 35 from rebuffer10945
    Buffer chain of 34 from rebuffer10552
    Buffer chain of 26 from rebuffer10787        (u_weights divider stage 14 -> 15)

The blend's output adder alone got 5.6 ns of sg13g2_buf_1 in a row. Removing the 180 chained buffers on the tree database moved the estimated setup WNS from -1.327 to -0.715 ns. The tree stage now repairs without the buffering move (``SETUP_MOVE_SEQUENCE``), and both the tree stage and the ECO remove any chain of four or more (``flow/common/buffer_chains.tcl``).

Incremental global route
------------------------

With the repair at global route, the incremental route after it stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The full route before the repair had no overflow (29% of the resources used, Metal3 the fullest at 48%). The top now skips the global-route repair (``SKIP_INCREMENTAL_REPAIR``), and the routed ECO repairs slew, capacitance, setup and hold on the sign-off extraction.

Spill out of the strip
----------------------

The ECO on that layout still ended at -1.018 ns at slow, on the divider. Its worst path had two nets of 0.2 and 0.33 pF, driven by a flop and an ``o21ai_1`` (2.3 ns on one gate). Global placement had spilled 463 cells into the channels and the south band, and ``strip.tcl`` lifted them back straight up, so stages 14 to 16 of the divider spread from x = 800 to 3,280 um. R9 had spilled 3 cells at the same density.

.. list-table::
   :header-rows: 1

   * - strip, placement density
     - cells lifted into the strip
     - placed setup WNS, ns
     - divider stages 13 to 16, x span, um
   * - 71 rows, 0.68
     - 463
     - -1.433
     - 768 to 3,280
   * - 74 rows, 0.68
     - 268
     - not run
     - not run
   * - 71 rows, 0.75
     - 75
     - not run
     - not run
   * - 74 rows, 0.75
     - 0
     - +0.003
     - 768 to 1,286

The top is built with 74 rows at 0.75 (commit 35a0044). The die becomes 4,090.56 x 1,636.74 um, 2.50:1 and 6.70 mm2, which meets the die-area goal with no row to spare.

Routed figures of the trial passes
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R9 (old outline, second ECO)
     - trial, 71 rows at 0.68, before the ECO
     - same, after the ECO's repair (flow)
   * - setup WNS, slow, ns
     - -0.513 (sign-off)
     - -1.340
     - -1.018
   * - hold WNS, ns
     - -0.002 (sign-off)
     - -0.052
     - +0.050
   * - global route overflow
     - 0
     - 0
     - -

The flow's figures of these passes are on the sign-off extraction (specification, Top clock tree), so they stand for sign-off's. The trial ECO was stopped once the cause was found, and its layout was not routed to the end or signed off. The top on the final outline is built and signed off in run R12.
