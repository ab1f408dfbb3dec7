R10: partition on the 2.5:1 outline, flow correlated with sign-off
==================================================================

The partition was rebuilt from an empty placement at 980.16 x 1,323.00 um with TopMetal1 straps at a pitch of 78.72 um (specification, Partition outline). Two changes to the flow came with it.

The flow now sees sign-off's parasitics. Sign-off extracts with the flow's own rules and then scales every capacitance by 1.12 at the slow corner and by 0.88 at the fast corner. It does so in the SPEF's unit line (``*C_UNIT 1.12 PF``), and resistance is unchanged. R8's sign-off extraction showed it::

    6_final.spef                 nets 30906  cap 157.154 pF  res 4.109 Mohm   (flow, nominal)
    slow_1p08V_125C.spef         nets 30906  cap 176.013 pF  res 4.109 Mohm   (sign-off)
    fast_1p32V_m40C.spef         nets 30906  cap 138.296 pF  res 4.109 Mohm   (sign-off)

``flow/common/set_rc.tcl`` scales the layer and wire values of each corner by the same factors for every estimate before routing. ``flow/common/corner_spef.py`` writes the two corner files beside each routed database's SPEF, and they equal sign-off's byte for byte apart from the date line. Routed timing, the views, the clock figures and the ECO read them.

The partition's clock tree was balanced after it was built (specification, Clock insertion and skew). The tree builder left 18 to 29 flops on trunk nets, about 0.15 ns before the median, and these now move to a leaf buffer that arrives near the median.

Correlation
-----------

On the routed database of the second pass, the flow's routed timing (``make grc_range-timing``) and ``signoff run --only parasitics,slack,electrical,clocks`` read the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup WNS, slow, ns
     - 0.654
     - 0.653887
   * - hold WNS, fast, ns
     - 0.047
     - 0.046527 (shift), 0.046548 (func)
   * - worst slew, slow, ns (``u_sram_high/A_ADDR[0]``)
     - 0.4635
     - 0.4635

The flow's own fanout count differs. It reports three pins over 8, and each of them counts antenna diodes among its loads (``fanout4339`` drives 8 cells and 6 diodes). Sign-off leaves diodes out and finds none over.

Clock skew
----------

The tree stage's balance met the partition's 0.25 ns share on the placement estimate, but not once routed:

.. list-table::
   :header-rows: 1

   * - pass
     - skew after the tree, slow (estimate)
     - routed skew, slow / fast
     - SRAM local skew, slow
     - setup / hold WNS, ns
   * - R8 (old outline)
     - -
     - 0.308 / -
     - -
     - 0.425 / 0.034
   * - first: trunk flops moved, SRAM groups delayed
     - 0.189
     - 0.319 / 0.196
     - 0.065 / 0.076
     - 0.588 / 0.024
   * - second: ECO also moves early flops and lifts late leaves
     - 0.189
     - 0.323 / 0.178
     - 0.190 / 0.198
     - 0.654 / 0.047

The routed tree differs from the estimate in the SRAM strip. The leaves in the pin channel between the two SRAMs are fed from buffers above the strip, and the routed feed runs round the upper macro. At ``clkbuf_leaf_252`` that wire is 0.21 pF and adds 0.09 ns plus a slow edge. Their flops end 0.15 to 0.25 ns after the median. The SRAM groups, which the tree stage had delayed against the estimate, ended late too. Lifting the late leaves one level in the ECO loaded the trunk above them, so their neighbours in the channel became the new late end, and the SRAM capture groups' local skew rose to 0.198 ns against 0.2. The SRAM group delay and the lifting were both removed. The early-flop moves stay, at the tree stage and in the ECO.

The partition's own skew therefore still misses its 0.25 ns share (row ``range_core_skew``). Its cause is the feed into the SRAM pin channel, which the tree builder cannot see. A tap buffer placed in the channel mouth, built as an own trunk, is the next step.

Not checked in this run: the full sign-off of these trial databases (only the timing checks above ran), and the partition's antenna and DRC decks. The final partition is built by the clean ``make signoff`` of run R12.
