R34 and R35: top rounds that route around their changes, and release 2.0 from an empty folder
==============================================================================================

Up to R33 the top's three routed rounds cleared every wire and routed the whole top again. Commit ff602fb moves the final round's finish into ``flow/pecten_grc/eco_route.tcl`` and gives it to the three rounds too: each round legalizes only its new and resized cells, clears the wires of the nets that it changed and of every net of the cells within 10 um of each change, and routes only those; on ``DRT-1231`` it clears within 20 um and then 50 um and routes again. Each antenna repair after routing now clears only around its own diodes, up to five repairs: in trial T34 (``runs/r32_release_build.rst``) every repair had cleared around all of the round's changes again and routed 10,962 to 11,132 nets each time. The partition's rounds (``flow/common/eco_finish.tcl``) are unchanged.

R34 is ``make signoff RUN=R34`` from a clean clone of ff602fb (``/work/r34``) whose build folder (``/var/cache/pecten-grc/r34``) is a copy of R32's, started at 17:46:34 UTC: the partition's stages and the top's stages up to its finish were current, so it ran the top from its first round on, and every sign-off and project check. R35 is ``make signoff RUN=R35`` from a second clean clone of ff602fb (``/work/r35``) and an empty build folder (``/var/cache/pecten-grc/r35``), started 20 s later. Both ran at 12 threads, side by side, from checkouts whose paths have the length of R32's.

The rounds
----------

From the logs of R34; R35's logs give the same cell counts, cleared nets and slacks:

=========  =================  =====================================  ================================  ==================
round      cells added or     nets cleared, first route; then        detailed routes (antenna          stage time R35
           resized            around each antenna repair             repairs after routing)            (R32, full reroute)
=========  =================  =====================================  ================================  ==================
eco        641                10,179; 764, 160, 73, 33               5 (4)                             25.4 min (17.6)
eco2       131                3,238; 91                              2 (1)                             9.0 min (12.8)
eco3       61                 1,072; 153                             2 (1)                             6.7 min (16.1)
eco4       3                  90                                     1 (0)                             4.3 min (5.2)
=========  =================  =====================================  ================================  ==================

No detailed route stopped with ``DRT-1231``, and every round ended with no antenna violation. The top has about 32,400 signal nets. A detailed route of a few hundred nets still took 2.5 to 8 minutes: pin access and the guide reading take about 1.5 minutes whatever the change, and where a few violations are left after the third pass the router's "guides tiles" pass runs on one thread (3 min 40 s for 160 nets in R34's first round). The rounds took 45.5 minutes in all in R35, against 51.7 in R32, while R34 and trial T35 shared the machine.

``make pecten_grc-rerouted`` (``scripts/rerouted_nets.py``, added in 6f6a5ec) counts, from the DEFs of each round's input and output, the nets whose pins or routing changed:

=========  ============================  ============================
round      R34 (= R35), routed around    R32, every net routed again
           the changes
=========  ============================  ============================
eco        8,287 of 31,893 (26.0%)       12,276 of 31,893 (38.5%)
eco2       2,604 of 32,316 (8.1%)        10,811 of 32,316 (33.5%)
eco3       1,047 of 32,402 (3.2%)        10,308 of 32,376 (31.8%)
eco4       117 of 32,420 (0.4%)          471 of 32,401 (1.5%)
=========  ============================  ============================

A full reroute gives most nets back the same wires, since the router follows the same guides; the counts show what moved. The first round makes 641 changes spread over the strip, so the 10 um reach around them takes in a quarter of the nets. With ``--max-rerouted 0.1`` the script fails on R32's third round (31.8%), and it fails on a DEF without its ``NETS`` header or without ``END NETS``.

The flow's timing on the sign-off extraction, read at the start of each next round (setup at slow, hold at fast):

=====================  ======================  ======================
after round            R34 and R35             R32
=====================  ======================  ======================
eco                    +0.060 / -0.035 ns      +0.021 / -0.033 ns
eco2                   +0.044 / +0.045 ns      +0.119 / -0.026 ns
eco3                   -0.397 / +0.049 ns      -0.452 / -0.038 ns
eco4 (flow's report)   +0.101 / +0.052 ns      +0.141 / +0.051 ns
=====================  ======================  ======================

As in R32, the third round's route left the weights' clip factor (``u_weights.clip_factor[7]``) short, here by 0.397 ns; the final round resized one cell for it, added one hold buffer and one clock leaf (``u_blend.out_valid`` on a leaf of its own, as in R29 and R32), and routed 90 nets.

Repeat
------

``scripts/compare_builds.py`` on R34 and R35: every file that it compares is equal at both levels, from the synthesized netlists to the final round's netlist and both corners' SPEF, except the partition's global route database (``5_1_grt.odb``), whose bytes differ as in every earlier pair. ``6_final.odb`` of every top round is equal byte for byte. R34's partition and top up to the finish are R32's, which R32 built from an empty folder, so R32 and R35 are two builds from empty folders with the fixed environment: equal at both levels up to the top's finish, where R32's rounds differ by design, and R35's rounds equal R34's.

Sign-off
--------

R34, ``--record``, in its make: the partition gave SIGNOFF PASS, 30 checks, with every figure of R32 (setup +0.454 ns, hold +0.057 ns, 17.996 mW, 392,605 um2); the top gave SIGNOFF PASS, 30 checks (``frozen``, ``rebuilt``, ``faults`` and ``record`` not applicable), DRC with the kit's extra rules in 5,657 s.

R35, ``--record``, in its make: the partition gave SIGNOFF PASS, 30 checks (18:09 to 18:47 UTC, beside the top's build), with the same figures; the top gave SIGNOFF PASS, 30 checks (19:16 to 20:53), DRC with the kit's extra rules in 5,782 s and 0 markers, LVS passed, and both goals passed. Every figure of both reports equals R34's except the RTL simulation's time.

Stage times of R35 from the stage markers: the partition was built and its views written by 18:09:08 (22 min 14 s), the top placed and stitched by 18:13:58, its tree built by 18:15:07, routed and finished by 18:30:21, its three rounds ended at 18:55:46, 19:04:48 and 19:11:31, and the final round at 19:15:51. After sign-off, in the same make: the lane report passed in every lane at both corners (insertion 0.607 ns at slow and 0.264 ns at fast; worst setup +0.965 and +1.079 ns, worst hold +1.373 and +1.463 ns; ``runs/lane_timing.rst``), the model self-test passed, the four-state run passed (4,344 core cycles, 64 outputs, 0 errors), the scan shift simulation passed through the partition's 5 chains (990 cycles) and all 24 of the top's chains (3,856 cycles, 661 s of simulation), both floorplan checks gave 0 failures, and the checkout check found nothing written into the checkout root. The make ended at 21:05:54 UTC with exit 0, 3 h 19 min 0 s after its start (R32: 3 h 29 min 27 s). R34 ended at 20:19:57 with exit 0 (2 h 33 min 23 s) and every project check passed in it too.

=====================================  =====================  =====================  =====================
figure (sign-off report)               R35 top                R32 top                release 1.1 (R20)
=====================================  =====================  =====================  =====================
setup slack, slow                      +0.101 ns              +0.141 ns              +0.036 ns
hold slack, all modes and corners      +0.052 ns (fast)       +0.051 ns (fast)       +0.011 ns (fast)
block power, workload, typical         111.02 mW              111.02 mW              150.8 mW
top's own clock / registers / logic    14.30 / 19.76 / 4.97   14.30 / 19.75 / 4.98   21.84 / 19.77 / 4.35
clock edge at the sinks, typical       127.4 ps               109.8 ps               102.3 ps
mean core_clk arrival, slow / fast     2.233 / 0.910 ns       2.247 / 0.914 ns       2.082 / 0.921 ns
mean ring_clk arrival, slow / fast     0.533 / 0.220 ns       0.534 / 0.221 ns       0.489 / 0.211 ns
core skew across both levels, slow     0.648 ns               0.655 ns               0.577 ns
port skew                              0.381 ns               0.356 ns               0.232 ns
static IR drop, worst rail             0.089%                 0.086%                 0.108%
cell area, own                         654,401 um2            654,200 um2            774,460 um2
wire length                            2,279,064 um           2,274,081 um           -
=====================================  =====================  =====================  =====================

The worst setup path is the core reset register's fanout to ``u_regs.answer_rdata[25]`` (+0.101 ns), where R32's was ``u_blend.sample[0][20]`` to ``u_blend.lower_high[0][54]`` (+0.141 ns). The worst clock edge at typical rose from 109.8 to 127.4 ps, within the limit of 150 ps.

The flat clock figures and the gap to sign-off
----------------------------------------------

The flow's flat clock figures of R34 (``scripts/clock_figures_top.tcl`` on the flow's final netlists of both levels) read flat setup +0.147 ns at slow, where sign-off read +0.101 ns. Timing the sign-off path alone traced the gap: on the same SPEF, OpenROAD with the database read +0.101 ns, and OpenSTA with the flow's ``6_final.v`` read +0.151 ns; with the database's 1,002 antenna diodes removed, OpenROAD read +0.151 ns too. The flow's final netlist leaves out every physical-only cell, the antenna diodes among them, so the flat run skipped 5,491 lines of the SPEF (1,002 instances and 4,489 nets not found) and lost the diodes' pin capacitance. Sign-off's netlist keeps them, and so does the lane report's, which reads sign-off's netlists. Commit 27b4ece gives the top's clock stage netlists of both levels written from the final databases with the diodes (``scripts/write_timing_netlist.tcl``); ``make pecten_grc-clocks`` at 27b4ece on R34's and then on R35's folder reran only that stage: the flat figures then read setup +0.101 ns at slow and hold +0.052 ns at fast, as sign-off does, with no SPEF line skipped; insertion (2.619 and 1.107 ns) and skew (0.648 and 0.313 ns) are unchanged. This is the likely cause of the gaps of R27 and R30 too, which were not run again.

Trials T35 and T36: a first reach of 3 um
-----------------------------------------

T35 ran the first round of ff602fb with a first clearing reach of 3 um instead of 10 (retries at 10 and 50 um) on R34's finish database, at 4 threads and nice 19 beside R34 and R35, in a clone of 6f6a5ec of its own (``/work/t35``) in which the three calls ``clear_around ... 10`` of ``flow/pecten_grc/eco_route.tcl`` took 3 and its retries 10 and 50 um, started by a script outside the checkout (``/var/cache/pecten-grc/t35_run.sh``: the round, ``do-6_report``, ``flow/common/corner_spef.py``, ``flow/common/report_routed.tcl``, ``scripts/rerouted_nets.py``): it cleared 3,959 nets instead of 10,179, changed the routing of 10.6% of the nets instead of 26.0%, met no ``DRT-1231``, and ended with no antenna violation after three repairs. The flow's timing on its extraction read setup +0.047 ns and hold -0.027 ns, with one capacitance violation and 8 fanout items, where R34's first round read +0.060 and -0.035 ns at the start of its second round. T36 then ran the second, third and final rounds the same way from T35's database, at 8 threads, after R35 had ended (``/var/cache/pecten-grc/t36_run.sh``, outside the checkout):

=========  ===============  ===============================  =============  ===========================
round      cells added or   nets with new routing            round time     flow's timing on the next
           resized          (``scripts/rerouted_nets.py``)                  extraction, setup / hold
=========  ===============  ===============================  =============  ===========================
eco (T35)  634              3,390 of 31,893 (10.6%)          28.2 min       +0.047 / -0.027 ns
eco2       135              959 of 32,316 (3.0%)             10.2 min       +0.145 / +0.050 ns
eco3       18               150 of 32,410 (0.5%)             9.6 min        -0.439 / +0.049 ns
eco4       7                79 of 32,416 (0.2%)              3.6 min        +0.160 / +0.050 ns (final)
=========  ===============  ===============================  =============  ===========================

No detailed route stopped with ``DRT-1231`` in the four rounds, and each ended with no antenna violation. The flow's routed report on the last database read setup +0.160 ns at slow, hold +0.050 ns at fast, no slew or capacitance item and 2 fanout items (antenna diodes counted), where R35's read +0.101 ns, +0.052 ns and 2. T35's first round ran at 4 threads and nice 19 beside the release runs, so its times are not comparable. Only the flow's timing was read: no sign-off ran on T35 or T36, and the rounds keep 10 um until a build with the smaller reach is signed off.

Release runs, pins and hand-off
-------------------------------

``signoff run --release`` on R35's folder from R35's checkout, each in its own output folder, after the recorded runs had written their rows: the partition (``-j 8``, 544 s) gave SIGNOFF PASS, 31 checks, and the top (``-j 8``, 772 s, side by side with the partition's) gave SIGNOFF PASS, 31 checks, each with ``record`` passing 16 of 16 items. At this size the release runs leave out the kit's extra DRC rules, which the recorded runs ran.

``runs/signoff.csv`` then took R35's recorded rows (the partition's equal R32's; the top's setup, hold, power, cell area and wire length differ from R32's) and ``runs/lane_timing.rst`` R35's lane report. ``make pin-order`` at 27b4ece on R35's folder rewrote ``doc/pin_order_grc_range.rst`` and ``doc/pin_order_pecten_grc.rst`` with no change: the pin orders equal release 1.1's byte for byte. ``make pecten_grc-rerouted`` on R35's folder gave the counts of R34 above.

``make handoff`` in a clean clone of 5290a9f (the commit with R35's rows) whose build link points to R35's folder reran no stage and wrote 20 views and the manifest: commit 5290a9f, no local changes, verdicts grc_range PASS and pecten_grc PASS.

CI
--

``.ci/run`` in a clean clone of 6f6a5ec with an empty HOME and 3 threads (``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``) passed in 1,397 s while R34's and R35's sign-off shared the machine.
