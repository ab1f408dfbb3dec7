R24: release 2.0 flow, both levels built twice
==============================================

R24 built both levels of main with the release 2.0 flow in two build folders, R24a and R24b, from the same inputs at 12 threads. The partition's stages ran at commits e738f21 (synthesis to placement), 1dc5c18 (scan to global route) and later ones whose partition inputs have the same content, and the top's at aee294b, so its RTL is release 1.1's. R24b ran at a lower priority on the same machine. Sign-off ran on R24a without ``--record``, and the project's checks ran on R24a's databases.

Partition
---------

``signoff run signoff/grc_range.toml`` gave 30 checks passed and one failed, ``record``: cell area and power moved by more than 2% from the figures recorded for release 1.1, as the change intends, and a run with ``--record`` records them. The goals passed.

=========================  =============  =============
figure                     release 1.1    R24a
=========================  =============  =============
power at the workload      26.207 mW      17.963 mW
  clock network            13.756 mW      5.611 mW
  registers                9.278 mW       9.206 mW
  combinational            2.809 mW       2.783 mW
  SRAM macros              0.363 mW       0.363 mW
cell area                  433,008 um2    393,159 um2
setup slack, slow          +0.571 ns      +0.448 ns
hold slack, all corners    +0.050 ns      +0.059 ns
skew, slow / fast          0.201 / 0.094  0.210 / 0.125
=========================  =============  =============

The setup margin is smaller than release 1.1's. The worst path is the upper SRAM's read into its capture flops (+0.448 ns, and +0.464 ns for the lower one), whose local skew grew to 0.115 ns at slow with the smaller clock cells. The SRAM groups are built by ``hang_group`` with a ``sg13g2_buf_8`` of their own and were not retuned.

Top
---

After the three routed rounds the top met setup and hold with margins larger than release 1.1's, and its cell area fell by 89,000 um2, but the skew across both levels missed its limit at slow::

    slow setup WNS 0.114 ns, TNS 0.000 ns, hold WNS 0.213 ns
    fast setup WNS 1.089 ns, TNS 0.000 ns, hold WNS 0.048 ns
    max slew violations 0
    max capacitance violations 0
    max fanout violations 0
    core_clk insertion, top registers                           1.659 to 2.386 ns
    core_clk skew across both levels                            0.741 ns  limit 0.700 ns  FAIL

The early end is one flop of the blend, ``u_blend.upper_sum[35]``, that the tree builder left on a trunk net of the blend's first gated tree. It arrives 0.37 ns before the median at slow. The next sinks are the leaves of that tree, 0.25 ns before the median. A trial of a clock round after the third, which moves flops more than 0.3 ns before the median to a leaf of their own tree near the median, found no such leaf within 200 um of that flop, and its incremental route ran into 97 violations. It was stopped, and the round is not in the flow. Release 1.1's clock ECO moved a flop in the same situation by name.

=============================  =================  ================================
figure                         release 1.1 (R21)  R24a
=============================  =================  ================================
the top's own power            45.96 mW           40.38 mW
block power                    150.8 mW           112.2 mW (four partitions of R24a)
the top's own cell area        774,460 um2        685,330 um2
  flops                        408,755 um2        408,831 um2
  clock tree cells             55,278 um2         33,630 um2
  tie cells                    46,710 um2         7,323 um2
  hold delay cells             40,775 um2         12,019 um2
setup slack, slow              +0.036 ns          +0.114 ns
hold slack, fast               +0.011 ns          +0.048 ns
insertion, latest sink, slow   2.467 ns           2.400 ns
skew across both levels, slow  0.577 ns           0.741 ns (limit 0.7)
lane capture, slow, setup      +1.078 ns          +1.542 ns
lane capture, slow, hold       +1.280 ns          +1.436 ns
=============================  =================  ================================

``signoff run signoff/pecten_grc.toml`` on R24a's top (without ``--record``, 5,897 s, most of it the kit's extra DRC rules) gave 28 checks passed, DRC with 0 markers and LVS among them, and three failed. ``goals``: the block's power of 112.24 mW passed its goal of 135 mW, and the top's own cell area of 685,330 um2 missed its goal of 660,000 um2. ``record``: power and area moved by more than 2% from release 1.1's recorded figures, as the change intends. ``levels``: it reads the partition's sign-off report, which failed on ``record`` only. The sign-off's clock figures were 133.5 ps of edge at the sinks at typical (limit 150 ps) and 0.727 ns of skew. The project's checks on R24a passed (model self-test, four-state run, scan shift through every chain of both levels, both floorplan checks, nothing written into the checkout root) except the flat skew above. The lane report (``make lane-report RUN=R24``) passed in every lane at both corners; its file was not committed, so ``runs/lane_timing.rst`` stays release 1.1's.

The top's own cell area misses the goal of 660,000 um2 by 25,330 um2. The divider fold of commit b3f6d41 takes about 303 flops out of the weights, some 24,000 um2 by the synthesis of the weights alone, which would leave the top near the goal. It was not built in R24.

Repeat
------

``scripts/compare_builds.py`` compared R24a and R24b stage by stage::

    build repeat: grc_range
      synth      base/1_2_yosys.v                 equal
      floorplan  base/2_floorplan.odb             equal
      place      base/3_6_place_repair_timing.odb equal
      scan       base/3_place.odb                 equal
      cts        base/4_1_cts.odb                 equal
      grt        base/5_1_grt.odb                 DIFFERS
      route      base/5_route.odb                 equal
      finish     base/6_final.v                   equal
      finish     base/6_final_slow.spef           equal
      eco        eco/6_final.v                    equal
      eco        eco/6_final_slow.spef            equal
      tap        tap/6_final.v                    equal
      tap        tap/6_final_slow.spef            equal
      tap        tap/6_final_fast.spef            equal

Every netlist, database and extraction of the partition is equal but the global route database, which is 72 bytes longer in R24b. The DEF written from each of the two is identical, and so are the routed databases made from them, so the difference lies in data that the DEF does not carry and that detailed routing does not use. It was not traced further.
