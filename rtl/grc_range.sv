// Range partition

module grc_range #(
  parameter int TAPS = grc_pkg::EQ_TAPS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic [13:0] adc_data,
  input  logic        adc_ovr,
  input  logic        stream_run,
  input  logic        stream_tick,
  output logic        lane_ready,
  output logic        lane_slip,
  output logic [15:0] look_data,
  output logic        look_valid,
  output logic [19:0] eq_data,
  output logic [11:0] est_clip,
  output logic [7:0]  est_snr,
  output logic        tap_clip,
  input  logic        err_sign,
  input  logic        err_valid,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out
);

  // The registered reset is synchronous in the core and asserts the lane
  // reset synchronizer asynchronously, as intended.
  /* verilator lint_off SYNCASYNCNET */
  logic               rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic               run;
  logic               tick;
  logic               sample_tick;
  logic               look_update;
  logic               err_sign_q;
  logic               err_valid_q;
  logic [4:0]         write_gray;
  logic [4:0]         read_gray;
  logic               full_toggle;
  logic [239:0]       storage_flat;
  logic [15:0]        lane_word;
  logic               lane_holding;
  logic               holding;
  logic               filled;
  logic [3:0]         coarse_shift;
  logic [3:0]         mu;
  logic               freeze;
  logic [13:0]        clip_level;
  logic [9:0]         noise_floor;
  logic               slip_clear;
  logic               coef_write;
  logic [4:0]         coef_index;
  logic [17:0]        coef_wdata;
  logic [TAPS*18-1:0] coef_values;
  logic [TAPS-1:0]    tap_clip_flags;
  logic [15:0]        leaving_word;

  // Register the reset pin, which is kept out of the scan chains
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Register the stream and error pins
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      tick <= 1'b0;
      err_sign_q <= 1'b0;
      err_valid_q <= 1'b0;
    end else begin
      run <= stream_run;
      tick <= stream_tick;
      err_sign_q <= err_sign;
      err_valid_q <= err_valid;
    end
  end

  assign sample_tick = tick & run;

  // Lane capture on adc_clk
  grc_lane_capture u_lane_capture (
    .adc_clk     (adc_clk),
    .core_rst_n  (rst_n),
    .test_mode   (test_mode),
    .adc_data    (adc_data),
    .adc_ovr     (adc_ovr),
    .read_gray   (read_gray),
    .write_gray  (write_gray),
    .full_toggle (full_toggle),
    .storage_flat(storage_flat)
  );

  // Lane FIFO read side
  grc_lane_fifo #(.TAPS(TAPS)) u_lane_fifo (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .run         (run),
    .tick        (sample_tick),
    .clip_level  (clip_level),
    .slip_clear  (slip_clear),
    .write_gray  (write_gray),
    .full_toggle (full_toggle),
    .storage_flat(storage_flat),
    .read_gray   (read_gray),
    .lane_word   (lane_word),
    .lane_holding(lane_holding),
    .lane_ready  (lane_ready),
    .lane_slip   (lane_slip),
    .holding     (holding)
  );

  // Lookahead
  grc_lookahead u_lookahead (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .sample_tick (sample_tick),
    .lane_word   (lane_word),
    .lane_holding(lane_holding),
    .look_data   (look_data),
    .look_valid  (look_valid),
    .look_update (look_update),
    .filled      (filled)
  );

  // Equalizer
  grc_equalizer #(.TAPS(TAPS)) u_equalizer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .sample_strobe (look_update),
    .sample_word   (look_data),
    .sample_valid  (look_valid),
    .coarse_shift  (coarse_shift),
    .mu            (mu),
    .freeze        (freeze),
    .err_valid     (err_valid_q),
    .err_sign      (err_sign_q),
    .coef_write    (coef_write),
    .coef_index    (coef_index),
    .coef_wdata    (coef_wdata),
    .coef_values   (coef_values),
    .tap_clip_flags(tap_clip_flags),
    .leaving_word  (leaving_word),
    .eq_data       (eq_data)
  );

  // Estimator
  grc_estimator #(.TAPS(TAPS)) u_estimator (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .sample_tick   (sample_tick),
    .lane_word     (lane_word),
    .leaving_word  (leaving_word),
    .tap_clip_flags(tap_clip_flags),
    .noise_floor   (noise_floor),
    .est_clip      (est_clip),
    .est_snr       (est_snr),
    .tap_clip      (tap_clip)
  );

  // Registers
  grc_range_regs #(.TAPS(TAPS)) u_regs (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .cfg_sel     (cfg_sel),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .coarse_shift(coarse_shift),
    .mu          (mu),
    .freeze      (freeze),
    .clip_level  (clip_level),
    .noise_floor (noise_floor),
    .slip_clear  (slip_clear),
    .coef_write  (coef_write),
    .coef_index  (coef_index),
    .coef_wdata  (coef_wdata),
    .coef_values (coef_values),
    .lane_slip   (lane_slip),
    .lane_ready  (lane_ready),
    .holding     (holding),
    .filled      (filled),
    .est_clip    (est_clip),
    .est_snr     (est_snr)
  );

  // Leave the scan ports to the flow, which stitches the chains
  assign scan_out = '0;

endmodule
