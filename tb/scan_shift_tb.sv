// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef PECTEN_GRC
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 5;
`endif

  parameter int CYCLES = 1000;
  parameter int WARMUP = 4;
  parameter real PERIOD = 40.0;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [CYCLES];

  // Pulse every clock together, as the tester does in shift
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Change the lane data at every rising edge
  // The lane capture flops load their scan input while scan_en is high, so the shift mode leaves the lane data untimed.
  // Data that changes with the clock shows that it never disturbs the chains.
  logic [14:0] lane_word [4];
  always @(posedge shift_clock) begin
    for (int lane = 0; lane < 4; lane++)
      lane_word[lane] <= 15'($urandom);
  end
  initial begin
    for (int lane = 0; lane < 4; lane++)
      lane_word[lane] = '0;
  end

`ifdef PECTEN_GRC
  pecten_grc dut (
    .core_clk      (shift_clock),
    .core_rst_n    (1'b1),
    .adc_clk0      (shift_clock),
    .adc_data0     (lane_word[0][13:0]),
    .adc_ovr0      (lane_word[0][14]),
    .adc_clk1      (shift_clock),
    .adc_data1     (lane_word[1][13:0]),
    .adc_ovr1      (lane_word[1][14]),
    .adc_clk2      (shift_clock),
    .adc_data2     (lane_word[2][13:0]),
    .adc_ovr2      (lane_word[2][14]),
    .adc_clk3      (shift_clock),
    .adc_data3     (lane_word[3][13:0]),
    .adc_ovr3      (lane_word[3][14]),
    .out_data      (),
    .out_valid     (),
    .ring_clk      (shift_clock),
    .ring_rst_n    (1'b1),
    .ring_in_data  (8'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid(),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  grc_range dut (
    .core_clk   (shift_clock),
    .core_rst_n (1'b1),
    .adc_clk    (shift_clock),
    .adc_data   (lane_word[0][13:0]),
    .adc_ovr    (lane_word[0][14]),
    .stream_run (1'b0),
    .stream_tick(1'b0),
    .lane_ready (),
    .lane_slip  (),
    .look_data  (),
    .look_valid (),
    .eq_data    (),
    .est_clip   (),
    .est_snr    (),
    .tap_clip   (),
    .err_sign   (1'b0),
    .err_valid  (1'b0),
    .cfg_sel    (1'b0),
    .cfg_write  (1'b0),
    .cfg_read   (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (),
    .cfg_ack    (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  initial begin
    string pattern_file;
    string trace_file;
    int trace;

    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "scan shift: +patterns= and +trace= are required");
    $readmemb(pattern_file, patterns);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "scan shift: cannot write %s", trace_file);

    // Let the registered resets release before the first recorded cycle
    repeat (WARMUP) @(negedge shift_clock);

    // Record each output before the edge that shifts the cycle's input in
    $display("scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      $fwrite(trace, "%b\n", scan_out);
      scan_in = patterns[cycle];
      if (cycle % 1000 == 999)
        $display("scan shift: %0d cycles", cycle + 1);
    end
    $fclose(trace);
    $display("scan shift done");
    $finish;
  end

endmodule
