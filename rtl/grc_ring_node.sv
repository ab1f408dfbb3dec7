// Register ring node

module grc_ring_node
  import grc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // access to the crossing
  output logic        reset_n,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_target,
  output logic [7:0]  request_index,
  output logic [31:0] request_wdata,
  output logic        deadline,
  input  logic        answered,
  input  logic [1:0]  answer_status,
  input  logic [31:0] answer_rdata
);

  localparam int FRAME_BYTES = 8;

  // A byte of a frame detected at the idle after it reaches the last line
  // stage this many cycles after the detection.
  localparam int FIRST_REPLACED = RING_LATENCY - 8;
  localparam int LAST_REPLACED = FIRST_REPLACED + 4;
  localparam int DEADLINE = FIRST_REPLACED - 1;

  logic [8:0]         byte_line [1:RING_LATENCY-1];
  logic [3:0]         position;
  logic [6:0]         head_address;
  logic               frame_found;
  logic               frame_write;
  logic [LAST_REPLACED:0] found_line;
  logic               hold_write;
  logic [1:0]         hold_status;
  logic [31:0]        hold_rdata;
  logic [8:0]         leaving;
  logic [8:0]         replaced;

  // register the reset pin
  always_ff @(posedge ring_clk) begin
    reset_n <= ring_rst_n;
  end

  // register the ring pins and delay every byte
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage < RING_LATENCY; stage++) begin
        byte_line[stage] <= '0;
      end
    end else begin
      byte_line[1] <= {ring_in_valid, ring_in_data};
      for (int stage = 2; stage < RING_LATENCY; stage++) begin
        byte_line[stage] <= byte_line[stage-1];
      end
    end
  end

  // count the bytes of the current frame
  // The count starts saturated after a reset, so that a frame cut by the
  // reset is never taken for a new one.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      position <= 4'd9;
    end else if (!byte_line[1][8]) begin
      position <= '0;
    end else if (position != 4'd9) begin
      position <= position + 4'd1;
    end
  end

  // capture the header and write data
  always_ff @(posedge ring_clk) begin
    if (byte_line[1][8]) begin
      case (position)
        4'd0: begin
          request_write <= byte_line[1][7];
          head_address <= byte_line[1][6:0];
        end
        4'd1: request_target <= byte_line[1][7:0];
        4'd2: request_index <= byte_line[1][7:0];
        4'd3: request_wdata[31:24] <= byte_line[1][7:0];
        4'd4: request_wdata[23:16] <= byte_line[1][7:0];
        4'd5: request_wdata[15:8] <= byte_line[1][7:0];
        4'd6: request_wdata[7:0] <= byte_line[1][7:0];
        default: ;
      endcase
    end
  end

  // find a complete frame for this node at the idle after it
  assign frame_found = !byte_line[1][8] && position == 4'(FRAME_BYTES) && head_address == NODE_ADDRESS;
  assign request = frame_found;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      found_line <= '0;
    end else begin
      found_line <= {found_line[LAST_REPLACED-1:0], frame_found};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_found) begin
      frame_write <= request_write;
    end
  end

  // take the answer at the deadline
  assign deadline = found_line[DEADLINE];

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      hold_write <= 1'b0;
      hold_status <= 2'd2;
      hold_rdata <= '0;
    end else if (deadline) begin
      hold_write <= frame_write;
      hold_status <= answered ? answer_status : 2'd2;
      hold_rdata <= answered ? answer_rdata : '0;
    end
  end

  // replace read data and status
  assign leaving = byte_line[RING_LATENCY-1];

  always_comb begin
    replaced = leaving;
    if (found_line[FIRST_REPLACED] && !hold_write) begin
      replaced[7:0] = hold_rdata[31:24];
    end
    if (found_line[FIRST_REPLACED+1] && !hold_write) begin
      replaced[7:0] = hold_rdata[23:16];
    end
    if (found_line[FIRST_REPLACED+2] && !hold_write) begin
      replaced[7:0] = hold_rdata[15:8];
    end
    if (found_line[FIRST_REPLACED+3] && !hold_write) begin
      replaced[7:0] = hold_rdata[7:0];
    end
    if (found_line[LAST_REPLACED]) begin
      replaced[7:0] = {6'd0, hold_status};
    end
  end

  // register the ring outputs
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= replaced[8];
      ring_out_data <= replaced[7:0];
    end
  end

endmodule
