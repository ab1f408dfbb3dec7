R25: the folded divider at the top, built twice
===============================================

R25 built the top of commit 12dbf23 twice, in two folders at 8 threads each and side by side, on R24a's partition (a copy of its build folder, whose stages stayed current). Commit 12dbf23 holds the folded divider (b3f6d41) and the tree stage that reconnects clock sinks in name order. Nothing of R25 was signed off, and its power at the workload was not measured.

Repeat
------

``scripts/compare_builds.py`` found every stage output of the two tops equal, the three routed rounds and both extractions included::

    build repeat: pecten_grc
      synth      base/1_2_yosys.v                 equal
      ...
      eco3       eco3/6_final.v                   equal
      eco3       eco3/6_final_slow.spef           equal
      eco3       eco3/6_final_fast.spef           equal
    build repeat: PASS

In R24 the same comparison differed from the tree stage on, because two clock nets had their sinks connected in different orders. That was the only difference in the tree databases, and with the sinks reconnected in name order it is gone. R25 ran at 8 threads, not at the pinned 12, and the partition was not built twice in R25 (R24 compared it).

Figures
-------

=============================  ==============  ==============
figure (top)                   R24a            R25a = R25b
=============================  ==============  ==============
flops                          6,435           6,132
own cell area                  685,330 um2     665,927 um2
  flops                        408,831 um2     389,546 um2
  clock tree cells             33,630 um2      35,159 um2
  hold delay cells             12,019 um2      14,207 um2
setup slack, slow              +0.114 ns       +0.014 ns
hold slack, fast               +0.048 ns       +0.035 ns
skew across both levels, slow  0.741 ns        0.667 ns
skew across both levels, fast  0.373 ns        0.363 ns
fanout items                   0               3
=============================  ==============  ==============

The fold took 303 flops out, and the top's own area fell by 19,403 um2 to 5,927 um2 over the goal of 660,000 um2. This time the skew across both levels met its limit at both corners, with the top's registers at 1.771 to 2.438 ns at slow. The early flop of R24 did not recur, since the netlist and placement changed, so the skew is met by chance and not by a fix.

Three buffers that the routed rounds add beside drivers with a slow edge or a weak drive ended over the fanout limit, with 20, 12 and 9 loads. Those steps buffer every load of the driver's net, and in these nets there were more than 8. The rounds repair fanout before them and not after, so the next change is to buffer at most 8 loads in each or to repair fanout once more after them.

A second ``repair_design`` after those steps was tried by rerunning R25a's three rounds at 12 threads (commit d2dd2cc). Two edge buffers still ended over the limit, with 38 and 12 loads, and setup fell to -0.255 ns at slow (TNS -1.410 ns) on the weights' clip factor paths, with the skew across both levels at 0.631 ns. The change was reverted, and R25a's folder now holds that rerun; R25b holds the databases described above.

Not done
--------

No sign-off, no workload power, no scan shift simulation and no lane report of R25.
