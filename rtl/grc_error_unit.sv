// Range error unit and bus hop

module grc_error_unit
  import grc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        look_enable,
  input  logic        capture_enable,
  input  logic        return_enable,
  input  logic        lane_enable,

  // partition outputs
  input  logic        look_valid,
  input  logic [19:0] eq_data,
  input  logic [11:0] est_clip,
  input  logic [7:0]  est_snr,
  input  logic        tap_clip,

  // reference broadcast
  input  logic [15:0] reference_word,
  input  logic        reference_valid,

  // update request to the partition
  output logic        err_sign,
  output logic        err_valid,

  // registered sample for the weights and blend
  output logic [19:0] range_data,
  output logic [11:0] range_clip,
  output logic [7:0]  range_snr,
  output logic        range_tap_clip,
  output logic        range_valid,

  // configuration bus from the registers
  input  logic        bus_sel,
  input  logic        bus_write,
  input  logic        bus_read,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  // configuration bus to the partition
  output logic        cfg_sel,
  output logic        cfg_write,
  output logic        cfg_read,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_ack
);

  localparam int VALID_DELAY = (EQ_LATENCY - LOOK_LATENCY) / 2;

  logic [VALID_DELAY-1:0] valid_line;
  logic                   capture_clk;
  logic [15:0]            reference_word_q;
  logic                   reference_valid_q;
  logic                   lane_enable_q;
  logic signed [18:0]     reference_scaled;
  logic signed [20:0]     error;
  logic                   update;

  // delay look_valid to the equalizer output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else if (look_enable) begin
      valid_line <= {valid_line[VALID_DELAY-2:0], look_valid};
    end
  end

  // gate the capture clock of this unit
  // Each unit keeps its own gate, so synthesis cannot merge the four copies
  // of the reference register into one far from three of the partitions.
  grc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // register the partition outputs and the reference hop
  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      reference_valid_q <= 1'b0;
    end else begin
      range_valid <= valid_line[VALID_DELAY-1];
      reference_valid_q <= reference_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    range_data <= eq_data;
    range_clip <= est_clip;
    range_snr <= est_snr;
    range_tap_clip <= tap_clip;
    reference_word_q <= reference_word;
  end

  // copy the lane enable next to the unit
  // The gate opens during reset, so the copy takes the reset value of CONTROL
  // without a reset of its own.
  always_ff @(posedge capture_clk) begin
    lane_enable_q <= lane_enable;
  end

  // form the error against the reference
  assign reference_scaled = {reference_word_q[14:0], 4'd0};
  assign error = 21'(reference_scaled) - 21'(signed'(range_data));

  assign update = (error != '0)
               && lane_enable_q
               && reference_valid_q
               && !reference_word_q[15]
               && !range_tap_clip
               && range_valid;

  // return the update request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_sign <= 1'b0;
    end else if (return_enable) begin
      err_valid <= update;
      err_sign <= update && error[20];
    end
  end

  // pass the request to the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sel <= 1'b0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_sel <= bus_sel;
      cfg_write <= bus_sel && bus_write;
      cfg_read <= bus_sel && bus_read;
      if (bus_sel) begin
        cfg_addr <= bus_addr;
        cfg_wdata <= bus_wdata;
      end
    end
  end

  // register the answer next to the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_ack) begin
      bus_rdata <= cfg_rdata;
    end
  end

endmodule
