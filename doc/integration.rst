PECTEN-GRC integration notes
============================

PECTEN-GRC is delivered as one hard block, ``pecten_grc``, in IHP SG13G2 at 120 MHz. It contains four placed copies of the range partition ``grc_range`` (``u_range0`` to ``u_range3``) in a row along the south edge, one above each converter lane, and the shared logic in a strip along the north edge. You place it beside the channelizer with its south edge towards the converters. The figures in these notes come from release 2.0: run R38, one ``make signoff`` from an empty folder at commit 05d12b7. Release 1.1's figures, where these notes compare, are those of run R20, which run R21 rebuilt equal in content from an empty folder.

Release 1.1
-----------

Release 1.1 changes one register. ``OUT_COUNT`` (top register 4) becomes read-write, and a ring write of any data restarts the count; the interface document, sections Top registers and Outcomes where requests meet, gives the cycle of the restart, what the frame returns and what a read before the write misses. Every other register, port, pin, timing view boundary and behaviour is as in release 1.0. The change was made as an ECO on release 1.0's routed top: 123 cells of new logic were placed in the strip next to the counter and 124 cells of the old counter logic were removed, with no other cell moved, and 364 nets, the changed ones and some of their neighbours, were routed again. Pins, outline, clock tree and partitions are unchanged, so a floorplan or a pin assignment made for release 1.0 holds for release 1.1.

Release 2.1
-----------

Release 2.1 keeps release 2.0's registers, ports and pins, and mends two faults. What changes for the chip, from run R41:

- Pins. ``make pin-order``'s script, run on R41's final databases, wrote both pin order documents as they stand, byte for byte.
- Register ring. An access is never answered 8'h01 unless the core performed it, and never performed twice, whatever the two resets do. The crossing now takes the ring side's tag after every reset (specification, Handshake), and until it reads the core idle after a ring reset, a few ring cycles, requests are answered 8'h02 and not performed.
- Partition. With ``TAPS`` other than 12 the lane holds for the partition's own tap count after a slip. The delivered partition (``TAPS`` 12) equals release 2.0's.
- Timing views. The top's clock tree is new, so its Liberty views and the mean clock arrivals from which the port budgets count change: the mean ``core_clk`` arrival at the block's registers is 2.412 ns at slow and 0.990 ns at fast (release 2.0: 2.232 and 0.909 ns), and the mean ``ring_clk`` arrival at the ring node's registers 0.538 and 0.221 ns (0.533 and 0.220 ns). Balance the channelizer and the converter control logic to the new arrival (section Clocks and port budgets).
- Core skew. Judged late against early with 5% OCV, the skew across both levels is 1.209 ns at the slow corner against the 0.7 ns of the requirements, so release 2.1 is not signed off. Setup and hold close at every corner with that skew, and the port skew at the port registers is within its limit.
- Scan. The shared logic's chains 20 to 22 hold 1,928, 1,928 and 1,929 flops, three more than in release 2.0 for the crossing's new count and tag. The other chains and the scan ports are unchanged.
- Power and area. At the workload at typical, the block takes 110.74 mW (release 2.0: 110.99 mW), each partition 17.996 mW as before, and the top's own cells take 652,476 um2 (653,578 um2). The static IR drop stays within each level's 1.5% (worst rail 0.103% in the partition and 0.100% in the top).

Release 2.0
-----------

Release 2.0 keeps release 1.1's function, registers, ports, pin positions and pin orders, and lowers the block's power and area. What changes for the chip, from run R38:

- Pins. ``make pin-order``'s script, run on R38's final databases of both levels, wrote the documents Pin order of pecten_grc and Pin order of grc_range byte for byte as they stand for release 1.1. The outline, the partitions' row and channels, and the supply straps are unchanged.
- Timing views. The clock trees are new, so the Liberty views and the mean clock arrivals from which the port budgets count change. The mean ``core_clk`` arrival at the block's registers is 2.232 ns at slow and 0.909 ns at fast (release 1.1: 2.082 and 0.921 ns), and the mean ``ring_clk`` arrival at the ring node's registers 0.533 and 0.220 ns (0.489 and 0.211 ns). Balance the channelizer and the converter control logic to the new arrival (section Clocks and port budgets).
- Power. At the workload at typical, the block takes 110.99 mW against release 1.1's 150.8 mW: each partition 17.996 mW (26.207) and the top's own logic 39.00 mW (45.96). The static IR drop stays within each level's 1.5% (worst rail 0.103% in the partition and 0.087% in the top).
- Scan. The shared logic's chains 20 to 22 hold 1,927, 1,927 and 1,928 flops (up to 1,985 in release 1.1), since the weights lost 303 flops and each chain keeps the flops of one clock gate together. The partitions' chains, the ring node's chain and the scan ports are unchanged.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 4,090.56 x 1,636.74 um (2.50:1)
   * - core
     - 20.16 to 4,070.40 um by 7.56 to 1,629.18 um
   * - partitions
     - 980.16 x 1,323.00 um, placed R0 with partition k at (20.16 + 1,023.36 k, 26.46) um
   * - channels between partitions
     - 43.2 um
   * - lane port buffers
     - south band, 7.56 to 26.46 um
   * - shared logic
     - north strip, 1,349.46 to 1,629.18 um
   * - routing
     - Metal1 to TopMetal1, with TopMetal2 left free for the chip

The signal pins are on Metal4. The converter lanes are on the south edge at a pitch of 2.4 um, and the other pins are on the north edge at a pitch of 4.8 um. The position of each pin is listed in the documents Pin order of pecten_grc and Pin order of grc_range, which ``make pin-order`` writes from the final databases. Pin orders written for an earlier outline do not apply.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``adc_clk<k>``, ``adc_data<k>[13:0]``, ``adc_ovr<k>``
     - south
     - Below partition k, with ``adc_clk<k>`` at x = 855.36 + 1,023.36 k um between ``adc_data<k>[7]`` and ``adc_data<k>[6]``
   * - ``scan_in[5k+4:5k]``, ``scan_out[5k+4:5k]``
     - north
     - Above the west end of partition k
   * - ``ring_*``, ``scan_en``, ``test_mode``, ``scan_in[23:20]``, ``scan_out[23:20]``
     - north
     - West end, east of the scan pins of partition 0
   * - ``core_rst_n``, ``out_data[23:0]``, ``out_valid``, ``core_clk``
     - north
     - Centre, with ``core_clk`` at x = 2,045.28 um

Clocks and port budgets
-----------------------

``core_clk`` reaches the flops and SRAMs of both levels through the block's clock tree, and its insertion is limited to 4.6 ns at the slow corner. The port budgets count from the mean arrival of ``core_clk`` at the block's registers, which is given below as a delay from the block's ``core_clk`` pin. Balance the channelizer and the converter control logic to that arrival. The ``ring_clk`` budgets count from the mean arrival of ``ring_clk`` in the same way.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, ns
     - output delay, ns
   * - ``out_data``, ``out_valid``
     - ``core_clk``
     -
     - 3.7
   * - ``core_rst_n``
     - ``core_clk``
     - 3.3
     -
   * - ``ring_in_*``, ``ring_rst_n``
     - ``ring_clk``
     - 20.0
     -
   * - ``ring_out_*``
     - ``ring_clk``
     -
     - 20.0

The minimum delay of each budget is 0 ns from the same arrival.

.. list-table::
   :header-rows: 1

   * - figure (run R41)
     - limit
     - slow, ns
     - fast, ns
   * - ``core_clk`` insertion to the latest flop or SRAM, both levels flat, late derate
     - 4.6 ns at slow
     - 3.122
     - 1.302
   * - ``core_clk`` skew across both levels, flat, late against early with 5% OCV
     - 0.7 ns
     - 1.209 (missed)
     - 0.511
   * - ``core_clk`` mean arrival at the block's registers
     -
     - 2.412
     - 0.990
   * - ``ring_clk`` mean arrival at the ring node's registers
     -
     - 0.538
     - 0.221
   * - lane capture setup slack against the window, worst lane
     - 0
     - 0.966
     - 1.079
   * - lane capture hold slack against the window, worst lane
     - 0
     - 1.373
     - 1.463

The slow corner is 1.08 V and 125 C with maximum RC, and the fast corner 1.32 V and -40 C with minimum RC, both with 5% OCV.

Converter lanes
---------------

Each converter forwards its 60 MHz clock with its lane. The clock is frequency-locked to ``core_clk`` with any phase, and the lane FIFO in each partition absorbs that phase and its slow drift. At the block pins, ``adc_data<k>`` and ``adc_ovr<k>`` must be valid from 1.6 ns before to 1.6 ns after the rising edge of ``adc_clk<k>``.

The window is the whole budget between the converter and the block. Route the 16 signals of each lane (the clock, 14 data bits and the over-range bit) as a matched group, with equal lengths on the same layers, from the converter to the block pins. Inside the block, each lane clock reaches its 15 capture flops within 1.0 ns, and the data arrivals at those flops spread by at most 0.4 ns. The capture of each lane in all four copies is timed flat at both corners in the record Lane capture timing.

Resets
------

Both resets are active low, synchronous to their clocks and registered at their pins. Either can be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Streaming stops. Every partition and lane is reset, ``out_valid`` is low and ``out_data`` returns to 0. The top registers return to their reset values. The ring keeps forwarding bytes, and an access that reaches the core during the reset is answered 8'h02 and not performed.
   * - ``ring_rst_n``
     - 1 ``ring_clk`` cycle
     - The ring node is emptied and the frames in it are lost. ``ring_out_valid`` stays low for 16 cycles, until bytes that arrived after the reset have passed through. A request that the core had already taken is completed but not answered. The core registers keep their values. Until the crossing reads the core idle again, a few ring cycles, requests are answered 8'h02 and not performed, and a core reset in that time lengthens the wait.

After a core reset, an access whose request reaches the core within about three core cycles of the end of the reset can still be answered 8'h02, and later accesses are served normally. When streaming restarts, the lookahead must fill first, so the first ``out_valid`` is that of sample 2,048.

Keep each ``adc_clk<k>`` running through a core reset. The lane reset is released on the second ``adc_clk<k>`` edge after the core reset ends, so a lane whose clock is stopped stays in reset.

After a ring reset, a byte that arrives in the first ``ring_clk`` cycle after ``ring_rst_n`` rises is discarded. Start the next frame in the cycle after that or later.

Scan
----

The block has 24 scan chains of mux-D scan flops, and each chain is clocked by one clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - logic
     - flops, longest chain
   * - 5k to 5k + 3
     - ``core_clk``
     - partition k
     - 495
   * - 5k + 4
     - ``adc_clk<k>``
     - lane k capture side
     - 275
   * - 20 to 22
     - ``core_clk``
     - shared logic
     - 1,985
   * - 23
     - ``ring_clk``
     - ring node
     - 349

Shift at 25 MHz on every clock with ``scan_en`` and ``test_mode`` high. Every scan port then has 16 ns of input and output delay against the mean arrival of its clock. Hold ``core_rst_n`` high through shift and across every change of ``test_mode``, because ``test_mode`` bypasses the lane reset synchronizers. The lane data pins may toggle during shift, since the capture flops load their scan input while ``scan_en`` is high. In functional use, hold ``scan_en`` and ``test_mode`` low.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps, 2.2 um wide, that run north-south across the die at a pitch of 78.72 um. The ``VSS`` straps are centred at x = 38.56 + 78.72 m um and the ``VDD`` straps 39.36 um east of them, at x = 77.92 + 78.72 m um. Over the partitions these straps are the partitions' supply pins. The block has no TopMetal2, so you can run the chip's TopMetal2 straps east-west across it and drop vias at their crossings with the TopMetal1 straps, over the partitions as well as over the strip and the channels.

The static IR-drop limit of 3% per rail is shared out as 1.5% in the top and 1.5% in each partition, because the drops of the two levels add. Both figures assume chip TopMetal2 straps east-west at a pitch of 100 um from y = 50 um, with a feed point at each crossing. ``make feed-points`` writes these points into the ``[power]`` table of each level's sign-off configuration. The top is fed at the crossings in the strip and the channels, because a crossing over a partition lands on the partition's pins. Each partition is fed where the chip straps cross its straps, at the same rows in all four copies. If your straps have another pitch or offset, run ``make feed-points`` with ``CHIP_STRAPS`` set to match (for example ``CHIP_STRAPS="--pitch 120 --offset 60"``) and run sign-off again.

.. list-table::
   :header-rows: 1

   * - level (run R41)
     - limit, %
     - static drop, worst rail, %
   * - ``pecten_grc``
     - 1.5
     - 0.100
   * - ``grc_range``
     - 1.5
     - 0.103 (VDD), 0.102 (VSS)

Views
-----

``make handoff`` writes the views of both levels and collects them in ``build/handoff/``. It fails and leaves the previous hand-off in place when a view is missing, or when a file has changed since the sign-off run that extracted the parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``pecten_grc.gds`` with the partitions and SRAMs merged in, ``grc_range.gds`` with its SRAMs merged in
   * - abstract
     - ``pecten_grc.lef``, ``grc_range.lef``
   * - timing models
     - ``pecten_grc_{slow,typ,fast}.lib``, ``grc_range_{slow,typ,fast}.lib``
   * - netlists
     - ``pecten_grc.v``, ``grc_range.v``
   * - parasitics
     - ``pecten_grc_{slow,fast}.spef``, ``grc_range_{slow,fast}.spef``
   * - constraints
     - ``constraints/pecten_grc.func.sdc``, ``constraints/pecten_grc.shift.sdc``, ``constraints/grc_range.func.sdc``, ``constraints/grc_range.shift.sdc``
   * - manifest
     - ``manifest.txt``

The hand-off of release 2.1 was built by ``make handoff`` at commit 30135de from the databases below. The manifest records that commit, any local changes and the sign-off verdict of each level, and lists every file with its view, level, SHA-256 and source.

.. list-table::
   :header-rows: 1

   * - views
     - database
     - built by
   * - ``grc_range`` layout, abstract, timing models, netlist and parasitics
     - the partition's ``tap`` database
     - run R39 at commit 39f5735, from an empty folder (its sign-off figures equal R38's)
   * - ``pecten_grc`` layout, abstract, timing models, netlist and parasitics
     - the top's ``eco4`` database, its final routed round
     - run R41 at commits 8dc2259 and 42da23f, the rounds in a copy of R39's folder, whose top R39 built from an empty folder up to the finish
   * - netlists and parasitics of both levels
     - written by sign-off from those databases
     - ``signoff run --record`` of ``signoff/grc_range.toml`` and ``signoff/pecten_grc.toml`` (R41)
   * - constraints
     - ``constraints/*.sdc``, unchanged since release 1.0
     - commit 30135de

Release 2.0's hand-off, from run R38, was built at commit 8e2e4ca, its earlier ones, from runs R32 and R35, at commits 6b488f9 and 5290a9f, and release 1.1's at commit 074776d from the partition of run R19 and the top of run R20.

The Liberty views are written from the final routed databases in the functional mode, one corner a session, without a driving cell on the clock ports. Their arcs therefore start at the clock pins, and your own clock driver is timed by your flow. The typical view is at 1.20 V and 25 C. Time scan shift on the netlists and parasitics with the shift constraints, because the Liberty views cover the functional mode only.

The parasitics are sign-off's extraction at the slow and fast corners. For a flat run, read the partition's file into each copy (``read_spef -path u_range<k>``).

The constraints define the budgets through ``at_mean_arrival`` from the sign-off command's ``/opt/signoff/sdc.tcl``, so read them in OpenSTA or OpenROAD where that command is installed. The functional constraints hold ``scan_en`` and ``test_mode`` low only when the environment variable ``SIGNOFF_MODE`` is set, as it is in sign-off. The partition's pair times the partition alone against its share of the budgets.
