// Reference select and delay

module grc_reference
  import grc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            look_enable,
  input  logic            shift_enable,
  input  logic            tap_enable,
  input  logic [1:0]      ref_select,
  input  logic [4:0]      ref_delay,
  input  logic [3:0][15:0] look_data,
  input  logic [3:0]      look_valid,
  output logic [3:0]      lane_look_valid,
  output logic [15:0]     reference_word,
  output logic            reference_valid
);

  // The history is written one cycle after the input registers and read one
  // cycle before the broadcast hop, so the newest entry at the read is this
  // many samples ahead of the sample that the error units need.
  localparam int TAP_OFFSET = (EQ_LATENCY - LOOK_LATENCY) / 2 - 2;
  localparam int DEPTH = 32 + TAP_OFFSET;

  logic [3:0][15:0] look_data_q;
  logic [15:0]      history_word [DEPTH];
  logic [DEPTH-1:0] history_valid;
  logic             history_clk;
  logic [5:0]       tap;

  // register the partition outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_look_valid <= '0;
    end else if (look_enable) begin
      lane_look_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (look_enable) begin
      look_data_q <= look_data;
    end
  end

  // shift the selected range into the history
  grc_clock_gate u_history_gate (
    .clk(clk),
    .enable(shift_enable),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_word[0] <= look_data_q[ref_select];
    for (int entry = 1; entry < DEPTH; entry++) begin
      history_word[entry] <= history_word[entry-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (shift_enable) begin
      history_valid <= {history_valid[DEPTH-2:0], lane_look_valid[ref_select]};
    end
  end

  // read the delayed reference
  assign tap = 6'(ref_delay) + 6'(TAP_OFFSET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
    end else if (tap_enable) begin
      reference_valid <= history_valid[tap];
    end
  end

  always_ff @(posedge clk) begin
    if (tap_enable) begin
      reference_word <= history_word[tap];
    end
  end

endmodule
