// Ring to core handshake

module grc_ring_cdc (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_request,
  input  logic        ring_request_write,
  input  logic [7:0]  ring_request_target,
  input  logic [7:0]  ring_request_index,
  input  logic [31:0] ring_request_wdata,
  input  logic        ring_deadline,
  output logic        ring_answered,
  output logic [1:0]  ring_answer_status,
  output logic [31:0] ring_answer_rdata,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_request,
  output logic        core_request_write,
  output logic [7:0]  core_request_target,
  output logic [7:0]  core_request_index,
  output logic [31:0] core_request_wdata,
  input  logic        core_answer,
  input  logic [1:0]  core_answer_status,
  input  logic [31:0] core_answer_rdata
);

  // Cycles after a reset in which a line seen through the synchronizer may
  // still be the value from before the reset.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  // Repeats of the ring's tag on a low request line before the core side takes it, so three cycles
  // running. A request raises the line and changes the tag on one ring edge, and the tag can pass its
  // synchronizer up to two cycles first.
  localparam logic [1:0] QUIET_CYCLES = 2'd2;

  typedef enum logic [1:0] {
    RING_WAIT_IDLE,
    RING_IDLE,
    RING_WAIT
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_IDLE,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ANSWER
  } core_state_t;

  ring_state_t ring_state;
  logic [1:0]  ring_settle;
  logic        request_line;
  logic        request_tag;
  logic        held_write;
  logic [7:0]  held_target;
  logic [7:0]  held_index;
  logic [31:0] held_wdata;
  logic        answered;
  logic [1:0]  answer_status;
  logic [31:0] answer_rdata;
  logic        core_idle_seen;
  logic        core_tag_seen;
  logic        accept;

  core_state_t core_state;
  logic [1:0]  core_settle;
  logic [1:0]  core_quiet;
  logic        quiet_tag;
  logic        tag_settled;
  logic        core_idle;
  logic        core_tag;
  logic        pending_tag;
  logic [1:0]  reply_status;
  logic [31:0] reply_rdata;
  logic        request_line_seen;
  logic        request_tag_seen;

  // synchronize the core lines into the ring clock
  grc_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(ring_clk),
    .async_in({core_idle, core_tag}),
    .sync_out({core_idle_seen, core_tag_seen})
  );

  // take an answer that carries the current tag
  assign accept = (ring_state == RING_WAIT) && core_idle_seen && (core_tag_seen == request_tag);

  assign ring_answered = answered | accept;
  assign ring_answer_status = accept ? reply_status : answer_status;
  assign ring_answer_rdata = accept ? reply_rdata : answer_rdata;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_WAIT_IDLE;
      ring_settle <= '0;
      request_line <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (ring_settle != SETTLE_CYCLES) begin
        ring_settle <= ring_settle + 2'd1;
      end

      if (ring_request) begin
        answered <= 1'b0;
      end

      case (ring_state)
        RING_WAIT_IDLE: begin
          // Clear the tag one cycle after the reset has lowered the line, so that the core side sees the
          // line fall first and never starts a request on the old line with the new tag.
          if (ring_settle == '0) begin
            request_tag <= 1'b0;
          end

          // wait until the core side has taken the tag
          if (ring_settle == SETTLE_CYCLES && core_idle_seen && core_tag_seen == request_tag) begin
            ring_state <= RING_IDLE;
          end
        end
        RING_IDLE: begin
          // raise a request with a fresh tag
          if (ring_request) begin
            request_tag <= ~request_tag;
            request_line <= 1'b1;
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (accept) begin
            answered <= 1'b1;
            request_line <= 1'b0;
            ring_state <= RING_IDLE;
          end else if (ring_deadline) begin
            request_line <= 1'b0;
            ring_state <= RING_IDLE;
          end
        end
        default: begin
          ring_state <= RING_WAIT_IDLE;
        end
      endcase
    end
  end

  // hold the request data for the core
  always_ff @(posedge ring_clk) begin
    if (ring_request && ring_state == RING_IDLE) begin
      held_write <= ring_request_write;
      held_target <= ring_request_target;
      held_index <= ring_request_index;
      held_wdata <= ring_request_wdata;
    end
  end

  // keep the accepted answer for the deadline
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      answer_status <= reply_status;
      answer_rdata <= reply_rdata;
    end
  end

  // synchronize the ring lines into the core clock
  grc_sync #(
    .WIDTH(2)
  ) u_ring_sync (
    .clk(core_clk),
    .async_in({request_line, request_tag}),
    .sync_out({request_line_seen, request_tag_seen})
  );

  // follow the ring's tag while the request line reads low
  always_ff @(posedge core_clk) begin
    quiet_tag <= request_tag_seen;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_quiet <= '0;
    end else if (!request_line_seen && request_tag_seen == quiet_tag) begin
      if (core_quiet != QUIET_CYCLES) begin
        core_quiet <= core_quiet + 2'd1;
      end
    end else begin
      core_quiet <= '0;
    end
  end

  assign tag_settled = (core_quiet == QUIET_CYCLES);

  // The reset keeps core_tag, so that the ring side never sees the old idle line with a new tag.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_WAIT_IDLE;
      core_settle <= '0;
      core_idle <= 1'b0;
      core_request <= 1'b0;
    end else begin
      core_request <= 1'b0;

      if (core_settle != SETTLE_CYCLES) begin
        core_settle <= core_settle + 2'd1;
      end

      case (core_state)
        CORE_WAIT_IDLE: begin
          // drop a request that was raised before the reset ended and take the ring's tag
          if (core_settle == SETTLE_CYCLES && tag_settled && !request_line_seen) begin
            core_tag <= quiet_tag;
            core_state <= CORE_ANSWER;
          end
        end
        CORE_IDLE: begin
          // Start a request that carries a new tag. A new tag on a low line comes from a ring reset, and
          // the core side takes it, so that the ring side never waits on a tag from before the reset.
          if (request_line_seen && request_tag_seen != core_tag) begin
            pending_tag <= request_tag_seen;
            core_request <= 1'b1;
            core_idle <= 1'b0;
            core_state <= CORE_BUSY;
          end else if (tag_settled && quiet_tag != core_tag) begin
            core_tag <= quiet_tag;
          end
        end
        CORE_BUSY: begin
          if (core_answer) begin
            core_tag <= pending_tag;
            core_state <= CORE_ANSWER;
          end
        end
        CORE_ANSWER: begin
          // The tag changes one cycle before the idle line rises, so the ring
          // side never sees idle together with an old tag.
          core_idle <= 1'b1;
          core_state <= CORE_IDLE;
        end
        default: begin
          core_state <= CORE_WAIT_IDLE;
        end
      endcase
    end
  end

  // capture the held request
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_line_seen && request_tag_seen != core_tag) begin
      core_request_write <= held_write;
      core_request_target <= held_target;
      core_request_index <= held_index;
      core_request_wdata <= held_wdata;
    end
  end

  // hold the answer for the ring side
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && core_answer) begin
      reply_status <= core_answer_status;
      reply_rdata <= core_answer_rdata;
    end
  end

endmodule
