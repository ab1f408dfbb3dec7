// Folded reciprocal divider against the unfolded one

module grc_weights_fold_check
  import grc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_enable,
  input  logic [3:0]       lane_ready,
  input  logic [2:0]       clip_shift,
  input  logic [1:0]       fallback_range,
  input  logic [15:0]      blend_hold,
  input  logic [3:0][11:0] range_clip,
  input  logic [3:0][7:0]  range_snr,
  input  logic [3:0]       range_tap_clip,
  input  logic [3:0]       range_valid
);

  localparam int EQ_STAGE = EQ_LATENCY + 1;
  localparam int FOLDED_STAGES = 8;

  logic             stream_run;
  logic             stream_tick;
  logic [1:0]       tick_stage;
  // the harness needs only the first two tick stages
  /* verilator lint_off UNUSEDSIGNAL */
  logic             output_filled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       phase_enable;
  logic [3:0][15:0] unfolded_weight;
  logic [3:0][15:0] folded_weight;
  logic             after_first;

  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor_value);
    logic        borrow;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    {borrow, difference} = {1'b0, remainder, 1'b0} - {2'b00, divisor_value};
    if (borrow) begin
      return {1'b0, remainder[14:0], 1'b0};
    end
    return {1'b1, difference[15:0]};
  endfunction

  // time the beat as the top does
  // The reset is free, so a core reset can cut the beat after its first
  // cycle, and the next cycle that opens a gate is then a first cycle again.
  grc_stream_ctrl #(
    .STAGES(2)
  ) u_stream_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .lane_enable(lane_enable),
    .lane_ready(lane_ready),
    .stream_run(stream_run),
    .stream_tick(stream_tick),
    .tick_stage(tick_stage),
    .output_filled(output_filled)
  );

  assign phase_enable = {tick_stage[EQ_STAGE % 2], tick_stage[(EQ_STAGE + 1) % 2]};

  // both weight units on the same inputs, in functional mode
  grc_weights_unfolded u_unfolded (
    .clk(clk),
    .scan_en(1'b0),
    .phase_enable(phase_enable),
    .lane_enable(lane_enable),
    .clip_shift(clip_shift),
    .fallback_range(fallback_range),
    .blend_hold(blend_hold),
    .range_clip(range_clip),
    .range_snr(range_snr),
    .range_tap_clip(range_tap_clip),
    .range_valid(range_valid),
    .weight(unfolded_weight)
  );

  grc_weights u_folded (
    .clk(clk),
    .scan_en(1'b0),
    .phase_enable(phase_enable),
    .lane_enable(lane_enable),
    .clip_shift(clip_shift),
    .fallback_range(fallback_range),
    .blend_hold(blend_hold),
    .range_clip(range_clip),
    .range_snr(range_snr),
    .range_tap_clip(range_tap_clip),
    .range_valid(range_valid),
    .weight(folded_weight)
  );

  // compare the weights in every cycle of functional mode
  always_comb begin
    assert (folded_weight == unfolded_weight);
  end

  // The assertions below state the invariant that makes the comparison
  // inductive, so that signal correspondence proves it in one step. A first
  // cycle that repeats reloads the unfolded even stages, so the invariant says
  // that after a first cycle each of them holds the step of the odd stage
  // before it. PDR clauses cannot express that relation. A folded remainder
  // register holds the input of its stage's next step, which after a first
  // cycle is the remainder of the even stage before it (2^14 in stage 1).

  // note whether the last open gate was a first cycle
  always_ff @(posedge clk) begin
    if (phase_enable[0]) begin
      after_first <= 1'b1;
    end else if (phase_enable[1]) begin
      after_first <= 1'b0;
    end
  end

  always_comb begin
    assert (!(phase_enable[0] && phase_enable[1]));
    assert (!phase_enable[1] || after_first);
    assert (u_folded.even_step_done == after_first);
  end

  // match each folded stage to two unfolded stages
  for (genvar stage = 1; stage <= FOLDED_STAGES; stage++) begin : g_stage
    localparam int ODD = 2 * stage - 1;
    localparam int EVEN = 2 * stage;

    logic [15:0] before_divisor;
    logic [15:0] before_remainder;
    logic [16:0] even_step;
    logic [16:0] even_quotient;

    if (stage == 1) begin : g_first
      assign before_divisor = u_unfolded.divisor_q;
      assign before_remainder = 16'h4000;
    end else begin : g_next
      assign before_divisor = u_unfolded.g_divide[EVEN-2].g_carry.stage_divisor;
      assign before_remainder = u_unfolded.g_divide[EVEN-2].g_carry.stage_remainder;
    end

    assign even_step = divide_step(u_unfolded.g_divide[ODD].g_carry.stage_remainder,
                                   u_unfolded.g_divide[ODD].g_carry.stage_divisor);

    always_comb begin
      even_quotient = u_unfolded.g_divide[ODD].stage_quotient;
      even_quotient[17-EVEN] = even_step[16];
    end

    always_comb begin
      assert (u_folded.g_divide[stage].stage_divisor == u_unfolded.g_divide[EVEN].g_carry.stage_divisor);
      assert (u_folded.g_divide[stage].odd_quotient == u_unfolded.g_divide[ODD].stage_quotient);
      assert (u_folded.g_divide[stage].even_bit == u_unfolded.g_divide[EVEN].stage_quotient[17-EVEN]);
      if (after_first) begin
        assert (u_folded.g_divide[stage].stage_remainder == before_remainder);
        assert (u_folded.g_divide[stage].stage_quotient == u_unfolded.g_divide[EVEN].stage_quotient);
        assert (u_unfolded.g_divide[ODD].g_carry.stage_divisor == u_unfolded.g_divide[EVEN].g_carry.stage_divisor);
        assert (u_unfolded.g_divide[EVEN].g_carry.stage_remainder == even_step[15:0]);
        assert (u_unfolded.g_divide[EVEN].stage_quotient == even_quotient);
      end else begin
        assert (u_folded.g_divide[stage].stage_remainder == u_unfolded.g_divide[ODD].g_carry.stage_remainder);
        assert (u_unfolded.g_divide[ODD].g_carry.stage_divisor == before_divisor);
      end
    end
  end

  // match the last remainder and the reciprocal registers
  always_comb begin
    assert (u_folded.last_remainder == u_unfolded.g_divide[16].g_carry.stage_remainder);
    assert (u_folded.reciprocal == u_unfolded.g_divide[17].stage_quotient);
  end

endmodule
