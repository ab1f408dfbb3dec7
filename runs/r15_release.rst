R15: make signoff from an empty build folder, release candidate 1.0
====================================================================

R15 is one ``make signoff NUM_CORES=12`` in a fresh clone of commit b529f60, with ``build/`` a link to an empty folder
(``/var/cache/pecten-grc/r15``). It builds both levels from RTL to GDS with every routed ECO, times them, measures the
clock figures, runs ``signoff run --record`` at both levels and the project's own checks. It was started at 15:50:34 and
had not finished when this session ended (about 20:25): the top's sign-off, started at about 17:30, was still in
its DRC decks, and the steps of ``make signoff`` after it (the lane report, the model check, the four-state run, both
scan shift simulations and both floorplan checks) had not run. Its wall time and the top's final verdict are
therefore not recorded. The partition's part and the top's build took 1 h 40 min (15:50 to 17:30).

Two earlier starts of the same command from empty folders were stopped by hand and are not results: one at commit
2298f2d, replaced once the trials of run R14 had found the partition's channel tap and the top ECO's drive sizing, and
one at commit 0824746, replaced after the R12 sign-off report showed three fanout items that the R12 record had missed
(commit b529f60 fixes them where the tree is built).

Partition
---------

``SIGNOFF PASS grc_range: 30 passed; not applicable: rebuilt, levels, faults, record``, recorded to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - R12 (8bd4df8)
     - R15 (b529f60)
   * - setup WNS, slow, ns
     - +0.588
     - +0.571
   * - hold WNS, fast, ns
     - +0.031
     - +0.058 (sign-off's worst over modes +0.050)
   * - ``core_clk`` skew, own script, slow / fast, ns (share 0.25)
     - 0.308 / 0.192
     - 0.201 / 0.094
   * - ``core_clk`` insertion, latest sink, slow, ns
     - 1.791
     - 1.690
   * - SRAM local skew, slow, ns (limit 0.2)
     - 0.064 / 0.073
     - 0.067 / 0.074
   * - lane insertion / spread, slow, ns (limits 0.8 / 0.3)
     - 0.703 / 0.064
     - 0.702 / 0.068
   * - static IR drop, %
     - 0.128
     - 0.110
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - logic cells / placed cells
     - 24,748 / 31,319
     - 24,748 / 31,342

Tool lines::

    SIGNOFF PASS grc_range: 30 passed; not applicable: rebuilt, levels, faults, record
    core_clk skew across the partition                  0.201 ns  limit 0.250 ns  pass
    core_clk skew across the partition                  0.094 ns  limit 0.250 ns  pass
    slow setup WNS 0.571 ns, TNS 0.000 ns, hold WNS 0.230 ns
    fast setup WNS 1.075 ns, TNS 0.000 ns, hold WNS 0.058 ns

The partition's release run on the same database, after the recorded run
(``signoff run signoff/grc_range.toml --release -j 2``, in the R15 clone) gave::

    SIGNOFF PASS grc_range: 31 passed; not applicable: rebuilt, levels, faults

with the record check passing against the figures that R15 recorded.

Top
---

The top was built after the partition's views (synthesis at about 16:22, the first routed ECO round at about 16:45,
the third at 17:15), and its sign-off started at about 17:30. The rows of ``signoff/pending`` for the top's slack and
electrical had been taken off in the clone (fast-forward to commit 03fb90d, which changes ``signoff/pending`` only)
before it started, since R15's second round read setup +0.117 ns and hold +0.027 ns on its own extraction.

The third round made the top worse. Its reroute of every net lengthened the ring read mux's weak nets across the
strip: ``u_regs.bus_target[3]`` to ``u_regs.answer_rdata[24]`` runs through a ``sg13g2_buf_1`` with 8 loads over
800 um (1.40 ns) and a ``sg13g2_nand2_1`` on a 1,025 um net (2.73 ns, a 2.64 ns edge), which the second round's
extraction had read within the margin, so no round touched them. Its repair also left ``load_slew11019`` driving 19
loads, and its clock step moved the four flops that round one had taken off ``wire9820`` between two leaves of their
gated tree with slow edges. Flow and sign-off agree on each figure.

.. list-table::
   :header-rows: 1

   * - figure
     - R12 (f276a6d, ``eco2``)
     - R15 (b529f60, ``eco3``)
   * - setup WNS, slow, ns
     - -0.035 (2 endpoints)
     - -0.408 (2 endpoints, ``u_regs.answer_rdata[24]``)
   * - hold WNS, fast, flat, ns
     - +0.031
     - +0.053
   * - electrical items failed in sign-off
     - 1 capacitance, 3 clock fanout (16 loads)
     - 2 slew (``_41511_/Y`` 2.643 ns against 2.507), 1 fanout (``load_slew11019``, 19 loads)
   * - clock slew, typical (limit 150 ps)
     - pass
     - 248 ps at 4 flops of error unit 2 (``clocks`` fails)
   * - ``core_clk`` skew across both levels, slow / fast, ns (limit 0.7)
     - 0.725 / 0.379
     - 0.668 / 0.278
   * - top registers' arrivals, slow, ns
     - 1.99 to 2.72
     - 1.909 to 2.486
   * - lane insertion / spread, slow, every lane, ns
     - 0.672 / 0.096
     - 0.672 / 0.096

Tool lines::

    FAIL  electrical   11 of 19 items passed, 96 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _41515_/A 2.653 ns (at most 2.507), _41511_/Y 2.643 ns (at most 2.507)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew11019/X 19 (at most 8)
    FAIL  slack        29 of 30 items passed, 98 s
            fail setup/func/slow_1p08V_125C: -0.408 ns (at least 0), u_regs.bus_target[3]$_SDFFE_PN0P_/Q to u_regs.answer_rdata[24]$_SDFF_PN0_/D; 2 of 12831 endpoints miss, by 0.4372 ns in all
    FAIL  clocks       14 of 16 items passed, 201 s
            fail slew/func/typ_1p20V_25C: 248.09 ps (at most 150), g_error[2].u_error_unit.range_valid$_SDFF_PN0_/CLK; 4 of 6303 pins over
    core_clk skew across both levels                            0.668 ns  limit 0.700 ns  pass

Checks of the top's sign-off that had finished when the session ended: structure, placement, antenna, parasitics,
corners, equiv, crossings, bench, grid, constrained, exceptions, sdc, macros, coverage, routing, power, gatesim, rtl,
ir and mutants pass; electrical, slack, clocks and lvs fail. DRC had not finished.

The lvs failure is the flow's, found by this run::

    FAIL  lvs          9 of 10 items passed, 532 s
            fail gds/macros: 1 macros differ from their own GDS files: grc_range

The top's backend still merged the partition's ``eco`` variant GDS into the top's GDS after the ``tap`` stage had
become the partition's final database (commit fbed19c changed the sign-off configurations but not
``flow/pecten_grc/backend.mk``). The top's timing views and abstract were read from the ``tap`` variant, so timing is
unaffected; the merged GDS, and with it the top's DRC and LVS, hold the partition without its tap. Commit 85d0889
fixes the path; no rebuild was made in this session.

