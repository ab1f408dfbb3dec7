// Lane FIFO read side

module grc_lane_fifo #(
  parameter int TAPS = grc_pkg::EQ_TAPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         tick,
  input  logic [13:0]  clip_level,
  input  logic         slip_clear,
  input  logic [4:0]   write_gray,
  input  logic         full_toggle,
  input  logic [239:0] storage_flat,
  output logic [4:0]   read_gray,
  output logic [15:0]  lane_word,
  output logic         lane_holding,
  output logic         lane_ready,
  output logic         lane_slip,
  output logic         holding
);

  localparam logic [4:0] START_LEVEL = 5'd7;
  // Hold until the last zero word of a re-centring has left the equalizer's taps
  localparam logic [11:0] HOLD_LAST = 12'(grc_pkg::LOOK_DEPTH + TAPS - 2);

  logic [4:0]  write_gray_sync;
  logic        full_toggle_sync;
  logic        full_seen;
  logic        full_event;
  logic [4:0]  write_bin;
  logic [4:0]  read_bin;
  logic [4:0]  read_bin_next;
  logic [4:0]  fill;
  logic        empty;
  logic        at_level;
  logic        above_level;
  logic        recentre;
  logic [11:0] hold_count;
  logic        resume;
  logic        pop;
  logic        discard;
  logic        slip;
  logic [14:0] pop_entry;
  logic        pop_real;
  logic        pop_holding;
  logic [13:0] tick_clip_level;
  logic        tick_delayed;

  // Bring the write pointer and the full toggle over
  grc_sync #(.WIDTH(5)) u_write_sync (
    .clk     (clk),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  grc_sync #(.WIDTH(1)) u_full_sync (
    .clk     (clk),
    .async_in(full_toggle),
    .sync_out(full_toggle_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_bin[i] = ^(write_gray_sync >> i);
    end
  end

  // Detect a full event from the write side
  always_ff @(posedge clk) begin
    full_seen <= full_toggle_sync;
  end

  assign full_event = full_toggle_sync ^ full_seen;

  // Compare the visible fill with the start level
  assign fill = write_bin - read_bin;
  assign empty = (fill == 5'd0);
  assign at_level = (fill == START_LEVEL) || (fill == START_LEVEL + 5'd1);
  assign above_level = (fill > START_LEVEL);

  // Decide between pop, discard and slip
  assign resume = tick & recentre & at_level & ~full_event;
  assign pop = tick & ((~recentre & ~empty & ~full_event) | resume);
  assign slip = (tick & ~recentre & empty) | full_event;
  assign discard = (~run | recentre) & ~pop & above_level;
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop || discard) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Re-centre after a slip and hold for one window after resuming
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recentre <= 1'b0;
      hold_count <= '0;
    end else begin
      if (slip) begin
        recentre <= 1'b1;
      end else if (resume) begin
        recentre <= 1'b0;
      end
      if (resume) begin
        hold_count <= HOLD_LAST;
      end else if (tick && hold_count != 12'd0) begin
        hold_count <= hold_count - 12'd1;
      end
    end
  end

  assign holding = recentre | (hold_count != 12'd0);

  // Sticky slip flag, where a new slip wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_slip <= 1'b0;
    end else if (slip) begin
      lane_slip <= 1'b1;
    end else if (slip_clear) begin
      lane_slip <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= (fill >= START_LEVEL);
    end
  end

  // Pop the oldest entry, or the zero word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_entry <= '0;
      pop_real <= 1'b0;
      pop_holding <= 1'b0;
      tick_clip_level <= '0;
      tick_delayed <= 1'b0;
    end else begin
      tick_delayed <= tick;
      if (tick) begin
        pop_entry <= pop ? storage_flat[read_bin[3:0]*15 +: 15] : 15'd0;
        pop_real <= pop;
        pop_holding <= ~pop | holding;
        tick_clip_level <= clip_level;
      end
    end
  end

  // Form the lane word with its clip flag
  logic signed [15:0] pop_value;
  logic               pop_clip;

  assign pop_value = {{2{pop_entry[13]}}, pop_entry[13:0]};
  assign pop_clip = pop_real & (pop_entry[14] | (pop_value >= $signed({2'b00, tick_clip_level})) | (pop_value <= -$signed({2'b00, tick_clip_level})));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_word <= '0;
      lane_holding <= 1'b0;
    end else if (tick_delayed) begin
      lane_word <= {pop_clip, pop_value[14:0]};
      lane_holding <= pop_holding;
    end
  end

endmodule
