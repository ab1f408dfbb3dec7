R2 and R3: first placement of both levels
=========================================

Both levels were taken from RTL through floorplan, scan flop replacement, global and detailed placement and the flow's repair (``make flow``), then timed by ``flow/common/report_placed.tcl`` with the project's SDC, 5% derates and the setup uncertainty at the slow corner, with ideal clocks. The top read the partition from its placed LEF and Liberty views.

The partition met the placement target of -0.42 ns. Its remaining misses are equalizer coefficient updates and partial products::

    setup WNS -0.072 ns
    core_clk setup WNS -0.072 ns, TNS -0.293 ns, 18 failing endpoints
    adc_clk setup WNS 0.451 ns, TNS 0.000 ns, 0 failing endpoints
    unconstrained endpoints 0

The top missed by far. The misses come from the RTL, not from the floorplan, because the top strip is 3.9 mm wide and several units did too much in one cycle or reached across the strip in one cycle::

    setup WNS -8.821 ns
    core_clk setup WNS -8.821 ns, TNS -1905.135 ns, 709 failing endpoints

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack, ns
     - cause
   * - weights
     - 442
     - -8.82
     - two 16-bit restoring divide steps in one cycle
   * - registers
     - 59
     - -5.98
     - the four partitions' read data selected across the strip in one cycle
   * - blend
     - 184
     - -4.67
     - an operand select by ``stream_tick`` in front of the weight multiply
   * - reference
     - 17
     - -2.73
     - ``REF_DELAY`` fanning out to the history select through weak buffer chains
   * - error units
     - 7
     - -1.92
     - error unit 3 reading a reference register about 3 mm away and subtracting in the same cycle

The fix is RTL pipelining in the top: one divide step per stage, registered read data next to each partition, registered reference hops along the strip, and registered operand selects. The next run records the result.

Not run: the clock tree, routing, scan stitching and the static drop of either grid.
