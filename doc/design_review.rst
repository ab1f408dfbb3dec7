PECTEN-GRC design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. The table keeps each finding with its failing case, its severity, the fix that the specification now carries, and the test or run that covers it. A row whose cover has not run yet says so in the last column, and the miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - An 8-entry lane FIFO that starts at 4 samples loses 0 to 3 samples at every start, differently in each lane, because 6 to 9 samples arrive during the start path and the write side sees a stale read pointer. Slow drift then loses more.
     - high
     - 16 entries with 5-bit Gray pointers. The start level is derived from the synchronizer and start-path latencies (specification, Lane FIFO), and the oldest sample is discarded while waiting, so the first pop finds the fill in the middle of the safe range.
     - Bench run ``test=drift``: four forwarded clocks at independent phases, both extremes, with slow drift. No sample lost or repeated, no slip flag.
   * - DR2
     - After a slip, or a lane enabled in mid-traffic, the lane runs at the bottom of its FIFO and only a core reset recovers it. With every lane disabled, ticks pop empty FIFOs.
     - high
     - Every lane is captured and popped while the core runs. A slipped lane re-centres alone with zero weight and frozen adaptation for one window. ``lane_enable`` affects only weight and adaptation.
     - Bench run ``test=lane_stop``: lane 3's clock stopped for 1 us, a lane enabled in mid-traffic. The other lanes' output matches the model throughout.
   * - DR3
     - A core reset shorter than the ring answer window lets a write that was answered as not accepted be performed afterwards. A ring reset while the acknowledge is high makes the next access complete on a stale acknowledge.
     - high
     - Tagged request and acknowledge, an idle wait after each side's own reset, a request present at core reset release is discarded, and minimum reset lengths derived from the latencies (specification, Resets).
     - Bench runs ``test=reset_core``, ``test=reset_ring`` and ``test=reset_both``: each reset alone at its minimum length in each cycle of a ring transfer, both together from a random state, and an access in the first cycle after each reset.
   * - DR4
     - The lookahead SRAMs are not initialized, so for the first 1,024 words the removed sample is unknown. The sliding clip count and power keep a permanent offset, and in four-state simulation X reaches the output.
     - high
     - A fill flag: the leaving sample counts as zero and unclipped, and ``look_valid``, ``err_valid`` and ``out_valid`` stay low until 2,048 samples have been written.
     - Four-state Icarus run ``tests/four_state``: no control output unknown after reset. Every bench run compares estimates through the output after the first wrap, and gate-level runs start from random memory content.
   * - DR5
     - In ``test_mode`` the lane reset bypass is driven by the registered copy of ``core_rst_n``. That register is a scan flop, so every 0 shifted through it clears the ``adc_clk`` chain asynchronously.
     - medium
     - The flops that carry ``core_rst_n`` are kept out of the chains, and ``core_rst_n`` is held high through shift and across ``test_mode`` changes.
     - Scan shift simulation through every chain of each level's final netlist, the ``adc_clk`` and ``ring_clk`` chains included, with random patterns (``make grc_range-scan-shift``, ``make pecten_grc-scan-shift``, runs R8 and R9): every chain shifts its input out after exactly its traced length, with the lane data changing at every clock edge.
   * - DR6
     - An isolated clipped sample that has left the lookahead window is still in the equalizer's taps, so 16 outputs contain it at full weight. A 100-sample burst shows at most 5% clip probability while it passes.
     - high
     - The clip flag travels through the taps, the window includes the taps, ``tap_clip`` forces the range's weight to zero, and all-zero weights fall back to ``fallback_range``.
     - Bench run ``test=clip``: cases ``clip_isolated`` and ``clip_burst`` compared with the model, in which no output contains a clipped sample at nonzero weight.
   * - DR7
     - The LMS keeps updating on clipped samples, so a 100-sample burst on the reference range moves a coefficient as far as about 40,000 normal steps.
     - medium
     - No update while the reference sample or a sample in the range's taps is clipped.
     - Bench run ``test=clip_ref``: a burst on the reference range, after which the other ranges' coefficients equal the model's, which leaves them unchanged across the burst.
   * - DR8
     - An average of 14 um2 a cell leaves 4.5 um2 for each non-flop cell once 2,500 scan flops of 69 um2 are counted, so the partition starts at 59%, not 53%, and a 140 um top strip at 51%.
     - high
     - Outlines reset from the first synthesis of each level (specification, Floorplan).
     - First synthesis area of each level and the utilization script on the floorplan database (``runs/``).
   * - DR9
     - With 4.0 ns of insertion and the output delay counted from the clock pin, ``out_*`` misses by 0.5 ns and ``core_rst_n`` hold fails.
     - medium
     - The case does not apply as stated, because the port budgets count from the mean clock arrival at the port registers (the channelizer is balanced to the same root). The insertion split was still lowered to about 1.2 ns in the top and 2.2 ns in a partition to cut OCV on skew.
     - Sign-off timing port items in mode ``func`` at both corners and the flat insertion and skew script on the routed top. Run R7 missed both (port-register skew 1.017 ns, skew across both levels 1.759 ns). In run R9 the port registers share one leaf group, and the skew across both levels is 0.656 ns at slow and 0.336 ns at fast with 2.53 ns of insertion.
   * - DR10
     - The SRAM read path has 0.8 ns left, not 1.3 ns, after 5% OCV, flop setup and uncertainty, and the 0.7 ns skew allowance could take all of it.
     - medium
     - Each macro's clock pin and its 32 capture flops hang on one leaf group (0.2 ns local skew at most). The read data is captured with no logic before the flops.
     - The partition's routed sign-off (run R6): setup met at every corner, and each SRAM and its capture flops within 0.059 ns at the slow corner.
   * - DR11
     - With the reference lane's converter clock stopped, its zero words would drive the other ranges' coefficients to zero, since their errors are non-zero and unclipped.
     - high
     - Already handled. A stopped clock keeps the lane re-centring and holding, so its words are never valid and no range adapts (specification, Reference and error).
     - Bench run ``test=adapt``: the reference clock stopped for 240 us (about 14,500 ticks). Every coefficient keeps its value, and every output equals the blend of the other three ranges.
   * - DR12
     - A lane that slips because its FIFO is full never stops re-centring, because nothing removes samples while streaming.
     - high
     - Already handled. While a lane re-centres, its read side discards one entry a cycle above the start level, so an overfull FIFO drains to the start level (specification, Slip and re-centring).
     - Bench run ``test=slip``: each lane overflowed by 1,200 writes at 5 ns. It resumes with one stretch of zero words, holding ends, and its latency returns to the start value.
   * - DR13
     - A range returns to the blend after a slip, or joins it when enabled, with coefficients that fit an old delay or were never adapted.
     - medium
     - Fixed. Adaptation is released first, and the weight stays zero until the range has run ``BLEND_HOLD`` samples (a new top register, reset 8,192) with adaptation released (specification, Weights and blend).
     - Bench runs ``test=lane_stop`` and ``test=registers``: the join after a reset, after a slip and after an enable, at ``BLEND_HOLD`` 0, 300, 500 and 8,192, and the register's reset and width. The model computes the rule bit-exactly.
   * - DR14
     - The holding window of 2,048 ticks ends while the zero words of a re-centring are still in the equalizer's taps, so corrupt samples reach the blend and the adaptation.
     - high
     - Fixed. The lane holds for 2,048 + TAPS - 1 ticks after the resume tick, until the last zero word has left the taps (specification, Slip and re-centring).
     - Bench runs ``test=lane_stop`` and ``test=slip``: the slipped range joins exactly 2,059 ticks after its resume tick, and the holding bits are polled over the ring around the end.
   * - DR15
     - Outline change to 2.5:1. Each channel between partitions holds a ``VSS`` strap of the top's pitch but no ``VDD`` strap, so the rails of cells placed in the channels could be left without a ``VDD`` connection.
     - high
     - The top's grid is checked after the partition straps are joined: ``check_power_grid`` on both nets in the floorplan stage, and the flow's unconnected-supply check at placement. pdngen adds a strap of the missing net where a rail segment has none, as it did on the old outline.
     - Top floorplan of run R11 (``check_power_grid`` on ``VDD`` and ``VSS``) and the sign-off ``power`` and ``ir`` checks of the top.
   * - DR16
     - Outline change. The 25 output registers and the reset register hang on one leaf group of 26 sinks, above the fanout limit of 8, and splitting that net in an ECO would give the port budgets four arrivals.
     - medium
     - The tree builder builds the group's own tree with leaves of at most 8 sinks, below one group buffer, so the sinks share every level but the last. No ECO adds a level: sinks over the limit move to leaf buffers of the same tree that have room.
     - Sign-off ``clocks`` (port registers within 2% of the period of the mean) and ``electrical`` (fanout) on the top.
   * - DR17
     - The skew split uses the whole 0.7 ns. Spending the insertion reserve below the first branch raises the OCV share (5% early and late on the unshared insertion) and breaks the skew limit, so the binding insertion limit is about 3.0 ns of unshared tree, not 4.6 ns.
     - medium
     - The specification now states the unshared insertion as the binding figure (Budgets, Clock insertion and skew).
     - Flat clock figures at both corners (``make pecten_grc-clocks``), which report insertion and skew with the sign-off derates.
   * - DR18
     - The outline window of 2.45:1 to 2.55:1 leaves little room for a change of the partition's size. At 53% start utilization, 11 more rows (about 6% more cells) reach 2.45:1, and a change of width moves the die by a whole strap pitch per partition. (With the strip of 74 rows that the build needed, 8 rows reach 2.45:1, and the die area goal leaves none.)
     - medium
     - ``TAPS`` stays 12. The specification gives the range of cell area that the outline holds, and a change of ``TAPS`` must choose the width and the strap pitch together (Floorplan, Partition outline).
     - ``scripts/check_floorplan.py`` in CI on the placed partition and in ``make signoff`` on both levels.
   * - DR19
     - The partition table gave 350 rows for the core, which is the die height. The core holds 346.
     - low
     - Corrected.
     - ``scripts/check_floorplan.py`` (core area and utilization).
   * - DR20
     - The SRAM strip's channel sizes were quoted to the macro edges, not to the 10 um keep-out, so the usable areas are smaller than stated.
     - low
     - The table gives both figures.
     - ``scripts/check_floorplan.py`` (keep-outs).
   * - DR21
     - Figures from runs on the old outline (R8's static drop, R9's strip utilization, the clock-tree figures) read as facts of the new floorplan.
     - low
     - Each figure names its run. The new outline's figures come from runs R10 and R11.
     - Run records R10 and R11.
   * - DR22
     - The lane's insertion limit of 1.0 ns and spread of 0.4 ns are not split between the top's south band and the partition, as the ``core_clk`` and drop budgets are.
     - low
     - The specification splits them (Budgets, Lane window): the top's lane path from pin to partition pin takes at most 0.2 ns of insertion and 0.1 ns of spread.
     - The per-lane timing report at both corners for all four instances (``make lane-report``).

Release 1.1
-----------

The change that makes ``OUT_COUNT`` writable (specification, Verification, Release 1.1) was reviewed in the same way. Each case was worked through the interface document and the specification, and the ring timing was checked against the RTL of the ring node, the crossing and the patched ``grc_regs`` in a short simulation without metastability. A severity of none marks a case that the documents specify completely. The fixes marked as applied are in the interface document and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR23
     - A clear performed in cycle W with ``out_valid`` high reads 1, 1 and 2 in cycles W+1 to W+3. With ``out_valid`` low in W it reads 0, 1, 1 and 2 in W+1 to W+4. The documents, the model and the RTL agree. Only the phrase "while streaming" is loose, because ``out_valid`` stays low for the first 2,048 ticks of streaming and the count then stays 0.
     - low
     - Applied. The outcome reads "while ``out_valid`` is asserted every second cycle" (interface, Outcomes where requests meet).
     - Model checks "count clear with out_valid keeps that sample", "count clear without out_valid gives 0" and "count clear at both phases of the beat". Bench run ``test=registers`` of the patched copy: a clear with ``out_valid`` and one without, each followed by an exact read.
   * - DR24
     - The write cycle W begins 16.7 to 33.3 ns after the start of ring cycle a+10, which matches the deadline table and the RTL, and the register holds the new count from W+1. The cycle of a read was not tied to its frame, so "the number of ``out_valid`` cycles from W to R-1" gave you no figure, and the first read that shows the cleared count was not given from the ring.
     - medium
     - Applied. Every top access is performed in that window of its own frame. Frames n ring cycles apart are performed between 50n - 16.7 ns and 50n + 16.7 ns apart, so every later read shows the restarted count and returns 3n - 1 to 3n + 1 while ``out_valid`` is asserted every second cycle (26 to 28 for the nearest frame, as the simulation gave 27). Interface, Top registers.
     - Bench run ``test=registers`` of the patched copy checks every read of ``OUT_COUNT`` against the window of its own frame. The model has no crossing.
   * - DR25
     - A firmware loop reads ``OUT_COUNT``, writes it and reads it again at the end. The samples between the first read and the write are in neither value, 26 to 28 of them for frames 9 ring cycles apart, because the write's frame returns the written data and not the old count. The statement that none is lost between the two counts holds only inside the register. No sample is counted twice.
     - medium
     - Applied. Top registers gives the loss and says that you count every sample by leaving the count running and taking the difference of successive reads modulo 2^32. The outcome refers to it.
     - None yet.
   * - DR26
     - The frame of the write was said to return status 8'h01 "as for every write to a top register", but a write during a core reset is answered 8'h02 and a missing index 8'h03.
     - low
     - Applied. The frame returns bytes 3 to 6 as written, with 8'h01 when the write was performed and 8'h02 when it was not accepted (interface, Top registers).
     - Bench run ``test=registers`` checks the status of top writes. The echo of a write answered 8'h02: none yet.
   * - DR27
     - No write can be performed in the first core cycle after a core reset, because the crossing first waits ``SETTLE_CYCLES`` and for ``request_line`` to read low. A frame that starts in the first ring cycle after the reset is served with 8'h01. A request that reaches the crossing as the reset ends is either discarded with 8'h02 or performed with 8'h01, and the status says which. ``OUT_COUNT`` reads 0 either way, because ``out_valid`` stays low until the output has filled. The documents specify this completely, but the Release 1.1 bench plan spoke of a frame in the first core cycle and of a count check that cannot fail.
     - low
     - Applied. The plan names the first ring cycle and says that both reset checks rest on the status byte (specification, Verification, Release 1.1).
     - Bench run ``test=reset_core`` with plain registers (an access in the first ring cycle after the reset, and the reset in each cycle of a transfer). For ``OUT_COUNT``: ``test=registers`` of the patched copy, a write in the first ring cycle after a core reset answered 8'h01 and the count 0 afterwards.
   * - DR28
     - A write to ``OUT_COUNT`` during a core reset is answered 8'h02, is discarded when the reset ends and clears nothing. Both documents say so, and the crossing does it. The specification said that the reset restarts the count "as it does after a ring write", which differs because a write can leave 1.
     - low
     - Applied. The core reset returns ``OUT_COUNT`` to 0 (specification, Core reset alone).
     - Bench run ``test=reset_core`` (a write answered 8'h02 is never performed later) with plain registers. For ``OUT_COUNT``: ``test=registers`` of the patched copy, a write during a core reset answered 8'h02 and the count running on from the end of the reset.
   * - DR29
     - A ring reset with a write to ``OUT_COUNT`` in flight. With ``ring_rst_n`` low from a+8 or earlier the write is not performed, and from a+9 it is, as stated. The statement that the frame never returns is wrong from a+22, when the whole frame has already left with 8'h01. From a+15 to a+21 the frame comes back cut short, without its status byte.
     - low
     - Applied. The outcome gives a+9 to a+21, a+8 or earlier, and a+22 or later, and tells you to write again whenever the frame does not come back whole (interface, Outcomes where requests meet). The specification's ring reset text says that the write is performed even when the reset cuts its frame.
     - Bench run ``test=registers`` of the patched copy: a write to ``OUT_COUNT`` with ``ring_rst_n`` falling in ring cycle a+8 must not restart the count, in a+9, a+15 and a+21 must restart it without coming back whole, and in a+22 must come back whole with 8'h01; each is followed by a read checked against the count. The check failed when the bench took a+9 as not performed. (``test=reset_ring`` sweeps plain-register writes through the frame but accepts either outcome for a lost frame.)
   * - DR30
     - At 2^32 - 1 with ``out_valid`` the count wraps to 0. A clear in that same cycle gives 1, because the clear takes precedence and loads ``out_valid``. The documents and the RTL agree. The plan said that the model's self-test covers the wrap in place of the testbench, but it checks only the model, and its random run never places a clear at 2^32 - 1.
     - low
     - Applied. The plan says that the testbench does not reach the wrap and that no run checks it in ``grc_regs`` (specification, Verification, Release 1.1).
     - Model check "count wraps from 2^32 - 1 to 0" for the model. In the RTL, ``make formal-out-count`` proves by PDR that every answered read of ``OUT_COUNT`` equals the specified count in every state reachable from the reset, which includes the wrap and a clear at 2^32 - 1; the proof fails on release 1.0's ``grc_regs`` and on a copy whose clear ignores ``out_valid``. No simulation reaches the wrap.
   * - DR31
     - Two writes back to back, and a read that races a clear. The crossing carries one request at a time in frame order, so two accesses never share a core cycle, and the nearest frames are performed 53 to 55 cycles apart. A read returns the old count when its frame comes first and the count from W otherwise.
     - none
     - None needed beyond DR24.
     - Model check "count agrees with its definition" for clears at random cycles. Bench: none yet.
   * - DR32
     - The bench checks that the Release 1.1 plan lists do not exist. The Makefile names ``eco/bench.patch`` among the ECO patches, but only ``eco/rtl.patch`` is present, so the patched source copy cannot be made. The release 1.0 run ``test=registers`` also writes 32'hFFFF_FFFF to ``OUT_COUNT`` and then checks that the count holds every output seen since the reset, which fails under the patched RTL whenever outputs were counted before the write. That run was not made in this review.
     - high
     - Not a document fix. The bench patch must expect the restart in ``test=registers``, count from the last performed clear when it checks ``OUT_COUNT``, and add the checks that the plan lists. Done afterwards in ``eco/bench.patch``.
     - ``test=registers`` of the patched copy passes, and fails on release 1.0's RTL (specification, Verification, Release 1.1).
