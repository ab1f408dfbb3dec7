// PECTEN-GRC four-state testbench

`timescale 1ns/1ps

module pecten_grc_x_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 50.0;
  localparam integer OUTPUTS_NEEDED = 64;
  localparam integer CYCLE_LIMIT = 6000;

  reg core_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_clk = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [3:0] adc_clk = 4'd0;
  reg [14:0] lane_word [0:3];
  reg [7:0] ring_in_data = 8'h00;
  reg ring_in_valid = 1'b0;
  wire [23:0] out_data;
  wire out_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [23:0] scan_out;

  integer errors = 0;
  integer outputs = 0;
  integer core_cycles = 0;
  integer ring_bytes = 0;
  reg core_checked = 1'b0;
  reg ring_checked = 1'b0;
  reg [15:0] lfsr [0:3];

  pecten_grc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .adc_clk0       (adc_clk[0]),
    .adc_data0      (lane_word[0][13:0]),
    .adc_ovr0       (lane_word[0][14]),
    .adc_clk1       (adc_clk[1]),
    .adc_data1      (lane_word[1][13:0]),
    .adc_ovr1       (lane_word[1][14]),
    .adc_clk2       (adc_clk[2]),
    .adc_data2      (lane_word[2][13:0]),
    .adc_ovr2       (lane_word[2][14]),
    .adc_clk3       (adc_clk[3]),
    .adc_data3      (lane_word[3][13:0]),
    .adc_ovr3       (lane_word[3][14]),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : lane
      initial begin
        #(1.3 + 3.1 * k);
        forever begin
          adc_clk[k] = 1'b1;
          #(CORE_PERIOD);
          adc_clk[k] = 1'b0;
          #(CORE_PERIOD);
        end
      end

      // Drive a pseudo-random sample with a rare over-range 8 ns after each edge.
      initial begin
        lfsr[k] = 16'hACE1 + 16'd97 * k;
        lane_word[k] = 15'd0;
        forever begin
          @(posedge adc_clk[k]);
          #8;
          lfsr[k] = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};
          lane_word[k] = {lfsr[k][15:10] == 6'd0, lfsr[k][13:0] >> 2};
        end
      end
    end
  endgenerate

  // core side checks
  always @(negedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (core_checked) begin
      if (^{out_valid, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("ERROR at %0t: out_valid %b scan_out %h unknown", $time, out_valid, scan_out);
      end
      if (out_valid === 1'b1) begin
        outputs = outputs + 1;
        if (^out_data === 1'bx) begin
          errors = errors + 1;
          if (errors <= 5)
            $display("ERROR at %0t: out_data %h unknown with out_valid", $time, out_data);
        end
      end
    end
  end

  // ring side checks
  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if (^{ring_out_valid, ring_out_data} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("ERROR at %0t: ring_out_valid %b ring_out_data %h unknown", $time, ring_out_valid, ring_out_data);
      end
      if (ring_out_valid === 1'b1)
        ring_bytes = ring_bytes + 1;
    end
  end

  // send one ring frame
  task ring_frame;
    input [63:0] bytes;
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        @(posedge ring_clk);
        #10;
        ring_in_valid = 1'b1;
        ring_in_data = bytes[63 - 8 * i -: 8];
      end
      @(posedge ring_clk);
      #10;
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      repeat (24) @(posedge ring_clk);
    end
  endtask

  initial begin
    $display("four-state run: reset");
    repeat (6) @(posedge ring_clk);
    #10;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_checked = 1'b1;
    wait (core_cycles >= 40);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(negedge core_clk);
    core_checked = 1'b1;

    // read the identifier, then write and read CONTROL
    $display("four-state run: ring accesses");
    ring_frame({8'h2A, 8'd0, 8'd0, 32'd0, 8'd0});
    ring_frame({8'hAA, 8'd0, 8'd1, 32'h0000_000F, 8'd0});
    ring_frame({8'h2A, 8'd1, 8'd16, 32'd0, 8'd0});

    $display("four-state run: streaming");
    while (outputs < OUTPUTS_NEEDED && core_cycles < CYCLE_LIMIT + 40)
      @(negedge core_clk);

    $display("four-state run: %0d core cycles, %0d outputs, %0d ring bytes out, %0d errors", core_cycles, outputs, ring_bytes, errors);
    if (outputs < OUTPUTS_NEEDED) begin
      $display("ERROR: only %0d outputs within %0d cycles", outputs, CYCLE_LIMIT);
      errors = errors + 1;
    end
    if (ring_bytes < 24) begin
      $display("ERROR: only %0d ring bytes came out", ring_bytes);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
