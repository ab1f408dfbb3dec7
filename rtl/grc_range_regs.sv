// Range partition registers

module grc_range_regs #(
  parameter int TAPS = grc_pkg::EQ_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               cfg_sel,
  input  logic               cfg_write,
  input  logic               cfg_read,
  input  logic [7:0]         cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        cfg_rdata,
  output logic               cfg_ack,
  output logic [3:0]         coarse_shift,
  output logic [3:0]         mu,
  output logic               freeze,
  output logic [13:0]        clip_level,
  output logic [9:0]         noise_floor,
  output logic               slip_clear,
  output logic               coef_write,
  output logic [4:0]         coef_index,
  output logic [17:0]        coef_wdata,
  input  logic [TAPS*18-1:0] coef_values,
  input  logic               lane_slip,
  input  logic               lane_ready,
  input  logic               holding,
  input  logic               filled,
  input  logic [11:0]        est_clip,
  input  logic [7:0]         est_snr
);

  localparam logic [7:0] RANGE_CONTROL = 8'd0;
  localparam logic [7:0] CLIP_LEVEL = 8'd1;
  localparam logic [7:0] NOISE_FLOOR = 8'd2;
  localparam logic [7:0] RANGE_STATUS = 8'd3;
  localparam logic [7:0] ESTIMATE = 8'd4;
  localparam logic [7:0] COEF_BASE = 8'd16;

  logic        request_sel;
  logic        request_write;
  logic        request_read;
  logic [7:0]  request_addr;
  logic [17:0] request_wdata;
  logic        write_strobe;
  logic        read_strobe;
  logic        coef_hit;
  logic [7:0]  coef_offset;
  logic        settings_clk;
  logic [31:0] read_value;
  logic [31:0] answer_data;
  logic        answer_valid;

  // Register the request pins. No register uses write data above bit 17.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_sel <= 1'b0;
      request_write <= 1'b0;
      request_read <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_sel <= cfg_sel;
      request_write <= cfg_write;
      request_read <= cfg_read;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata[17:0];
    end
  end

  // Decode
  assign write_strobe = request_sel & request_write & ~request_read;
  assign read_strobe = request_sel & request_read & ~request_write;
  assign coef_offset = request_addr - COEF_BASE;
  assign coef_hit = (request_addr >= COEF_BASE) && (coef_offset < 8'(TAPS));

  assign slip_clear = write_strobe & (request_addr == RANGE_STATUS) & request_wdata[0];
  assign coef_write = write_strobe & coef_hit;
  assign coef_index = coef_offset[4:0];
  assign coef_wdata = request_wdata[17:0];

  // Settings, written rarely
  grc_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (write_strobe | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      coarse_shift <= 4'd4;
      mu <= 4'd10;
      freeze <= 1'b0;
      clip_level <= 14'd8064;
      noise_floor <= '0;
    end else begin
      if (request_addr == RANGE_CONTROL) begin
        coarse_shift <= request_wdata[3:0];
        mu <= request_wdata[11:8];
        freeze <= request_wdata[16];
      end
      if (request_addr == CLIP_LEVEL) begin
        clip_level <= request_wdata[13:0];
      end
      if (request_addr == NOISE_FLOOR) begin
        noise_floor <= request_wdata[9:0];
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (coef_hit) begin
      read_value = 32'($signed(coef_values[coef_index*18 +: 18]));
    end else begin
      case (request_addr)
        RANGE_CONTROL: read_value = {15'd0, freeze, 4'd0, mu, 4'd0, coarse_shift};
        CLIP_LEVEL:    read_value = {18'd0, clip_level};
        NOISE_FLOOR:   read_value = {22'd0, noise_floor};
        RANGE_STATUS:  read_value = {28'd0, filled, holding, lane_ready, lane_slip};
        ESTIMATE:      read_value = {8'd0, est_snr, 4'd0, est_clip};
        default:       read_value = '0;
      endcase
    end
  end

  // Answer two cycles after the request is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_data <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      answer_valid <= write_strobe | read_strobe;
      answer_data <= read_strobe ? read_value : 32'd0;
      cfg_ack <= answer_valid;
      cfg_rdata <= answer_valid ? answer_data : 32'd0;
    end
  end

endmodule
