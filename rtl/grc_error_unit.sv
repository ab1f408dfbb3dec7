// Range error unit

module grc_error_unit
  import grc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        look_enable,
  input  logic        capture_enable,
  input  logic        return_enable,
  input  logic        lane_enable,

  // partition outputs
  input  logic        look_valid,
  input  logic [19:0] eq_data,
  input  logic [11:0] est_clip,
  input  logic [7:0]  est_snr,
  input  logic        tap_clip,

  // reference broadcast
  input  logic [15:0] reference_word,
  input  logic        reference_valid,

  // update request to the partition
  output logic        err_sign,
  output logic        err_valid,

  // registered sample for the weights and blend
  output logic [19:0] range_data,
  output logic [11:0] range_clip,
  output logic [7:0]  range_snr,
  output logic        range_tap_clip,
  output logic        range_valid
);

  localparam int VALID_DELAY = (EQ_LATENCY - LOOK_LATENCY) / 2;

  logic [VALID_DELAY-1:0] valid_line;
  logic [15:0]            reference_word_q;
  logic                   reference_valid_q;
  logic signed [18:0]     reference_scaled;
  logic signed [20:0]     error;
  logic                   update;

  // delay look_valid to the equalizer output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else if (look_enable) begin
      valid_line <= {valid_line[VALID_DELAY-2:0], look_valid};
    end
  end

  // register the partition outputs and the reference hop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      reference_valid_q <= 1'b0;
    end else if (capture_enable) begin
      range_valid <= valid_line[VALID_DELAY-1];
      reference_valid_q <= reference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_enable) begin
      range_data <= eq_data;
      range_clip <= est_clip;
      range_snr <= est_snr;
      range_tap_clip <= tap_clip;
      reference_word_q <= reference_word;
    end
  end

  // form the error against the reference
  assign reference_scaled = {reference_word_q[14:0], 4'd0};
  assign error = 21'(reference_scaled) - 21'(signed'(range_data));

  assign update = (error != '0)
               && lane_enable
               && reference_valid_q
               && !reference_word_q[15]
               && !range_tap_clip
               && range_valid;

  // return the update request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_sign <= 1'b0;
    end else if (return_enable) begin
      err_valid <= update;
      err_sign <= update && error[20];
    end
  end

endmodule
