// Top registers and configuration bus master

module grc_regs
  import grc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // access from the ring crossing
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [7:0]       request_target,
  input  logic [7:0]       request_index,
  input  logic [31:0]      request_wdata,
  output logic             answer_valid,
  output logic [1:0]       answer_status,
  output logic [31:0]      answer_rdata,

  // configuration bus to the partitions
  output logic [3:0]       cfg_sel,
  output logic             cfg_write,
  output logic             cfg_read,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_ack,

  // status sources
  input  logic             stream_run,
  input  logic             output_filled,
  input  logic [3:0]       lane_ready,
  input  logic [3:0]       lane_slip,
  input  logic [3:0]       look_valid,
  input  logic             out_valid,

  // control fields
  output logic [3:0]       lane_enable,
  output logic [1:0]       ref_select,
  output logic [1:0]       fallback_range,
  output logic [2:0]       clip_shift,
  output logic [4:0]       ref_delay,
  output logic [15:0]      blend_hold
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_MISSING = 2'd3;

  localparam logic [31:0] CONTROL_MASK = 32'h0000_733F;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_000F;
  localparam logic [4:0] REF_DELAY_RESET = 5'(EQ_TAPS / 2);
  localparam logic [15:0] BLEND_HOLD_RESET = 16'd8192;

  // A partition answers within 8 cycles of its request, the hops above each
  // partition add one cycle each way, and the arrival registers here one
  // more, so its answer is seen at most 11 cycles after the request. The bus
  // gives up after 11, which still meets the ring deadline.
  localparam int BUS_TIMEOUT = 11;

  logic [31:0] control;
  logic [31:0] out_count;
  logic        count_clear;
  logic [31:0] status_word;
  logic [31:0] top_rdata;
  logic        top_index_exists;
  logic        range_index_exists;
  logic        range_target;
  logic [1:0]  range_number;
  logic        bus_busy;
  logic [3:0]  bus_target;
  logic [3:0]  bus_timer;
  logic        bus_answered;
  logic [31:0] bus_rdata;
  logic [3:0]        arrived_ack;
  logic [3:0][31:0]  arrived_rdata;

  assign lane_enable = control[3:0];
  assign ref_select = control[5:4];
  assign fallback_range = control[9:8];
  assign clip_shift = control[14:12];

  // decode the target
  assign range_target = (request_target >= 8'd1) && (request_target <= 8'd4);
  assign range_number = 2'(request_target - 8'd1);
  assign top_index_exists = request_index <= 8'd5;
  assign range_index_exists = (request_index <= 8'd4)
                           || ((request_index >= 8'd16) && (request_index < 8'(16 + EQ_TAPS)));

  // collect the status word
  assign status_word = {16'd0, look_valid, lane_slip, lane_ready, 2'd0, output_filled, stream_run};

  always_comb begin
    case (request_index)
      8'd0: top_rdata = BLOCK_ID;
      8'd1: top_rdata = control;
      8'd2: top_rdata = {27'd0, ref_delay};
      8'd3: top_rdata = status_word;
      8'd4: top_rdata = out_count;
      8'd5: top_rdata = {16'd0, blend_hold};
      default: top_rdata = '0;
    endcase
  end

  // take the answers as they arrive
  // The answers leave a register in the hop above each partition and cross the
  // strip to these registers with no logic in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_ack <= '0;
    end else begin
      arrived_ack <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    arrived_rdata <= cfg_rdata;
  end

  // take the answer of the addressed partition
  // The selection is a one-hot AND-OR, here at the west end of the strip.
  assign bus_answered = |(arrived_ack & bus_target);

  always_comb begin
    bus_rdata = '0;
    for (int k = 0; k < 4; k++) begin
      bus_rdata |= arrived_rdata[k] & {32{bus_target[k]}};
    end
  end

  // count output samples
  // A ring write to OUT_COUNT, of any data, restarts the count: in the cycle
  // of the write the count becomes 0, or 1 when that cycle has out_valid, so
  // that no sample is lost between the old count and the new one.
  assign count_clear = request_valid && !bus_busy && request_write
                    && request_target == 8'd0 && request_index == 8'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
    end else if (count_clear) begin
      out_count <= {31'd0, out_valid};
    end else if (out_valid) begin
      out_count <= out_count + 32'd1;
    end
  end

  // perform top accesses and start bus accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_RESET;
      ref_delay <= REF_DELAY_RESET;
      blend_hold <= BLEND_HOLD_RESET;
      answer_valid <= 1'b0;
      answer_status <= STATUS_DONE;
      answer_rdata <= '0;
      cfg_sel <= '0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      bus_busy <= 1'b0;
      bus_target <= '0;
      bus_timer <= '0;
    end else begin
      answer_valid <= 1'b0;
      cfg_sel <= '0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;

      if (request_valid && !bus_busy) begin
        if (request_target == 8'd0 && top_index_exists) begin
          answer_valid <= 1'b1;
          answer_status <= STATUS_DONE;
          answer_rdata <= top_rdata;
          if (request_write && request_index == 8'd1) begin
            control <= request_wdata & CONTROL_MASK;
          end
          if (request_write && request_index == 8'd2) begin
            ref_delay <= request_wdata[4:0];
          end
          if (request_write && request_index == 8'd5) begin
            blend_hold <= request_wdata[15:0];
          end
        end else if (range_target && range_index_exists) begin
          cfg_sel[range_number] <= 1'b1;
          cfg_write <= request_write;
          cfg_read <= !request_write;
          cfg_addr <= request_index;
          cfg_wdata <= request_wdata;
          bus_busy <= 1'b1;
          bus_target <= 4'b0001 << range_number;
          bus_timer <= '0;
        end else begin
          answer_valid <= 1'b1;
          answer_status <= STATUS_MISSING;
          answer_rdata <= '0;
        end
      end

      if (bus_busy) begin
        bus_timer <= bus_timer + 4'd1;
        if (bus_answered) begin
          answer_valid <= 1'b1;
          answer_status <= STATUS_DONE;
          answer_rdata <= bus_rdata;
          bus_busy <= 1'b0;
        end else if (bus_timer == 4'(BUS_TIMEOUT)) begin
          answer_valid <= 1'b1;
          answer_status <= STATUS_REFUSED;
          answer_rdata <= '0;
          bus_busy <= 1'b0;
        end
      end
    end
  end

endmodule
