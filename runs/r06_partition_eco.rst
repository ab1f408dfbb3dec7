R6: partition ECO and sign-off
==============================

The misses of R5 were closed without changing the RTL or rebuilding the partition. Two were configuration. ``structure`` now allows the unread bits ``cfg_wdata[31:18]``, because the partition's registers take only the low 18 bits. ``crossings`` now names the merged Gray pointer bits ``write_bin[4]`` and ``read_bin[4]``, and its reset entry names the registered reset ``rst_n`` that feeds the lane reset synchronizer, since naming the raw port made the tool take that synchronous input as asynchronous.

The rest was an ECO on the routed database (``flow/grc_range/eco.tcl``, stage ``grc_range-eco``), which finds its targets by query: one ``sg13g2_dlygate4sd1_1`` in front of the SRAM write-data pins that missed hold, the flop with the slow clock pin moved to a leaf buffer 20 um away, and five ``sg13g2_buf_4`` on the long nets that broke the slew limit. Unchanged cells stayed locked during legalization, and only the 64 touched nets were rerouted. Detailed routing was clean after four passes, and two antenna nets took one diode each.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R6
   * - hold slack, slow / typ / fast, ns
     - -0.044 / -0.040 / -0.040
     - +0.084 / +0.044 / +0.018
   * - clock-pin slew at typical, ps
     - 172.2
     - 76.2
   * - pins over the slew limit
     - 4
     - 0
   * - setup slack, slow, ns
     - +0.144
     - +0.211
   * - cells added / moved / resized
     - 
     - 6 / 0 / 0

``signoff run signoff/grc_range.toml --record`` then passed every check (22 min 46 s at 5 threads)::

    SIGNOFF PASS grc_range: 29 passed

The figures are in ``runs/signoff.csv``. Two things stay open. The partition's own core skew is 0.314 ns at the slow corner against its 0.25 ns share of the 0.7 ns limit (project script ``scripts/clock_figures.tcl``), which needs the tree rebalanced rather than an ECO. The fast-corner hold margin of 0.018 ns on ``u_sram_high`` ``A_DIN[0]`` is thin, and the top's flat timing may read it a few picoseconds worse. The ECO ran by its stage's commands rather than through make, so the stage's hash markers are not written, and the next ``make`` reruns the partition's routing before the ECO.
