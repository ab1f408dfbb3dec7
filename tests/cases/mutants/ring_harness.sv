// Ring crossing and top registers

module grc_ring_harness (
  input  logic             ring_advance,
  input  logic             ring_rst_n,
  input  logic             ring_request,
  input  logic             ring_request_write,
  input  logic [7:0]       ring_request_target,
  input  logic [7:0]       ring_request_index,
  input  logic [31:0]      ring_request_wdata,
  input  logic             ring_deadline,
  output logic             ring_answered,
  output logic [1:0]       ring_answer_status,
  output logic [31:0]      ring_answer_rdata,
  input  logic             core_rst_n,
  output logic [3:0]       cfg_sel,
  output logic             cfg_write,
  output logic             cfg_read,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_ack,
  input  logic             stream_run,
  input  logic             output_filled,
  input  logic [3:0]       lane_ready,
  input  logic [3:0]       lane_slip,
  input  logic [3:0]       look_valid,
  input  logic             out_valid,
  output logic [3:0]       lane_enable,
  output logic [1:0]       ref_select,
  output logic [1:0]       fallback_range,
  output logic [2:0]       clip_shift,
  output logic [4:0]       ref_delay,
  output logic [15:0]      blend_hold
);

  logic        core_clk;
  logic        ring_clk;
  logic        core_request;
  logic        core_request_write;
  logic [7:0]  core_request_target;
  logic [7:0]  core_request_index;
  logic [31:0] core_request_wdata;
  logic        core_answer;
  logic [1:0]  core_answer_status;
  logic [31:0] core_answer_rdata;

  // Toggle core_clk in every step and ring_clk at most every fourth
  global_clock_sources u_clocks (
    .ring_advance(ring_advance),
    .core_clk    (core_clk),
    .ring_clk    (ring_clk)
  );

  grc_ring_cdc u_ring_cdc (.*);

  grc_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .request_valid (core_request),
    .request_write (core_request_write),
    .request_target(core_request_target),
    .request_index (core_request_index),
    .request_wdata (core_request_wdata),
    .answer_valid  (core_answer),
    .answer_status (core_answer_status),
    .answer_rdata  (core_answer_rdata),
    .*
  );

endmodule
