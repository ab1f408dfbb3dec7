R20: the release 1.1 ECO on release 1.0's top
=============================================

Run R20 is the ECO stage ``out_count`` (``flow/pecten_grc/eco_out_count.tcl``) on R19's final top database ``eco4``, followed by the flow's report, GDS, extraction, timing, views and clock figures, ``make pecten_grc-views pecten_grc-timing pecten_grc-clocks`` in R19's build folder, 12 threads. Then ``signoff run signoff/pecten_grc_eco.toml --record`` judged it.

Estimate before the run
-----------------------

The estimate was written into the configuration's goals before each attempt. The first was based on the synthesized cones in the area mapping of release 1.0 (159 cells), and the later ones on the cones mapped for delay:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - why
     - goal
     - measured
   * - registers whose next state changed
     - 32
     - the ``u_regs.out_count`` bits, since the patch changes that counter alone
     - (none)
     - 32, found by query (``scripts/eco_registers.py``: 12,002 of 12,870 matched signals of the two elaborated designs proven equal; the 868 others are the partitions' and clock gates' outputs, which are free inputs, their fanout in the partitions' interface, and the 32 counter bits)
   * - cells added
     - about 230
     - the 203 cells of the cones mapped for delay, about 5 fanout buffers and about 20 from timing repair
     - at most 250
     - 123 (the 114 cone cells left after the 89 synthesized buffers were taken out, 5 fanout buffers, and the rest from timing repair and antenna repair)
   * - cells removed
     - about 124
     - release 1.0's cones of the counter, which drive nothing once the new cones feed the registers
     - (listed under ``[frozen]`` ``except``)
     - 124
   * - start cells moved
     - 0
     - every start cell is locked while the new cells are legalized
     - 0
     - 0
   * - nets rerouted
     - about 550
     - about 300 nets of the new and removed cells, and as many neighbours again that the router takes up (406 for 227 in a trial on R18's database)
     - at most 600
     - 364

Attempts
--------

Each attempt ran the whole stage on the same start, R19's ``eco4``, from commits 6b8f9b7 to 62b77d8; the last row is the database that was signed off.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - cells copied / added
     - nets cleared
     - setup at slow after routing
   * - 1
     - cones of the synthesis with release 1.0's settings (mapped for area), copied as synthesized
     - 159 / 163
     - 224
     - -2.176 ns, ``u_blend.out_valid`` through a 54-level carry chain to ``u_regs.out_count[31]``
   * - 2
     - synthesis mapped for delay (41 levels); new cells legalized, sized by ``repair_timing`` with the release's cells and nets held
     - 203 / 229
     - 288
     - -1.317 ns, the same path with a ``buf_8`` after each of the 16 carry stages
   * - 3, 4
     - the cones' 89 buffers taken out before sizing
     - 203
     - -
     - stopped in repair (ODB-0372): a cone input had merged into a held net of the release
   * - 5
     - only the release's cells held
     - 203 / 150
     - 212
     - -0.203 ns: the cone's reset input hung on the root of the core reset's buffer tree, and repair strung 25 buffers along it
   * - 6
     - the nearest buffered copy of each register input tapped; repair's buffer chains removed
     - 203 / 121
     - 183
     - stopped by hand after routing: repair had ended at -0.534 ns estimated on ``u_regs.out_count[31]``
   * - 7
     - two repair passes, with the buffer chains removed after each (the second pass strung 49 buffers, and without them the counter read +0.061 ns estimated)
     - 203 / 123
     - 185
     - +0.036 ns, but sign-off found two new nets with no wire (parasitics, and LVS opens)
   * - 8
     - the two nets touched and routed again incrementally
     - 203 / 123
     - 185
     - stopped: the nets were still not routed
   * - 9
     - each unrouted net made anew before the incremental route (commit 62b77d8)
     - 203 / 123
     - 185
     - +0.036 ns at slow, hold +0.011 ns at fast; signed off

Release 1.0's cones of the counter are 60 levels deep and met timing after the flow's placement repair. The copied cones get no such repair, so the ECO maps them for delay, takes out the synthesized buffers and sizes them in place. Every attempt removed the same 124 cells of the old cones. The estimate written before the runs (first 159 cells, then about 230 with the cones mapped for delay) was above what the final attempt added, because the 89 synthesized buffers were taken out.

Project checks
--------------

Run on R20's databases (the partition's is R19's), each from the checkout of the run:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat clock figures, slow and fast (``make pecten_grc-clocks``)
     - pass
     - ``core_clk`` insertion 2.467 ns, skew across both levels 0.577 ns slow and 0.315 ns fast; flat setup +0.036 ns, hold +0.088 ns slow and +0.011 ns fast
   * - lane report (``make lane-report``, ``runs/lane_timing.rst``)
     - pass
     - every lane at both corners: insertion 0.707 / 0.309 ns, setup +1.078 ns and hold +1.280 ns at slow
   * - scan shift, top and partition
     - SCAN SHIFT PASS
     - 24 chains at the top (2,028, 2,028, 2,029 and 349 own flops, 20 through the partitions), 5 in the partition, 0 mismatches
   * - floorplan checks, both levels, with the chains traced
     - 0 failures
     - top: 6,434 of 6,434 flops on the chains; partition: 2,252 of 2,252
   * - four-state run on the patched copy
     - FOUR-STATE PASS
     - 4,344 core cycles, 64 outputs, 0 errors
   * - model self-test
     - all checks passed
     - 
   * - ``signoff run signoff/grc_range.toml --release`` (R19's partition)
     - SIGNOFF PASS, 31 checks
     - record 16 of 16 figures within 2%
   * - ``.ci/run`` at commit 62b77d8, empty HOME, 3 threads
     - pass
     - 1,464 s, while the ECO's sign-off ran on the same machine

A first pass of these checks on the seventh attempt's database was void for the scan shift: it ran at the same time as R19's scan shift of ``eco4`` in the same build folder. The table is from a second pass on the final database, run alone.

New checks seen to fail
-----------------------

- ``scripts/eco_source.py`` with a copy of ``eco/rtl.patch`` whose first context line was changed: ``Hunk #1 FAILED at 59``, ``does not apply cleanly``, exit 1.
- The bench patch applied to release 1.0's RTL (without ``eco/rtl.patch``), ``signoff run --only bench``: ``test=registers`` failed (``OUT_COUNT reads 22697, expected 74 to 76`` and four more, ``BENCH FAIL``), the other 11 runs passed.
- ``model/check_model.py`` with four wrong counters in a copy (clear loads 0, clear loads 1, no 32-bit wrap, clear held): 3, 5, 2 and 5 of the new checks failed, exit 1 each.
- The chains item of ``scripts/check_floorplan.py`` on a copy of R18's partition with one flop taken off chain 2: ``FAIL chain 2: 493 flops ... planned 494`` and ``FAIL chain coverage: 2251 of 2252 flops on the chains``; on a copy of R18's top with two chain segments swapped: ``FAIL chain 20 ... starts at scan_in[21]`` and the same for chain 21. On the unchanged databases of R18 both levels pass (494/494/494/495 and 275 in the partition; 2,028/2,028/2,029 and 349 at the top, and the 20 chains through the partitions).
- The mutants of the patched copy: the one mutant drawn in the new logic (96, ``request_write`` stuck at 0 in ``count_clear``) was killed by ``test=registers``. Nine hand-made mutants of the clear were tried on a scratch copy: eight were killed; removing ``!bus_busy`` from the clear was not, since the crossing presents a request only while the bus is idle (left as a weakness of the bench, not of the design).

Sign-off
--------

``signoff run signoff/pecten_grc_eco.toml -j 12 --record`` on the ninth attempt's database: SIGNOFF PASS, 31 checks, 6,841 s (DRC with the kit's extra rules 6,832 s, 0 markers).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 265 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed, 739 s
   PASS  lvs          10 of 10 items passed, 846 s
   PASS  drc          3 of 3 items passed, 6832 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: synth_cells=34078 cell_area_um2=7.7446e+05 wire_length_um=2.2652e+06 power_mw=150.78
            setup_slack_ns=0.035709 hold_slack_ns=0.011049
   SIGNOFF PASS pecten_grc_eco: 31 passed; not applicable: rebuilt, faults, record

Frozen figures: cells_added 123, cells_removed 124, cells_resized 0, cells_moved 0, nets_rerouted 364. The 124 removed cells are the ones listed under ``except``, generated by ``scripts/frozen_except.py`` from the stage's ``removed_cells.txt``; the trial on R18's database removed the same 124 names. Equivalence proved all 6,435 registers' next states, clocks and resets equal to the synthesized patched RTL. Against release 1.0 (R19's recorded run) the top's figures moved by setup +0.002 ns, hold +0.0001 ns, cell area +205 um2 and wire +8,932 um.

``signoff run signoff/pecten_grc_eco.toml --release`` after the recorded run, with R20's recorded figures in ``runs/signoff.csv``: SIGNOFF PASS, 32 checks, 579 s (``PASS record 16 of 16 items passed``). At over 10,000 cells the release run leaves out the kit's extra DRC rules; the recorded run ran them.
