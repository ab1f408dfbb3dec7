R14: trials on the R12 databases for the last misses
=====================================================

R14 tries each fix for the misses left by run R12 on R12's own routed databases, one routed ECO on each, before the
fixes go into the flow for the clean build of run R15. Each trial wrote its own flow variant beside R12's results in the
build folder of R12 (``/var/cache/pecten-grc/clean``). Timing is ``flow/common/report_routed.tcl`` on the variant's corner
extraction, which equals sign-off's (run R10); the clock figures are ``scripts/clock_figures.tcl`` and
``scripts/clock_figures_top.tcl``. No sign-off run was made on these trial databases.

Where the misses came from
--------------------------

The flat clock figures of R12 (own probe of every ``core_clk`` sink's arrival at the slow corner) put the late end of the
0.725 ns skew on four flops of error unit 2 behind ``wire9810``, a ``sg13g2_buf_16`` that placement repair put on a leaf
net of the unit's gated clock (2.718 ns, 0.044 ns after the next sink), and the early end on the weights' divider tree
(1.993 ns). Inside the partition, 61 flops on the leaves of the SRAM pin channel arrived from 1.71 to 1.79 ns against a
median of 1.557 ns: those leaves hang on level-6 buffers above the upper SRAM (y = 619 to 631 um), whose routed feed runs
round the macro, so the leaves' inputs arrived at 1.52 to 1.57 ns against 1.42 to 1.44 ns elsewhere.

The worst setup path of the top (-0.035 ns) ends in a ``sg13g2_xnor2_1`` of the blend's partial product that drives
129 fF to two flops (``upper_low[0][26]`` and ``lower_low[0][26]``), with a 1.66 ns edge and 1.31 ns of delay; the
library has no larger drive of that cell. The capacitance miss (``data_line[0][595]``, 309.6 fF) is a
``sg13g2_sdfrbpq_1``, whose limit is 0.3 pF; its ``_2`` drive has 0.6 pF.

Sign-off's electrical check of R12 failed more than the one capacitance item that the R12 record and the pending row
named: it also failed three fanout items at every corner and mode, the root buffers of the gated trees of error units 0
and 1 and of the reference history, each with 16 buffers against Liberty's limit of 8 (tool line below). The flow's own
fanout report had shown them too, and the R12 record put all of the flow's fanout items down to antenna diodes, which
was wrong for these three. The fix (commit b529f60) copies such a buffer onto its own input net after the tree is
built, with its loads shared out, so that no load gains a level; on the R12 database it left no clock net over 8::

    fanout/func/slow_1p08V_125C fail 3 pins over; worst clkbuf_0_g_error[0].u_error_unit.capture_clk/X 16 (at most 8)

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup WNS, slow
     - hold WNS, fast
     - capacitance misses
     - skew, slow
   * - R12 top (``eco2``)
     - -
     - -0.035
     - +0.049
     - 1
     - 0.725 flat
   * - ``eco3t``: a third round on ``eco2``
     - R12's ECO script, and the flops behind ``wire9810`` moved to a leaf of their own tree
     - +0.041
     - +0.041
     - 1 (``fanout11085``, a new ``sg13g2_buf_1`` on a 1,430 um ring read net, 330 fF)
     - 0.684 flat
   * - ``eco3s``: as ``eco3t``, with drive sizing
     - capacitance violators sized up before repair, new buffers sized for the span of their net
     - -0.052 (3 endpoints, the same ``xnor2_1`` path)
     - +0.047
     - 0
     - not measured
   * - ``eco3b``: as ``eco3s``, with weak drivers buffered
     - a driver with an edge over 1.0 ns on a setup path within 0.05 ns gets a ``sg13g2_buf_4`` beside it
     - +0.021
     - +0.045
     - 0
     - not measured
   * - R12 partition (``eco``)
     - -
     - +0.588
     - +0.031
     - 0
     - 0.308 (share 0.25)
   * - partition ``tap`` on ``eco``
     - ``flow/grc_range/channel_tap.tcl``: 20 channel leaves fed from a buffer at the channel's mouth on
       ``clknet_4_1_0_core_clk_regs`` (380 um away) through three group buffers; 19 hold buffers; every net routed again
     - +0.571
     - +0.058
     - 0
     - 0.201 (fast 0.094); flat 0.614 with ``eco3t``

The partition trial's other figures: SRAM local skew 0.067 and 0.074 ns (limit 0.2), ``adc_clk`` insertion 0.702 ns
(limit 0.8), lane spread 0.068 ns (limit 0.3), no slew or capacitance miss, and an empty detailed-route violation report.
The tap moved the late end of the partition's arrivals from 1.791 to 1.690 ns; the earliest sink stayed at 1.489 ns.

Tool lines::

    core_clk skew across the partition                  0.201 ns  limit 0.250 ns  pass
    u_lookahead.u_sram_high.u_macro local skew to 32 capture flops    0.067 ns  limit 0.200 ns  pass
    slow setup WNS 0.571 ns, TNS 0.000 ns, hold WNS 0.230 ns
    fast setup WNS 1.075 ns, TNS 0.000 ns, hold WNS 0.058 ns

    (eco3t) slow setup WNS 0.041 ns, TNS 0.000 ns, hold WNS 0.183 ns
    (eco3t) fanout11085/X                           0.30    0.33   -0.03 (VIOLATED)
    (eco3s) slow setup WNS -0.052 ns, TNS -0.109 ns, hold WNS 0.191 ns
    (eco3s) max capacitance violations 0
    (eco3b) slow setup WNS 0.021 ns, TNS 0.000 ns, hold WNS 0.180 ns
    (eco3b) fast setup WNS 1.135 ns, TNS 0.000 ns, hold WNS 0.045 ns
    (eco3b) max slew violations 0
    (eco3b) max capacitance violations 0

A first form of the repeater move took every non-tree buffer on a clock net for a repeater, the tree's delay buffers
and the partitions' feed buffers too, and moved clock gates between them; the trial round showed setup at -0.852 ns
before repair, and it was stopped. The move is now limited to flops behind repair's ``wire*`` repeaters (commit 2298f2d).

What went into the flow
-----------------------

- Partition: the channel tap as a stage of its own after the routed ECO (commit fbed19c). The partition's final
  database is now the ``tap`` variant.
- Top: ``eco3b`` is the only trial with every figure met, so every round of the routed ECO moves flops off repair's clock repeaters, sizes capacitance violators up before
  repair, buffers weak drivers on setup paths within the margin, and sizes its new buffers for their span; a third round
  runs on the second's extraction.
- Top: clock buffers over the fanout limit are copied after the tree is built, and each ECO round checks again.

The clean build of both levels with these changes is run R15.
