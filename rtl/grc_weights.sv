// Range weights and normalization

module grc_weights (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [1:0]      phase_enable,
  input  logic [3:0]      lane_enable,
  input  logic [2:0]      clip_shift,
  input  logic [1:0]      fallback_range,
  input  logic [15:0]     blend_hold,
  input  logic [3:0][11:0] range_clip,
  input  logic [3:0][7:0] range_snr,
  input  logic [3:0]      range_tap_clip,
  input  logic [3:0]      range_valid,
  output logic [3:0][15:0] weight
);

  localparam int DIVIDE_STAGES = 8;
  localparam int RAW_CARRIES = 10;
  localparam int LEAD_CARRIES = 10;

  logic first_clk;
  logic second_clk;
  logic even_step;
  logic even_step_done;
  logic step_enable;
  logic even_clk;
  logic step_clk;

  logic [3:0]       lane_enable_q;
  logic [15:0]      blend_hold_q;
  logic [2:0]       clip_shift_q;
  logic [3:0][11:0] sample_clip;
  logic [3:0][7:0]  sample_snr;
  logic [3:0]       running;
  logic [3:0][15:0] run_count;
  logic [3:0]       sample_active;
  logic [3:0][7:0]  clip_factor;
  logic [3:0][7:0]  factor_snr;
  logic [3:0]       factor_active;
  logic [3:0][12:0] mantissa_product;
  logic [3:0][3:0]  product_exponent;
  logic [3:0]       product_active;
  logic [3:0][19:0] raw;
  logic [21:0]      raw_sum;
  logic [4:0]       lead;
  logic [21:0]      sum_q;
  logic [4:0]       lead_q;
  logic             sum_zero;
  logic [15:0]      divisor_q;
  logic [4:0]       lead_divide;
  logic             zero_divide;
  logic [1:0]       fallback_divide;
  logic [1:0]       fallback_final;
  logic [3:0][19:0] raw_carry [RAW_CARRIES];
  logic [7:0]       lead_carry [LEAD_CARRIES];
  logic [15:0]      last_remainder;
  // the last step leaves its remainder unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]      last_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0]      reciprocal;
  logic             upper_turn;
  logic [1:0][19:0] operand;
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

  // copy the settings next to the weights
  // The register unit sits at the west end of the strip, so these copies keep
  // its wires off the compare and the clip shift. They load one cycle before
  // the first weight stage and need no reset.
  always_ff @(posedge second_clk) begin
    lane_enable_q <= lane_enable;
    blend_hold_q <= blend_hold;
    clip_shift_q <= clip_shift;
  end

  // register the range estimates at the centre
  assign running = lane_enable_q & range_valid;

  always_ff @(posedge first_clk) begin
    for (int k = 0; k < 4; k++) begin
      sample_clip[k] <= range_clip[k];
      sample_snr[k] <= range_snr[k];
      sample_active[k] <= running[k] && run_count[k] >= blend_hold_q && !range_tap_clip[k];
    end
  end

  // count the samples that each range has run in a row
  // The counts have no reset, because look_valid is low for the first 2,048
  // samples after a core reset and clears them.
  always_ff @(posedge first_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!running[k]) begin
        run_count[k] <= '0;
      end else if (run_count[k] != 16'hFFFF) begin
        run_count[k] <= run_count[k] + 16'd1;
      end
    end
  end

  // form the raw weights in three steps
  for (genvar k = 0; k < 4; k++) begin : g_raw
    logic [18:0] clip_scaled;

    assign clip_scaled = {7'd0, sample_clip[k]} << clip_shift_q;

    always_ff @(posedge second_clk) begin
      clip_factor[k] <= (clip_scaled[18:8] != '0) ? 8'd0 : ~clip_scaled[7:0];
      factor_snr[k] <= sample_snr[k];
      factor_active[k] <= sample_active[k];
    end

    always_ff @(posedge first_clk) begin
      mantissa_product[k] <= clip_factor[k] * {1'b1, factor_snr[k][3:0]};
      product_exponent[k] <= factor_snr[k][7:4];
      product_active[k] <= factor_active[k];
    end

    always_ff @(posedge second_clk) begin
      raw[k] <= product_active[k] ? 20'(({15'd0, mantissa_product[k]} << product_exponent[k]) >> 8) : '0;
    end
  end

  // add the raw weights
  always_ff @(posedge first_clk) begin
    raw_sum <= 22'(raw[0]) + 22'(raw[1]) + 22'(raw[2]) + 22'(raw[3]);
  end

  // find the leading one of the sum
  always_comb begin
    lead = '0;
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (raw_sum[bit_index]) begin
        lead = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge second_clk) begin
    sum_q <= raw_sum;
    lead_q <= lead;
    sum_zero <= raw_sum == '0;
  end

  // normalize the sum to sixteen bits
  // Sample the fallback range once per sample, so that a register write
  // between the two halves of the beat never selects two ranges.
  always_ff @(posedge first_clk) begin
    divisor_q <= 16'((sum_q << (5'd21 - lead_q)) >> 6);
    lead_divide <= lead_q;
    zero_divide <= sum_zero;
    fallback_divide <= fallback_range;
  end

  // pair the steps of each divider stage
  // Skip the even step in a first cycle that follows another with no second
  // cycle between them, as after a core reset in a first cycle. Every stage
  // already holds what that step would load.
  always_ff @(posedge clk) begin
    if (phase_enable[0]) begin
      even_step_done <= 1'b1;
    end else if (phase_enable[1]) begin
      even_step_done <= 1'b0;
    end
  end

  assign even_step = phase_enable[0] && !even_step_done;
  assign step_enable = phase_enable[1] || even_step;

  grc_clock_gate u_even_gate (
    .clk(clk),
    .enable(even_step),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  grc_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_enable),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  // divide 2^31 by the divisor, one quotient bit a cycle and two a stage
  // Each remainder register holds the input of its stage's next step. The
  // select between the two steps then lies in front of the register, so the
  // buffer tree of even_step_done stays out of the subtractor paths.
  for (genvar stage = 1; stage <= DIVIDE_STAGES; stage++) begin : g_divide
    localparam int ODD_BIT = 18 - 2 * stage;

    logic [15:0] divisor_in;
    logic [15:0] entry_remainder;
    logic [16:0] previous_quotient;
    logic [16:0] step;
    logic [15:0] stage_divisor;
    logic [15:0] stage_remainder;
    logic [16:0] odd_quotient;
    logic        even_bit;
    logic [16:0] stage_quotient;

    if (stage == 1) begin : g_first
      assign divisor_in = divisor_q;
      assign entry_remainder = 16'h4000;
      assign previous_quotient = '0;
    end else begin : g_next
      assign divisor_in = g_divide[stage-1].stage_divisor;
      assign entry_remainder = g_divide[stage-1].step[15:0];
      assign previous_quotient = g_divide[stage-1].stage_quotient;
    end

    assign step = divide_step(stage_remainder, divisor_in);

    // load the previous stage's result in a first cycle, this stage's in a second
    always_ff @(posedge step_clk) begin
      stage_remainder <= even_step_done ? step[15:0] : entry_remainder;
    end

    always_ff @(posedge second_clk) begin
      odd_quotient <= previous_quotient;
      odd_quotient[ODD_BIT] <= step[16];
    end

    // pass the divisor on and keep the even bit
    always_ff @(posedge even_clk) begin
      stage_divisor <= divisor_in;
      even_bit <= step[16];
    end

    assign stage_quotient = odd_quotient | (17'(even_bit) << (ODD_BIT - 1));
  end

  // take the last quotient bit
  always_ff @(posedge even_clk) begin
    last_remainder <= g_divide[DIVIDE_STAGES].step[15:0];
  end

  assign last_step = divide_step(last_remainder, g_divide[DIVIDE_STAGES].stage_divisor);

  always_ff @(posedge second_clk) begin
    reciprocal <= g_divide[DIVIDE_STAGES].stage_quotient;
    reciprocal[0] <= last_step[16];
  end

  // carry the raw weights past the divider
  always_ff @(posedge first_clk) begin
    raw_carry[0] <= raw;
    for (int carry = 1; carry < RAW_CARRIES; carry++) begin
      raw_carry[carry] <= raw_carry[carry-1];
    end
  end

  // carry the leading one position, the zero flag and the fallback range
  always_ff @(posedge second_clk) begin
    lead_carry[0] <= {fallback_divide, zero_divide, lead_divide};
    for (int carry = 1; carry < LEAD_CARRIES; carry++) begin
      lead_carry[carry] <= lead_carry[carry-1];
    end
  end

  assign zero_final = lead_carry[LEAD_CARRIES-1][5];
  assign lead_final = lead_carry[LEAD_CARRIES-1][4:0];
  assign fallback_final = lead_carry[LEAD_CARRIES-1][7:6];

  // register the multiplier operands
  // Ranges 0 and 1 are loaded in the second cycle of the beat and ranges 2
  // and 3 in the first, so the beat select never reaches the multipliers.
  assign upper_turn = phase_enable[0];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      operand[pair] <= upper_turn ? raw_carry[RAW_CARRIES-1][pair+2] : raw_carry[RAW_CARRIES-1][pair];
    end
  end

  // multiply by the reciprocal in two halves
  for (genvar pair = 0; pair < 2; pair++) begin : g_multiply
    logic [28:0] low;
    logic [27:0] high;

    assign low = operand[pair] * reciprocal[8:0];
    assign high = operand[pair] * reciprocal[16:9];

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
    logic        scale_clk;
    logic        limit_clk;
    logic [36:0] product_sum;
    logic [36:0] scaled_weight;
    logic        scaled_over;
    logic [15:0] scaled_low;
    logic        scaled_zero;
    logic        scaled_fallback;
    logic [15:0] weight_q;

    if (k < 2) begin : g_lower
      assign add_clk = second_clk;
      assign scale_clk = first_clk;
      assign limit_clk = second_clk;
    end else begin : g_upper
      assign add_clk = first_clk;
      assign scale_clk = second_clk;
      assign limit_clk = first_clk;
    end

    always_ff @(posedge add_clk) begin
      product_sum <= 37'(product_low[k]) + {product_high[k], 9'd0};
    end

    assign scaled_weight = product_sum >> (lead_final + 5'd1);

    always_ff @(posedge scale_clk) begin
      scaled_over <= scaled_weight[36:16] != '0;
      scaled_low <= scaled_weight[15:0];
      scaled_zero <= zero_final;
      scaled_fallback <= fallback_final == 2'(k);
    end

    always_ff @(posedge limit_clk) begin
      if (scaled_zero) begin
        weight_q <= scaled_fallback ? 16'h8000 : 16'h0000;
      end else if (scaled_over || scaled_low > 16'h8000) begin
        weight_q <= 16'h8000;
      end else begin
        weight_q <= scaled_low;
      end
    end

    assign weight[k] = weight_q;
  end

endmodule
