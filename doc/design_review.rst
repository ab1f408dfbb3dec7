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
     - No write can be performed in the first core cycle after a core reset, because the crossing first waits ``SETTLE_CYCLES`` and for ``request_line`` to read low with one tag in three cycles running. A frame that starts in the first ring cycle after the reset is served with 8'h01. A request that reaches the crossing as the reset ends is either discarded with 8'h02 or performed with 8'h01, and the status says which. ``OUT_COUNT`` reads 0 either way, because ``out_valid`` stays low until the output has filled. The documents specify this completely, but the Release 1.1 bench plan spoke of a frame in the first core cycle and of a count check that cannot fail.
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

Release 2.0
-----------

The fold of the weights' reciprocal divider into eight two-step stages (specification, Top pipeline) was reviewed in the same way, case by case against the RTL of release 1.1 and of the fold. Two short simulations drove both forms of ``grc_weights`` side by side from the stream controller, with about 500 core resets of 1 to 12 cycles in each run, and checked the weights in every cycle and every reciprocal against floor(2^31 / Sn). Four Icarus runs of 200,000 cycles started from unknown register contents, and eight Verilator runs started from random contents. The timing figures come from a trial of the weights alone, which is not the project's flow. These runs are not kept in the repository. The fix of DR38 then moved the remainder select in front of the registers, and the last column says which cover has run on that form.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR33
     - Sample t in the folded divider. The normalized sum enters ``divisor_q`` at the end of c+28, a first cycle. In c+29 the first stage steps from it and 2^14 and loads its remainder and its odd quotient bit. In c+30 it steps from its own remainder with the same divisor, because ``divisor_q`` changes only at the end of c+30, and loads the even bit and its copy of the divisor. The next stage takes the sample over in c+31. The last stage steps in c+43 and c+44, and the reciprocal register loads in c+45 and holds through c+46 and c+47. The operands loaded in c+45 (ranges 0 and 1) and in c+46 (ranges 2 and 3) therefore meet the same reciprocal as in release 1.1, whose stage 17 loaded in c+45. Every path between registers holds one divide step. The only fault is in the text, which numbers the stages 0 to 7 while the RTL names them ``g_divide[1]`` to ``g_divide[8]``.
     - low
     - The Top pipeline table should number the stages 1 to 8, as the RTL does, so that stage i steps from the register before it in c+27+2i and from its own in c+28+2i. Applied. With the fix of DR38 both steps of stage i read its own remainder register, in c+27+2i and c+28+2i.
     - ``make formal-weights-fold`` on the fold with the fix of DR38: the proof passes by signal correspondence in 38 s. Its assertions hold in every cycle that the reciprocal registers are equal and that the register keeping the result of stage 8 equals the remainder of release 1.1's stage 16. The twelve runs of ``signoff run signoff/pecten_grc.toml --only lock,design,bench`` pass on the same RTL. The review's proof run and side-by-side simulation, which checked about 98,000 reciprocals in each run and found none wrong, were made on the fold before that fix.
   * - DR34
     - A core reset in mid-traffic. When ``core_reset_n`` is low at the edge that ends a first cycle, that cycle completes and its second cycle is lost, because ``tick_stage[1]`` is cleared. ``phase_enable`` stays 0 through the reset and until the first tick, so ``even_step_done`` keeps 1. The first ``stream_tick`` after the release is again a first cycle. Its even step is skipped and ``u_even_gate`` and ``u_step_gate`` stay closed, while ``divisor_q`` reloads the unchanged ``sum_q``. Release 1.1 reloaded its even stages with the values they already held in that cycle, so both forms hold the same samples afterwards, and the next second cycle steps from the previous stage as before. A reset after a second cycle leaves the flag at 0, and the first cycle after the release takes the even step as if the stream had paused. The first sample after the reset reaches the divider in c+29 of its own tick, long after the flag has resumed its alternation, and is computed exactly.
     - none
     - None needed.
     - ``make formal-weights-fold``, whose stream controller has a free reset, on the fold with the fix of DR38. Its case without the skip fails (DR40). Before that fix, the review's side-by-side simulation cut a beat after its first cycle 217 to 274 times in each run, with the weights equal in every cycle. No bench run at the top can see the case (DR40).
   * - DR35
     - ``even_step_done`` has no reset. After power-up it is unknown through the reset, and in four-state simulation it leaves the enable of ``u_even_gate`` unknown in the first cycle after the reset, until that cycle sets it. From random register contents the two forms give different weights until the samples from before the reset have left. In the Verilator runs the last difference was in cycle 41, with the first tick in cycle 11 and the weights of sample 0 from cycle 60. ``out_data`` loads only after 2,048 samples, so nothing reaches a port. The specification, however, says that every control register is reset (specification, Resets). The flag must not be reset, because a reset value would make the first cycle after a reset repeat or skip a step for the samples still in the divider, which release 1.1 does not do.
     - low
     - Resets should list the divider's flag among the registers without reset, with that reason. Applied.
     - ``bash tests/four_state/run.sh`` (``make four-state``) on the fold with the fix of DR38 passes: 4,344 core cycles, 64 outputs, no unknown control output. The proof starts from zero only. The Verilator runs from random contents were made in the review on the fold before that fix and have not been repeated.
   * - DR36
     - A stall, a lane change and ``S = 0``. ``stream_run`` falls only at a core reset, and ``stream_tick`` then toggles in every cycle, so ``phase_enable`` pauses only during a reset or before the start, and DR34 is the only irregular sequence. ``lane_enable`` reaches the weights only as data, through ``running``, and the stream controller uses its copy only to start. With ``S = 0`` the divisor is 0, every step sets its quotient bit, and both forms give 2^17 - 1. The zero flag, ``lead`` and the fallback range travel on ``lead_carry``, which is unchanged, and the reciprocal still loads in c+45, so they line up as before.
     - none
     - None needed.
     - ``make formal-weights-fold`` leaves ``lane_enable``, ``lane_ready``, ``fallback_range``, ``clip_shift``, ``BLEND_HOLD`` and the range estimates free in every cycle, so it covers these sequences, ``S = 0`` included, from the zero state on the fold with the fix of DR38. Before that fix, the review's side-by-side simulation changed ``lane_enable``, ``fallback_range``, ``clip_shift`` and ``BLEND_HOLD`` at random, delayed the start through ``lane_ready``, and ran about 20,000 samples with ``S = 0`` in each run, with the weights equal.
   * - DR37
     - Scan shift through the new gates. ``u_even_gate`` and ``u_step_gate`` take ``scan_en`` on their test input like the other gates, so they are open through shift whatever their enables hold. The enables come from ``stream_tick``, ``tick_stage[1]`` and ``even_step_done``, which are scan flops on ``core_clk``, and ``even_step_done`` itself is on the ungated clock. No flop's clock depends on a chain value during shift, and in capture the new gates act as the existing ones do. The stitch script finds flops by cell and traces their clocks through any gate, so no setting changes. The weights lose 319 flops (yosys on the module alone, 2,564 to 2,245), which shortens each of the three ``core_clk`` chains by about 106 if the flow removes the same flops. The scan reason in ``signoff/pecten_grc.toml`` still gives 2,028 or 2,029 flops.
     - low
     - The reason should give the chain lengths of the next build's stitch report. Applied: it gives the chains of run R25's stitch report, three of 1,927 or 1,928 flops.
     - No scan shift simulation of a netlist with the fold has run yet (``make pecten_grc-scan-shift``); run R25 built the layout but did not run it. With the fix of DR38 the weights have 2,261 flops (yosys on the module alone), 303 fewer than the 2,564 of release 1.1.
   * - DR38
     - ``even_step_done`` drives the 128 remainder selects and both gate enables, and the select sits between the remainder registers and the subtractor, so its buffer tree adds to every step. The trial placed the weights alone (yosys and ABC to the kit's cells, OpenROAD placement at 55% utilization with repair, slow corner, 5% derates, 0.25 ns setup uncertainty, ideal clocks). There the worst step path starts at ``even_step_done`` and spends 2.86 ns in buffers before the select, where release 1.1's worst step starts from a remainder register at 0.36 ns. The worst remainder path goes from +0.413 ns to -0.331 ns, and the quotient paths have +0.27 ns. The top closed with +0.036 ns in run R21, and its divider has failed before (run R11).
     - medium
     - Each remainder register should hold the remainder that its stage's next step reads, with the select on its input. In a first cycle it loads the previous stage's result (2^14 in the first stage) and in a second cycle its own, and a 16-bit register keeps the last stage's result for the last step. The select then settles long before the subtractor's result. A copy written this way was equal to release 1.1 in the side-by-side simulation, cost 16 flops, and gave +2.056 ns on its remainder paths and +2.264 ns on its quotient paths in the same trial. Applied in ``grc_weights`` (specification, Top pipeline).
     - The review's trial repeated on the applied fix, with its yosys and OpenROAD commands and settings unchanged, on one thread. The worst remainder path, now from a divisor register through one step into the next stage's remainder register, has +2.028 ns and the worst quotient path +2.233 ns, against +0.413 and +1.375 ns for release 1.1 and -0.331 and +0.269 ns for the fold before the fix. The worst paths of the trial are still the weight multipliers (-0.44 ns for release 1.1, -1.20 ns with the fix), which it does not compare. ``make formal-weights-fold`` proves the weights unchanged. The trial is not the project's flow and is not kept, and no run of the project's flow with the fold has been made yet.
   * - DR39
     - Clock gating checks of the new gates. The enable of ``u_even_gate`` is ``stream_tick`` and not ``even_step_done``, and ``u_step_gate`` adds ``tick_stage[1]``. All three are flops on the ungated ``core_clk``, so each enable changes only after a rising edge and settles through one AND and one OR long before the next edge. The trial of DR38 gave the enables +6.25 and +6.09 ns with ideal clocks. With propagated clocks the gate's clock pin leads the launching flop by less than the insertion limit of 4.6 ns, so the check keeps more than 1.4 ns.
     - none
     - None needed.
     - The repeated trial of DR38 gives the enables of ``u_even_gate`` and ``u_step_gate`` +6.39 and +6.22 ns with ideal clocks on the fold with the fix. The top's timing with propagated clocks has not run with the fold yet.
   * - DR40
     - The skip cannot be seen at the ports. It changes only samples from before a core reset, and ``out_data`` loads only once 2,048 samples have followed the reset. A copy without the skip (``even_step`` equal to ``phase_enable[0]``) gave wrong reciprocals and weights in the side-by-side simulation up to 30 cycles after a reset ended, and never later. The twelve bench runs therefore say nothing about the skip, and a mutant of it survives every run unless sign-off proves it equivalent on the whole top. Only the proof checks the skip, and no make target or CI step runs the proof.
     - low
     - Run the proof and its mutated case from a make target in CI, as ``make formal-out-count`` does, and name it in the verification plan (specification, Verification). Applied. ``make formal-weights-fold`` runs the proof and the copy without the skip (``--mutate skip``), and fails if that copy is proved. ``ci`` depends on the target, and the specification names it (Verification, Release 2.0).
     - ``make formal-weights-fold`` on the fold with the fix of DR38, on one thread, 147 s for both: the proof passes in 42 s, and the copy without the skip fails in frame 6 on a remainder assertion of the harness, with the reciprocals differing in frame 29 (105 s). A bounded check of that copy's weights reached frame 32 in 10 minutes without a difference, so the target checks the reciprocals. The case ``--mutate select``, in which both steps of a stage read the previous stage's result, fails in frame 4 with the weights differing in frame 32 (112 s), and is not part of the target. No CI run of the target has been made yet.
   * - DR41
     - The proof's assumptions. Its stream controller is the RTL module with the top's phase mapping and free ``rst_n``, ``lane_ready`` and ``lane_enable``, which gives every beat sequence of the top, since the pin register of ``core_rst_n`` only delays the reset. The gates follow the kit cell's function, and tying the clock low after ``formalff -clk2ff`` lets each latch pass its enable, as before a rising edge, which is sound for enables from ``core_clk`` flops. The start from zero leaves out power-up, which DR35 covers, and ``scan_en`` held low leaves out shift, after which the state is arbitrary as at power-up. The gap is the base. ``scripts/prove_weights_fold.py`` takes the unfolded module from ``HEAD`` by default, and once the fold is committed ``HEAD`` holds the folded module. On a copy with the fold committed the script stopped with "yosys stopped: ERROR: Design elaboration failed".
     - low
     - Take the unfolded module from the release 1.1 commit by default. Applied as a generated file: ``scripts/prove_weights_fold.py --write-reference`` writes ``tests/formal/grc_weights_unfolded.sv`` from ``rtl/grc_weights.sv`` of revision a8bc215, and the file's first lines say so. The proof reads that file and needs no history.
     - ``make formal-weights-fold`` reads the generated file. The proof also passed, in 38 s, in a fresh repository holding one commit of this tree, with the fold committed and without revision a8bc215. That repository is not kept.
