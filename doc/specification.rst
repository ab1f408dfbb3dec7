PECTEN-GRC specification
========================

PECTEN-GRC merges the four converter ranges of one antenna polarization into one 24-bit stream for the channelizer. Four 14-bit converters sample the same IF at 60 MS/s with staggered gains, so strong interference clips the high-gain ranges while the low-gain ones still hold it. Each range is captured, delayed by 2,048 samples of lookahead, measured for clipping and power over that window, and equalized to a reference range by an adaptive FIR. The top weights the four equalized streams from their clip counts and SNR estimates and adds them.

The block is built in IHP SG13G2 at 120 MHz as two levels: the range partition ``grc_range``, hardened once and placed four times as ``u_range0`` to ``u_range3``, and the top ``pecten_grc``. Ports and registers are in the interface document; this document gives the function exactly, then the clocks, resets, floorplan and budgets.

Function
--------

The function is defined sample by sample. The Python reference model in ``model/`` computes it bit-exactly and is the reference for every figure below.

Notation
~~~~~~~~

- ``sat_n(a)`` limits ``a`` to the range of an n-bit two's complement number.
- ``a >>> n`` is an arithmetic shift right (rounding towards minus infinity).
- ``T`` is the number of equalizer taps, the parameter ``TAPS`` of ``grc_range``, which passes it to every unit that depends on it. Even values from 12 to 20 are accepted, and 12 is built (see Size).
- ``D`` is the adaptation delay in samples, ``LMS_DELAY`` = 7.
- A lane word has a clip flag ``clip(w)`` and a 15-bit value ``v(w)``. The zero word has both zero.

Streaming
~~~~~~~~~

Every lane is captured whenever the core is out of reset. Once streaming has started, a sample tick occurs every second ``core_clk`` cycle, and at each tick ``t`` (counted from 0 at the first tick) every partition pops one sample from its lane FIFO. The popped sample becomes the lane word

- ``v = adc_data`` sign-extended to 15 bits,
- ``clip = adc_ovr or v >= CL or v <= -CL``, with ``CL`` the partition's ``CLIP_LEVEL`` at the tick.

``x(t)`` is the lane word of tick ``t``. While the lane is re-centring after a slip (section Lane FIFO), ``x(t)`` is the zero word.

Lookahead
~~~~~~~~~

``d(t) = x(t - 2048)`` for ``t >= 2048``; before that ``d(t)`` is the zero word and the lookahead is not filled. ``look_valid(t)`` is true when the lookahead is filled and the lane is not holding after a slip at tick ``t``.

Estimator
~~~~~~~~~

The window at tick ``t`` holds the 2,048 samples ``x(t - 2047)`` to ``x(t)`` and the ``T`` samples ``d(t)`` to ``d(t - T + 1)`` in the equalizer's taps, 2,048 + ``T`` samples in all. Both sums start at 0 and are kept by adding the new sample and removing the one that leaves the taps (``d(u)`` is the zero word for ``u < 2048``)::

    C(t) = C(t-1) + clip(x(t)) - clip(d(t-T))
    P(t) = P(t-1) + v(x(t))^2  - v(d(t-T))^2

``L(P)`` is 0 for ``P = 0``. Otherwise, with ``m`` the position of the leading one of ``P`` and ``f`` the four bits of ``P`` below it (bits ``m-1`` to ``m-4``, bits below bit 0 read as 0), ``L(P) = 16 m + f``. With ``F`` the partition's ``NOISE_FLOOR``, the outputs for sample ``t`` are

- ``est_clip(t) = C(t)``,
- ``est_snr(t) = Q(t) = min(255, max(0, L(P(t)) - F))``,
- ``tap_clip(t)``, true when ``clip(d(t-j))`` is set for some ``j`` from 0 to ``T - 1``.

Equalizer
~~~~~~~~~

With ``s`` the partition's ``coarse_shift`` and ``c_j(t)`` the coefficients used for sample ``t``::

    acc(t) = sum over j = 0 .. T-1 of c_j(t) * v(d(t-j))
    y(t)   = sat_20(acc(t) >>> (15 - s))

At unit gain (one coefficient of 2^15 and ``s = 4``) ``y`` is the delayed sample times 16.

Adaptation
~~~~~~~~~~

The top returns an update request for each sample ``u``: ``err_valid(u)`` and ``err_sign(u)``. The partition applies it when ``err_valid(u)`` is set, ``freeze`` is clear, the lookahead was filled and the lane was not holding at tick ``u``. The step, with ``mu`` the partition's step size, is::

    delta_j(u) = v(d(u-j)) >>> mu          for err_sign(u) = 0
    delta_j(u) = -(v(d(u-j)) >>> mu)       for err_sign(u) = 1

and ``delta_j(u) = 0`` when no update applies. The coefficients used for sample ``t`` include every step of a sample ``u <= t - D`` and no later one::

    c_j(t + 1) = sat_18(c_j(t) + delta_j(t + 1 - D))

A ring write to ``COEF<j>`` replaces ``c_j`` and drops the step of ``c_j`` that falls in the same cycle.

Reference and error
~~~~~~~~~~~~~~~~~~~

The top takes the lookahead word of the range named by ``ref_select`` and delays it by ``REF_DELAY`` = ``RD`` samples: ``r(t) = d_ref(t - RD)`` with its ``look_valid``, which is false for ``t - RD < 0``. The reference sample is ``R(t) = 16 v(r(t))``. For each range k the error unit computes ``e_k(t) = R(t) - y_k(t)`` and requests an update, with ``err_sign = (e_k(t) < 0)``, when every one of the following holds:

- ``e_k(t)`` is not zero,
- lane k is enabled in ``lane_enable``,
- the reference word is valid and its clip flag is clear,
- ``tap_clip_k(t)`` is false and ``look_valid_k(t)`` is true.

The reference lane's zero words are never valid. A stopped converter clock keeps its lane re-centring, and so holding, until the clock returns. While the reference lane holds, no range adapts and every coefficient keeps its value, and the other ranges stay in the blend.

Weights and blend
~~~~~~~~~~~~~~~~~

For each range k and sample t, with ``CS`` the top's ``clip_shift`` and ``BH`` its ``BLEND_HOLD``::

    run_k(u) = lane_enable[k] and look_valid_k(u)
    active_k = run_k(u) for every u from t - BH to t, and not tap_clip_k(t)
    cf_k     = 255 - min(255, C_k(t) << CS)
    sf_k     = (16 + Q_k(t)[3:0]) << Q_k(t)[7:4]
    raw_k    = active_k ? (cf_k * sf_k) >> 8 : 0
    S        = raw_0 + raw_1 + raw_2 + raw_3

``lane_enable[k]`` is the value that the weights see with sample u, and ``run_k(u)`` is false for ``u < 0``. A range therefore joins the blend only after it has run for ``BH`` samples with adaptation released. This holds after a reset, after a slip and after its lane is enabled, because the coefficients then still fit the old delay of the lane, or have never adapted. A coefficient moves by at most ``|v| >> mu`` a sample, so a range needs about ``2^(15 + mu) / |v|`` samples to move a unit coefficient by one tap. The reset value of 8,192 covers that for ``mu = 10`` and a mean sample magnitude of 2^12. Set ``BLEND_HOLD`` from the ``mu`` that you program and the expected signal level, or to 0 when the coefficients are loaded over the ring.

When ``S = 0``, ``w`` is 2^15 for the range named by ``fallback_range`` and 0 for the others. Otherwise the weights are normalized through a reciprocal of ``S``, with ``p`` the position of the leading one of ``S``::

    Sn  = S >> (p - 15)   for p >= 15,   S << (15 - p) otherwise
    rcp = floor(2^31 / Sn)
    w_k = min(2^15, (raw_k * rcp) >> (p + 1))

The combined sample is::

    out(t) = sat_24((w_0 y_0(t) + w_1 y_1(t) + w_2 y_2(t) + w_3 y_3(t)) >>> 11)

``out_valid`` is asserted once for each sample ``t >= 2048``. A range whose weight is zero contributes nothing, so a clipped sample in a range's taps never reaches the output at a nonzero weight.

Lane FIFO
---------

Each lane is registered on ``adc_clk`` by its capture flops and written into a 16-entry FIFO, one sample per ``adc_clk`` cycle. The write and read pointers are 5-bit Gray counters, and each crosses to the other side through a two-stage synchronizer. The read side pops one entry on each sample tick, that is every second ``core_clk`` cycle, so in steady state the fill only moves by the phase between the two clocks.

Fill as seen from each side
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sides see the other pointer late. You need these two lags to place the start level.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - side
     - lag of the other pointer
     - effect on the fill it sees
   * - read (``core_clk``)
     - 1 to 2 cycles, 3 with a late-resolving first stage
     - at most 1 sample too low (2 with a late-resolving first stage)
   * - write (``adc_clk``)
     - up to 3 ``adc_clk`` cycles
     - at most 3 samples too high

Let F be the true fill just before a pop. A pop and a write alternate, so the write side checks for a full FIFO at a true fill of F - 1.

- The read side finds the FIFO empty only if F - 1 is 0 or less, so F must be at least 2.
- The write side finds the FIFO full only if F - 1 + 3 reaches 16, so F must be at most 13.

The safe range of F is therefore 2 to 13. With 8 entries it would be 2 to 5, which leaves no room for the spread of the start path and for phase drift. This is why the FIFO has 16 entries.

Start
~~~~~

The lane is captured whenever the core is out of reset. While the registered ``stream_run`` is low, the read side discards the oldest entry in every cycle in which the visible fill exceeds the start level of 7. ``lane_ready`` is asserted while the visible fill is 7 or more. While the write side finds the FIFO full, the visible fill stays above the start level, so ``lane_ready`` stays asserted.

Discarding holds the visible fill at 7, or at 8 for the one cycle after a write becomes visible. With at most one sample in flight, the true fill is 7 to 9 when the registered ``stream_run`` rises. Discarding then stops. If the first ``stream_tick`` arrives at the partition pins in the same cycle as ``stream_run`` or in the next one, the first pop finds F = 7 to 10, which is the middle of the safe range. It leaves 5 samples of margin below and 3 above for phase drift. Each further two cycles between ``stream_run`` and the first tick add one sample, and a delay of up to 6 cycles still keeps F within the safe range.

Slip and re-centring
~~~~~~~~~~~~~~~~~~~~

A slip is one of the following events:

- a tick finds the FIFO empty (visible fill 0),
- the write side finds the FIFO full and drops the sample. This event crosses to ``core_clk`` as a toggle through a synchronizer and is seen 2 to 3 cycles later.

A slip sets the sticky slip flag (``RANGE_STATUS`` bit 0 and ``lane_slip``), and the lane starts to re-centre on its own. The other partitions are not affected. While the lane re-centres, each tick pops nothing and x(t) is the zero word. The read side discards one entry per cycle while the visible fill exceeds 7, so an overfull FIFO drains to the start level. An empty one refills from the converter. At the first tick that finds a visible fill of 7 or 8, the lane pops again. That tick is the resume tick, and F is then 7 to 9, as at the start.

The slip tick of a full event is the first tick in or after the cycle in which it is seen. The lane is holding at the slip tick, at every tick while it re-centres, and at the 2,048 + T - 1 ticks that start with the resume tick. The zero words of the re-centring leave the lookahead by the last tick of the 2,048 and the equalizer's taps T - 1 ticks later, so neither the error nor the blend ever sees one in the taps. At a holding tick, ``look_valid`` of that sample is low and its update request is ignored. ``RANGE_STATUS`` bit 2 shows the holding state. A slip while the lane holds restarts the sequence.

A full slip loses the dropped samples and the entries that are discarded. An empty slip loses no sample, but the lane falls behind the other lanes by the number of zero words.

Lane reset
~~~~~~~~~~

The registered copy of ``core_rst_n`` resets the core side synchronously. It also drives the lane's reset synchronizer, which asserts the lane reset at once and releases it on the second ``adc_clk`` edge after the core reset ends. In ``test_mode`` the synchronizer is bypassed.

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles at the partition pin. The first cycle registers the reset, which clears the write pointer and the full toggle asynchronously. The synchronizers of the write pointer and of the full toggle have no reset, so they need two more cycles to show the cleared values, and the full-event detector needs one more. A shorter reset lets the core side leave reset with a stale fill, which can discard entries or raise ``lane_ready`` falsely. The write side needs no extra length. Its read-pointer synchronizer takes up the cleared read pointer in the same two ``adc_clk`` edges that release the lane reset, and nothing is written before the release. If ``adc_clk`` is stopped, the lane stays in reset until two edges arrive, and the core side meanwhile sees an empty FIFO.

Partition pipeline
------------------

Every partition input on ``core_clk`` is registered at its pin. T0 is the cycle in which the registered ``stream_tick`` of sample t is high. Every unit counts its stages from T0 through its own shift register of the tick, so the outputs of sample t depend only on ticks up to t. Ticks come every second cycle, so a register that loads once per sample holds its value for two cycles. In the table, a result is listed in the first cycle in which a register holds it, and a memory request or update in the cycle in which it is presented.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - step for sample t (``TAPS`` = 12)
   * - T0
     - Pop, discard or slip decided. ``CLIP_LEVEL`` is sampled.
   * - T0 + 1
     - Popped entry
   * - T0 + 2
     - Lane word x(t) with its clip flag. An even sample is kept as the low half of its memory word. An odd sample is written with its even partner.
   * - T0 + 3
     - Memory read request for an even sample
   * - T0 + 4
     - ``B_DOUT`` valid
   * - T0 + 5
     - ``B_DOUT`` captured
   * - T0 + 6
     - ``look_data`` and ``look_valid`` at the pins (``LOOK_LATENCY`` = 6)
   * - T0 + 8
     - Equalizer input
   * - T0 + 10
     - d(t) at tap 0. Tap 2m and its coefficient enter multiplier m.
   * - T0 + 11
     - Tap 2m + 1 and its coefficient enter multiplier m. The update of sample t - 6 is presented to the coefficients.
   * - T0 + 12, T0 + 13
     - Products of the two taps
   * - T0 + 15, T0 + 16
     - Adder tree sums of the two taps
   * - T0 + 16
     - Sliding sums C(t) and P(t)
   * - T0 + 17
     - Sum of the two taps
   * - T0 + 18
     - Coarse shift. L(P(t)).
   * - T0 + 19
     - Saturation
   * - T0 + 20
     - ``eq_data``, ``est_clip``, ``est_snr`` and ``tap_clip`` at the pins (``EQ_LATENCY`` = 20). ``est_snr`` uses ``NOISE_FLOOR`` of cycle T0 + 19.
   * - T0 + 22
     - ``err_sign`` and ``err_valid`` of sample t at the pins (``ERR_RETURN`` = 2)
   * - T0 + 23
     - Request registered and presented to the coefficients

The adder tree adds one level per cycle and serves both taps of each multiplier. A tree of 3 levels (``TAPS`` 12 to 16) is followed by separate shift and saturation stages, and the shift uses ``coarse_shift`` of cycle T0 + 17. A tree of 4 levels (``TAPS`` 18 and 20) ends one cycle later and does both in one stage, with ``coarse_shift`` of cycle T0 + 18, so ``EQ_LATENCY`` is the same for every accepted ``TAPS``.

Adaptation delay
~~~~~~~~~~~~~~~~

The request of sample u is presented in cycle T0(u) + 23, which is the second tap cycle of sample u + 6, and the coefficients change at the end of that cycle. Sample u + 6 has already taken its second tap in that cycle, so it still uses the old values. Sample u + 7 reads its coefficients in T0(u) + 24 and T0(u) + 25 and is the first to use the step. This meets ``LMS_DELAY`` = 7 exactly. The step of tap j uses d(u - j), which sits at history position j + 6 at that time, so the history holds ``TAPS`` + 6 samples. The update also needs ``look_valid`` of sample u, which travels with the history. ``mu`` and ``freeze`` are taken in the update cycle, so one request never sees a mixed setting.

The loop from the ``eq_data`` register (T0 + 20) to the updated coefficient register (T0 + 24) takes 4 ``core_clk`` cycles, of which the top takes 2. The limit is 8.

Lookahead order
~~~~~~~~~~~~~~~

The buffer holds 1,024 words of two samples in two macros, and word address bit 9 selects the macro. Samples 2k and 2k + 1 share word k mod 1,024. The word is read in T0 + 3 of sample 2k, which returns d(2k) and d(2k + 1), and it is overwritten with x(2k) and x(2k + 1) in T0 + 2 of sample 2k + 1. That is one cycle after the read, because the macro does not resolve a read and a write of the same address. The next read, of the following word, happens in the same cycle as this write, at a different address. Until 2,048 samples have been popped, the buffer is not filled, and ``look_data`` is the zero word whatever the macro returns.

Register ring and crossing
--------------------------

The ring node works on ``ring_clk`` and registers every ring pin, ``ring_rst_n`` included. Each byte and each idle cycle enters a line of 15 registers and leaves through the output register, so it appears on ``ring_out_*`` exactly ``RING_LATENCY`` = 16 cycles after it was on ``ring_in_*``. The node counts the valid bytes that follow an idle cycle. A frame is complete when the idle cycle arrives after exactly eight bytes. Only a complete frame whose byte 0 carries ``NODE_ADDRESS`` is performed, and only its bytes 3 to 7 are replaced on the way out. For a write, bytes 3 to 6 leave as they came, which is the data written.

Counting ring cycles from the cycle ``a`` in which byte 0 is on ``ring_in_data``, an access runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ring cycle
     - event
   * - a to a+7
     - Bytes 0 to 7 arrive. The header and write data are captured.
   * - a+8
     - Idle cycle on the pins.
   * - a+9
     - The node sees the idle after eight bytes and hands the request to the crossing, which raises its request line at the end of the cycle.
   * - a+10 to a+17
     - The crossing waits for an acknowledge with the current tag. Cycle a+17 is the deadline: an answer taken in that cycle is still used.
   * - a+17
     - The node loads the answer, or status 8'h02 with read data 0 if there is none, and the crossing withdraws an unanswered request.
   * - a+16 to a+23
     - Bytes 0 to 7 leave, with bytes 3 to 6 (read data) and byte 7 (status) replaced from a+19.

A frame that is not followed by an idle cycle, or that has fewer than eight bytes, passes unchanged and is not performed. After a ring reset the node takes a frame only after it has seen an idle cycle, so a frame cut by the reset is never performed.

Handshake
~~~~~~~~~

The crossing (``grc_ring_cdc``) has two lines, each passed through a two-stage ``grc_sync`` with a one-bit tag beside it. The ring side drives ``request_line`` and ``request_tag`` and holds the request (write flag, target, index, write data) in registers that change only when a new request is raised. The core side drives ``core_idle`` and ``core_tag`` and holds the answer (status and read data) in the same way. Held data is never synchronized. It is read only after the line or tag that qualifies it has passed the synchronizer, which takes at least one full period of the reading clock.

In normal operation an access runs as follows:

#. The ring side inverts ``request_tag``, loads the held request and raises ``request_line``.
#. The core side sees ``request_line`` high with a tag that differs from ``core_tag``. It captures the held request, lowers ``core_idle`` and passes the request to ``grc_regs``.
#. When ``grc_regs`` answers, the core side loads the held answer and sets ``core_tag`` to the request tag. One cycle later it raises ``core_idle`` again. Because the tag always changes one core cycle before the idle line rises, the ring side never sees idle together with an old tag.
#. The ring side takes the answer when it sees ``core_idle`` high and ``core_tag`` equal to ``request_tag``, and lowers ``request_line``.

The core side detects a new request by its tag, not by an edge of ``request_line``, so the next frame can raise its request one ring cycle after the previous answer was taken. Frames to this node can therefore follow each other with a single idle cycle between them.

Each pair of lines crosses in one two-bit ``grc_sync``, so the reading side can see one line of a pair change up to two cycles before the other. Only the raise of a request changes both lines of a pair on one edge, and the core side starts a request only when it sees both the raised line and the new tag. Every other change moves one line first. The core side changes its tag one cycle before ``core_idle`` rises, and a core reset lowers ``core_idle`` and keeps ``core_tag``. A ring reset lowers ``request_line`` and clears ``request_tag`` one ring cycle later.

The ring side owns the tag. Whenever ``request_line`` has read low with one tag in three core cycles running and that tag differs from ``core_tag``, the core side takes it as ``core_tag``. This happens only after a reset of either side. The three cycles keep the core side from taking the new tag of a request whose line has not yet passed the synchronizer.

Deadline
~~~~~~~~

You can count on an answer before the deadline whenever the core is out of reset for the whole access. Counted from the start of ring cycle a+10, in core cycles of 8.333 ns, the slowest access (a partition that never acknowledges) takes:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - core cycles
     - ns
   * - ``request_line`` through the synchronizer, one cycle lost to metastability
     - 3
     - 25.0
   * - request captured and passed to ``grc_regs``
     - 1
     - 33.3
   * - configuration request registered onto the bus
     - 1
     - 41.7
   * - bus time-out, 11 cycles after the request cycle
     - 12
     - 141.7
   * - answer loaded and ``core_tag`` changed
     - 1
     - 150.0

For the answer to be taken by the deadline, the first synchronizer stage must capture the new tag at the end of ring cycle a+15, which is 300 ns after the start of a+10. Allowing one ring cycle for metastability, the tag must change by 250 ns, so the slowest access leaves 100 ns of margin.

The request is registered once more in the top strip above the addressed partition, and the answer is registered there again on its way back, because a wire across the strip takes most of a cycle at the slow corner. The answer then crosses the strip into an arrival register in ``grc_regs``, ahead of the selection of the addressed partition (see Placement). A partition that acknowledges 8 cycles after the request reaches its pins is therefore seen by ``grc_regs`` 11 cycles after the request cycle, in the same cycle as the time-out, and the acknowledge wins. The bus time-out of 11 cycles is the shortest that accepts every answer in time, and a partition that answers later is reported as not accepted (8'h02).

A write that is answered 8'h02 is never performed later. The core side performs a request only from its idle state, and it leaves that state only for a request that it can answer before the deadline. A request that arrives while the core is in reset is discarded when the reset ends (see Resets).

Output count
~~~~~~~~~~~~

``grc_regs`` counts the cycles in which the port ``out_valid`` is asserted in a 32-bit counter that wraps. A ring write to ``OUT_COUNT`` restarts it in the cycle in which ``grc_regs`` performs the write, which is the cycle in which the crossing presents the request with the bus idle. The clear is decoded from that request alone (write, target 0, index 4) and takes precedence over the increment. It loads the ``out_valid`` of its own cycle, so the count becomes 1 when that cycle carries a sample and 0 otherwise, and the sample is counted in the new count instead of being lost between the two. The written data is ignored. The phase of ``ring_clk`` against ``core_clk`` and the synchronizer of the crossing decide the core cycle of the write, so the ring cannot place it on a chosen cycle of the sample beat, and both outcomes occur in use. The interface document, section Top registers, gives the timing seen from the ring.

Resets
------

Both resets are synchronous and active low, and each is registered at its pin before it is used. Every control register is reset, except the tags of the crossing. The ring side clears ``request_tag`` in the first cycle after its reset, and ``core_tag`` keeps its value through a core reset until the core side takes the ring's tag (see Handshake). Data registers that are qualified by a reset valid flag are not (the reference history words and read registers, the captured samples and answer data of the error units, the arrival registers of the answer data in ``grc_regs``, the weight and blend stages, the held data of the crossing). The weights' run counters of ``BLEND_HOLD`` are not reset either, because ``look_valid`` is low for the first 2,048 samples after a core reset, which clears them before any weight is formed. The copies of the top's configuration fields at their readers (see Placement) have no reset. The weights' copies load with the weight stages, ahead of the first sample, and every other copy loads in every cycle of the reset, one cycle after its register. The divider's flag ``even_step_done`` (see Top pipeline) has no reset, because it must still show after a core reset whether the last beat ended after its first cycle, and any reset value would make the samples still in the divider skip or repeat a step.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - minimum length
     - derivation
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Every top register resets on the edge after the registered copy falls, and the copies of configuration fields that load in every cycle of the reset hold the reset values one cycle later, so the top's own logic needs 2 cycles. The pin register delays the reset by one cycle without shortening it, so each partition pin sees the reset exactly as long as the top pin. The block therefore needs 4 cycles, the partition's minimum (see Lane reset), and 8 cycles keep the other 4 as margin.
   * - ``ring_rst_n``
     - 1 ``ring_clk`` cycle
     - Every ring register resets on the edge after the registered copy falls, except ``request_tag``, which the crossing clears on the first edge after the reset. The crossing needs no longer reset, because it waits for the core side after the reset (below).

Core reset alone
~~~~~~~~~~~~~~~~

A core reset stops streaming: ``stream_run`` falls, every partition and lane is reset, ``out_valid`` is low and ``out_data`` returns to 0. The top registers return to their reset values, so ``OUT_COUNT`` returns to 0, and the 2,048-tick count restarts. The ring keeps forwarding every byte. Accesses that reach the core while it is in reset are answered 8'h02, and a write to ``OUT_COUNT`` among them never clears the count later.

When the reset ends, the core side of the crossing waits 3 cycles (``SETTLE_CYCLES``) so that the synchronizer shows a request line raised before the end of the reset. It then waits until ``request_line`` has read low with one tag in three cycles running, which drops any request that was already waiting. Then it takes that tag as ``core_tag`` and raises ``core_idle``. An access whose request is raised within about three core cycles of the end of the reset can therefore be answered 8'h02, and it is then not performed. Every later access is served normally. An access whose first byte arrives in the first ring cycle after the reset is served, because its request is raised 9 ring cycles later.

A core reset leaves the held answer of the crossing in place, so an answer that the ring side has already taken is still returned.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset empties the node. The frames in flight are lost, and ``ring_out_valid`` stays low until bytes that arrived after the reset have passed through, which takes 16 cycles. The ring side of the crossing lowers ``request_line`` and clears ``request_tag`` one cycle later. It then waits at least 3 cycles, until it reads ``core_idle`` high with ``core_tag`` equal to its own tag, before it raises a request. The core side takes the cleared tag from the low line (see Handshake), so the ring side can never take an answer that was meant for a request from before the reset. A request that the core had already captured is completed in the core but not answered. The request line stays high for at least one ring cycle after it rises, even when the reset reaches the node in the next cycle, so the core captures every request that the node has handed to the crossing. A write to ``OUT_COUNT`` that the node has handed on therefore restarts the count even when the reset cuts its frame (see the interface document, section Outcomes where requests meet). Core registers keep their values.

Top pipeline
------------

All top timing follows the sample tick. The stream controller raises ``stream_run`` at the end of the first cycle in which every lane enabled in its copy of ``lane_enable``, which follows the register one cycle late, shows ``lane_ready`` at the partition pins (at once if no lane is enabled). The first ``stream_tick`` follows one cycle later, and then one every second cycle until the next core reset. A shift register of the tick gives each stage its enable.

The table counts ``core_clk`` cycles from cycle c, in which the top drives ``stream_tick`` for sample t. The partition registers the tick, so its T0 is c+1, and ``grc_pkg`` gives the partition latencies from T0. A stage listed at cycle n registers its result at the end of cycle n and holds it for two cycles. Where ranges 0 and 1 and ranges 2 and 3 share a multiplier, both cycles are given.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - event
   * - c
     - ``stream_tick`` at the partition pins
   * - c+7
     - d(t) and ``look_valid`` on the pins (T0 + ``LOOK_LATENCY``) and captured for all four ranges. ``ref_select`` is sampled.
   * - c+8
     - The word of range ``ref_select`` enters the reference history.
   * - c+18
     - The read point, history entry ``REF_DELAY`` + 5, is sampled from the copy of ``REF_DELAY``, which follows the register one cycle late.
   * - c+19
     - In each group of eight history entries, the entry at the read point is selected.
   * - c+20
     - The group at the read point is selected, and the word of sample t - RD is in the reference register at the centre.
   * - c+21
     - y(t), C(t), Q(t) and ``tap_clip`` on the pins (T0 + ``EQ_LATENCY``). Each error unit captures them together with the broadcast reference r(t) and ``look_valid`` delayed by 7 samples, and copies its lane's bit of ``lane_enable``. The weights copy ``lane_enable``, ``BLEND_HOLD`` and ``clip_shift``.
   * - c+22
     - The error unit forms e(t) and registers the update request. The weights register the four ranges at the centre.
   * - c+23
     - ``err_sign`` and ``err_valid`` on the partition pins, ``ERR_RETURN`` = 2 cycles after y(t). Clip factor cf_k.
   * - c+24
     - cf_k times the mantissa of Q_k
   * - c+25
     - Raw weights, shifted by the exponent of Q_k
   * - c+26
     - Sum S
   * - c+27
     - Leading one p
   * - c+28
     - Normalized sum Sn. ``fallback_range`` is sampled.
   * - c+29 to c+45
     - Reciprocal floor(2^31 / Sn) by a restoring divider, one quotient bit in each cycle. Stages 1 to 8 take two bits each, stage i in cycles c+27+2i and c+28+2i. The reciprocal register takes the last bit in c+45.
   * - c+45, c+46
     - raw_k loaded into the multiplier operand registers
   * - c+46, c+47
     - raw_k times the reciprocal, in two partial products
   * - c+47, c+48
     - Partial products added
   * - c+48, c+49
     - Shift by p + 1
   * - c+49, c+50
     - w_k limited to 2^15, or the fallback weight when S = 0
   * - c+23 to c+49
     - y(t) delayed by fourteen registers of two cycles each
   * - c+50, c+51
     - w_k and y_k(t) loaded into the multiplier operand registers
   * - c+51, c+52
     - w_k times y_k(t), in two partial products
   * - c+52, c+53
     - Partial products added
   * - c+53, c+54
     - Sums of ranges 0 and 1 and of ranges 2 and 3
   * - c+55
     - Total, shift by 11, ``sat_24``, and ``out_data`` loaded
   * - c+56
     - ``out_data`` and ``out_valid`` for sample t

``out_valid`` is asserted for one cycle for each sample t >= 2048. The blend counts its own output strobes and starts ``out_valid`` at the 2,049th. Between samples ``out_data`` holds its value.

``lane_enable``, ``BLEND_HOLD`` and ``clip_shift`` are sampled in cycle c+21 by their copies in the weights, and ``lane_enable`` in the same cycle by the copy in each error unit. ``fallback_range`` is sampled once, in cycle c+28, and the read point of cycle c+18 takes ``REF_DELAY`` as the register held it in cycle c+17. A write applies to sample t when the register holds the new value in the cycle in which the field is sampled for t. A change of ``ref_select`` applies to the words whose select is sampled after the write. A change of ``REF_DELAY`` applies from the next read point sampled after its copy has taken the write, so the error units can see a reference sample twice, or miss one, for each sample of change. Because the read point is sampled once, a write never mixes the group of one delay with the entry of another.

The history, the weight stages and the blend stages capture once per sample, on gated clocks. The history gate opens in cycle c+8, and the weights and blend use one gate for each cycle of the beat. Each error unit has its own capture gate, open in cycle c+21 and while ``core_rst_n`` is low. Separate gates also keep synthesis from merging the four copies of the reference register into one, which would place three of them far from their partitions. For the same reason the weights and each error unit load their copies of ``lane_enable`` on their own gates, and the stream controller loads its copy on the ungated clock. The operand registers of the shared multipliers load in every cycle, so the select between the two range pairs never lies on a multiplier path. ``scan_en`` opens every gate during shift.

The divider's stage registers are the exception, because each stage takes two steps of a sample. A stage's remainder register holds the input of its next step, and both steps read it. In the second cycle of the beat it loads the result of its own step, and in the first cycle the result of the previous stage (2^14 in stage 1), so the select lies in front of the register and not in the subtractor's path. A further register keeps the result of stage 8 for the last step, whose bit the reciprocal register takes. The remainders load in both cycles on a gate of their own. The quotient bit of the step in the second cycle loads on the gate of the second cycle, and the divisor and the quotient bit of the step in the first cycle load on a gate that opens with the first cycle.

A core reset can fall between the two cycles of a beat, so that the next cycle in which the gates open is again a first cycle. The divider keeps its registers in that cycle, because each of them already holds what that step would load. The flag ``even_step_done``, which the first cycle sets and the second cycle clears, marks the case and drives the remainder selects.

Placement
~~~~~~~~~

The top strip is 4.05 mm long, and a wire across it costs several nanoseconds at the slow corner. Every signal that crosses the strip therefore leaves a register and arrives at one with no logic in between, except where the table below gives the logic.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - path
     - registers
   * - Reference select
     - From ``grc_regs`` to a copy of ``ref_select`` in ``grc_reference``, sampled in cycle c+7
   * - Configuration fields
     - From ``grc_regs`` to a copy at each reader: ``lane_enable``, ``BLEND_HOLD`` and ``clip_shift`` in the weights, the lane's bit of ``lane_enable`` in each error unit, ``lane_enable`` in the stream controller and ``REF_DELAY`` in ``grc_reference``. ``fallback_range`` goes straight into a register of the weights in cycle c+28.
   * - Reference broadcast
     - From the reference register at the centre to the reference register of each error unit, placed above its partition
   * - Configuration request
     - From ``grc_regs`` at the west end to a request register above each partition, loaded only when that partition is addressed
   * - Configuration answer
     - From an answer register above each partition to an arrival register for that partition in ``grc_regs``, which selects the addressed partition's answer by a one-hot AND-OR one cycle later
   * - Range estimates and y(t)
     - From the error unit registers to the weight and blend registers at the centre

Size
----

The equalizer's ``TAPS`` sets the partition's size. The first synthesis of each level (run R1, flat Yosys with read_slang and ``ABC_AREA`` = 1) counted the cells without the buffers that ABC inserts, because the floorplan removes them. The equalizer's eight multipliers are most of the partition, so ``TAPS`` was set to 12, the accepted value nearest the estimate of 17,000 cells.

.. list-table::
   :header-rows: 1

   * - level
     - ``TAPS``
     - cells without ABC buffers
     - flops
   * - ``grc_range``
     - 16
     - 30,886
     - 2,575
   * - ``grc_range``
     - 12
     - 25,050
     - 2,254
   * - ``pecten_grc`` (own logic)
     - 12
     - 23,479
     - 4,076

Sign-off counts the synthesized netlist in two ways. ``synth_cells`` counts every standard cell. ``logic_cells`` leaves out buffers, delay cells and tie cells, and it is held to the planned size, which synthesis may exceed by half. For the partition these are 31,592 and 24,748 cells, and the difference is 6,818 ABC buffers, 24 delay cells and 2 tie cells. The R1 figure of 25,050 subtracts the ABC buffers only, on the netlist of commit 9bb5bb6. The same count on the netlist of R10 gives 24,774. The table gives the size of each level and of the block as synthesized now.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - planned
     - ``logic_cells``
     - ``synth_cells``
     - run
   * - ``grc_range``
     - 17,000
     - 34,000
     - 24,748
     - 31,592
     - R10, 8bd4df8
   * - ``pecten_grc`` (own logic)
     - 14,000
     - 28,000
     - 26,785
     - 28,174
     - R11, 35a0044
   * - block (four partitions and the top)
     - 82,000
     - 164,000
     - 125,777
     - 154,542
     - R10 and R11
   * - unique (one partition and the top)
     - 31,000
     - 62,000
     - 51,533
     - 59,766
     - R10 and R11

Both levels are larger than the estimate and within the planned size. Placement adds repair buffers and the clock trees. The sign-off of R8 counted 31,098 placed cells in the partition and that of R9 39,936 in the top, about 164,000 in the block.

Floorplan
---------

The four partitions stand in a row along the south edge in lane order, each with its lane pins right above the lane's top pins, and the top's own logic lies in a strip along the north edge. The outlines below are derived from the synthesized area at the 53% start utilization, which is the area of the standard cells (scan flops and tie cells included, before repair and clock tree) and of the macros over the core area, measured on the floorplan database by ``scripts/check_floorplan.py``.

Partition outline
~~~~~~~~~~~~~~~~~

The start utilization is the area of the standard cells (scan flops and ties included, before repair and clock tree) and of the two SRAMs over the core area, measured on the floorplan database by ``scripts/check_floorplan.py``. At 53% the floorplan's 370,564 um2 of cells and 301,300 um2 of SRAM ask for a core of 1,268,000 um2.

The width and the TopMetal1 strap pitch are chosen together, because the top's straps must land on the partitions' straps, which are their supply pins. The partition pitch at the top must therefore be a whole number of strap pitches. With 13 strap pitches of 78.72 um the pitch is 1,023.36 um (2,132 sites), and a width of 980.16 um leaves a channel of 43.2 um. The height follows from the core area, rounded to whole rows. The die outline below shows that this gives the block its 2.5:1 outline.

The outline holds the partition within a narrow range of size. With the top strip of 74 rows, 8 more partition rows (about 2% more cells) bring the die to 2.45:1 and 8 fewer bring it to 2.55:1, and the die's area of 6.70 mm2 already meets its goal of 6.7 mm2 with no row to spare. The width can only change by a whole strap pitch, which moves the die by 315 um. A change of ``TAPS`` therefore needs a new width and strap pitch, chosen together as above.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 980.16 x 1,323.00 um (350 rows of 3.78 um)
   * - core
     - 4.80 to 975.36 um by 7.56 to 1,315.44 um (346 rows), 1,269,376 um2
   * - start utilization
     - 52.9%
   * - SRAM strip
     - both macros at the west core edge (x = 4.88 um after place_macro's snapping); lower macro MX at y = 68.04 um, upper macro R0 at y = 389.34 um
   * - lane band below the strip
     - 60.5 um to the macro, 50.5 um to its keep-out
   * - pin channel between the macros
     - 101.5 um to the macros, 81.5 um between keep-outs
   * - side channel east of the strip
     - 285.0 um to the macros, 275.0 um to the keep-out
   * - logic area above the strip
     - 970.56 x 706.3 um to the macro, 696.3 um to the keep-out
   * - macro keep-out
     - 10 um placement blockage on every side but the west edge

Pins are placed on Metal4. The 16 lane pins sit on the south edge at a pitch of 2.4 um, centred on the side channel (``adc_clk`` at x = 835.2 um, with 8 of its 15 bits to the west). The other 154 pins sit on the north edge at a pitch of 4.8 um, centred, from west to east: configuration bus, scan pins, ``core_rst_n``, ``core_clk``, ``stream_run`` and ``stream_tick``, ``eq_data`` with ``err_sign`` and ``err_valid``, the estimates, and the lookahead with ``lane_ready`` and ``lane_slip``.

Partition power grid
~~~~~~~~~~~~~~~~~~~~

Metal1 rails join TopMetal1 straps (2.2 um wide, pitch 78.72 um, offset 13.6 um from the core edge, north-south) by via stacks. Each pitch holds a ``VSS`` strap and, 39.36 um east of it, a ``VDD`` strap, 13 of ``VSS`` and 12 of ``VDD`` in all. The TopMetal1 straps are the partition's supply pins. Metal5 straps (2.2 um, pitch 37.8 um, east-west) run over each SRAM, land on its Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``, and join the TopMetal1 straps. ``VDDARRAY!`` joins ``VDD``.

Note that Metal5 straps across the whole core, as the plan has them, left the rails east of the SRAM strip unconnected (PDN-0179), so Metal5 is used over the macros only. The sign-off run of each partition database measures the static drop of this grid, fed on every TopMetal1 strap. Run R8 read 0.14% (1.7 mV).

Die outline
~~~~~~~~~~~

The four partitions stand in lane order on a pitch of 1,023.36 um along the south edge, above a band of 18.9 um (five rows) for the lane port buffers. The top strip above them holds the shared logic. Run R9 placed 0.63 mm2 of the top's cells, 58% of its strip, and routed. On this outline global placement spilled the shared logic into the channels and the south band at R9's placement density of 0.68, even with a strip of R9's area (71 rows, 463 cells). It spilled 75 cells at a density of 0.75 with 71 rows and none with 74 rows (run R11). The strip is therefore 74 rows (279.72 um, 1,133,000 um2, 56% used at placement) at a density of 0.75. The requirements ask for a rectangle of about 2.5:1, and ``scripts/check_floorplan.py`` holds the outline to 2.45:1 to 2.55:1.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 4,090.56 x 1,636.74 um (2.50:1), 6.70 mm2
   * - core
     - 20.16 to 4,070.40 um by 7.56 to 1,629.18 um
   * - partition k origin
     - (20.16 + 1,023.36 k, 26.46) um
   * - channels between partitions
     - 43.2 um
   * - top strip
     - 1,349.46 to 1,629.18 um
   * - area left to the top's cells
     - 1,381,000 um2 in the strip, the band and the channels
   * - TopMetal1 straps
     - pitch 78.72 um, offset 18.4 um from the core edge, so they lie on every partition's straps
   * - signal routing
     - Metal2 to TopMetal1 (TopMetal2 is the chip's)

The partitions are placed at their exact origins. Their pitch is a whole number of sites, so the Metal4 pins of every partition lie on the top's Metal4 tracks.

The top's TopMetal1 straps run over the partitions on their supply pins. The partition's abstract is written without its TopMetal1 obstruction, since its only TopMetal1 shapes are those pins. pdngen still stops the top's straps 3.15 um short of each partition, so a hook after the grid extends them to the partition edges, and both supplies then pass ``check_power_grid``.

Lane k's pins are on the south edge right below the partition's own lane pins. Each partition's scan pins are on the north edge above its west end. The ring pins and the top's scan chains are in the north-west, and ``core_clk``, ``core_rst_n`` and ``out_*`` are at the centre between partitions 1 and 2.

Budgets
-------

The static IR-drop limit of 3% per rail is shared out as 1.5% in each level, because the drops of the two levels add. The top is analysed with feed points where the chip's TopMetal2 straps land on its TopMetal1 straps.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion limit of 4.6 ns from the ``core_clk`` pin to every flop and SRAM is split as follows:

.. list-table::
   :header-rows: 1

   * - segment
     - budget
   * - top pin to each partition's ``core_clk`` pin
     - 1.2 ns
   * - partition pin to its flops and SRAMs
     - 2.2 ns
   * - top flops
     - balanced to the same 3.4 ns
   * - reserve
     - 1.2 ns

Inside the partition the tree builder's own tree spreads its arrivals over about 0.28 ns, because it leaves some flops on trunk nets, which arrive first, and the history registers behind their clock gate arrive last. After the tree is built, each flop more than 0.06 ns before the median moves to a leaf buffer that arrives near the median, and an SRAM group that arrives more than 0.06 ns early gets a buffer ahead of its own.

Once routed, the leaves in the pin channel between the two SRAMs arrived last: the tree builder feeds them from buffers above the upper macro, and the routed feed runs round it, 0.15 to 0.23 ns after the median (runs R10 and R12). A routed ECO after the partition's first one (``flow/grc_range/channel_tap.tcl``) therefore feeds the channel from its mouth: one buffer east of the macros on the nearest level-3 net of the register tree, and one buffer inside the channel for each group of up to seven of the channel's leaves. It repairs hold against the new arrivals and routes the nets that it changed. On the database of run R12 it took the partition's skew from 0.308 to 0.201 ns at the slow corner (run R14). Until release 2.0 the feed was a level-4 net. With the smaller clock buffers of release 2.0 the two taps add about 0.33 ns at the slow corner and a level of the tree about 0.14 ns, so the channel's flops fed from level 4 arrived 0.18 ns after the median (run R23).

The skew limit of 0.7 ns across both levels is split as 0.25 ns inside a partition (of which each SRAM and its capture flops get 0.2 ns on one leaf group), 0.15 ns for the top's balance of its own flops against the partitions' mean insertion read from their views, and 0.3 ns for 5% OCV on the unshared part of the tree. The OCV share is the reason for keeping the insertion low: at 3.4 ns, early and late derates of 5% on an unshared 3 ns give 0.3 ns. The skew is therefore measured with the sign-off derates, as the late arrival of one sink less the early arrival of another, less the common-path pessimism of the pair (the late less the early arrival where their clock paths part), and the flat clock figures take the worst pair of sinks across both levels (``scripts/clock_figures_top.tcl``). The partition's own figure of 0.25 ns is its share before OCV, judged late against late.

Note that the split leaves no skew reserve, so the binding figure is the unshared insertion of about 3.0 ns rather than the 4.6 ns limit. Any of the 1.2 ns reserve that is spent below the first branch adds 10% of itself to the skew.

Top clock tree
~~~~~~~~~~~~~~

The top's tree is built by the flow's tree builder, which reads each partition's insertion from the ``max_clock_tree_path`` arcs of its Liberty view and clocks the partition pins earlier by that amount. Three steps prepare and finish it.

- After global placement, the cells of the shared logic that the placer left in the channels or in the south band are lifted into the strip. Otherwise a clock gate lands between two partitions, and its gated tree spreads its flops over 1.9 ns. A placement region for the whole logic keeps them out too, but it spreads the strip evenly and costs 1.5 ns of setup.
- Before the tree, the 25 output registers and the reset register hang on one leaf buffer, so the output and reset budgets count from one arrival.
- After the tree, each partition's clock pin gets a buffer beside it. The tree builder hangs two partition pins about 1 mm apart on one leaf net, which leaves 0.3 to 0.4 ns of slew at them at the slow corner.

The tree stage's repair may not clone gates, so a clock gate is never copied onto a branch of its own. Flops that the tree builder leaves on trunk nets, more than 0.06 ns before the median arrival, move to a leaf buffer of their own tree that arrives near the median. A gated tree whose flops arrive on average more than 0.05 ns before the median of the top's flops gets a ``sg13g2_buf_8`` between its clock gate and the tree, and another while it is still that early, up to four, as long as every path that its flops launch has 0.5 ns of setup slack at that stage. A delay on a tree delays the paths that it launches: without that rule, three buffers on the weights' limit tree cost the path from the reciprocal to the lower product 0.34 ns, and it missed setup by 0.23 ns after routing (run R26). The tree builder balances gated against free branches coarsely: on the placed database of run R25 the error units' capture trees and one tree of the weights arrived 0.1 to 0.2 ns early as a whole, no leaf near the median lay within reach of their flops, and hold repair made up the difference with delay cells. The tree builder adds no dummy loads at the top.

The skew across both levels with OCV is not met (see Budgets, Clock insertion and skew). The tree builder balances the gated trees, the ungated tree and the partition pins against each other coarsely, and routing moves whole branches again. On the routed top of release 2.1 (run R41) the partition pins arrive from 1.27 to 1.71 ns at the slow corner with the late derate, because the tree builder hangs ``u_range1`` and ``u_range2`` on one leaf between them and feeds the farther pin through one more buffer, and the top's own flops from 2.10 to 3.07 ns, so the skew reads 1.209 ns. Three changes were tried and missed the limit, and none is in the flow. Other settings of the tree builder gave no better tree: ``-balance_levels`` is obsolete and changed nothing, buffers every 250 um instead of 400 um spread the sinks wider at the tree stage (trials TA and TB), and a macro cluster diameter of 300 um gave the same tree (trial T42). Aligning the top's sinks to the partitions' at the tree stage left the routed top at 0.978 ns (trial T40), because routing moved the branches again. Aligning them on the routed top (stage ``align``, ``flow/pecten_grc/eco_align.tcl`` and ``flow/pecten_grc/clock_align.tcl``, which stay in the tree and run at commit 39f5735) planned every change from one timing, since the new nets have no extraction until they are routed. On trial T39's routed top it took the skew from 0.882 to about 0.55 ns with 553 buffers, but on run R39's it added 897 buffers (8,528 um2, against the top's area goal) and left 0.967 ns: its plan counted 0.1 ns for each skipped delay buffer of the tree builder, where one saved 0.25 ns, and added the shifts of nested branch heads twice.

Three rounds of one routed ECO and a final round finish the top. Each of the three rounds reads the sign-off extraction of each corner and repairs slew, capacitance, setup and hold, then clears the wires of the nets that it changed (new nets, nets whose pins changed and every net of a new, resized or antenna diode cell), and routes only those again on the kept global routes (``flow/pecten_grc/eco_route.tcl``). Where the router finds a pin without access (``DRT-1231``), the round clears every net of the cells within 10 um and then 50 um of its changes and routes again: with only the changed nets cleared, incremental detailed routing had stopped at pins whose access untouched wires blocked in runs R9 and R23, and runs R34 and R35 cleared the nets of the cells within 10 um of each change from the start. Trials T35 and T36 (3 um) and T37 (the first round with the changed nets alone) met no such stop. Each antenna repair after routing clears only around its own diodes: when every repair cleared around all of the round's changes again, each routed a third of the top's nets again (trial T34). Up to run R33 the three rounds routed every net again. The partition's rounds route only the nets that they change. A clock net over the fanout limit of 8, or a clock sink with a slow edge, gives sinks to leaf buffers of the same tree that have room, so the ECO adds no level to a tree; flops behind a repeater that placement repair put on a clock net move to a leaf of their own tree, and the repeater goes. Later rounds are needed because repair cannot see the wire of the nets that it creates: they are not in the extraction that it reads, and the first round's buffers on the clip-factor paths routed 1 ns slower than it counted (run R11). Each round reads the extracted wire of the one before. To create few such nets, each round sizes a driver over its capacitance limit up before repair, repairs setup to a margin of 0.15 ns without taking buffers out, buffers a driver with an edge slower than 0.8 ns on a setup path within that margin, and any driver with an edge slower than 1.5 ns, with one buffer beside the driver for each group of at most 8 of its loads, taken in order of place, and sizes every buffer that it added for the span of its new net at 0.25 fF/um (``flow/common/drive_sizing.tcl``).

A round's route moves paths that its repair left at its margin: in run R29, whose rounds routed every net again, the third round repaired setup to 0.15 ns, and the extraction of its reroute missed setup by 0.173 ns on the core reset register's fanout tree and hold by 0.054 ns at fast on two paths from the weights to the blend; in runs R34 and R35, whose rounds cleared the nets of the cells within 10 um of each change, the third round left -0.397 ns at the weights' clip factor (R37, at 3 um: -0.439 ns); in run R38, whose rounds route only the nets that they change, it left no path short. The final round (stage ``eco4``, ``flow/pecten_grc/eco_final.tcl``) therefore repairs on that extraction, setup to a margin of 0.1 ns and hold to 0.05 ns, without the rounds' design repair, and routes as the rounds do. The final round also gives each distant cluster of slow clock sinks on a leaf net a leaf of its own, at the cluster's centre and fed like the old leaf, and leaves the cluster nearest the driver where it is. The rounds' rule hangs all slow sinks of a net on one new leaf at their centre, which left ``u_blend.out_valid``, 1.6 mm from the six output registers on its leaf, with a 206 ps edge at typical in R29.

Releases 1.0 and 1.1 ended the top with a clock ECO on the third round's database, also stage ``eco4``, that named cells of one clock tree. Because the clock tree step did not repeat from the same database, a rebuild could give a tree that those names no longer fit. Release 2.0's final round finds what it changes by query and names no cell.

Every stage of the flow sees the parasitics that sign-off extracts. Sign-off extracts with the flow's own rules and then scales capacitance by 1.12 at the slow corner (maximum RC) and 0.88 at the fast corner (minimum RC). The flow's estimates before routing are scaled by the same factors for each corner, and each routed database gets the two corner extractions in the same way, so the flow's routed timing is sign-off's timing.

Power and area
~~~~~~~~~~~~~~

Release 2.0 sets two goals on the block: at most 135 mW at the workload at the typical corner, partitions included, and at most 660,000 um2 of the top's own cell area. In release 1.1 the clock trees took half of the power (76.9 of 150.8 mW), and the top's own area held one tie cell for each of its 6,435 flops and 2,497 hold buffers (run R22). Three flow rules address these, at both levels.

- In the partition the tree builder uses ``sg13g2_buf_2`` to ``sg13g2_buf_8``, with ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_16`` only at the root of a tree. At the top it uses ``sg13g2_buf_8`` for every buffer of the tree, trunks, roots and delay buffers included, because the top's trees span the 4 mm strip: with the partition's cells its flops spread over 1.07 ns across both levels, and 25 clock pins had edges over 150 ps at typical (run R23). With ``sg13g2_buf_16`` allowed for the trunks and roots, the tree builder used it for 357 trunk buffers and 50 delay buffers of release 2.0's first builds (R27); with ``sg13g2_buf_8`` alone, the clock buffers took 8,860 um2 less at the tree stage and the flops' arrivals spread no wider (trial T29). Left to choose, the tree builder built every level of every tree from ``sg13g2_buf_16``. The fanout limit of 8 sets the number of flops on a leaf, so the number of leaves stays and their size drops. Buffers are spaced at 150 um in the partition and 400 um at the top.
- Each flop without a reset ties ``RESET_B`` high, and floorplan repair gives each tied pin a tie cell of its own. After placement, the tie cells of one kind within each 100 um square are merged, up to 8 loads a cell. In 50 um squares the top kept 969 tie cells for 6,132 tied pins (run R25), against 767 at 8 loads each.
- Placement repair delays hold paths against ideal clocks. Once the tree is built, those delay cells are taken out where the fanout limit allows, and hold is repaired against the propagated clocks.
- Each scan chain keeps the flops of one clock gate together and takes the gate groups from west to east. Ordered by location alone, the top's chains crossed between gated branches at most links, and in shift each crossing needs a hold delay cell. With the groups together, the tree stage's hold repair at the top found 545 endpoints instead of 1,209 and the top kept 1,072 delay cells instead of 1,288 (run R23), for about 45% more scan wire.

Every OpenROAD step runs without address space layout randomization. The clock tree step orders its work by memory address, so with randomization two runs from the same database built different trees (runs R19 and R21). Without it, two runs from one database started the same way give the same database byte for byte. The top's clock tree step also follows addresses that the process environment moves: from one placed database, one more environment variable of 25 or 200 bytes gave two other trees (trials T30 to T32), and ``make signoff`` and ``make pecten_grc-views`` started OpenROAD with different environments, so two such builds of the top differed from the tree stage on (R26 and R26b, R29 and R29b). The partition's steps showed no such dependence. So every OpenROAD step, those that the flow's makefiles start included, starts through ``flow/common/openroad.sh`` with a fixed environment: make's own variables (``MAKEFLAGS`` with its job server, ``MAKELEVEL``), the shell's session variables and everything that the outermost make took from its caller's environment and command line are left out, except ``PATH``, ``HOME``, ``LANG``, ``PDK_ROOT``, ``FLOW_HOME``, ``NUM_CORES`` and ``PYTHON_EXE``, and the rest is passed sorted by name. From one placed database the tree stage then gave one database whether it was started plainly, with 25 or 200 more bytes of environment or from a nested make with ``RUN`` set, where without the script the same starts gave two (trials T33, ``scripts/tree_env_trial.sh``).

SRAM read margin
~~~~~~~~~~~~~~~~

The read data is captured by flops at the macro pins with no logic before them. On the placed partition at the slow corner:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 8.333
   * - ``B_CLK`` to ``B_DOUT`` with the 5% late derate
     - 6.929
   * - scan flop setup
     - 0.355
   * - setup uncertainty
     - 0.250
   * - slack at ideal clocks
     - 0.571

The plan expected 0.8 ns with plain flops. With 0.2 ns of local skew between a macro's clock pin and its capture flops, 0.37 ns is left. The partition's clock tree script therefore hangs each macro's clock pins and its 32 capture flops on one leaf group.

Lane window
~~~~~~~~~~~

At the top pins the data is valid from 1.6 ns before to 1.6 ns after the rising edge of ``adc_clk<k>``, which gives an input delay of 15.067 ns (max) and 1.6 ns (min) against the pin. The top's port buffers on the clock and on the data may differ by 0.1 ns, so the partition is held to 15.167 ns and 1.5 ns at its own pins.

The lane's limits of 1.0 ns of forwarded-clock insertion and 0.4 ns of arrival spread are split in the same way. The top's path from the lane pins to the partition pins takes at most 0.2 ns of the insertion and 0.1 ns of the spread, and the partition's own clock figures hold it to 0.8 ns and 0.3 ns.

On the placed partition with an ideal ``adc_clk`` the capture has 0.451 ns of setup slack and 1.786 ns of hold slack. The forwarded clock's insertion (1.0 ns at most) adds to the setup slack and takes from the hold slack, which leaves at least 0.786 ns of hold.

Port drivers and loads
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - driver
     - load
   * - clocks, both levels
     - ``sg13g2_buf_8``
     -
   * - other inputs, both levels
     - ``sg13g2_buf_4``
     -
   * - top outputs (``out_*``, ``ring_out_*``, ``scan_out``)
     -
     - 20 fF
   * - partition outputs
     -
     - 10 fF

The timing views of the partition are written without the clock drivers, because ``write_timing_model`` would count them into every arc.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port on ``core_clk`` is registered next to its pin. Of the 8.083 ns left after the setup uncertainty, the top gets 5.4 ns and the partition 2.68 ns, counted from the mean clock arrival at the partition's registers. The top's share covers its own clock-to-output, the route along the strip and down to the pin, or the route from the pin to its register.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay, ns
     - output delay, ns
     - placed slack, ns
   * - ``core_clk`` inputs and outputs, scan chains 0 to 3
     - func
     - 0.0 to 5.4
     - 0.0 to 5.4
     - 1.78 in, 0.63 out
   * - ``adc_data``, ``adc_ovr`` (against the pin)
     - func
     - 1.5 to 15.167
     -
     - 0.451 setup, 1.786 hold
   * - scan chain 4 (``adc_clk``)
     - func
     - 0.0 to 5.4
     - 0.0 to 5.4
     -
   * - every port
     - shift
     - 0.0 to 16.0
     - 0.0 to 16.0
     -

The minimum of 0 means that the top must hold its data at a partition pin until the partition's mean clock arrival. That hold is repaired at the top against the partition's views.

Crossings
~~~~~~~~~

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period (8.333 ns) with a hold false path, from clock to clock, in both modes.

.. list-table::
   :header-rows: 1

   * - level
     - crossing
     - scheme
   * - ``grc_range``
     - write and read Gray pointers, full toggle
     - synchroniser
   * - ``grc_range``
     - lane FIFO words
     - qualified
   * - ``grc_range``
     - ``core_rst_n`` into the lane reset synchronizer
     - reset (functional mode), other (shift mode, where ``test_mode`` bypasses it)
   * - ``pecten_grc``
     - ring request and acknowledge lines with their tags
     - synchroniser
   * - ``pecten_grc``
     - held request frame and answer
     - qualified

In the flow SDC, ``test_mode`` is free, so the reset bypass makes ``core_rst_n`` a timed path into the lane FIFO words. It is bounded by the same crossing exception and vanishes in sign-off, where ``test_mode`` is held.

At the top, ``scan_en`` and ``test_mode`` reach the partitions' ``adc_clk`` checks through their views. The flow SDC bounds them to one lane period with a hold false path. Sign-off holds both by case analysis, where that exception is not read.

Verification
------------

The top testbench checks every output against the reference model or against the rule that its run tests, and ends each run with ``BENCH PASS``. Sign-off runs it on the RTL and on the netlists of both levels, measures its coverage and draws mutants from the RTL. A mutant that no run catches gets a better test, unless it changes no output. The run with the four lane clocks at independent phases and drifting is recorded in run R13.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Three mutants of the draw at commit 8b900a5 survive every run. None of them changes an output under the port rules of this document, and ``scripts/mutant_equivalence.py`` proves this for each of them. Sign-off numbers a mutant by its place in the draw, and that place can move when the RTL changes, so the table names each mutant by its file, the line that it changes and the change.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - line
     - change
     - why no output changes
     - draw
   * - ``input_valid <= sample_valid`` in ``grc_equalizer``
     - the value kept out of reset inverted, so the flag also inverts in every cycle without a load
     - The history takes the flag two cycles after the load, after two inversions. This holds while ``stream_tick`` comes at most every second cycle and ``scan_en`` and ``test_mode`` are low.
     - ``pecten_grc`` 26, in ``u_range3``
   * - ``core_request_index <= held_index`` in ``grc_ring_cdc``
     - load condition inverted
     - The index loads in every cycle but the one that starts a request, so it takes the held index one cycle early. The ring side changes the held request only when it raises a request, which the core sees two or three cycles later, so the early copy is the same. ``grc_regs`` reads the index only with ``request_valid``. This holds while a ``ring_clk`` period lasts at least four core cycles. With edges one core cycle apart, the copies differ.
     - ``pecten_grc`` 102
   * - ``strobe <= '0`` in the reset of ``grc_lookahead``
     - reset removed
     - The registered tick is low in every reset cycle after the first, so a reset of 6 cycles shifts the strobes out. The top holds ``core_rst_n`` low for at least 8 cycles.
     - ``grc_range`` 20

With a reset of 4 or 5 cycles at the partition pin, which meets the partition's own minimum, the last mutant can leave one strobe after the reset. It then loads one zero word into the equalizer's history, which is all zeros after a reset, and the outputs stay the same. An induction over 24 cycles for that case was stopped unfinished after 83 minutes, so the mutant is shown equivalent under the top's reset only.

Each proof compares a changed copy of the RTL with the original in Yosys. Clock gates become enables, and the SRAM wrapper and the lane capture are cut out, so that their pins are compared and their outputs are inputs shared by both sides. Every signal that has the same name on both sides is compared, except those that the mutant changes without reaching an output. The ports are always compared. The port rules above are assumptions in the harnesses of ``tests/cases/mutants``. Induction shows that the compared signals stay equal once they have been equal for k cycles, and a bounded check in ABC covers the first k + 1 cycles from the zero state. The crossing mutant has two clocks and is proved from the zero state by PDR in ABC instead. An unfinished proof or a time-out fails the check.

.. list-table::
   :header-rows: 1

   * - mutant
     - scope
     - proof
     - time, one thread
   * - ``input_valid``
     - ``grc_range`` with the stream and test pin rules
     - induction over 12 cycles, 13 bounded
     - 229 s
   * - ``core_request_index``
     - ``grc_ring_cdc`` with ``grc_regs``, two clocks
     - PDR
     - 142 s
   * - ``strobe``
     - ``grc_range`` with a reset of 6 cycles
     - induction over 10 cycles, 11 bounded
     - 166 s

A fourth survivor of that draw, ``pecten_grc`` 107 (bit 3 of the sum in ``bus_timer <= bus_timer + 4'd1`` inverted), was equivalent while the bus time-out was 10 cycles: the mutated count runs 0, 9, 2, 11, 4, 13, 6, 15, 8, 1, 10 and reached the time-out after the same 10 cycles. With the time-out of 11 cycles that the arrival registers of the configuration answer brought (see RTL freeze), the mutated count reaches it after 3 cycles, so every partition access is refused. The mutation is now one of the cases that must not be proven equivalent.

Run ``python3 scripts/mutant_equivalence.py`` to repeat the proofs. Each mutation in ``tests/cases/mutants/not_equivalent.toml`` changes an output, and the script reports each of them as not proven.

Release 1.1
~~~~~~~~~~~

Release 1.1 makes ``OUT_COUNT`` writable (see Output count) and changes no other register, port or behaviour. It was made as an ECO on the final top database of release 1.0, with the change to ``grc_regs`` and to the testbench as patches applied to a copy of the sources, and signed off under a configuration of its own with a ``[frozen]`` table. From release 2.0 the change is part of ``rtl/grc_regs.sv``, and the testbench of release 1.1 is the project's testbench.

The testbench gains checks of the clear, in the run ``test=registers``, because sign-off allows twelve runs and the bench already has twelve. The bench counts every ``out_valid`` cycle itself. Because the window in which the register unit performs an access spans two core cycles, one in each phase of the beat, the bench keeps the start of the count as a range, which a core reset sets exactly and a performed write restarts, and it learns from two reads at the same ring phase which cycle of the window the crossing uses. Every read of ``OUT_COUNT`` answered 8'h01, in every run, is checked against that count, exactly where the window leaves one value. Writes to ``OUT_COUNT`` are made in mid-stream, with ``ring_clk`` shifted against ``core_clk`` by part of a cycle, until one has been performed in a cycle with ``out_valid`` asserted and one in a cycle without. Writes to index 4 and to target 0 with one address bit changed must not restart the count. One write frame starts in the first ring cycle after a core reset ends and must be answered 8'h01, with the count 0 afterwards. Another is made during a core reset and must be answered 8'h02, and the count must run on from the end of the reset. The wrap from 2^32 - 1 to 0 needs 2^32 samples, about 72 s of streaming, so the testbench does not reach it. The self-test of the model (``model/check_model.py``) checks the wrap of ``OutputCount``. In ``grc_regs`` a proof takes its place: ``tests/formal/out_count_check.sv`` drives the register unit as the crossing does (one request at a time, none during a core reset), keeps the count as this section and the interface document specify it, and asserts that every answered read of ``OUT_COUNT`` returns that count with 8'h01. ``scripts/prove_out_count.py`` proves the assertions by PDR in ABC over every state reachable from the reset, which includes the wrap and a clear in the cycle of the wrap (2 s on one thread). The same proof fails on release 1.0's ``grc_regs`` and on a copy whose clear ignores ``out_valid`` (``make formal-out-count`` runs the proof and the second case; CI runs both). Five writes to ``OUT_COUNT`` meet a ring reset (interface document, section Outcomes where requests meet): with ``ring_rst_n`` falling in ring cycle a+8 of the frame the count must run on, in a+9, a+15 and a+21 it must restart although the frame does not come back whole, and in a+22 the frame must come back whole with 8'h01; a read after each is checked against the count.

With the clear in ``grc_regs`` and the crossing's tag rules of release 2.1 (see Handshake), the mutant draw numbers the survivor of ``grc_ring_cdc`` described above as 104 instead of 102, and ``make mutant-equivalence`` still proves it equivalent.

A mutant made by hand, not drawn by sign-off, drops ``!bus_busy`` from the clear, and no run catches it. It changes no output: the crossing raises ``request_valid`` only from its idle state and then waits for the answer, and ``grc_regs`` clears ``bus_busy`` in the cycle in which it raises that answer, so ``request_valid`` never meets ``bus_busy``. ``tests/cases/mutants/count_clear_equivalent.toml`` proves this by PDR on ``grc_ring_cdc`` with ``grc_regs`` (the harness of the crossing mutant above, two clocks, every signal of both sides compared, 6 s on one thread), and the mutant that also clears the count on a read, in ``tests/cases/mutants/count_clear_not_equivalent.toml``, must fail the same proof with a trace. ``make mutant-equivalence-clear`` runs both files, and CI runs it.

Release 2.0
~~~~~~~~~~~

Release 2.0 folds the weights' reciprocal divider into eight stages of two steps (see Top pipeline), which must leave the weights unchanged in every cycle. A core reset that cuts a beat after its first cycle changes only samples from before the reset, and ``out_data`` loads only once 2,048 samples have followed the reset, so no testbench run can tell whether the divider skips the repeated step. A proof covers the fold instead. ``tests/formal/weights_fold_check.sv`` drives the folded ``grc_weights`` and release 1.1's unfolded form side by side from the stream controller, with the core reset and every input of the weights free and ``scan_en`` low. It asserts in every cycle that both give the same weights, together with the invariant that relates each folded stage to two unfolded ones. ``scripts/prove_weights_fold.py`` proves the assertions from the state in which every register holds 0, by signal correspondence in ABC (38 s on one thread). The unfolded form is ``tests/formal/grc_weights_unfolded.sv``, which the script generates from ``rtl/grc_weights.sv`` of revision a8bc215 (release 1.1) when you run it with ``--write-reference``. The same proof must fail on a copy that takes the even step again after a cut beat, and a bounded check must then find reciprocals that differ. ``make formal-weights-fold`` runs the proof and that case in under 3 minutes on one thread, and CI runs it.

The proof does not start from power-up or from the end of scan shift, where the register contents are arbitrary. For power-up, the four-state simulation checks that no control output is unknown after the reset.

Release 2.1
~~~~~~~~~~~

Two unit tests cover what the top testbench cannot show. ``tests/lane_hold`` (``make lane-hold``) builds ``grc_range`` at ``TAPS`` 12, 16 and 20, stops ``adc_clk`` for 40 periods after sample 2,100, and checks that ``look_valid`` stays low up to the last held sample r + 2,048 + T - 2, where r is the resume tick seen on ``look_data``, and that no valid sample has a zero word of the re-centring in its taps. It failed at ``TAPS`` 16 and 20 while the lane FIFO took the package's ``EQ_TAPS`` for its hold. ``tests/ring_cdc`` (``make ring-cdc``) runs the crossing alone with a model of ``grc_sync`` that gives each bit its own wire delay, since a zero-delay simulation of the whole top cannot show a pair of lines seen apart. It checks a core reset at the raise of a request with a slow idle wire, a ring reset around an answer with a slow request line, a request raised as the core side leaves reset with a fast tag wire, a core reset soon after a ring reset, power-up with both resets at their minimum in four-state simulation, and a random stress of 19,200 accesses with resets of both sides. Every answered access must have been performed exactly once with its own data, and an access that was not performed must not be answered. Five of its scenarios failed on the crossing of release 2.0. CI runs both.

RTL freeze
----------

The RTL is frozen. The first full layout pass of both levels called for the last changes (the top's pipelining for the 3.9 mm strip, and the fallback range sampled once per sample), and the testbench reaches 98.8% of the lines and 98.5% of the branches of the whole design. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, and its commit gives that reason. A change asked for as an ECO leaves the frozen RTL and scripts as they are and comes as a script on the routed database, with any RTL or test change as a patch in ``eco/``.

After the freeze, the copies of the configuration fields at their readers (see Placement) were added to the top. The sign-off run of R9 missed setup by 0.513 ns at the slow corner on 20 endpoints, all from ``CONTROL.clip_shift`` (``u_regs.control[14]``) to the weights' clip-factor registers, because ``clip_shift`` crossed the strip from ``grc_regs`` straight into the clip shifter. The copies move the sampling of ``lane_enable``, ``BLEND_HOLD`` and ``clip_shift`` to cycle c+21 (see Top pipeline). The partition and ``grc_pkg`` are unchanged, so the partition's synthesis and layout stand.

Later, the arrival registers of the configuration answer were added to ``grc_regs``. The sign-off run of R15 missed setup by 0.408 ns at the slow corner on 2 endpoints, from ``u_regs.bus_target[3]`` to ``u_regs.answer_rdata[24]``: the answer registers above the partitions reached ``answer_rdata`` through the one-hot AND-OR, whose gates placement spread along the strip, so the path crossed it in one cycle with logic in it, and from ``bus_target`` at the west end it crossed twice. Each answer and acknowledge now crosses into a register of its own, and the selection follows one cycle later. A partition's read or write answer is seen one core cycle later, and the bus time-out is 11 cycles instead of 10 (see Deadline). The partition and ``grc_pkg`` are unchanged.

Release 2.1 changes two modules, each for a failing case with a unit test of its own (see Verification, Release 2.1). The lane FIFO takes the partition's ``TAPS`` for its hold after a slip (see Slip and re-centring), so the partition built at ``TAPS`` 12 keeps its logic. The crossing follows the tag rules of Handshake, which add one two-bit counter and one flop to the top.
