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
- ``T`` is the number of equalizer taps, the parameter ``TAPS`` of ``grc_equalizer`` (16).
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

Weights and blend
~~~~~~~~~~~~~~~~~

For each range k and sample t, with ``CS`` the top's ``clip_shift``::

    active_k = lane_enable[k] and look_valid_k(t) and not tap_clip_k(t)
    cf_k     = 255 - min(255, C_k(t) << CS)
    sf_k     = (16 + Q_k(t)[3:0]) << Q_k(t)[7:4]
    raw_k    = active_k ? (cf_k * sf_k) >> 8 : 0
    S        = raw_0 + raw_1 + raw_2 + raw_3

When ``S = 0``, ``w`` is 2^15 for the range named by ``fallback_range`` and 0 for the others. Otherwise the weights are normalized through a reciprocal of ``S``, with ``p`` the position of the leading one of ``S``::

    Sn  = S >> (p - 15)   for p >= 15,   S << (15 - p) otherwise
    rcp = floor(2^31 / Sn)
    w_k = min(2^15, (raw_k * rcp) >> (p + 1))

The combined sample is::

    out(t) = sat_24((w_0 y_0(t) + w_1 y_1(t) + w_2 y_2(t) + w_3 y_3(t)) >>> 11)

``out_valid`` is asserted once for each sample ``t >= 2048``. A range whose weight is zero contributes nothing, so a clipped sample in a range's taps never reaches the output at a nonzero weight.
