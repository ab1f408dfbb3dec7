// Range weights and normalization

module grc_weights (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [1:0]      phase_enable,
  input  logic [3:0]      lane_enable,
  input  logic [2:0]      clip_shift,
  input  logic [1:0]      fallback_range,
  input  logic [3:0][11:0] range_clip,
  input  logic [3:0][7:0] range_snr,
  input  logic [3:0]      range_tap_clip,
  input  logic [3:0]      range_valid,
  output logic [3:0][15:0] weight
);

  localparam int DIVIDE_STAGES = 8;
  localparam int RAW_CARRIES = 4;
  localparam int LEAD_CARRIES = 5;

  logic first_clk;
  logic second_clk;

  logic [3:0][11:0] sample_clip;
  logic [3:0][7:0]  sample_snr;
  logic [3:0]       sample_active;
  logic [3:0][19:0] raw;
  logic [3:0][19:0] raw_held;
  logic [21:0]      raw_sum;
  logic [4:0]       lead;
  logic [15:0]      divisor;
  logic [4:0]       lead_q;
  logic             sum_zero;
  logic [1:0]       fallback_q;
  logic [1:0]       fallback_final;
  logic [3:0][19:0] raw_carry [RAW_CARRIES];
  logic [7:0]       lead_carry [LEAD_CARRIES];
  logic [15:0]      divisor_q;
  logic [16:0]      reciprocal;
  logic [1:0][19:0] raw_upper;
  logic             upper_turn;
  logic [3:0][28:0] product_low;
  logic [3:0][27:0] product_high;
  logic [1:0][28:0] lower_low;
  logic [1:0][27:0] lower_high;
  logic [1:0][28:0] upper_low;
  logic [1:0][27:0] upper_high;
  logic [4:0]       lead_final;
  logic             zero_final;

  // One restoring division step: double the remainder and subtract the
  // divisor when it fits. Returns the quotient bit and the new remainder.
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor_value);
    logic        borrow;
    // bit 16 of the difference is zero whenever there is no borrow
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    {borrow, difference} = {1'b0, remainder, 1'b0} - {2'b00, divisor_value};
    if (borrow) begin
      return {1'b0, remainder[14:0], 1'b0};
    end
    return {1'b1, difference[15:0]};
  endfunction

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

  // register the range estimates at the centre
  always_ff @(posedge first_clk) begin
    for (int k = 0; k < 4; k++) begin
      sample_clip[k] <= range_clip[k];
      sample_snr[k] <= range_snr[k];
      sample_active[k] <= lane_enable[k] && range_valid[k] && !range_tap_clip[k];
    end
  end

  // form the raw weights
  for (genvar k = 0; k < 4; k++) begin : g_raw
    logic [18:0] clip_scaled;
    logic [7:0]  clip_factor;
    logic [12:0] mantissa_product;
    logic [19:0] snr_scaled;

    assign clip_scaled = {7'd0, sample_clip[k]} << clip_shift;
    assign clip_factor = (clip_scaled[18:8] != '0) ? 8'd0 : ~clip_scaled[7:0];
    assign mantissa_product = clip_factor * {1'b1, sample_snr[k][3:0]};
    assign snr_scaled = 20'(({15'd0, mantissa_product} << sample_snr[k][7:4]) >> 8);

    always_ff @(posedge second_clk) begin
      raw[k] <= sample_active[k] ? snr_scaled : '0;
    end
  end

  // add the raw weights
  always_ff @(posedge first_clk) begin
    raw_sum <= 22'(raw[0]) + 22'(raw[1]) + 22'(raw[2]) + 22'(raw[3]);
    raw_held <= raw;
  end

  // normalize the sum to sixteen bits
  always_comb begin
    lead = '0;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (raw_sum[bit_index]) begin
        lead = 5'(bit_index);
      end
    end
  end

  assign divisor = 16'((raw_sum << (5'd21 - lead)) >> 6);

  always_ff @(posedge second_clk) begin
    divisor_q <= divisor;
    lead_q <= lead;
    sum_zero <= raw_sum == '0;
    fallback_q <= fallback_range;
  end

  // divide 2^31 by the divisor, three bits in the first stage and two in
  // each further one
  for (genvar stage = 1; stage <= DIVIDE_STAGES; stage++) begin : g_divide
    logic [15:0] divisor_in;
    logic [15:0] remainder_in;
    logic [16:0] quotient_in;
    logic [16:0] step_upper;
    // the last stage leaves its remainder unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] step_lower;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16:0] stage_quotient;
    logic        stage_clk;

    if (stage == 1) begin : g_first
      logic [16:0] step_top;
      assign divisor_in = divisor_q;
      assign step_top = divide_step(16'h4000, divisor_q);
      assign remainder_in = step_top[15:0];
      assign quotient_in = {step_top[16], 16'd0};
    end else begin : g_next
      assign divisor_in = g_divide[stage-1].g_carry.stage_divisor;
      assign remainder_in = g_divide[stage-1].g_carry.stage_remainder;
      assign quotient_in = g_divide[stage-1].stage_quotient;
    end

    if (stage % 2 == 1) begin : g_first_phase
      assign stage_clk = first_clk;
    end else begin : g_second_phase
      assign stage_clk = second_clk;
    end

    assign step_upper = divide_step(remainder_in, divisor_in);
    assign step_lower = divide_step(step_upper[15:0], divisor_in);

    if (stage < DIVIDE_STAGES) begin : g_carry
      logic [15:0] stage_divisor;
      logic [15:0] stage_remainder;

      always_ff @(posedge stage_clk) begin
        stage_divisor <= divisor_in;
        stage_remainder <= step_lower[15:0];
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_quotient <= quotient_in;
      stage_quotient[17-2*stage] <= step_upper[16];
      stage_quotient[16-2*stage] <= step_lower[16];
    end
  end

  assign reciprocal = g_divide[DIVIDE_STAGES].stage_quotient;

  // carry the raw weights past the divider
  always_ff @(posedge first_clk) begin
    raw_carry[0] <= raw_held;
    for (int carry = 1; carry < RAW_CARRIES; carry++) begin
      raw_carry[carry] <= raw_carry[carry-1];
    end
  end

  // carry the leading one position, the zero flag and the fallback range
  // Sample the fallback range once per sample, so that a register write
  // between the two halves of the beat never selects two ranges.
  always_ff @(posedge second_clk) begin
    lead_carry[0] <= {fallback_q, sum_zero, lead_q};
    for (int carry = 1; carry < LEAD_CARRIES; carry++) begin
      lead_carry[carry] <= lead_carry[carry-1];
    end
  end

  assign zero_final = lead_carry[LEAD_CARRIES-1][5];
  assign lead_final = lead_carry[LEAD_CARRIES-1][4:0];
  assign fallback_final = lead_carry[LEAD_CARRIES-1][7:6];

  // hold ranges 2 and 3 one cycle longer for the shared multipliers
  always_ff @(posedge second_clk) begin
    raw_upper <= raw_carry[RAW_CARRIES-1][3:2];
  end

  // multiply by the reciprocal in two halves
  // Each multiplier serves ranges 0 and 1 in the first cycle of the beat and
  // ranges 2 and 3 in the second.
  assign upper_turn = phase_enable[1];

  for (genvar pair = 0; pair < 2; pair++) begin : g_multiply
    logic [19:0] operand;
    logic [28:0] low;
    logic [27:0] high;

    assign operand = upper_turn ? raw_upper[pair] : raw_carry[RAW_CARRIES-1][pair];
    assign low = operand * reciprocal[8:0];
    assign high = operand * reciprocal[16:9];

    always_ff @(posedge first_clk) begin
      lower_low[pair] <= low;
      lower_high[pair] <= high;
    end

    always_ff @(posedge second_clk) begin
      upper_low[pair] <= low;
      upper_high[pair] <= high;
    end
  end

  assign product_low = {upper_low, lower_low};
  assign product_high = {upper_high, lower_high};

  // add the halves, scale, limit and apply the fallback
  for (genvar k = 0; k < 4; k++) begin : g_limit
    logic        add_clk;
    logic        limit_clk;
    logic [36:0] product_sum;
    logic [36:0] scaled_weight;
    logic [15:0] weight_q;

    if (k < 2) begin : g_lower
      assign add_clk = second_clk;
      assign limit_clk = first_clk;
    end else begin : g_upper
      assign add_clk = first_clk;
      assign limit_clk = second_clk;
    end

    always_ff @(posedge add_clk) begin
      product_sum <= 37'(product_low[k]) + {product_high[k], 9'd0};
    end

    assign scaled_weight = product_sum >> (lead_final + 5'd1);

    always_ff @(posedge limit_clk) begin
      if (zero_final) begin
        weight_q <= (fallback_final == 2'(k)) ? 16'h8000 : 16'h0000;
      end else if (scaled_weight > 37'h8000) begin
        weight_q <= 16'h8000;
      end else begin
        weight_q <= scaled_weight[15:0];
      end
    end

    assign weight[k] = weight_q;
  end

endmodule
