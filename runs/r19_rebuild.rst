R19: release 1.0 rebuilt from an empty folder
=============================================

Run R19 is ``make signoff RUN=R19`` with no other argument, from a clean clone of commit d90a3e9 (release 1.0's sources and scripts, with the thread count pinned at 12 in the Makefile) and an empty build folder. It rebuilt both levels of release 1.0 to GDS and ran the sign-off of both levels and the project's checks. Its databases are the start of the release 1.1 ECO (run R20).

Result
------

The run took 3 h 55 min 43 s (14,143 s) and exited 2. Both sign-off runs passed, and every project step passed but one:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - figures
   * - ``signoff run signoff/grc_range.toml --record``
     - SIGNOFF PASS, 30 checks
     - setup +0.571 ns, hold +0.050 ns; every recorded figure equal to R17's
   * - ``signoff run signoff/pecten_grc.toml --record``
     - SIGNOFF PASS, 30 checks (DRC with the kit's extra rules: 0 markers, 7,437 s)
     - setup +0.034 ns slow, hold +0.011 ns fast, clock edge 102.3 ps at typical, skew 0.577 ns, IR 0.108%, cell area 774,255 um2, wire 2.25631e6 um, 150.8 mW
   * - flat clock figures, both levels, slow and fast
     - pass
     - ``core_clk`` insertion 2.467 ns, skew across both levels 0.577 ns slow and 0.315 ns fast; lane insertion 0.672 and 0.294 ns
   * - lane report (``runs/lane_timing.rst``)
     - pass
     - every lane at both corners; slow setup +1.078 ns, hold +1.280 ns
   * - model self-test, four-state run
     - pass
     - 
   * - scan shift, partition
     - pass
     - 5 chains
   * - scan shift, top (``eco4``)
     - fail, a fault of the run
     - ``trace.txt:1311: unparsed line '1xxx11010110110101'``. The checks of R20 ran the same target on the ECO's top in a second checkout of this build folder at the same time (11:04 to 11:22), and both simulations wrote ``build/pecten_grc/scan_shift``. Run again alone on the same netlist into a folder of its own (``scripts/scan_shift.py ... --out build/pecten_grc/scan_shift_eco4``): SCAN SHIFT PASS, every one of the 24 chains
   * - floorplan checks, both levels
     - pass
     - 0 failures (before the chains item was made to trace the chains)

The routed top of R19 before sign-off: setup +0.034 ns, hold +0.011 ns, no electrical item (the flow's routed report equals sign-off's).

Why a rebuild differs from R18
------------------------------

The partition rebuilt exactly: R19's final netlist and parasitics equal R17's (R18 used R17's partition) byte for byte, apart from the date line of the SPEF. The top did not. Every stage file of the top equals R17's up to ``3_7_scan.odb``, the input of the clock tree step, and every file from ``4_1_cts.odb`` on differs. R17 was also built from an empty folder at 12 threads, and the top's inputs did not change between commit 2444ac7 (R17) and d90a3e9, so R17, R18 (R17's folder with the clock ECO) and R19 differ only by what the clock tree step did.

To find the cause, the tree step (``make do-4_1_cts`` of the top's back-end settings) was run four more times from R19's ``3_place.odb``, which is byte-identical to R17's: twice at 12 threads and twice at 1 thread. All four wrote different databases. The step's own log already differs in the tree of the 28 sinks of ``core_port_clock``:

.. list-table::
   :header-rows: 1

   * - run of the tree step
     - threads
     - average sink wire length of ``core_port_clock``, um
     - legalized HPWL, um
     - setup endpoints repaired after the tree
   * - R17
     - 12
     - 1,353.60
     - 2,074,931.4
     - 59
   * - R19
     - 12
     - 1,353.64
     - 2,074,909.8
     - 60
   * - repeat a
     - 12
     - 1,353.64
     - 2,074,931.4
     - 59
   * - repeat b
     - 12
     - 1,343.00
     - 2,074,934.7
     - 60
   * - repeat c
     - 1
     - 1,353.64
     - 2,074,909.8
     - 60
   * - repeat d
     - 1
     - 1,353.60
     - 2,074,931.4
     - 59

So OpenROAD's ``clock_tree_synthesis`` does not repeat from the same database, at 12 threads or at 1, and its small differences grow through repair, routing and the three routed ECO rounds. A fixed thread count makes placement and routing repeat, but it cannot make the top repeat. The clock ECO (``flow/pecten_grc/eco_clock.tcl``) still found the cells that it names in R19 and built, but its edits were judged on R17's tree.

Consequences: no rebuild reproduces R18's top database, and each rebuild's top has figures of its own (R18, R19 and an earlier rebuild from an empty folder at commit 3f5086e, which gave setup +0.065 ns, all differ in the top's last digits). Release 1.0's figures in the README are now R19's, and the release 1.1 ECO starts from R19's ``eco4`` database. The frozen design's scripts were not changed to work round the tree step.
