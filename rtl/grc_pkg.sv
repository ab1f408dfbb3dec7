// PECTEN-GRC shared constants

package grc_pkg;

  // equalizer size and adaptation delay in samples
  localparam int EQ_TAPS = 12;
  localparam int LMS_DELAY = 7;

  // lookahead depth in samples
  localparam int LOOK_DEPTH = 2048;

  // partition output latencies in core_clk cycles, counted from the cycle in
  // which the partition's registered stream_tick is high
  localparam int LOOK_LATENCY = 6;
  localparam int EQ_LATENCY = 20;

  // cycles from eq_data at the partition pin to err_sign and err_valid at the pin
  localparam int ERR_RETURN = 2;

  // register ring
  localparam logic [6:0] NODE_ADDRESS = 7'h2A;
  localparam int RING_LATENCY = 16;
  localparam logic [31:0] BLOCK_ID = 32'h5047_5243;

endpackage
