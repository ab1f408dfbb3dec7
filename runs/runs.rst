Runs
====

Each row is one flow run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and the setup uncertainty. Placed runs have ideal clocks. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - area
     - record
   * - R1
     - 9bb5bb6 with ``TAPS`` = 16
     - ``grc_range``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 30,886 cells, 424,950 um2 with scan flops
     - ``r01_first_synthesis.rst``
   * - R2
     - 9bb5bb6
     - ``grc_range``
     - placement and repair
     - -0.072
     - -0.464
     - 0.024
     - -
     - -
     - die 942.72 x 1,375.92 um, 387,155 um2 of cells, 54.2%
     - ``r02_first_placement.rst``
   * - R3
     - 9bb5bb6
     - ``pecten_grc``
     - placement and repair
     - -8.821
     - -1,905
     - 0.284
     - -
     - -
     - die 3,931.68 x 1,610.28 um, 493,600 um2 of own cells
     - ``r02_first_placement.rst``
   * - R4
     - c1a7b73 and the strip change
     - ``pecten_grc``
     - placement and repair
     - -0.02 (-2.06 on ``scan_en``, flow only)
     - -0.04 (-5.98 with ``scan_en``)
     - 0.284
     - -
     - -
     - die 3,931.68 x 1,689.66 um, 644,660 um2 of own cells
     - ``r04_top_pipelining.rst``
   * - R5
     - 7a97117
     - ``grc_range``
     - GDS, full sign-off (FAIL)
     - +0.144
     - 0
     - -0.044
     - 0
     - 0 router, 0 KLayout markers
     - 31,556 cells, 430,940 um2, 57.7%
     - ``r05_partition_signoff.rst``
   * - R6
     - 62f960a
     - ``grc_range``
     - ECO on the routed database, full sign-off (PASS)
     - +0.211
     - 0
     - +0.018
     - 0
     - 0 router, 0 KLayout markers
     - 31,564 cells, 431,038 um2, 57.7%
     - ``r06_partition_eco.rst``
   * - R7
     - 0ea50c1 and the top's sign-off configuration
     - ``pecten_grc``
     - GDS, sign-off of timing, layout and levels only (FAIL)
     - -1.489
     - 170 endpoints fail
     - -0.869
     - 0
     - 0 router; KLayout not run
     - 41,503 cells, 778,964 um2
     - ``r07_top_first_pass.rst``
   * - R8
     - 0cf040e and 42afa60
     - ``grc_range``
     - rebuilt with the review fixes, ECO, full sign-off (PASS)
     - +0.425
     - 0
     - +0.034
     - 0
     - 0 router, 0 KLayout markers
     - 426,834 um2 of cells
     - ``r08_partition_rebuild.rst``
   * - R9
     - 4e24cc6
     - ``pecten_grc``
     - GDS after two routed ECOs, full sign-off (FAIL: slack, electrical)
     - -0.513
     - 20 endpoints, -1.812 in all
     - -0.002
     - 0
     - 0 router, 0 KLayout markers
     - 5 electrical misses
     - ``r09_top_second_pass.rst``
   * - R10
     - 8bd4df8 (trial passes from b79b20b)
     - ``grc_range``
     - 2.5:1 outline, routed with ECO, timing checks of sign-off only
     - +0.654
     - 0
     - +0.047
     - 0
     - not run
     - die 980.16 x 1,323.00 um
     - ``r10_partition_outline.rst``
   * - R11
     - feb31e7 to 35a0044
     - ``pecten_grc``
     - trial passes to the routed ECO, stopped on the strip spill
     - -1.018
     - -
     - +0.050
     - 0
     - not run
     - 463 cells spilled at density 0.68
     - ``r11_top_outline.rst``
   * - R12
     - 8bd4df8 (partition), f276a6d (top)
     - both
     - empty build folder, GDS, sign-off with --record (partition PASS; top FAIL: slack, electrical)
     - +0.588 / -0.035
     - 0 / -0.039
     - +0.031 / +0.049
     - 0
     - 0 KLayout markers at both levels
     - die 4,090.56 x 1,636.74 um (2.50:1)
     - ``r12_signoff.rst``
   * - R13
     - 030c759 (RTL), bench counts from 3acd387
     - ``pecten_grc`` bench
     - drift run on the RTL, four lane clocks at +-100 ppm
     - -
     - -
     - -
     - -
     - -
     - 954 to 1,048 samples a lane, 0 breaks
     - ``r13_drift.rst``
   * - R14
     - 2298f2d to 0824746, on the databases of R12
     - both
     - trial routed ECOs: the partition's channel tap, a third top round with drive sizing and weak-driver buffering
     - +0.571 / +0.021
     - 0 / 0
     - +0.058 / +0.045
     - 0
     - router clean; no sign-off run
     - partition skew 0.201 ns slow
     - ``r14_trials.rst``
   * - R15
     - b529f60 (pending rows from 03fb90d)
     - both
     - make signoff from an empty build folder: partition SIGNOFF PASS with --record and --release; top sign-off fails slack, electrical, clocks
     - +0.571 / -0.408
     - 0 / -0.437
     - +0.050 / +0.053
     - 0
     - partition 0 markers; top see the record
     - partition skew 0.201 ns, flat skew 0.668 ns
     - ``r15_release.rst``
   * - R16
     - eco.tcl after b529f60, on the top of R15
     - ``pecten_grc``
     - trial fourth ECO round: slow clock edges and slow data edges buffered
     - -0.126
     - -0.159
     - -0.011
     - 0
     - no sign-off run
     - 0 slew items
     - ``r16_trial.rst``
   * - R17
     - 2444ac7
     - both
     - make signoff from an empty build folder: partition SIGNOFF PASS with --record and --release; top sign-off fails clocks (clock edge at typical), flat skew fails
     - +0.571 / +0.101
     - 0 / 0
     - +0.050 / +0.046
     - 0
     - 0 markers at both levels
     - flat skew 0.762 ns slow against 0.7
     - ``r17_signoff.rst``
   * - R18
     - 255c84a, on R17's build folder
     - both
     - clock ECO (``eco4``) on R17's top; sign-off of both levels with --record, then --release
     - +0.571 / +0.111
     - 0 / 0
     - +0.050 / +0.045
     - 0
     - record and release runs PASS at both levels (the top's first record run failed drc for memory and lvs and levels for run order; its second passed)
     - flat skew 0.618 ns slow
     - ``r18_signoff.rst``
   * - R19
     - d90a3e9, empty build folder
     - both
     - release 1.0 rebuilt by one ``make signoff`` with no arguments (12 threads, 3 h 55 min 43 s); sign-off of both levels with --record
     - +0.571 / +0.034
     - 0 / 0
     - +0.050 / +0.011
     - 0
     - record runs PASS at both levels (0 markers with the kit's extra rules); every project step passed but the top's scan shift, which collided with R20's and passed when run again alone
     - top cell area 774,255 um2; flat skew 0.577 ns slow
     - ``r19_rebuild.rst``
   * - R20
     - 6b8f9b7 to 62b77d8, on R19's folder
     - ``pecten_grc``
     - release 1.1 ECO ``out_count`` on R19's ``eco4`` (nine attempts), then ``signoff run signoff/pecten_grc_eco.toml --record``
     - +0.036
     - 0
     - +0.011
     - 0
     - record run PASS (31 checks, 0 markers with the kit's extra rules) and release run PASS (32 checks); frozen: 123 cells added, 124 removed, 0 moved, 364 nets rerouted
     - cell area 774,460 um2; flat skew 0.577 ns slow
     - ``r20_eco.rst``
   * - R21
     - 8a254c4, empty build folder
     - both
     - release 1.1 built by one ``make signoff`` with no arguments (release 1.0 rebuilt, patches, ECO ``out_count``; 12 threads, 3 h 47 min 13 s); sign-off of the partition and of ``signoff/pecten_grc_eco.toml`` with --record, then --release
     - +0.571 / +0.036
     - 0 / 0
     - +0.050 / +0.011
     - 0
     - record runs PASS at both levels (0 markers with the kit's extra rules), release runs PASS; every project step passed; databases equal to R19's and R20's in content
     - top cell area 774,460 um2; flat skew 0.577 ns slow
     - ``r21_release.rst``
   * - R22
     - eb5558d, R21's folder read only
     - both
     - no flow run: release 1.1's power at the workload and cell area by group, unit and cell type, buffer origins, hold buffers and tie cells (``scripts/power_breakdown.py``), and clock tree trials from R21's placed databases
     - -
     - -
     - -
     - -
     - -
     - clock trees 76.9 of 150.8 mW; top 6,435 tie cells and 2,497 hold buffers
     - ``r22_breakdown.rst``
   * - R23
     - eb5558d to e738f21, development folder
     - both
     - first builds of the release 2.0 flow (partition 6 threads, top 8 and 10), trial stages rerun as the scripts changed; clock tree trials from placed databases
     - +0.384 / -0.235
     - 0 / -0.407
     - +0.056 / +0.020
     - 0
     - not signed off; top flat skew 1.070 ns against 0.7, 2 fanout items at each level; the top's incremental ECO reroute stopped with DRT-1231
     - partition 394,991 um2, top 693,386 um2
     - ``r23_flow_trials.rst``
   * - R24
     - 1dc5c18 to aee294b (partition), aee294b (top), two build folders
     - both
     - the release 2.0 flow built twice at 12 threads (R24a, R24b); sign-off of R24a without --record and the project's checks
     - +0.448 / +0.114
     - 0 / 0
     - +0.059 / +0.048
     - 0
     - partition 30 checks passed, record failed on the intended power and area change, goals passed; top: see the record; flat skew 0.741 ns slow against 0.7
     - partition 17.96 mW, 393,159 um2; top own 40.38 mW, 685,330 um2; block 112.2 mW
     - ``r24_candidate.rst``
   * - R25
     - 12dbf23, two build folders, R24a's partition
     - ``pecten_grc``
     - the top with the folded divider, built twice at 8 threads side by side
     - +0.014
     - 0
     - +0.035
     - 0
     - not signed off; every stage output of the two builds equal; flat skew 0.667 ns slow; 3 fanout items from the ECO's edge buffers
     - top own 665,927 um2, 6,132 flops
     - ``r25_fold_repeat.rst``
   * - R26
     - b1e0fe8, from an empty folder (``make signoff``), and a second build R26b
     - both
     - partition signed off; top to sign-off's timing checks, then stopped
     - +0.454 / -0.232
     - 0 / -0.407
     - +0.057 / +0.049
     - 0
     - partition SIGNOFF PASS (30 checks, --record); top: setup and clock edge (168 ps) failed; R26b equal to R26 for the partition, different for the top from the tree stage on
     - partition 17.996 mW, 392,605 um2; top own 662,383 um2
     - ``r26_first_release_build.rst``
   * - R27
     - dfc7528 from an empty folder, then 6b70077 from the top's routed rounds, same folder
     - both
     - sign-off of both levels and the project's checks
     - +0.454 / +0.163
     - 0 / 0
     - +0.057 / +0.021
     - 0
     - partition SIGNOFF PASS (30 checks, --record; 31, --release); top SIGNOFF OPEN (29 checks passed, DRC 0 markers, LVS; open: the area goal); part 1 (dfc7528) failed setup by 0.285 ns
     - partition 17.996 mW, 392,605 um2; top own 663,000 um2, block 113.67 mW
     - ``r27_release_candidate.rst``
   * - R29
     - afa1553 from an empty folder, one command
     - both
     - sign-off of both levels and the project's checks
     - +0.454 / -0.173
     - 0 / -0.717
     - +0.057 / -0.054
     - 0
     - partition SIGNOFF PASS (30 checks); top SIGNOFF FAIL (28 passed; setup, hold at fast and one clock edge of 206 ps failed); DRC 0 markers; every project check passed; R29b equal for the partition, different for the top from the tree stage on
     - partition 17.996 mW, 392,605 um2; top own 654,354 um2, block 111.01 mW
     - ``r29_release_build.rst``
   * - R30
     - 0d6d1b3, the final round on a copy of R29's folder
     - both
     - sign-off of both levels and the project's checks
     - +0.454 / +0.104
     - 0 / 0
     - +0.057 / +0.053
     - 0
     - partition SIGNOFF PASS (30 checks, --record; 31, --release); top SIGNOFF PASS (30 checks, --record, DRC 0 markers, LVS; 31, --release); every project check passed; pin orders equal release 1.1's
     - partition 17.996 mW, 392,605 um2; top own 654,432 um2, block 111.02 mW
     - ``r29_release_build.rst``
   * - R31
     - 0eefba6 from an empty folder, one command
     - both
     - stopped in the partition's detailed route, to take the fixed OpenROAD environment
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r32_release_build.rst``
   * - R32
     - d9f8eb0 from an empty folder, one command
     - both
     - sign-off of both levels and the project's checks
     - +0.454 / +0.141
     - 0 / 0
     - +0.057 / +0.051
     - 0
     - partition SIGNOFF PASS (30 checks, --record; 31, --release); top SIGNOFF PASS (30 checks, --record, DRC 0 markers, LVS; 31, --release); every project check passed; pin orders equal release 1.1's; 3 h 29 min 27 s
     - partition 17.996 mW, 392,605 um2; top own 654,200 um2, block 111.02 mW
     - ``r32_release_build.rst``
   * - R33
     - d9f8eb0, a second checkout from R32's placed top
     - ``pecten_grc``
     - the final routed round (``make pecten_grc-eco4``, from a shell)
     - -
     - -
     - -
     - 0
     - -
     - every database, netlist and SPEF equal R32's from the tree stage to the final round
     - ``r32_release_build.rst``
   * - R34
     - ff602fb, in a copy of R32's folder, one command
     - ``pecten_grc`` (partition current)
     - the top's routed rounds again, sign-off of both levels and the project's checks
     - +0.454 / +0.101
     - 0 / 0
     - +0.057 / +0.052
     - 0
     - partition SIGNOFF PASS (30 checks, --record); top SIGNOFF PASS (30 checks, --record, DRC 0 markers, LVS); every project check passed; rounds routed 26.0, 8.1, 3.2, 0.4% of the nets; 2 h 33 min 23 s
     - top own 654,401 um2, block 111.02 mW; top rounds equal R35's
     - ``r35_release_build.rst``
   * - R35
     - ff602fb from an empty folder, one command
     - both
     - sign-off of both levels and the project's checks
     - +0.454 / +0.101
     - 0 / 0
     - +0.057 / +0.052
     - 0
     - partition SIGNOFF PASS (30 checks, --record; 31, --release); top SIGNOFF PASS (30 checks, --record, DRC 0 markers, LVS; 31, --release); every project check passed; pin orders equal release 1.1's; 3 h 19 min 0 s
     - partition 17.996 mW, 392,605 um2; top own 654,401 um2, block 111.02 mW; equal to R32 up to the top's finish and to R34 from there
     - ``r35_release_build.rst``
   * - T35
     - ff602fb with a first clearing reach of 3 um, a clone of its own
     - ``pecten_grc``
     - the first routed round only, from R34's finish database
     - +0.047
     - 0
     - -0.027
     - 0
     - -
     - 10.6% of the nets routed again (R34's round: 26.0%); flow's timing only
     - ``r35_release_build.rst``
   * - T36
     - ff602fb with a first clearing reach of 3 um, T35's clone
     - ``pecten_grc``
     - the second, third and final rounds, from T35's first round
     - +0.160
     - 0
     - +0.050
     - 0
     - -
     - 3.0, 0.5, 0.2% of the nets routed again; no DRT-1231; flow's timing only
     - ``r35_release_build.rst``
   * - T37
     - aa6d48c with a clearing reach of 0, T35's clone
     - ``pecten_grc``
     - the first round, from R34's base database, 4 threads
     - +0.106
     - 0
     - -0.015 (fast)
     - 0
     - -
     - 1,061 of 31,893 nets (3.3%) routed again; no DRT-1231; no antenna violation left; 19.7 min; flow's timing only
     - ``r38_release_build.rst``
   * - R37
     - aa6d48c from an empty folder, one command
     - both
     - sign-off of both levels and the project's checks
     - +0.454 / +0.160
     - 0 / 0
     - +0.057 / +0.050
     - 0
     - partition SIGNOFF PASS (30 checks, --record); top SIGNOFF PASS (30 checks, --record, DRC 0 markers, LVS); every project check passed; 3 h 41 min 34 s beside R38
     - top own 654,186 um2, block 110.93 mW; rounds at a reach of 3 um routed 10.6, 3.0, 0.5, 0.2% of the nets again; partition and top up to the finish equal to R35
     - ``r38_release_build.rst``
   * - R38
     - 05d12b7 from an empty folder, one command
     - both
     - sign-off of both levels and the project's checks
     - +0.454 / +0.156
     - 0 / 0
     - +0.057 / +0.053
     - 0
     - partition SIGNOFF PASS (30 checks, --record; 31, --release); top SIGNOFF PASS (30 checks, --record, DRC 0 markers, LVS; 31, --release); every project check passed; pin orders equal release 1.1's; 4 h 7 min 11 s beside R37
     - partition 17.996 mW, 392,605 um2; top own 653,578 um2, block 110.99 mW; rounds routed 3.3, 0.5, 0.3, 0.1% of the nets again; partition and top up to the finish equal to R35
     - ``r38_release_build.rst``
   * - T39
     - 0ec92ef with the lane FIFO's ``TAPS``, from an empty folder, 12 threads
     - both
     - the top's tree stage, then routed to the finish (T39r, 8 threads)
     - -1.111 (routed base, flat)
     - -
     - -0.024 (flat)
     - 0
     - -
     - core skew with OCV 0.790 ns at the tree stage (harness) and 0.882 ns on the routed base (script), which reads 0.650 ns without derates
     - ``r41_release_build.rst``
   * - TA, TB
     - T39's placed top with ``-balance_levels``, or buffers every 250 um
     - ``pecten_grc``
     - tree stage, 4 threads
     - -
     - -
     - -
     - -
     - -
     - ``-balance_levels`` obsolete, the same tree; at 250 um the skew with OCV read 0.819 ns at the tree stage (harness)
     - ``r41_release_build.rst``
   * - T40
     - tree-stage alignment of the top's sinks to the partitions', from T39's partition, 8 threads
     - ``pecten_grc``
     - routed to the finish, then stopped
     - -
     - -
     - -
     - 0
     - -
     - 375 buffers at the tree stage; the routed base read 0.978 ns with OCV (harness), partition pins 1.36 to 1.71 ns
     - ``r41_release_build.rst``
   * - T39r align
     - the routed alignment round on T39's routed base, 4 and 6 threads
     - ``pecten_grc``
     - alignment round, then stopped
     - -
     - -
     - -
     - 0
     - -
     - 553 buffers, 10 delay buffers skipped; skew with OCV 0.549 ns (harness), from 0.882 ns
     - ``r41_release_build.rst``
   * - R39
     - 39f5735 from an empty folder, one command
     - both
     - the top's first routed round, then stopped
     - -1.164 (base, flow)
     - -
     - -0.167 (base, flow)
     - 0
     - -
     - base skew with OCV 1.142 ns; the alignment round added 897 buffers (643,308 to 651,836 um2) and left 0.967 ns (script)
     - ``r41_release_build.rst``
   * - T42
     - R39's placed top with a macro cluster diameter of 300 um
     - ``pecten_grc``
     - tree stage, 3 threads
     - -
     - -
     - -
     - -
     - -
     - the same tree as R39's (0.961 ns with OCV, harness); a cluster size of 1 stopped the tree builder with signal 11
     - ``r41_release_build.rst``
   * - R41
     - 8dc2259 and 42da23f in a copy of R39's folder
     - both
     - sign-off of both levels and the project's checks
     - +0.454 / +0.156
     - 0 / 0
     - +0.057 / +0.050
     - 0
     - partition SIGNOFF PASS (30 checks, --record; 31, --release); top SIGNOFF PASS (30 checks, --record, DRC 0 markers in 6,026 s, LVS) after the final round's fanout repair; flat core skew with OCV 1.209 ns, missed (signoff/pending); every other project check passed
     - partition 17.996 mW, 392,605 um2; top own 652,476 um2, block 110.74 mW; clock edge 140.6 ps; first pass failed sign-off's fanout check (9 loads on the port registers' clock root)
     - ``r41_release_build.rst``
