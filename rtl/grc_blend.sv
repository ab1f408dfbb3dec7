// Weighted blend and output register

module grc_blend (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      phase_enable,
  input  logic            output_enable,
  input  logic [3:0][19:0] range_data,
  input  logic [3:0][15:0] weight,
  output logic [23:0]     out_data,
  output logic            out_valid
);

  localparam int DATA_DELAY = 14;

  logic first_clk;
  logic second_clk;

  logic [3:0][19:0] data_line [DATA_DELAY];
  logic             upper_turn;
  logic signed [19:0] sample [2];
  logic [15:0]        sample_weight [2];
  logic signed [28:0] lower_low [2];
  logic signed [28:0] lower_high [2];
  logic signed [28:0] upper_low [2];
  logic signed [28:0] upper_high [2];
  logic signed [36:0] lower_product [2];
  logic signed [36:0] upper_product [2];
  logic signed [37:0] lower_sum;
  logic signed [37:0] upper_sum;
  logic signed [38:0] total;
  logic signed [27:0] total_shifted;
  logic [23:0]        limited;
  logic [11:0]        sample_count;
  logic               filled;

  // gate the two beat phases
  grc_clock_gate u_first_gate (
    .clk(clk),
    .enable(phase_enable[0]),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  grc_clock_gate u_second_gate (
    .clk(clk),
    .enable(phase_enable[1]),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  // delay the equalized samples to meet their weights
  always_ff @(posedge second_clk) begin
    data_line[0] <= range_data;
    for (int entry = 1; entry < DATA_DELAY; entry++) begin
      data_line[entry] <= data_line[entry-1];
    end
  end

  // register the multiplier operands
  // Ranges 0 and 1 are loaded in the second cycle of the beat and ranges 2
  // and 3 in the first, following the weights, so the beat select never
  // reaches the multipliers.
  assign upper_turn = phase_enable[1];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      sample[pair] <= upper_turn ? data_line[DATA_DELAY-1][pair+2] : data_line[DATA_DELAY-1][pair];
      sample_weight[pair] <= upper_turn ? weight[pair+2] : weight[pair];
    end
  end

  // multiply in two halves of the weight
  for (genvar pair = 0; pair < 2; pair++) begin : g_multiply
    logic signed [8:0]  weight_low;
    logic signed [8:0]  weight_high;
    logic signed [28:0] low;
    logic signed [28:0] high;

    assign weight_low = {1'b0, sample_weight[pair][7:0]};
    assign weight_high = {1'b0, sample_weight[pair][15:8]};
    assign low = sample[pair] * weight_low;
    assign high = sample[pair] * weight_high;

    always_ff @(posedge second_clk) begin
      lower_low[pair] <= low;
      lower_high[pair] <= high;
    end

    always_ff @(posedge first_clk) begin
      upper_low[pair] <= low;
      upper_high[pair] <= high;
    end
  end

  // add the halves and the ranges
  always_ff @(posedge first_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      lower_product[pair] <= 37'(lower_low[pair]) + (37'(lower_high[pair]) <<< 8);
    end
  end

  always_ff @(posedge second_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      upper_product[pair] <= 37'(upper_low[pair]) + (37'(upper_high[pair]) <<< 8);
    end
  end

  always_ff @(posedge second_clk) begin
    lower_sum <= 38'(lower_product[0]) + 38'(lower_product[1]);
  end

  always_ff @(posedge first_clk) begin
    upper_sum <= 38'(upper_product[0]) + 38'(upper_product[1]);
  end

  assign total = 39'(lower_sum) + 39'(upper_sum);
  assign total_shifted = 28'(total >>> 11);

  // limit to 24 bits
  always_comb begin
    if (total_shifted > 28'sh7F_FFFF) begin
      limited = 24'h7F_FFFF;
    end else if (total_shifted < -28'sh80_0000) begin
      limited = 24'h80_0000;
    end else begin
      limited = total_shifted[23:0];
    end
  end

  // count samples until the lookahead is filled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (output_enable && !sample_count[11]) begin
      sample_count <= sample_count + 12'd1;
    end
  end

  assign filled = sample_count[11];

  // register the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_enable && filled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (output_enable && filled) begin
      out_data <= limited;
    end
  end

endmodule
