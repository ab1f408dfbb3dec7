R23: first builds of the release 2.0 flow
=========================================

R23 built both levels of main with the first release 2.0 flow changes in the development folder, at commits eb5558d to e738f21 (partition at 6 threads, top at 8 and 10), together with clock tree trials from placed databases in a scratch folder. It was a trial: stages were rerun as the scripts changed, and nothing from it was signed off. Its findings decided the next commits.

Clock tree trials
-----------------

The tree stage was run from R21's placed databases with the cells named below, and the clock group was read from ``report_power`` at the typical corner with placement parasitics. Every trial ran without address space layout randomization. Two top runs from the same database in two folders gave byte-identical ``4_1_cts.odb``, and a third run with randomization gave a different database.

=============================================  ==============  =============================  ======================================
tree (placed database)                         clock group mW  clock buffers                  top flops at the tree stage, slow, ns
=============================================  ==============  =============================  ======================================
partition, release 1.1's tree (R21)            14.8            744 (685 buf_16)               -
partition, buf_2 to buf_8, buf_4 leaves (R21)  6.0             522 (74 buf_16, 322 buf_4)     -
top, release 1.1's tree (R21)                  12.1            1,210 (1,190 buf_16)           2.11 to 2.96
top, buf_2 to buf_8, buf_4 leaves (R23)        9.0             1,142                          2.19 to 3.27
top, buf_8 and buf_16, buf_4 leaves (R23)      6.9             1,074                          1.99 to 2.93
top, buf_8 and buf_16, buf_8 leaves (R23)      7.9             1,136 (286 buf_16, 850 buf_8)  1.96 to 2.63
=============================================  ==============  =============================  ======================================

Partition
---------

With the small clock buffers, shared tie cells and the hold buffers of placement removed after the tree, the partition routed with setup +0.384 ns at slow and hold +0.056 ns at fast, and 394,991 um2 of cells (433,008 um2 in release 1.1). Two findings came out of it.

- Two nets ended over the fanout limit of 8. Removing a hold buffer of placement merged its loads into its driver's net (14 loads on ``u_lookahead.look_data[6]``), and the route stage's antenna diode added a ninth load to a net of 8. The tree stage now keeps a hold buffer where its removal would pass the limit, and the partition's ECO runs ``repair_design`` on the routed nets.
- The channel tap, fed from the nearest level-4 buffer of the register tree, brought the channel's flops in 0.18 ns after the median, and the partition's skew was 0.284 ns at slow against its 0.25 ns share. The two taps add about 0.33 ns, and one level of the new tree about 0.14 ns. Fed from level 3 in a trial on the same database, the skew was 0.226 ns.

Both ECO rounds of the partition routed only the nets that they changed: 21 nets in the first and 44 in the tap round, against every net before.

Top
---

The top with the partition's tree cells (buf_2 to buf_8, buf_4 leaves) did not close::

    slow setup WNS -0.235 ns, TNS -0.407 ns, hold WNS 0.134 ns
    fast setup WNS 1.089 ns, TNS 0.000 ns, hold WNS 0.051 ns
    max fanout violations 2
    core_clk skew across both levels                            1.070 ns  limit 0.700 ns  FAIL

The failing paths run through the weights' and the blend's multipliers from operand registers on the ungated tree, which arrived 0.83 ns after the gated capture registers (3.01 against 2.18 ns). The long ungated tree across the strip was slower with buf_4 and buf_8 than with buf_16, and 25 clock pins had edges over 150 ps at typical. The ECO's rule that gives a slow clock sink a buffer of its own fired in every round on the same leaves and put 10 and 9 loads on two trunk nets. The top's tree now has buf_8 and buf_16 trunks and buf_8 leaves, which gave the narrowest spread of the trials above.

Incremental routing failed at the top. With only the 1,157 changed nets cleared, the first ECO round stopped with ``DRT-1231`` at the output of a new clock buffer and at a flop's scan input, whose access wires of untouched nets covered. The top's rounds route every net again, as in release 1.1.

Hold buffers and tie cells at the top
-------------------------------------

==============================================================  ======================  =================
step                                                            hold endpoints at tree  delay cells after
==============================================================  ======================  =================
placement's hold buffers kept (R23 first build)                 1,180                   588 + 1,259
placement's hold buffers removed, chains ordered by location    1,209                   1,288
placement's hold buffers removed where allowed, chains by gate  545                     342 + 730
same, with the buf_8 and buf_16 tree                            -                       342 + 373
==============================================================  ======================  =================

Tie sharing in 30 um squares left 1,287 of the top's 6,435 tie cells and 665 of the partition's 2,376, and in 50 um squares 441 in the partition. After three rounds the top's own cell area was 693,386 um2 against 774,460 um2 in release 1.1: clock tree cells 23,812 um2 (55,278), tie cells 7,323 (46,710), delay cells 29,230 (40,775) and flops unchanged at 408,839.

Not done
--------

The top of R23 was not signed off, its power at the workload was not measured, and the tree with buf_8 leaves was tried only at the tree stage.
