PECTEN-GRC interface
====================

PECTEN-GRC is seen from outside through four groups of pins: the four converter lanes on the south edge, the combined output, the register ring and the scan pins. This document gives every port and register of the top (``pecten_grc``) and of the range partition (``grc_range``), the ring frame, the configuration bus inside the block, and the outcome wherever two requests can meet on one register or resource. The arithmetic behind the output is in the specification, section Function.

Numbers are two's complement unless a field is called unsigned. A sample index ``t`` counts sample ticks from the start of streaming (see Streaming).

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     - 
     - 120 MHz core clock (8.333 ns)
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - Core reset, active low, synchronous. It is registered at its pin and resets every ``core_clk`` register and, through a reset synchronizer, each lane's capture side.
   * - ``adc_clk<k>``, k = 0 to 3
     - in
     - 
     - Forwarded converter clock of lane k, 60 MHz (16.667 ns), frequency-locked to ``core_clk`` with unknown phase
   * - ``adc_data<k>[13:0]``
     - in
     - ``adc_clk<k>``
     - Converter sample of lane k, two's complement, captured on the rising edge of ``adc_clk<k>``
   * - ``adc_ovr<k>``
     - in
     - ``adc_clk<k>``
     - Converter over-range flag of lane k, captured with the sample
   * - ``out_data[23:0]``
     - out
     - ``core_clk``
     - Combined sample. It changes only in a cycle in which ``out_valid`` is asserted, and holds its value otherwise. Reset value 0.
   * - ``out_valid``
     - out
     - ``core_clk``
     - Asserted for exactly one cycle per combined sample, at most every second cycle
   * - ``ring_clk``
     - in
     - 
     - 20 MHz register ring clock (50 ns)
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - Ring reset, active low, synchronous to ``ring_clk``. It is registered at its pin, so the node enters and leaves reset one ``ring_clk`` cycle after the pin does. A byte that arrives in the first cycle after ``ring_rst_n`` rises is discarded, and a frame must start in the cycle after that or later.
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``ring_clk``
     - Ring bytes from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``ring_clk``
     - Ring bytes to the next node
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Held low in functional mode.
   * - ``test_mode``
     - in
     - 
     - Test mode: opens the clock gates while ``scan_en`` is high and bypasses the lane reset synchronizers. Held low in functional mode.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - per chain
     - Scan chains. Chains 0 to 19 run through the partitions (five for each, chain 5k+4 on ``adc_clk<k>``), chains 20 to 22 through the top's ``core_clk`` logic and chain 23 through the ring node.

The tester holds ``core_rst_n`` high during shift and across every change of ``test_mode``.

Partition ports
---------------

Every partition port on ``core_clk`` is registered inside the partition next to its pin. The columns "latency" give the number of ``core_clk`` cycles from the cycle in which the partition's registered copy of ``stream_tick`` is high (cycle T0 of sample t) to the first cycle in which the output shows sample t. The figures are fixed in the RTL package ``grc_pkg`` (``LOOK_LATENCY``, ``EQ_LATENCY``) and the top depends on them.

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - port
     - dir
     - latency
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 
     - Core clock, and the top's registered copy of the core reset
   * - ``adc_clk``, ``adc_data[13:0]``, ``adc_ovr``
     - in
     - 
     - The partition's lane
   * - ``stream_run``
     - in
     - 
     - High from the start of streaming until the next core reset
   * - ``stream_tick``
     - in
     - 
     - One cycle in two while ``stream_run`` is high. Each tick pops one sample from the lane FIFO.
   * - ``lane_ready``
     - out
     - 
     - The lane FIFO holds at least the start level (see the specification, section Lane FIFO)
   * - ``lane_slip``
     - out
     - 
     - The lane's sticky slip flag (partition register ``STATUS`` bit 0)
   * - ``look_data[15:0]``
     - out
     - ``LOOK_LATENCY``
     - The lookahead word d(t): bit 15 is the sample's clip flag, bits 14:0 its value sign-extended from 14 bits
   * - ``look_valid``
     - out
     - ``LOOK_LATENCY``
     - d(t) is valid: the lookahead is filled and the lane is not holding after a slip
   * - ``eq_data[19:0]``
     - out
     - ``EQ_LATENCY``
     - Equalized sample y(t)
   * - ``est_clip[11:0]``
     - out
     - ``EQ_LATENCY``
     - Clip count C(t) of the window, unsigned
   * - ``est_snr[7:0]``
     - out
     - ``EQ_LATENCY``
     - SNR estimate Q(t), log2 units with 4 fraction bits, unsigned
   * - ``tap_clip``
     - out
     - ``EQ_LATENCY``
     - A clipped sample is among d(t) to d(t - TAPS + 1)
   * - ``err_sign``, ``err_valid``
     - in
     - 
     - Update request for sample t, presented by the top two cycles after ``eq_data`` showed y(t): ``err_valid`` asks for an update, ``err_sign`` high means a negative error
   * - ``cfg_sel``, ``cfg_write``, ``cfg_read``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - 
     - Configuration request (see Configuration bus)
   * - ``cfg_rdata[31:0]``, ``cfg_ack``
     - out
     - 
     - Configuration answer
   * - ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - 
     - Scan: chains 0 to 3 on ``core_clk``, chain 4 on ``adc_clk``

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A frame is eight consecutive bytes with ``ring_in_valid`` high, and frames are separated by at least one idle cycle. The node passes every byte, idle cycles included, to ``ring_out_*`` exactly ``RING_LATENCY`` = 16 ``ring_clk`` cycles after it arrived, so the ring never stalls. A frame addressed to this node leaves with bytes 3 to 7 replaced as below; every other frame leaves unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - byte
     - sent
     - returned by this node
   * - 0
     - bit 7: write (1) or read (0); bits 6:0: node address
     - unchanged
   * - 1
     - target: 0 the top, 1 to 4 partition 0 to 3
     - unchanged
   * - 2
     - register index
     - unchanged
   * - 3 to 6
     - write data, most significant byte first; any value for a read
     - read data, most significant byte first (a write returns the data written)
   * - 7
     - 0
     - status

The node address is ``NODE_ADDRESS`` = 7'h2A. The status byte is 8'h01 when the access was performed, 8'h02 when it was not accepted, and 8'h03 when the target or register index does not exist (the access is then accepted and changes nothing, and a read returns 0). An access is not accepted when the core is in reset, or has not answered within the frame's latency. A write that is answered as not accepted never takes effect, later or at all. A read that is not accepted returns 0.

A frame that is not followed by an idle cycle, or that ends early, is passed on unchanged and not performed.

Configuration bus
-----------------

Inside the block the top's register unit reaches each partition over a request and answer bus on ``core_clk``. A request is one cycle with ``cfg_sel`` and exactly one of ``cfg_write`` and ``cfg_read`` high, with ``cfg_addr`` and, for a write, ``cfg_wdata``. The partition answers with ``cfg_ack`` high for one cycle, and ``cfg_rdata`` valid in that cycle (0 for a write), between 2 and 8 cycles after the request. A request to an index that does not exist is answered with ``cfg_rdata`` 0 and changes nothing. A request in the first cycle after ``core_rst_n`` rises at the partition pin is ignored and not answered. Only one request is outstanding at a time. Each partition has its own copy of ``cfg_sel``, ``cfg_addr``, ``cfg_wdata`` and the strobes, and its copy changes only when that partition is addressed. The request path has the same registers for each partition, so a write reaches every partition's registers the same number of core cycles after its request. The answer is registered above the partition and again where it arrives at the register unit, so the register unit sees it two cycles after the partition gave it; the register unit gives up 11 cycles after its request and then answers the ring with 8'h02.

Top registers
-------------

Target 0. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 12 54

   * - index
     - name
     - access
     - reset
     - fields
   * - 0
     - ``ID``
     - RO
     - 32'h5047_5243
     - Block identifier
   * - 1
     - ``CONTROL``
     - RW
     - 32'h0000_000F
     - bits 3:0 ``lane_enable``; bits 5:4 ``ref_select``; bits 9:8 ``fallback_range``; bits 14:12 ``clip_shift``
   * - 2
     - ``REF_DELAY``
     - RW
     - TAPS/2
     - bits 4:0 reference delay in samples, 0 to 31
   * - 3
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``stream_run``; bit 1 output filled (2,048 ticks since the start); bits 7:4 ``lane_ready`` of lanes 0 to 3; bits 11:8 ``lane_slip`` of lanes 0 to 3; bits 15:12 each lane's ``look_valid`` at the last tick. Bits 0 and 1 show the cycle in which the read is performed, and bit 1 is set from the cycle after tick 2,047.
   * - 4
     - ``OUT_COUNT``
     - RW
     - 0
     - Number of ``out_valid`` cycles since a core reset or the last write to this register, unsigned, wrapping at 2^32. A write of any data restarts the count.
   * - 5
     - ``BLEND_HOLD``
     - RW
     - 8192
     - bits 15:0 samples that a range runs, enabled and with ``look_valid``, before its weight can be nonzero (see the specification, section Weights and blend)

Each field that the stream reads is copied next to its reader, so a write reaches the stream one cycle after the register changes. The table counts ``core_clk`` cycles from the first cycle in which the register holds the written value to the first cycle that shows it. Where two figures are given, the sample beat of two cycles decides which applies. The specification, section Top pipeline, gives the cycle in which each copy is sampled.

.. list-table::
   :header-rows: 1
   :widths: 30 18 40 12

   * - field
     - reader
     - first cycle that shows the write
     - cycles
   * - ``lane_enable``, ``BLEND_HOLD``, ``clip_shift``
     - weights
     - ``out_valid`` of the first sample weighted with the new value
     - 35 or 36
   * - ``lane_enable``
     - error units
     - ``err_valid`` of that same sample at the partition pins
     - 2 or 3
   * - ``lane_enable``
     - stream controller
     - ``stream_run`` high, at the earliest
     - 2
   * - ``fallback_range``
     - weights
     - ``out_valid`` of the first sample that can fall back to the new range
     - 28 or 29
   * - ``REF_DELAY``
     - reference
     - ``err_valid`` at the partition pins of the first request against the new delay
     - 6 or 7

An access to a top register is performed in one ``core_clk`` cycle, which begins 16.7 to 33.3 ns after the start of ring cycle a+10, where a is the ring cycle in which byte 0 of the frame arrives. When a write to ``OUT_COUNT`` is performed in cycle W, the register holds the restarted count from cycle W+1, and a read performed in a later cycle R returns the number of ``out_valid`` cycles from W to R-1, modulo 2^32. The accesses of two frames to this node that start n ring cycles apart are performed more than 50n - 16.7 ns and less than 50n + 16.7 ns apart, so a read in any later frame shows the restarted count. With both clocks at their nominal frequencies and ``out_valid`` asserted every second cycle, that read returns 3n - 1 to 3n + 1 (26 to 28 for the nearest frame, n = 9).

The frame of the write returns bytes 3 to 6 as written, with status 8'h01 when the write was performed and 8'h02 when it was not accepted. It never returns the old count. If you read ``OUT_COUNT`` and then write it, the samples between the two accesses are in neither value, 3n - 1 to 3n + 1 of them for frames n ring cycles apart. To count every sample over a series of intervals, leave the count running and take the difference of successive reads modulo 2^32.

Partition registers
-------------------

Targets 1 to 4. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 12 54

   * - index
     - name
     - access
     - reset
     - fields
   * - 0
     - ``RANGE_CONTROL``
     - RW
     - 32'h0000_0A04
     - bits 3:0 ``coarse_shift`` s; bits 11:8 ``mu``; bit 16 ``freeze`` (no coefficient update)
   * - 1
     - ``CLIP_LEVEL``
     - RW
     - 8064
     - bits 13:0 clip level, unsigned
   * - 2
     - ``NOISE_FLOOR``
     - RW
     - 0
     - bits 9:0 noise floor F, unsigned, in the units of L(P)
   * - 3
     - ``RANGE_STATUS``
     - RO, W1C
     - 0
     - bit 0 slip flag (sticky, write 1 to clear); bit 1 ``lane_ready``; bit 2 holding after a slip; bit 3 lookahead filled. Only bit 0 is writable.
   * - 4
     - ``ESTIMATE``
     - RO
     - 0
     - bits 11:0 clip count C; bits 23:16 SNR estimate Q, both of the last sample shown on the ports
   * - 16 + j, j = 0 to TAPS - 1
     - ``COEF<j>``
     - RW
     - 2^15 for j = TAPS/2, else 0
     - bits 17:0 coefficient c_j, Q2.15 (18 bits, unity 2^15); reads return the sign extended to 32 bits

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A ring write to ``COEF<j>`` and an LMS update of c_j in the same cycle
     - The written value is kept and that sample's update of c_j is dropped. The other coefficients take their update.
   * - A ring write to ``OUT_COUNT`` in a cycle in which ``out_valid`` is asserted
     - The register holds 1 in the next cycle, because the sample of that cycle is the first of the new count. A write in the other cycle of the two-cycle sample beat leaves 0, and the next ``out_valid`` makes it 1. While ``out_valid`` is asserted every second cycle, the count is therefore 1 two cycles after the write in either phase of the beat. The samples before the write cycle stay in the old count, so inside the register none is lost between the two counts and none is in both. Top registers gives what a read before the write misses.
   * - A ring access while the core is in reset
     - Answered with status 8'h02, and no register changes then or later. A read returns 0. A write to ``OUT_COUNT`` clears nothing, so the count runs from the end of the reset.
   * - A core reset that ends while a ring request is waiting in the crossing
     - The request is discarded and answered as not accepted.
   * - A core reset after the core has performed an access but before the crossing has taken its answer
     - Answered 8'h02. The reset clears every register that a write can change, so the write leaves no effect.
   * - A core reset while the crossing waits for the core after a ring reset
     - Requests raised before the crossing has seen the core idle again are answered 8'h02 and are not performed.
   * - A ring reset alone
     - The frames in flight in the node are lost; ``ring_out_valid`` is low until new bytes have passed through. A request already handed to the core is completed there but not answered. Core registers keep their values.
   * - A ring reset alone while a write to ``OUT_COUNT`` is in flight
     - If ``ring_rst_n`` falls in ring cycle a+9 to a+21, the node has already handed the request on, so the core performs the write and the count restarts as above, but the frame comes back without its status byte or not at all. If it falls in a+8 or earlier, the write is never performed. If it falls in a+22 or later, the whole frame has already left with its status. When a frame to ``OUT_COUNT`` does not come back whole, write ``OUT_COUNT`` again once the ring is out of reset.
   * - Reading ``RANGE_STATUS`` while the slip flag is being set
     - The read returns the value before or after the change; a slip in the same cycle as a write 1 to clear leaves the flag set.
   * - ``ref_select`` changed while streaming
     - Takes effect for the words that enter the reference history after the write, so the error units see the new range once those words reach the read point. The coefficients keep adapting, and the change can cause a transient.
   * - ``REF_DELAY`` changed while streaming
     - The read point of the reference history moves with the latency given under Top registers, and from then on every error uses the word at the new delay. Words already in the history are reused or skipped.
   * - ``lane_enable`` changed while streaming
     - Takes effect with the latency given under Top registers, for the weight and the update request of the same sample. A disabled lane keeps streaming and re-centring; only its weight is zero and its coefficients are frozen. An enabled lane adapts at once and joins the blend after ``BLEND_HOLD`` samples.
   * - ``BLEND_HOLD`` changed while streaming
     - Takes effect with the latency given under Top registers. Each range counts its running samples whatever the setting, so a range that has already run for the new number of samples keeps its weight.
   * - ``mu``, ``coarse_shift`` or ``freeze`` changed while streaming
     - Takes effect from the first sample that reads the new value in the cycle given in the specification, section Partition pipeline; the partition applies no update with a mixed setting.
   * - Every weight zero
     - The output is the equalized sample of ``fallback_range`` alone, at unit weight.
   * - Two lanes slip together
     - Each re-centres alone; the others go on.
