R16: a fourth ECO round on R15's top, as a trial
================================================

R16 runs the top's routed ECO script once more on R15's final top database (``eco3``), with two changes made after
R15's sign-off had shown its three misses, in a flow variant of its own (``eco4u``) beside R15's results. Timing is
``flow/common/report_routed.tcl`` on the variant's corner extraction, which equals sign-off's (run R10). No sign-off
run was made on this database, and the changes were not built by ``make signoff``.

Changes (``flow/pecten_grc/eco.tcl``, ``flow/common/clock_groups.tcl``, ``flow/common/drive_sizing.tcl``):

- Flops with a clock edge over 0.25 ns at the slow corner get a leaf buffer of their own at their centre, hung on the
  net above their leaf, instead of moving to the nearest leaf with room; flops behind a repair repeater on a clock net
  are hung the same way. R16 hung the four flops of error unit 2 on ``clkbuf_4_12__f_..._slow0``.
- Every driver with an edge over 1.5 ns (60% of the Liberty limit) gets a ``sg13g2_buf_4`` beside it: 85 drivers.

.. list-table::
   :header-rows: 1

   * - figure
     - R15 (``eco3``)
     - R16 (``eco4u``)
   * - setup WNS, slow, ns
     - -0.408
     - -0.126 (``u_regs.bus_target[3]`` to ``u_regs.answer_rdata[10]``)
   * - hold WNS, fast, ns
     - +0.053
     - -0.011 (``u_weights.raw[8]`` to ``g_error[1].u_error_unit.range_snr[0]``)
   * - slew / capacitance items
     - 2 / 0
     - 0 / 0
   * - fanout items (the flow counts antenna diodes)
     - 1 (``load_slew11019``)
     - 1 (``fanout7686``, 14 pins with diodes)

Tool lines::

    slow setup WNS -0.126 ns, TNS -0.159 ns, hold WNS 0.094 ns
    fast setup WNS 1.135 ns, TNS 0.000 ns, hold WNS -0.011 ns
    max slew violations 0
    max capacitance violations 0
    max fanout violations 1

Cause
-----

The worst setup path of R15 and R16 is the ring read answer. ``rtl/grc_regs.sv`` forms ``bus_rdata`` as the OR of each
partition's ``cfg_rdata`` gated by ``bus_target`` and registers it in ``answer_rdata`` at the west end of the strip, so
the four partitions' read data cross the whole 4 mm strip through an AND-OR in one cycle, against the specification's
Placement rule that a signal crossing the strip leaves a register and arrives at one with no logic in between. Each ECO
round buffers it anew and its reroute moves it by up to 0.5 ns. The fix is at the cause: register each partition's
read data, gated by its target bit, beside that partition, and carry the extra cycle of the read answer into the
specification, the interface document, the model and the bench. That is an RTL change after the freeze with R15's
report as its reason; it was not made in this session.
