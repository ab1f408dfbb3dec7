R5: the partition to GDS and its first full sign-off
====================================================

The partition was taken from the R2 placement through scan stitching, clock tree, global and detailed routing, fill and GDS, and its timing views were written one corner a session. Then ``signoff run signoff/grc_range.toml`` ran in full in both modes (24 minutes at 5 threads)::

    SIGNOFF FAIL grc_range (not signed off): 20 passed; failed: design, coverage, mutants, structure, crossings, slack, clocks, electrical, record

DRC (862 KLayout rules, 0 markers), LVS, routing (0 violations, opens or shorts), antennas, equivalence, gate-level simulation, the grid and the static drop passed.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime at 8 threads
     - result
   * - scan stitching
     - 7 s
     - four ``core_clk`` chains of 494 flops and one ``adc_clk`` chain of 275; the reset carriers are left out
   * - clock tree and repair
     - 1 min 08 s
     - setup WNS -0.020 ns, hold met
   * - global route
     - 3 to 4 min
     - overflow 0 (20.6% usage), antennas 36 then 0
   * - detailed route
     - 8 min 26 s
     - 0 violations
   * - sign-off
     - 24 min 14 s
     - setup +0.144 ns slow, hold -0.044 ns

The failures and their causes:

- ``slack``: hold misses by 0.044 ns at ``A_DIN[15]`` of both SRAMs in every corner and mode. The macro's write-data hold is 0.85 to 0.94 ns, and the flow's hold margin of 0.05 ns on estimated wiring fell short after extraction.
- ``clocks``: 172 ps of clock-pin slew at one lookahead flop against 150 ps at the typical corner.
- ``electrical``: one 720 um net driven by an ``o21ai_1`` reaches 2.785 ns of slew against 2.507 ns.
- ``crossings``: synthesis merged the top bits of the Gray pointers into ``write_bin[4]`` and ``read_bin[4]``, which no entry named, and the reset entry named the raw port instead of the registered reset that feeds the lane reset synchronizer.
- ``structure``: 14 unread bits of ``cfg_wdata`` were not listed.
- ``design``: the partition's design file lacked the ``goal`` key.
- ``coverage`` could not compile the changed bench, and ``mutants`` caught 24 of 30 (85% needed).
- ``record``: no row in ``runs/signoff.csv`` yet.

The project's clock script gave these figures on the routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - slow, ns
     - fast, ns
     - limit, ns
   * - ``core_clk`` insertion, pin to latest sink
     - 1.675
     - 0.812
     - 2.2 (the partition's share of 4.6)
   * - ``core_clk`` skew inside the partition
     - 0.312
     - 0.182
     - 0.25 (the partition's share of 0.7)
   * - SRAM clock pin to its 32 capture flops
     - 0.059
     - 0.025
     - 0.2
   * - lane clock insertion to the capture flops
     - 0.691
     - 0.308
     - 1.0
   * - arrival spread across the lane's 15 bits
     - 0.055
     - 0.023
     - 0.4

The partition's skew exceeds its share by 0.06 ns. The whole limit of 0.7 ns across both levels is judged once the top is routed. The next step is an ECO on the routed database for the hold, slew and clock slew misses, and configuration for the crossing and structure entries.
