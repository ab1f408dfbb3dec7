// PECTEN-GRC top level

module pecten_grc
  import grc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        adc_clk0,
  input  logic [13:0] adc_data0,
  input  logic        adc_ovr0,
  input  logic        adc_clk1,
  input  logic [13:0] adc_data1,
  input  logic        adc_ovr1,
  input  logic        adc_clk2,
  input  logic [13:0] adc_data2,
  input  logic        adc_ovr2,
  input  logic        adc_clk3,
  input  logic [13:0] adc_data3,
  input  logic        adc_ovr3,

  output logic [23:0] out_data,
  output logic        out_valid,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  // Chains 20 to 23 are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  // Sample t is on the partition pins LOOK_STAGE and EQ_STAGE cycles after
  // the top drives its stream_tick.
  localparam int LOOK_STAGE = LOOK_LATENCY + 1;
  localparam int EQ_STAGE = EQ_LATENCY + 1;
  localparam int OUTPUT_STAGE = EQ_STAGE + 34;
  localparam int TICK_STAGES = OUTPUT_STAGE + 1;

  logic                   core_reset_n;

  logic [3:0]             adc_clk;
  logic [3:0][13:0]       adc_data;
  logic [3:0]             adc_ovr;

  logic                   stream_run;
  logic                   stream_tick;
  logic [TICK_STAGES-1:0] tick_stage;
  logic                   output_filled;
  logic [1:0]             phase_enable;

  logic [3:0]             lane_ready;
  logic [3:0]             lane_slip;
  logic [3:0][15:0]       look_data;
  logic [3:0]             look_valid;
  logic [3:0][19:0]       eq_data;
  logic [3:0][11:0]       est_clip;
  logic [3:0][7:0]        est_snr;
  logic [3:0]             tap_clip;
  logic [3:0]             err_sign;
  logic [3:0]             err_valid;

  logic [3:0]             bus_sel;
  logic                   bus_write;
  logic                   bus_read;
  logic [7:0]             bus_addr;
  logic [31:0]            bus_wdata;
  logic [3:0][31:0]       bus_rdata;
  logic [3:0]             bus_ack;

  logic [3:0]             cfg_sel;
  logic [3:0]             cfg_write;
  logic [3:0]             cfg_read;
  logic [3:0][7:0]        cfg_addr;
  logic [3:0][31:0]       cfg_wdata;
  logic [3:0][31:0]       cfg_rdata;
  logic [3:0]             cfg_ack;

  logic [3:0]             lane_enable;
  logic [1:0]             ref_select;
  logic [1:0]             fallback_range;
  logic [2:0]             clip_shift;
  logic [4:0]             ref_delay;
  logic [15:0]            blend_hold;

  logic [3:0]             lane_look_valid;
  logic [15:0]            reference_word;
  logic                   reference_valid;

  logic [3:0][19:0]       range_data;
  logic [3:0][11:0]       range_clip;
  logic [3:0][7:0]        range_snr;
  logic [3:0]             range_tap_clip;
  logic [3:0]             range_valid;
  logic [3:0][15:0]       weight;

  logic                   ring_reset_n;
  logic                   ring_request;
  logic                   ring_request_write;
  logic [7:0]             ring_request_target;
  logic [7:0]             ring_request_index;
  logic [31:0]            ring_request_wdata;
  logic                   ring_deadline;
  logic                   ring_answered;
  logic [1:0]             ring_answer_status;
  logic [31:0]            ring_answer_rdata;

  logic                   core_request;
  logic                   core_request_write;
  logic [7:0]             core_request_target;
  logic [7:0]             core_request_index;
  logic [31:0]            core_request_wdata;
  logic                   core_answer;
  logic [1:0]             core_answer_status;
  logic [31:0]            core_answer_rdata;

  // register the core reset at its pin
  // This flop feeds the partitions and the lane reset synchronizers, so the
  // flow keeps it out of the scan chains.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // gather the lanes
  assign adc_clk = {adc_clk3, adc_clk2, adc_clk1, adc_clk0};
  assign adc_data = {adc_data3, adc_data2, adc_data1, adc_data0};
  assign adc_ovr = {adc_ovr3, adc_ovr2, adc_ovr1, adc_ovr0};

  // range partitions
  grc_range u_range0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .adc_clk(adc_clk[0]),
    .adc_data(adc_data[0]),
    .adc_ovr(adc_ovr[0]),
    .stream_run(stream_run),
    .stream_tick(stream_tick),
    .lane_ready(lane_ready[0]),
    .lane_slip(lane_slip[0]),
    .look_data(look_data[0]),
    .look_valid(look_valid[0]),
    .eq_data(eq_data[0]),
    .est_clip(est_clip[0]),
    .est_snr(est_snr[0]),
    .tap_clip(tap_clip[0]),
    .err_sign(err_sign[0]),
    .err_valid(err_valid[0]),
    .cfg_sel(cfg_sel[0]),
    .cfg_write(cfg_write[0]),
    .cfg_read(cfg_read[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_rdata(cfg_rdata[0]),
    .cfg_ack(cfg_ack[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4:0]),
    .scan_out(scan_out[4:0])
  );

  grc_range u_range1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .adc_clk(adc_clk[1]),
    .adc_data(adc_data[1]),
    .adc_ovr(adc_ovr[1]),
    .stream_run(stream_run),
    .stream_tick(stream_tick),
    .lane_ready(lane_ready[1]),
    .lane_slip(lane_slip[1]),
    .look_data(look_data[1]),
    .look_valid(look_valid[1]),
    .eq_data(eq_data[1]),
    .est_clip(est_clip[1]),
    .est_snr(est_snr[1]),
    .tap_clip(tap_clip[1]),
    .err_sign(err_sign[1]),
    .err_valid(err_valid[1]),
    .cfg_sel(cfg_sel[1]),
    .cfg_write(cfg_write[1]),
    .cfg_read(cfg_read[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_rdata(cfg_rdata[1]),
    .cfg_ack(cfg_ack[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:5]),
    .scan_out(scan_out[9:5])
  );

  grc_range u_range2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .adc_clk(adc_clk[2]),
    .adc_data(adc_data[2]),
    .adc_ovr(adc_ovr[2]),
    .stream_run(stream_run),
    .stream_tick(stream_tick),
    .lane_ready(lane_ready[2]),
    .lane_slip(lane_slip[2]),
    .look_data(look_data[2]),
    .look_valid(look_valid[2]),
    .eq_data(eq_data[2]),
    .est_clip(est_clip[2]),
    .est_snr(est_snr[2]),
    .tap_clip(tap_clip[2]),
    .err_sign(err_sign[2]),
    .err_valid(err_valid[2]),
    .cfg_sel(cfg_sel[2]),
    .cfg_write(cfg_write[2]),
    .cfg_read(cfg_read[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_rdata(cfg_rdata[2]),
    .cfg_ack(cfg_ack[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[14:10]),
    .scan_out(scan_out[14:10])
  );

  grc_range u_range3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .adc_clk(adc_clk[3]),
    .adc_data(adc_data[3]),
    .adc_ovr(adc_ovr[3]),
    .stream_run(stream_run),
    .stream_tick(stream_tick),
    .lane_ready(lane_ready[3]),
    .lane_slip(lane_slip[3]),
    .look_data(look_data[3]),
    .look_valid(look_valid[3]),
    .eq_data(eq_data[3]),
    .est_clip(est_clip[3]),
    .est_snr(est_snr[3]),
    .tap_clip(tap_clip[3]),
    .err_sign(err_sign[3]),
    .err_valid(err_valid[3]),
    .cfg_sel(cfg_sel[3]),
    .cfg_write(cfg_write[3]),
    .cfg_read(cfg_read[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_rdata(cfg_rdata[3]),
    .cfg_ack(cfg_ack[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:15]),
    .scan_out(scan_out[19:15])
  );

  // tie the top chains until the flow stitches them
  assign scan_out[23:20] = '0;

  // start streaming and time the pipeline
  grc_stream_ctrl #(
    .STAGES(TICK_STAGES)
  ) u_stream_ctrl (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_enable(lane_enable),
    .lane_ready(lane_ready),
    .stream_run(stream_run),
    .stream_tick(stream_tick),
    .tick_stage(tick_stage),
    .output_filled(output_filled)
  );

  // Stages that follow the error unit alternate between two gated clocks.
  assign phase_enable = {tick_stage[EQ_STAGE % 2], tick_stage[(EQ_STAGE + 1) % 2]};

  // reference range
  grc_reference u_reference (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .look_enable(tick_stage[LOOK_STAGE]),
    .shift_enable(tick_stage[LOOK_STAGE+1]),
    .select_enable(tick_stage[EQ_STAGE-3]),
    .group_enable(tick_stage[EQ_STAGE-2]),
    .tap_enable(tick_stage[EQ_STAGE-1]),
    .ref_select(ref_select),
    .ref_delay(ref_delay),
    .look_data(look_data),
    .look_valid(look_valid),
    .lane_look_valid(lane_look_valid),
    .reference_word(reference_word),
    .reference_valid(reference_valid)
  );

  // error units and bus hops, one above each partition
  for (genvar k = 0; k < 4; k++) begin : g_error
    grc_error_unit u_error_unit (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .look_enable(tick_stage[LOOK_STAGE]),
      .capture_enable(tick_stage[EQ_STAGE]),
      .return_enable(tick_stage[EQ_STAGE+ERR_RETURN-1]),
      .lane_enable(lane_enable[k]),
      .look_valid(look_valid[k]),
      .eq_data(eq_data[k]),
      .est_clip(est_clip[k]),
      .est_snr(est_snr[k]),
      .tap_clip(tap_clip[k]),
      .reference_word(reference_word),
      .reference_valid(reference_valid),
      .err_sign(err_sign[k]),
      .err_valid(err_valid[k]),
      .range_data(range_data[k]),
      .range_clip(range_clip[k]),
      .range_snr(range_snr[k]),
      .range_tap_clip(range_tap_clip[k]),
      .range_valid(range_valid[k]),
      .bus_sel(bus_sel[k]),
      .bus_write(bus_write),
      .bus_read(bus_read),
      .bus_addr(bus_addr),
      .bus_wdata(bus_wdata),
      .bus_ack(bus_ack[k]),
      .bus_rdata(bus_rdata[k]),
      .cfg_sel(cfg_sel[k]),
      .cfg_write(cfg_write[k]),
      .cfg_read(cfg_read[k]),
      .cfg_addr(cfg_addr[k]),
      .cfg_wdata(cfg_wdata[k]),
      .cfg_rdata(cfg_rdata[k]),
      .cfg_ack(cfg_ack[k])
    );
  end

  // weights and blend
  grc_weights u_weights (
    .clk(core_clk),
    .scan_en(scan_en),
    .phase_enable(phase_enable),
    .lane_enable(lane_enable),
    .clip_shift(clip_shift),
    .fallback_range(fallback_range),
    .blend_hold(blend_hold),
    .range_clip(range_clip),
    .range_snr(range_snr),
    .range_tap_clip(range_tap_clip),
    .range_valid(range_valid),
    .weight(weight)
  );

  grc_blend u_blend (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .phase_enable(phase_enable),
    .output_enable(tick_stage[OUTPUT_STAGE]),
    .range_data(range_data),
    .weight(weight),
    .out_data(out_data),
    .out_valid(out_valid)
  );

  // register ring
  grc_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .reset_n(ring_reset_n),
    .request(ring_request),
    .request_write(ring_request_write),
    .request_target(ring_request_target),
    .request_index(ring_request_index),
    .request_wdata(ring_request_wdata),
    .deadline(ring_deadline),
    .answered(ring_answered),
    .answer_status(ring_answer_status),
    .answer_rdata(ring_answer_rdata)
  );

  grc_ring_cdc u_ring_cdc (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_request(ring_request),
    .ring_request_write(ring_request_write),
    .ring_request_target(ring_request_target),
    .ring_request_index(ring_request_index),
    .ring_request_wdata(ring_request_wdata),
    .ring_deadline(ring_deadline),
    .ring_answered(ring_answered),
    .ring_answer_status(ring_answer_status),
    .ring_answer_rdata(ring_answer_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_request(core_request),
    .core_request_write(core_request_write),
    .core_request_target(core_request_target),
    .core_request_index(core_request_index),
    .core_request_wdata(core_request_wdata),
    .core_answer(core_answer),
    .core_answer_status(core_answer_status),
    .core_answer_rdata(core_answer_rdata)
  );

  grc_regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .request_valid(core_request),
    .request_write(core_request_write),
    .request_target(core_request_target),
    .request_index(core_request_index),
    .request_wdata(core_request_wdata),
    .answer_valid(core_answer),
    .answer_status(core_answer_status),
    .answer_rdata(core_answer_rdata),
    .cfg_sel(bus_sel),
    .cfg_write(bus_write),
    .cfg_read(bus_read),
    .cfg_addr(bus_addr),
    .cfg_wdata(bus_wdata),
    .cfg_rdata(bus_rdata),
    .cfg_ack(bus_ack),
    .stream_run(stream_run),
    .output_filled(output_filled),
    .lane_ready(lane_ready),
    .lane_slip(lane_slip),
    .look_valid(lane_look_valid),
    .out_valid(out_valid),
    .lane_enable(lane_enable),
    .ref_select(ref_select),
    .fallback_range(fallback_range),
    .clip_shift(clip_shift),
    .ref_delay(ref_delay),
    .blend_hold(blend_hold)
  );

endmodule
