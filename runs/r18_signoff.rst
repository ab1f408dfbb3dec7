R18: the clock ECO on R17, and the release runs
===============================================

R18 is one ``make signoff NUM_CORES=12 RUN=R18`` in a fresh clone of commit 255c84a, with ``build/`` a link to a copy
of R17's build folder (``/var/cache/pecten-grc/r18``, the partition's and the top's stage folders copied with their
dates, R17's sign-off folders left out). Commit 255c84a adds the clock ECO stage ``eco4`` after the top's third
routed round and makes it the top's final database (``runs/r17_signoff.rst`` gives the cause). Since every stage
keeps a hash of its inputs' content, ``make`` rebuilt only the top's ``eco4``, views, timing and clock stages, and
then ran both levels' sign-off with ``--record`` and the project's own checks. It was started at 23:16:06 and took 1 h 44 min 52 s of wall time; it exited with status 2, because the top's sign-off
failed for two faults of the run itself, below.

A first start at 23:14 passed ``SIGNOFF_RECORD="--record --release"`` to run both in one; sign-off refuses that
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so that start was
stopped two minutes in and the release runs were made separately, below.

Clock ECO
---------

The stage's own lines::

    Took delaybuf_16_core_clk out: clkbuf_leaf_2_core_clk now hangs on delaynet_15_core_clk
    Moved u_blend.upper_product\[0\]\[69\]$_DFF_P_ from clknet_5_2__leaf_u_blend.second_clk to clknet_leaf_53_u_blend.second_clk
    Hung 4 clock sinks from clknet_4_5__leaf_g_error\[2\].u_error_unit.capture_clk on clkbuf_4_5__f_g_error\[2\].u_error_unit.capture_clk_slow0
    Hung 1 clock sinks from clknet_2_0_0_core_port_clock on clkbuf_2_0_0_core_port_clock_slow0
    Took the non-default rule off 47 nets
    Cleared the wires of 9 nets
    Cells added 2, resized 0

The detailed router converged in two passes (84 violations, then 0). The figures equal those of the trial on R17's
``eco3`` at 4 threads (the same edits, routed at 12 threads here).

.. list-table::
   :header-rows: 1

   * - figure
     - R17 (``eco3``, 2444ac7)
     - R18 (``eco4``, 255c84a)
   * - setup WNS, slow, ns (sign-off)
     - +0.101
     - +0.111
   * - hold WNS, fast, ns (sign-off, over both modes)
     - +0.046
     - +0.045
   * - ``core_clk`` skew across both levels, slow / fast, ns (limit 0.7)
     - 0.762 / 0.307
     - 0.618 / 0.296
   * - ``core_clk`` insertion, latest sink, slow, ns (limit 4.6)
     - 2.559
     - 2.471
   * - top registers' arrivals, slow, ns
     - 1.797 to 2.559
     - 1.853 to 2.471
   * - clock edge at typical, worst sink, ps (limit 150)
     - 163.2 (5 pins over)
     - 91.7 (0 pins over)
   * - slew / capacitance / fanout items in sign-off
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - lane insertion / spread, slow, every lane, ns
     - 0.672 / 0.095
     - 0.672 / 0.095

Sign-off
--------

The partition's recorded run passed, with the same figures as R17 (the same database)::

    SIGNOFF PASS grc_range: 30 passed; not applicable: rebuilt, levels, faults, record

The top's recorded run failed::

    ERROR lvs          10 of 11 items passed, 495 s
            error inside/grc_range: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    ERROR drc          2 of 3 items passed, 4764 s
            error run: klayout exited with -9: no output; see /var/cache/pecten-grc/r18/signoff/pecten_grc/drc/extra4.log
    FAIL  levels       0 of 1 items passed, 0 s
            fail grc_range: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... power_mw=45.937 ... setup_slack_ns=0.11074 hold_slack_ns=0.045319 ...
    SIGNOFF FAIL pecten_grc (not signed off): 27 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

Neither failure is the design's:

- lvs and levels: ``make signoff`` runs the two levels' sign-off side by side (``make -k -j 2``). In R17 the top's
  build took long enough that the partition's sign-off had finished before the top's began; in R18 the top rebuilt
  only ``eco4`` and its views, so its sign-off started at 23:24 while the partition's was still running (it finished
  at 23:49), and the top found no finished report that judged the partition's GDS. The same missing report dropped
  the partitions' power from the top's total (45.9 mW against 150.8 mW with them). ``pecten_grc-signoff`` in the
  Makefile now waits for ``grc_range-signoff`` (a later commit; it changes the order only, not a result).
- drc: the kernel's out-of-memory killer ended three KLayout deck runs (``dmesg``: 13.0, 10.8 and 11.3 GB resident)
  between 23:33 and 00:07, while R17's top sign-off, this run and the partition's release run were all running on the
  48 GB machine. That was this session's scheduling, not a limit of the design: R17's DRC of the same top with the
  same decks passed (0 markers), and each deck alone fits.

Every other check of the top passed, slack (30 of 30), electrical (19 of 19) and clocks (16 of 16) included.

The project's own steps of ``make signoff`` after the sign-off all passed: the top's flat clock figures at both corners
(skew 0.618 and 0.296 ns), the lane report (``runs/lane_timing.rst``, R18: at slow insertion 0.707 ns, spread 0.100
ns, setup +1.078 ns, hold +1.280 ns in the worst lane; at fast 0.309, 0.029, +1.125 and +1.419 ns), the model check,
the four-state run, the scan shift simulation of both levels through all 24 chains, and both floorplan checks (0
failures each). Pin orders written again from R18's databases (``make pin-order``) are unchanged.

Release runs
------------

Both ran in the R18 clone on R18's final databases, each in a folder of its own::

    signoff run signoff/grc_range.toml --release -j 3 --out build/signoff_release/grc_range
    SIGNOFF PASS grc_range: 31 passed; not applicable: rebuilt, levels, faults

    signoff run signoff/pecten_grc.toml --release -j 6 --out build/signoff_release/pecten_grc
    figures: bench_core_cycles_per_output=2 synth_cells=27899 die_area_um2=6.6952e+06 core_area_um2=6.568e+06 cell_area_um2=7.7476e+05 wire_length_um=2.2589e+06 power_mw=150.76 period_ns=8.333 setup_slack_ns=0.11074 hold_slack_ns=0.045319 timed_endpoints=26244 exceptions=13 excepted_endpoints=544 max_delays_ns=8.333
    SIGNOFF PASS pecten_grc: 31 passed; not applicable: frozen, rebuilt, faults

The top's release run was started at 00:19, after the partition's release run had passed, with the top's rows of
``runs/signoff.csv`` taken from R17's recorded run of the same top before the clock ECO (its record check: 16 of 16
figures within 2%). Its lvs and levels checks read the partition's release report. At a release of over 10,000 cells
sign-off does not run the kit's extra DRC rules (``note: the kit's extra rules were not run``); R17's recorded run ran
them on the top before the clock ECO, which changed nine nets and added two buffers, and passed; the second recorded run below ran them on this top and passed.

Other figures of the top's release run: IR drop 0.108% (VSS) and 0.098% (VDD) at the 198 and 192 feed points;
mean ``core_clk`` arrival at the port registers 2.082 ns at slow and 0.921 ns at fast, ``ring_clk`` 0.489 and 0.211
ns; port skew 0.232 ns against 0.5; clock edge at typical 91.7 ps; 26,573 logic cells of its own; coverage 98.6% of
lines and 98.0% of branches; mutants 96.7% and 95.0% of control.

A second recorded run of the top alone (``signoff run signoff/pecten_grc.toml -j 4 --record``, same database,
same folder ``build/signoff/pecten_grc``) was started at 01:19, after the partition's report existed and with nothing
else running, and ended at about 03:15 (DRC 6,772 s)::

    PASS  lvs          10 of 10 items passed, 650 s
    PASS  drc          3 of 3 items passed, 6772 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_core_cycles_per_output=2 synth_cells=27899 die_area_um2=6.6952e+06 core_area_um2=6.568e+06 cell_area_um2=7.7476e+05 wire_length_um=2.2589e+06 power_mw=150.76 period_ns=8.333 setup_slack_ns=0.11074 hold_slack_ns=0.045319 timed_endpoints=26244 exceptions=13 excepted_endpoints=544 max_delays_ns=8.333
    SIGNOFF PASS pecten_grc: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures, now in ``runs/signoff.csv``, equal those of the top's release run. ``scripts/handoff.py`` (the recipe of
``make handoff``) then built the hand-off from R18's databases and both recorded runs in 14 s: 20 views and the
manifest, which lists ``runs/lane_timing.rst`` and ``runs/signoff.csv`` as differing from 255c84a in the working
tree (the run's own outputs).
