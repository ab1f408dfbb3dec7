// Clip and power estimator

module grc_estimator #(
  parameter int TAPS = grc_pkg::EQ_TAPS
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            sample_tick,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     lane_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]     leaving_word,
  input  logic [TAPS-1:0] tap_clip_flags,
  input  logic [9:0]      noise_floor,
  output logic [11:0]     est_clip,
  output logic [7:0]      est_snr,
  output logic            tap_clip
);

  if (grc_pkg::EQ_LATENCY != 20) begin : g_latency_check
    $error("estimator pipeline does not match grc_pkg");
  end

  // Cycles after sample_tick (T0)
  localparam int ENTER_CYCLE = 2;
  localparam int OLD_CYCLE = 11;
  localparam int HOLD_CYCLE = 13;
  localparam int SUM_CYCLE = 15;
  localparam int LEAD_CYCLE = 16;
  localparam int LEVEL_CYCLE = 17;
  localparam int OUTPUT_CYCLE = 19;

  logic [OUTPUT_CYCLE:1] strobe;
  logic [14:0]           new_delay [4];
  logic                  delay_clk;
  logic signed [14:0]    operand_value;
  logic                  operand_clip;
  logic [13:0]           square_operand;
  logic                  square_clip;
  logic [20:0]           partial_low;
  logic [20:0]           partial_high;
  logic                  partial_clip;
  logic [26:0]           square;
  logic                  square_clip_flag;
  logic [26:0]           new_square;
  logic                  new_clip;
  logic signed [27:0]    difference;
  logic signed [1:0]     clip_change;
  logic [37:0]           power;
  logic [11:0]           count;
  logic [5:0]            lead;
  logic [9:0]            level;
  logic [11:0]           count_hold;
  logic signed [10:0]    snr_raw;
  logic [3:0]            tap_clip_delay;

  // Track the cycles of the current sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= {strobe[OUTPUT_CYCLE-1:1], sample_tick};
    end
  end

  // Delay the new sample by four samples so that it meets the leaving one.
  // The line also shifts in the three beats after a sample, so that the
  // last sample before the ticks stop still reaches the squarer.
  grc_clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (strobe[ENTER_CYCLE] | strobe[ENTER_CYCLE+2] | strobe[ENTER_CYCLE+4] | strobe[ENTER_CYCLE+6]),
    .test_enable(test_enable),
    .gated_clk  (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    new_delay[0] <= {lane_word[15], lane_word[13:0]};
    for (int k = 1; k < 4; k++) begin
      new_delay[k] <= new_delay[k-1];
    end
  end

  // Share the squarer: new sample first, leaving sample one cycle later
  always_comb begin
    if (strobe[OLD_CYCLE]) begin
      operand_value = leaving_word[14:0];
      operand_clip = leaving_word[15];
    end else begin
      operand_value = {new_delay[3][13], new_delay[3][13:0]};
      operand_clip = new_delay[3][14];
    end
  end

  always_ff @(posedge clk) begin
    square_operand <= 14'(operand_value[14] ? -operand_value : operand_value);
    square_clip <= operand_clip;
  end

  // Square in two steps
  always_ff @(posedge clk) begin
    partial_low <= square_operand * square_operand[6:0];
    partial_high <= square_operand * square_operand[13:7];
    partial_clip <= square_clip;
  end

  always_ff @(posedge clk) begin
    square <= 27'({partial_high, 7'd0}) + 27'(partial_low);
    square_clip_flag <= partial_clip;
  end

  // Hold the new square and subtract the leaving one
  always_ff @(posedge clk) begin
    if (strobe[HOLD_CYCLE]) begin
      new_square <= square;
      new_clip <= square_clip_flag;
    end
  end

  always_ff @(posedge clk) begin
    difference <= $signed({1'b0, new_square}) - $signed({1'b0, square});
    clip_change <= $signed({1'b0, new_clip}) - $signed({1'b0, square_clip_flag});
  end

  // Sliding sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power <= '0;
      count <= '0;
    end else if (strobe[SUM_CYCLE]) begin
      power <= power + 38'(difference);
      count <= count + 12'(clip_change);
    end
  end

  // Find the leading one of the power
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
    end else if (strobe[LEAD_CYCLE]) begin
      lead <= '0;
      for (int i = 1; i < 38; i++) begin
        if (power[i]) begin
          lead <= 6'(i);
        end
      end
    end
  end

  // Append the four bits below it
  logic [41:0] power_extended;
  logic [3:0]  fraction;

  assign power_extended = {power, 4'd0};
  assign fraction = 4'(power_extended >> lead);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      count_hold <= '0;
    end else if (strobe[LEVEL_CYCLE]) begin
      level <= {lead, fraction};
      count_hold <= count;
    end
  end

  // Take the taps' clip flags with the leaving sample and carry them along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_clip_delay <= '0;
    end else begin
      if (strobe[OLD_CYCLE]) begin
        tap_clip_delay[0] <= |tap_clip_flags;
      end
      for (int k = 1; k < 4; k++) begin
        if (strobe[OLD_CYCLE+2*k]) begin
          tap_clip_delay[k] <= tap_clip_delay[k-1];
        end
      end
    end
  end

  // Drive the ports and hold them between samples
  assign snr_raw = $signed({1'b0, level}) - $signed({1'b0, noise_floor});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_clip <= '0;
      est_snr <= '0;
      tap_clip <= 1'b0;
    end else if (strobe[OUTPUT_CYCLE]) begin
      est_clip <= count_hold;
      if (snr_raw < 0) begin
        est_snr <= 8'd0;
      end else if (snr_raw > 11'sd255) begin
        est_snr <= 8'd255;
      end else begin
        est_snr <= snr_raw[7:0];
      end
      tap_clip <= tap_clip_delay[3];
    end
  end

endmodule
