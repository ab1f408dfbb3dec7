// Range equalizer

module grc_equalizer #(
  parameter int TAPS = grc_pkg::EQ_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               sample_strobe,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        sample_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               sample_valid,
  input  logic [3:0]         coarse_shift,
  input  logic [3:0]         mu,
  input  logic               freeze,
  input  logic               err_valid,
  input  logic               err_sign,
  input  logic               coef_write,
  input  logic [4:0]         coef_index,
  input  logic [17:0]        coef_wdata,
  output logic [TAPS*18-1:0] coef_values,
  output logic [TAPS-1:0]    tap_clip_flags,
  output logic [15:0]        leaving_word,
  output logic [19:0]        eq_data
);

  // Bit 14 of sample_word repeats the sign of bit 13 and is not stored

  localparam int PAIRS = TAPS / 2;
  localparam int TREE_LEVELS = $clog2(PAIRS);
  localparam int LEAVES = 1 << TREE_LEVELS;
  localparam int ACC_WIDTH = 33 + TREE_LEVELS;

  // The error of sample u is applied while d(u) sits at this history
  // position, which makes its step reach sample u + LMS_DELAY exactly.
  localparam int STEP_AGE = grc_pkg::LMS_DELAY - 1;
  localparam int HISTORY = TAPS + STEP_AGE;

  // Cycles after sample_strobe, which marks the first cycle of a new
  // lookahead word (T0 + 6)
  localparam int LOAD_CYCLE = 1;
  localparam int SHIFT_CYCLE = 3;
  localparam int SECOND_TAP_CYCLE = 5;
  localparam int ROOT_HOLD_CYCLE = 6 + TREE_LEVELS;
  localparam int OUTPUT_CYCLE = 13;

  // Check the figures that the pipeline below was laid out for
  if (TAPS < 12 || TAPS > 20 || TAPS % 2 != 0) begin : g_taps_check
    $error("TAPS must be even and from 12 to 20");
  end

  if (grc_pkg::EQ_LATENCY != 20 || grc_pkg::LMS_DELAY != 7 || grc_pkg::ERR_RETURN != 2) begin : g_latency_check
    $error("equalizer pipeline does not match grc_pkg");
  end

  logic [OUTPUT_CYCLE:1] strobe;
  logic [14:0]           input_word;
  logic                  input_valid;
  logic [14:0]           history [HISTORY];
  logic [STEP_AGE:0]     history_valid;
  logic                  history_clk;
  logic signed [17:0]    coef [TAPS];
  logic                  coef_clk;
  logic                  coef_enable;
  logic                  apply_step;
  logic                  second_tap;

  // Sign-extend a stored value
  function automatic logic signed [14:0] value_of(input logic [13:0] value);
    return {value[13], value};
  endfunction

  // Track the cycles of the current sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= {strobe[OUTPUT_CYCLE-1:1], sample_strobe};
    end
  end

  // Take the lookahead word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_word <= '0;
      input_valid <= 1'b0;
    end else if (strobe[LOAD_CYCLE]) begin
      input_word <= {sample_word[15], sample_word[13:0]};
      input_valid <= sample_valid;
    end
  end

  // Tap history
  grc_clock_gate u_history_gate (
    .clk        (clk),
    .enable     (strobe[SHIFT_CYCLE] | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
      history_valid <= '0;
    end else begin
      history[0] <= input_word;
      for (int i = 1; i < HISTORY; i++) begin
        history[i] <= history[i-1];
      end
      history_valid <= {history_valid[STEP_AGE-1:0], input_valid};
    end
  end

  // Export the clip flags and the leaving word for the estimator
  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      tap_clip_flags[j] = history[j][14];
    end
    leaving_word = {history[TAPS][14], value_of(history[TAPS][13:0])};
  end

  // Coefficient update
  assign apply_step = strobe[SECOND_TAP_CYCLE] & err_valid & history_valid[STEP_AGE] & ~freeze;
  assign coef_enable = apply_step | coef_write | ~rst_n;

  grc_clock_gate u_coef_gate (
    .clk        (clk),
    .enable     (coef_enable),
    .test_enable(test_enable),
    .gated_clk  (coef_clk)
  );

  for (genvar j = 0; j < TAPS; j++) begin : g_coef
    logic signed [14:0] step;
    logic signed [18:0] sum;
    logic signed [17:0] updated;

    // Form the signed step and saturate the sum
    always_comb begin
      step = value_of(history[j+STEP_AGE][13:0]) >>> mu;
      sum = err_sign ? 19'(coef[j]) - 19'(step) : 19'(coef[j]) + 19'(step);
      if (sum[18] != sum[17]) begin
        updated = sum[18] ? 18'sh20000 : 18'sh1ffff;
      end else begin
        updated = sum[17:0];
      end
    end

    // A ring write replaces the step of the same cycle
    always_ff @(posedge coef_clk) begin
      if (!rst_n) begin
        coef[j] <= (j == TAPS / 2) ? 18'sh08000 : 18'sh00000;
      end else if (coef_write && coef_index == 5'(j)) begin
        coef[j] <= coef_wdata;
      end else if (apply_step) begin
        coef[j] <= updated;
      end
    end

    assign coef_values[j*18 +: 18] = coef[j];
  end

  // Multiply two taps per multiplier, one in each cycle of the sample
  assign second_tap = strobe[SECOND_TAP_CYCLE];

  logic signed [31:0] product [PAIRS];

  for (genvar m = 0; m < PAIRS; m++) begin : g_multiplier
    logic signed [14:0] tap_value;
    logic signed [17:0] tap_coef;
    logic signed [24:0] partial_low;
    logic signed [23:0] partial_high;

    assign tap_value = second_tap ? value_of(history[2*m+1][13:0]) : value_of(history[2*m][13:0]);
    assign tap_coef = second_tap ? coef[2*m+1] : coef[2*m];

    // Split the coefficient to fit the multiply in two cycles
    always_ff @(posedge clk) begin
      partial_low <= tap_value * $signed({1'b0, tap_coef[8:0]});
      partial_high <= tap_value * $signed(tap_coef[17:9]);
    end

    always_ff @(posedge clk) begin
      product[m] <= 32'({partial_high, 9'd0}) + 32'(partial_low);
    end
  end

  // Adder tree, shared by the two taps of each multiplier
  logic signed [ACC_WIDTH-1:0] leaf [LEAVES];
  logic signed [ACC_WIDTH-1:0] node [1:LEAVES-1];

  for (genvar m = 0; m < LEAVES; m++) begin : g_leaf
    if (m < PAIRS) begin : g_used
      assign leaf[m] = ACC_WIDTH'(product[m]);
    end else begin : g_unused
      assign leaf[m] = '0;
    end
  end

  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    logic signed [ACC_WIDTH-1:0] left;
    logic signed [ACC_WIDTH-1:0] right;

    if (2 * n >= LEAVES) begin : g_from_leaves
      assign left = leaf[2*n-LEAVES];
      assign right = leaf[2*n+1-LEAVES];
    end else begin : g_from_nodes
      assign left = node[2*n];
      assign right = node[2*n+1];
    end

    always_ff @(posedge clk) begin
      node[n] <= left + right;
    end
  end

  // Add the sums of the two cycles
  logic signed [ACC_WIDTH-1:0] root_hold;
  logic signed [ACC_WIDTH-1:0] acc;

  always_ff @(posedge clk) begin
    if (strobe[ROOT_HOLD_CYCLE]) begin
      root_hold <= node[1];
    end
  end

  always_ff @(posedge clk) begin
    acc <= root_hold + node[1];
  end

  // Coarse shift and saturation
  function automatic logic [19:0] saturate_20(input logic signed [ACC_WIDTH-1:0] value);
    if (value > ACC_WIDTH'(20'sh7ffff)) begin
      return 20'h7ffff;
    end else if (value < ACC_WIDTH'(20'sh80000)) begin
      return 20'h80000;
    end else begin
      return value[19:0];
    end
  endfunction

  logic [19:0] saturated;

  // Keep the output at EQ_LATENCY for every tree depth: a shallow tree
  // gets a separate shift stage.
  if (TREE_LEVELS < 4) begin : g_shift_stage
    logic signed [ACC_WIDTH-1:0] shifted;

    always_ff @(posedge clk) begin
      shifted <= acc >>> (4'd15 - coarse_shift);
    end

    always_ff @(posedge clk) begin
      saturated <= saturate_20(shifted);
    end
  end else begin : g_no_shift_stage
    always_ff @(posedge clk) begin
      saturated <= saturate_20(acc >>> (4'd15 - coarse_shift));
    end
  end

  // Drive the port and hold it between samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_data <= '0;
    end else if (strobe[OUTPUT_CYCLE]) begin
      eq_data <= saturated;
    end
  end

endmodule
