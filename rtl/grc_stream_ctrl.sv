// Stream start and sample tick

module grc_stream_ctrl #(
  parameter int STAGES = 41
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        lane_enable,
  input  logic [3:0]        lane_ready,
  output logic              stream_run,
  output logic              stream_tick,
  output logic [STAGES-1:0] tick_stage,
  output logic              output_filled
);

  logic [3:0]  lane_enable_q;
  logic        lanes_ready;
  logic [11:0] tick_count;

  // copy the lane enables next to the controller
  always_ff @(posedge clk) begin
    lane_enable_q <= lane_enable;
  end

  // wait for every enabled lane
  assign lanes_ready = &(lane_ready | ~lane_enable_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_run <= 1'b0;
    end else if (lanes_ready) begin
      stream_run <= 1'b1;
    end
  end

  // tick every second cycle once running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_tick <= 1'b0;
    end else begin
      stream_tick <= stream_run & ~stream_tick;
    end
  end

  // delay the tick for each pipeline stage
  assign tick_stage[0] = stream_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_stage[STAGES-1:1] <= '0;
    end else begin
      tick_stage[STAGES-1:1] <= tick_stage[STAGES-2:0];
    end
  end

  // count ticks up to the lookahead depth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else if (stream_tick && !tick_count[11]) begin
      tick_count <= tick_count + 12'd1;
    end
  end

  assign output_filled = tick_count[11];

endmodule
