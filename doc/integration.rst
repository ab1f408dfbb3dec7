PECTEN-GRC integration notes
============================

PECTEN-GRC is delivered as one hard block, ``pecten_grc``, with its four ``grc_range`` partitions inside. You place it beside the channelizer with the converter lanes on its south edge and the output, ring, reset, clock and scan pins on its north edge. The pin order of both levels is generated from the placed databases into ``doc/pin_order_pecten_grc.rst`` and ``doc/pin_order_grc_range.rst`` by ``make pin-order``.

Deliverables
------------

``make handoff`` builds and collects the hand-off views of both levels under ``build/handoff/``. The top's LEF abstract and its Liberty views (slow, typical and fast) are written from the final routed database, one corner a session, as the partition's are. Note that the top's Liberty views count the clock ports' driving cell into their arcs, because the top's constraints set it in every session.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``pecten_grc.gds``, ``grc_range.gds``
   * - abstract
     - ``pecten_grc.lef``, ``grc_range.lef``
   * - timing models
     - ``pecten_grc_{slow,typ,fast}.lib``, ``grc_range_{slow,typ,fast}.lib``
   * - final netlists
     - ``pecten_grc.v``, ``grc_range.v``
   * - parasitics
     - ``pecten_grc_{slow,fast}.spef``, ``grc_range_{slow,fast}.spef``
   * - constraints
     - ``constraints/pecten_grc.func.sdc``, ``constraints/pecten_grc.shift.sdc`` and the partition's pair

Clocks
------

``core_clk`` enters at the centre of the north edge. The insertion from that pin to every flop and SRAM of both levels is at most 4.6 ns, and the channelizer and the converter control logic must be balanced to the same root. The output delay of 3.7 ns on ``out_data`` and ``out_valid`` and the input delay of 3.3 ns on ``core_rst_n`` are counted from the mean clock arrival at the block's port registers, which is the arrival that the balanced channelizer sees too.

Each ``adc_clk<k>`` comes from converter k and is placed in the middle of its 15 data pins on the south edge. The block captures the lane with its data valid from 1.6 ns before to 1.6 ns after the clock's rising edge at the block pins. Route the lane's 16 signals as a matched group from the converter. ``ring_clk`` is asynchronous to every other clock.

Resets and test
---------------

``core_rst_n`` is synchronous to ``core_clk`` and must be low for at least 8 ``core_clk`` cycles. ``ring_rst_n`` is synchronous to ``ring_clk`` and must be low for at least 1 cycle. Either can be asserted alone, with the outcomes given in the specification, section Resets.

The block has 24 scan chains with the mux-D flops of the kit, shifted at 25 MHz with ``scan_en`` and ``test_mode`` high. Chains 0 to 19 run through the partitions (partition k holds chains 5k to 5k + 4, and chain 5k + 4 is clocked by ``adc_clk<k>``), chains 20 to 22 through the top's ``core_clk`` logic and chain 23 through the ring node. Hold ``core_rst_n`` high through shift and across every change of ``test_mode``, because the lane reset synchronizers are bypassed in test mode.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on TopMetal1 straps that run north-south at a pitch of 75.6 um, offset 18.4 um from the core's west edge. TopMetal2 is left to the chip: run its straps east-west across the block and drop vias onto the TopMetal1 straps. The static IR-drop limit of 3% per rail is shared as 1.5% in the top and 1.5% in each partition, and the top's figure assumes feed points at the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps.
