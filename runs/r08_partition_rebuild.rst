R8: partition rebuilt after the review fixes
============================================

The partition was rebuilt from synthesis after the holding window of a slipped lane grew from 2,048 to 2,048 + TAPS - 1 ticks (a 12-bit hold counter in ``grc_lane_fifo``). The build directory had been emptied, so this was also the first build of the partition from a clean checkout through ``make``, at 6 threads. The flow's own routed report after the ECO stage::

    slow setup WNS 0.517 ns, TNS 0.000 ns, hold WNS 0.046 ns
    fast setup WNS 1.069 ns, TNS 0.000 ns, hold WNS 0.043 ns

The old RTL, built the same way earlier in the session, gave exactly the figures of R6 (insertion 1.363 to 1.678 ns, skew 0.314 ns), so the stages repeat exactly at a fixed thread count. The clock-group and ECO-routing helpers then moved to ``flow/common``. The partition was rebuilt again from the clock tree with them, and its netlist, LEF and three Liberty views came out byte-identical.

``signoff run signoff/grc_range.toml --record`` passed (32 min at 3 threads)::

    SIGNOFF PASS grc_range: 29 passed; not applicable: rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R8
   * - setup slack, slow, ns (sign-off)
     - +0.211
     - +0.425
   * - hold slack, worst corner, ns (sign-off)
     - +0.018
     - +0.034
   * - cell area, um2
     - 431,038
     - 426,834
   * - synthesized cells
     - 32,078
     - 31,592
   * - power at typical, mW
     - 25.81
     - 25.71
   * - ``core_clk`` insertion, slow, ns (own script)
     - 1.363 to 1.678
     - 1.388 to 1.696
   * - ``core_clk`` skew inside the partition, slow, ns (own script)
     - 0.314
     - 0.308

The scan shift simulation (``make grc_range-scan-shift``) passed on the ECO netlist: chains 0 to 2 of 494 flops, chain 3 of 495 on ``core_clk``, and chain 4 of 275 on ``adc_clk``, 990 shift cycles of random data with no mismatch. The three flops that carry the reset are outside the chains with their scan enable tied low.

The partition's own skew of 0.308 ns still misses its 0.25 ns share of the 0.7 ns limit. The limit across both levels is met on the routed top (run R9), so the share is a budget that the top's balance absorbs.
