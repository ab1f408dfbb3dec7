// Reference select and delay

module grc_reference
  import grc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            look_enable,
  input  logic            shift_enable,
  input  logic            select_enable,
  input  logic            group_enable,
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
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [3:0][15:0] look_data_q;
  logic [1:0]       select_q;
  logic [4:0]       ref_delay_q;
  logic [15:0]      history_word [DEPTH];
  logic [DEPTH-1:0] history_valid;
  logic             history_clk;
  logic [5:0]       tap;
  logic [15:0]      group_word [GROUPS];
  logic [GROUPS-1:0] group_valid;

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

  // sample the reference range with the partition outputs
  // The select comes from the register unit at the west end of the strip, so
  // a local copy keeps that wire off the history input. The word and its
  // valid flag always use the same copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else if (look_enable) begin
      select_q <= ref_select;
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
    history_word[0] <= look_data_q[select_q];
    for (int entry = 1; entry < DEPTH; entry++) begin
      history_word[entry] <= history_word[entry-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (shift_enable) begin
      history_valid <= {history_valid[DEPTH-2:0], lane_look_valid[select_q]};
    end
  end

  // copy the delay next to the read point
  // Like the select, the delay comes from the west end of the strip, and the
  // copy keeps that wire off the adder below.
  always_ff @(posedge clk) begin
    ref_delay_q <= ref_delay;
  end

  // sample the read point once per sample
  // The tap is held from two cycles before the read, so a REF_DELAY write
  // never mixes the group and entry of two different delays.
  always_ff @(posedge clk) begin
    if (select_enable) begin
      tap <= 6'(ref_delay_q) + 6'(TAP_OFFSET);
    end
  end

  // read the delayed reference in two steps
  // The history shifts on the same edge as the final read, so the group read
  // one cycle earlier sees the same entries.
  always_ff @(posedge clk) begin
    if (group_enable) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_word[group] <= '0;
        for (int entry = 0; entry < GROUP_SIZE; entry++) begin
          if (group * GROUP_SIZE + entry < DEPTH && tap[2:0] == 3'(entry)) begin
            group_word[group] <= history_word[group*GROUP_SIZE+entry];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else if (group_enable) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_valid[group] <= 1'b0;
        for (int entry = 0; entry < GROUP_SIZE; entry++) begin
          if (group * GROUP_SIZE + entry < DEPTH && tap[2:0] == 3'(entry)) begin
            group_valid[group] <= history_valid[group*GROUP_SIZE+entry];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
    end else if (tap_enable) begin
      reference_valid <= group_valid[tap[5:3]];
    end
  end

  always_ff @(posedge clk) begin
    if (tap_enable) begin
      reference_word <= group_word[tap[5:3]];
    end
  end

endmodule
