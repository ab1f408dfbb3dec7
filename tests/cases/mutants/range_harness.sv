// Partition under its port rules

module grc_range_harness #(
  parameter int RESET_CYCLES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic [13:0] adc_data,
  input  logic        adc_ovr,
  input  logic        stream_run,
  input  logic        stream_tick,
  output logic        lane_ready,
  output logic        lane_slip,
  output logic [15:0] look_data,
  output logic        look_valid,
  output logic [19:0] eq_data,
  output logic [11:0] est_clip,
  output logic [7:0]  est_snr,
  output logic        tap_clip,
  input  logic        err_sign,
  input  logic        err_valid,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  logic       previous_tick;
  logic [3:0] reset_cycles;

  grc_range u_range (.*);

  // count the cycles of each reset pulse
  always_ff @(posedge core_clk) begin
    previous_tick <= stream_tick;
    if (core_rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'(RESET_CYCLES)) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // keep to functional mode, the tick spacing and the reset length
  always_comb begin
    assume (!scan_en && !test_mode);
    assume (!(stream_tick && previous_tick));
    assume (!core_rst_n || reset_cycles == 4'd0 || reset_cycles == 4'(RESET_CYCLES));
  end

endmodule
