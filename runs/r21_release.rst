R21: release 1.1 built and signed off by one make signoff from an empty folder
==============================================================================

Run R21 is ``make signoff RUN=R21`` with no other argument, from a clean clone of commit 8a254c4 and an empty build folder, 12 threads (the Makefile's pinned count). In one command it rebuilt release 1.0 (both levels to GDS, the top's three routed ECO rounds and the clock ECO ``eco4``), applied the release 1.1 patches to a copy of the sources, synthesized the patched RTL, ran the ECO stage ``out_count`` on the rebuilt ``eco4``, and then ran the sign-off of the partition (``signoff/grc_range.toml``) and of the ECO's configuration (``signoff/pecten_grc_eco.toml``), both with ``--record``, and the project's checks. Release 1.0's top configuration was not run; it has its own target (``make pecten_grc-signoff``).

Result
------

The run started at 14:24:11 and took 3 h 47 min 13 s (13,633 s wall, 66,426 s of user time, 6.6 GB in its largest process); it exited 0. Every step passed:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - figures
   * - ``signoff run signoff/grc_range.toml --record``
     - SIGNOFF PASS, 30 checks (1,726 s at 4 threads, while the top was built)
     - setup +0.571 ns, hold +0.050 ns; every recorded figure equal to R19's (``runs/signoff.csv`` unchanged)
   * - ``signoff run signoff/pecten_grc_eco.toml --record``
     - SIGNOFF PASS, 31 checks (6,020 s at 12 threads; DRC with the kit's extra rules 0 markers, the last check to end)
     - setup +0.036 ns slow, hold +0.011 ns fast, clock edge 102.3 ps at typical, IR 0.108% (VSS) and 0.098% (VDD), cell area 774,460 um2, wire 2.2652e6 um, 150.8 mW; equivalence with the synthesized patched RTL passed; ``[frozen]``: 0 changes to ports, pins, pin order, outline and clock tree, 0 placement changes outside the 124 listed removals, every listed name used; goals: cells_added 123 (at most 250), cells_moved 0 (at most 0), nets_rerouted 364 (at most 600); the 14 recorded figures equal the rows already in ``runs/signoff.csv``
   * - flat clock figures, both levels, slow and fast
     - pass
     - ``core_clk`` insertion 2.467 ns slow, 1.128 ns fast; skew across both levels 0.577 ns slow and 0.315 ns fast; partition skew 0.094 ns
   * - lane report (``runs/lane_timing.rst``, written by this run)
     - pass
     - every lane at both corners: slow insertion 0.707 ns, setup +1.078 ns, hold +1.280 ns; fast setup +1.125 ns, hold +1.419 ns
   * - model self-test, four-state run on the patched copy
     - all checks passed; FOUR-STATE PASS
     - 4,344 core cycles, 64 outputs, 0 errors
   * - scan shift, partition and top
     - SCAN SHIFT PASS at both levels
     - 5 chains in the partition, 24 at the top
   * - floorplan checks, both levels, with the chains traced
     - 0 failures
     - partition 2,252 of 2,252 flops on the chains, top 6,434 of 6,434, each chain at its planned length

Stage times (completion of each stage, from the stage markers in the build folder): partition built and its views written by 14:51 (27 min), top placed by 14:54, routed by 15:07, finished at 15:08, the three routed ECO rounds at 15:28, 15:41 and 15:58, the clock ECO ``eco4`` at 16:03, the release 1.1 ECO ``out_count`` at 16:16 (12 min 29 s), its views, timing and clock figures by 16:18. The partition's sign-off ran beside the top's build from 14:52 to 15:21. The ECO's sign-off ran from 16:17 to 17:57; its DRC with the kit's extra rules was most of it. The project's checks followed until 18:11.

The same databases as R19 and R20
---------------------------------

R21 rebuilt R19's and R20's databases in content. The partition's final netlist, its Liberty views at the three corners and its abstract equal R19's byte for byte, and its parasitics differ only in the date line. At the top, the clock tree step wrote a ``4_1_cts.odb`` byte-identical to R19's, and every later netlist is identical to R19's (release 1.0 rounds ``eco`` to ``eco4``) and R20's (``out_count``): ``6_final.v`` of each stage compares equal, the extracted ``6_final.spef`` of ``out_count`` differs only in its date line, and the synthesized patched netlist differs only in the source paths of its attributes. The ECO removed the same 124 cells that the ``[frozen]`` exceptions list. The ``.odb`` and ``.gds`` files differ in bytes, as they also carry dates and paths. Sign-off's figures equal R20's (setup +0.036 ns, hold +0.011 ns).

This does not make the clock tree step repeatable. The step was run once more from R21's ``3_place.odb`` at 12 threads, in a third checkout whose build path has the same length as R21's (``make do-4_1_cts`` of the top's back-end settings, 57 s): it built a different tree again (average sink wire length of ``core_port_clock`` 1,353.63 um against 1,353.64 um in R19 and R21; legalized HPWL 2,110,762.9 um against 2,110,724.5 um). So the step has a few outcomes, of which R19 and R21 met the same one. A rebuild can still give a top that differs in its last digits; the ECO stage finds its registers and cones by query, but the ``[frozen]`` exceptions and the clock ECO's cell names would then need to be looked at again (README, Open items).

Release runs
------------

Both release runs read R21's build folder, each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - ``signoff run signoff/grc_range.toml -j 3 --release``
     - 8a254c4 (the partition's files are the same at every later commit)
     - SIGNOFF PASS, 31 checks, 1,108 s; record 16 of 16 figures within 2%
   * - ``signoff run signoff/pecten_grc_eco.toml -j 12 --release``
     - 819a8ec, with the patched copy of that commit written again by ``scripts/eco_source.py`` (its bench adds the writes of ``OUT_COUNT`` cut by a ring reset); the databases and the synthesized patched netlist are R21's
     - SIGNOFF PASS, 32 checks, 586 s; record 16 of 16 figures within 2%; at this size the release run leaves out the kit's extra DRC rules, which the recorded run ran

CI (``.ci/run``, empty HOME, 3 threads) passed at 4c3bbcd in 1,267 s while R21 ran on the same machine.

Noticed
-------

- The ECO stage's incremental global route writes a congestion report into the checkout's root under a file name of one control character (``\004``), in R20's checkout as in R21's. It is OpenROAD's output, not a file of the project; the ECO script was not changed, since any change to it reruns the signed-off stage.
