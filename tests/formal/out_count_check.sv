// OUT_COUNT against the interface document (section Top registers, OUT_COUNT), on every reachable state
//
// The harness drives grc_regs as the crossing does: one request at a time, the next only after the answer, none during a
// core reset. It keeps the specified count itself and checks the data of every answered read of OUT_COUNT against it.
// A proof by PDR covers every state that can be reached from the reset, so it includes the wrap from 2^32 - 1 and a
// clear in that cycle, which no simulation reaches.

module grc_out_count_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [7:0]       request_target,
  input  logic [7:0]       request_index,
  input  logic [31:0]      request_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_ack,
  input  logic             stream_run,
  input  logic             output_filled,
  input  logic [3:0]       lane_ready,
  input  logic [3:0]       lane_slip,
  input  logic [3:0]       look_valid,
  input  logic             out_valid
);

  logic        answer_valid;
  logic [1:0]  answer_status;
  logic [31:0] answer_rdata;
  logic [3:0]  cfg_sel;
  logic        cfg_write;
  logic        cfg_read;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  lane_enable;
  logic [1:0]  ref_select;
  logic [1:0]  fallback_range;
  logic [2:0]  clip_shift;
  logic [4:0]  ref_delay;
  logic [15:0] blend_hold;

  grc_regs dut (.*);

  // Every register of the harness starts at 0 in the proof; the first cycle holds the reset.
  logic        started;
  logic        outstanding;
  logic [31:0] count;
  logic        count_read;
  logic [31:0] count_seen;

  wire is_count = request_target == 8'd0 && request_index == 8'd4;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      outstanding <= 1'b0;
      count_read <= 1'b0;
      count <= '0;
    end else begin
      if (request_valid) begin
        outstanding <= 1'b1;
        count_read <= is_count && !request_write;
        count_seen <= count;
      end else if (answer_valid) begin
        outstanding <= 1'b0;
        count_read <= 1'b0;
      end

      // The count adds one for each out_valid cycle and wraps modulo 2^32. A write of any data sets it to 0, or to 1 when
      // the cycle of the write has out_valid.
      if (request_valid && request_write && is_count) begin
        count <= {31'd0, out_valid};
      end else if (out_valid) begin
        count <= count + 32'd1;
      end
    end
  end

  always_comb begin
    assume (started || !rst_n);
    assume (!(request_valid && (outstanding || !rst_n)));
    if (started && rst_n && answer_valid && count_read) begin
      assert (answer_status == 2'd1);
      assert (answer_rdata == count_seen);
    end
  end

endmodule
