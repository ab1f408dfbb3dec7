R13: lane clocks at independent phases with drift
=================================================

The requirements ask for a testbench run in which the four forwarded clocks run at independent phases with slow drift and no sample is lost or repeated. That run is ``test=drift`` of the top testbench. It was run on the RTL of commit 030c759, alone, with the kit's SRAM and clock gate models::

    verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --top-module pecten_grc_tb ...
    bench +verilator+seed+1 +test=drift +period_ns=8.333

Set-up
------

Each lane clock starts at its own offset from the first ``core_clk`` edge and runs 100 ppm off twice the core period, lanes 0 and 2 slow and lanes 1 and 3 fast. Lanes 0 and 1 start 0.1 ns either side of a core edge. Each lane edge moves 1.667 ps per lane cycle against ``core_clk``, which is 10.8 ns over the 108.2 us of the run. That is more than one core period, so every lane edge passes every phase of ``core_clk``, and lanes 0 and 1 drift 21.6 ns against each other. The fill of each lane FIFO moves by 0.65 samples.

.. list-table::
   :header-rows: 1

   * - lane
     - first edge, ns
     - against the nearest core edge, ns
     - period, ns
     - drift over the run, ns
   * - 0
     - 16.566
     - -0.100
     - 16.667667
     - 10.8 later
   * - 1
     - 0.100
     - +0.100
     - 16.664333
     - 10.8 earlier
   * - 2
     - 4.167
     - +4.167 (half a core period)
     - 16.667667
     - 10.8 later
   * - 3
     - 11.416
     - +3.083
     - 16.664333
     - 10.8 earlier

Every lane sends a ramp (sample n of lane k is n + 4,096 k). All lanes are disabled, so the output is the fallback range at unit weight, and ``fallback_range`` walks lanes 0, 1, 2, 3, 0, 1, 2, 3, 500 outputs each. The test checks outputs 12 to 4,011. Each must be a lane sample at unit weight whose ramp value, less the output index, stays the same for its lane, on every visit. A lost or repeated sample changes that difference and fails the test. At the end every ``RANGE_STATUS`` and ``STATUS`` must show no slip.

Result
------

The run passed::

    test drift: core period 8.333 ns, lane periods 16.667667 16.664333 16.667667 16.664333 ns
      4000 outputs at 101.7 us
    lane 0: 1048 samples compared, 0 breaks in the sequence
    lane 1: 999 samples compared, 0 breaks in the sequence
    lane 2: 999 samples compared, 0 breaks in the sequence
    lane 3: 954 samples compared, 0 breaks in the sequence
    test drift: 0 errors, 108.2 us simulated, 12982 core cycles, 13 ring frames
    BENCH PASS

The committed bench does not print the four ``samples compared`` lines. They come from the same run with a count added to the test's check loop, which changes no check. The run on the bench as committed gives the other lines unchanged.

The same test has passed on netlists in the sign-off runs, from three random start states and from all ones:

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - bench and RTL
     - result
   * - this run
     - RTL
     - 030c759
     - pass
   * - R9 sign-off, ``pecten_grc``
     - top final netlist after the second ECO, the partitions as RTL
     - 4e24cc6 (bench and RTL as 8b900a5)
     - pass, 4 of 4 starts
   * - R8 sign-off, ``grc_range``
     - partition final netlist in all four places
     - RTL of 42afa60, bench before 8b900a5
     - pass, 4 of 4 starts
   * - R18 sign-off, ``pecten_grc``
     - top final netlist after the clock ECO (``eco4``), the partitions as RTL
     - 255c84a
     - pass, 4 of 4 starts (0 errors, 12,982 core cycles each)
   * - R18 sign-off, ``grc_range``
     - partition final netlist (``tap``) in all four places
     - 255c84a
     - pass, 4 of 4 starts (0 errors, 12,982 core cycles each)

The lane capture and FIFO are in the partition, so the R8 run is the one that puts them on gates. Sign-off simulates a hardened block as its RTL at the top, so R9 adds the top's own logic on gates. Both gate-level logs show the same lines as the RTL run, and sign-off's count of lane edges::

    SIGNOFF clock adc_clk0 16.667667 6489
    SIGNOFF clock adc_clk1 16.664333 6491

Not covered
-----------

- Neither RTL nor the zero-delay netlists model metastability, so a synchronizer that resolves late is not exercised. The Lane FIFO section of the specification allows for it in the safe fill range.
- A fill change of 0.65 samples does not reach the 3 samples of margin above the start level or the 5 below. The ``slip`` test drives each lane past both limits.
- The RTL of 030c759 was not run on netlists as such; the RTL and bench of commit 255c84a (the configuration copy registers and the arrival registers of the configuration answer included) ran on both levels' final netlists in the sign-off of run R18, as above.
