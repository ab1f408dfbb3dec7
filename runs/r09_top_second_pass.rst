R9: top clock tree balanced, two routed ECOs
============================================

R7 left the top with 1.76 ns of ``core_clk`` skew across both levels. The cause was placement, not the tree builder. The target density of 0.62 lay below the strip's own utilization (0.63 with the placer's inflation), so global placement spilled about 700 cells of the shared logic into the channels and the south band. A clock gate of the blend landed between partitions 1 and 2, halfway down the die, and its gated tree spread 1,344 flops from 2.10 to 3.96 ns. With the new RTL the same spill put divider cells 1.6 mm from their stage (placed setup -5.48 ns).

Three runs were tried at placement and after the tree before routing:

.. list-table::
   :header-rows: 1

   * - placement
     - placed WNS, ns
     - top flops after the tree, slow, ns
   * - a region for the whole shared logic
     - -1.534
     - not built
   * - density 0.62, stray cells lifted into the strip (676)
     - -1.238
     - not built
   * - density 0.68, stray cells lifted (3)
     - +0.010
     - 2.18 to 2.85

The region spread the strip evenly, and lifting 676 cells stretched their nets. At 0.68 the strip holds its logic. The port registers hang on one leaf group, and each partition clock pin has a buffer beside it, since the tree builder hung two partition pins 1 mm apart on one leaf net with 0.3 to 0.4 ns of slew. The tree builder reads each partition's insertion from its view (``max_clock_tree_path``), so no trunk by hand was needed.

The flow's own extraction reads wire capacitance lower than sign-off, so two routed ECOs followed. The first (``pecten_grc-eco``) repairs against the flow's extraction. Its incremental detailed routing stopped twice with ``DRT-1231`` at pins whose access was blocked by the wires of untouched nets, so it reroutes every net on the kept global routes and repairs antennas on the global routes first. The second (``pecten_grc-eco2``) takes the sign-off extraction of the first with the 5% derates, splits clock nets over the fanout limit, and moves one slow clock sink to another buffer of its own tree.

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - routed
     - first ECO
     - second ECO
   * - setup WNS, slow, ns (flow / sign-off)
     - -0.59 / -1.489
     - -0.890 / -
     - +0.103 / -0.553
     - +0.031 / -0.513
   * - hold WNS, ns (flow, fast / sign-off)
     - - / -0.869
     - -0.023 / -
     - +0.042 / -0.241 (shift)
     - +0.004 / -0.002
   * - slew / capacitance / fanout misses (sign-off)
     - 107 / 42 / 6
     - 42 / 19 / 4 (flow)
     - 6 / 3 / 4
     - 2 / 3 / 3
   * - clock pins over 150 ps at typical
     - 4
     - -
     - 1
     - 0
   * - ``core_clk`` skew across both levels, slow / fast, ns
     - 1.759 / 0.850
     - 0.538 / 0.338
     - 0.545 / 0.328
     - 0.656 / 0.336
   * - ``core_clk`` insertion, slow, ns
     - 3.394
     - 2.529
     - 2.528
     - 2.525

The skew and insertion figures come from ``scripts/clock_figures_top.tcl`` on both levels' netlists and parasitics. On the final layout it also reads every lane within its limits (insertion 0.659 ns, spread 0.079 ns, capture setup +1.652 ns and hold +1.351 ns against the 1.6 ns window at slow) and ``core_clk`` register slack flat across both levels of +0.113 ns setup and +0.048 ns hold at slow, +0.004 ns hold at fast. The shift-mode hold misses of the first ECO were the lane data paths into the partitions' views, which now stand as a shift-mode exception: the capture flops load their scan input in shift, and the scan shift simulation changes the lane data at every edge.

``signoff run signoff/pecten_grc.toml`` on the second ECO (8 threads, 102 min, 95 of them one DRC rule deck on one core) passed lock, design, size, structure, parasitics, corners, antenna, constrained, clocks, exceptions, placement, sdc, equiv, grid, bench, crossings, routing, macros, coverage, power, gatesim, rtl, lvs, ir, mutants and drc (no marker). The clocks, lvs, drc and levels groups report only that their pending rows can go, and record fails because the run was not made with ``--record``. It failed::

    fail setup/func/slow_1p08V_125C: -0.51329 ns (at least 0), u_regs.control[14]$_SDFFE_PN0P_/Q to u_weights.clip_factor[7]$_SDFF_PP0_/D; 20 of 12759 endpoints miss, by 1.812 ns in all
    fail hold/func/fast_1p32V_m40C: -0.001584 ns (at least 0), u_blend.data_line[0][496]$_DFF_P_/Q to g_error[1].u_error_unit.range_tap_clip$_DFF_P_/SCD; 1 of 12755 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _37838_/A1 2.558 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst g_error[3].u_error_unit.bus_rdata[27]$_DFFE_PP_/Q 320.9 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_clonenet_1_g_error[3].u_error_unit.capture_clk/X 9 (at most 8)

The setup misses all start at ``CONTROL.clip_shift`` bit 2, which the second ECO buffered against estimates for its new nets. The fanout misses are the second ECO's own: it moves half of a buffer's 16 loads to a new buffer, which leaves the old one with 8 loads and the new buffer, one over. Setup repair after the tree had also cloned an error unit's clock gate (``clone_1_g_error[3]``), which a flow setting can forbid. A third round of the same script on the second ECO's extraction was tried and not adopted. It split the three buffers again (4 of 9 loads each) and read setup +0.395 ns at slow and hold +0.018 ns at fast in the flow, but the skew across both levels rose to 0.712 ns at slow, over the 0.7 ns limit, because every split adds a buffer level to the loads that it moves (top registers 1.854 to 2.566 ns). Its layout was not signed off. The next pass should move loads to buffers of the same tree that have room instead of adding levels, forbid gate cloning in the tree stage's repair (``SKIP_GATE_CLONING``), and repair ``CONTROL.clip_shift``'s fan-out before routing.

The scan shift simulation passed on all 24 chains of the first ECO's netlist, and again on the second ECO's netlist with the lane data changing at every clock edge: ``ring_clk`` and the four ``adc_clk`` chains included, each chain's output follows its input after exactly its traced length over 3,946 shift cycles.
