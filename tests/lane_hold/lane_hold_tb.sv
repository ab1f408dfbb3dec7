// Lane hold after a slip

`timescale 1ns/1ps

module lane_hold_tb #(
  parameter int TAPS = 12
);

  // Both clocks are built from one half period, so that they stay frequency-locked to the picosecond.
  localparam real CORE_HALF = 4.167;
  localparam real ADC_HALF = 2.0 * CORE_HALF;
  localparam real ADC_PHASE = 3.1;
  localparam real DATA_DELAY = 8.0;

  localparam int RESET_CYCLES = 16;
  localparam int STOP_AFTER_TICK = 2100;
  localparam int STOP_PERIODS = 40;
  localparam int LOOK_DEPTH = 2048;
  localparam int TAIL_SAMPLES = 64;
  localparam int TICK_LIMIT = 6000;

  // A tick driven in cycle c is registered in c + 1 (T0), and the look pins show its sample from T0 + 6.
  localparam int LOOK_DUE = 8;

  localparam logic [7:0] RANGE_STATUS = 8'd3;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        adc_clk = 1'b0;
  logic [13:0] adc_data = 14'd0;
  logic        stream_run = 1'b0;
  logic        stream_tick = 1'b0;
  logic        cfg_sel = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_read = 1'b0;
  logic [7:0]  cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;

  wire         lane_ready;
  wire         lane_slip;
  wire  [15:0] look_data;
  wire         look_valid;
  wire  [19:0] eq_data;
  wire  [11:0] est_clip;
  wire  [7:0]  est_snr;
  wire         tap_clip;
  wire  [31:0] cfg_rdata;
  wire         cfg_ack;
  wire  [4:0]  scan_out;

  grc_range #(.TAPS(TAPS)) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .adc_clk    (adc_clk),
    .adc_data   (adc_data),
    .adc_ovr    (1'b0),
    .stream_run (stream_run),
    .stream_tick(stream_tick),
    .lane_ready (lane_ready),
    .lane_slip  (lane_slip),
    .look_data  (look_data),
    .look_valid (look_valid),
    .eq_data    (eq_data),
    .est_clip   (est_clip),
    .est_snr    (est_snr),
    .tap_clip   (tap_clip),
    .err_sign   (1'b0),
    .err_valid  (1'b0),
    .cfg_sel    (cfg_sel),
    .cfg_write  (cfg_write),
    .cfg_read   (cfg_read),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (5'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  int ticks = 0;
  int looks = 0;
  int tick_cycle [TICK_LIMIT];
  logic [15:0] look_word [TICK_LIMIT];
  logic look_flag [TICK_LIMIT];
  logic [LOOK_DUE:0] look_due = '0;
  int converter_samples = 0;
  bit stop_requested = 1'b0;
  int restart_tick = -1;
  int slip_cycle = -1;
  int zero_first = -1;
  int zero_last = -1;
  int resume_tick = -1;
  int hold_last = -1;
  bit final_read_done = 1'b0;
  bit done = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("lane_hold TAPS %0d: ERROR %s", TAPS, message);
  endtask

  // Encode converter sample n as a nonzero value below the clip level, alternating in sign, so that every lookahead
  // word names the sample it came from.
  function automatic logic signed [13:0] sample_value(input int n);
    int magnitude;
    magnitude = 1 + (n / 2) % 8000;
    return (n % 2 == 0) ? 14'(magnitude) : 14'(-magnitude);
  endfunction

  function automatic int sample_number(input logic [15:0] word);
    int value;
    value = int'($signed(word[14:0]));
    return (value > 0) ? 2 * (value - 1) : 2 * (-value - 1) + 1;
  endfunction

  // core clock
  always #(CORE_HALF) core_clk = ~core_clk;

  // converter clock with one stop
  initial begin
    #(ADC_PHASE);
    forever begin
      if (stop_requested && restart_tick < 0) begin
        $display("lane_hold TAPS %0d: adc_clk stopped after tick %0d for %0d periods", TAPS, ticks, STOP_PERIODS);
        #(2.0 * ADC_HALF * STOP_PERIODS);
        restart_tick = ticks;
        $display("lane_hold TAPS %0d: adc_clk running again at tick %0d", TAPS, restart_tick);
      end
      adc_clk = 1'b1;
      #(ADC_HALF);
      adc_clk = 1'b0;
      #(ADC_HALF);
    end
  end

  // Change the converter sample in the middle of the period, well away from the capture edge.
  always @(posedge adc_clk) begin
    #(DATA_DELAY);
    adc_data = sample_value(converter_samples);
    converter_samples++;
  end

  // reset
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    $display("lane_hold TAPS %0d: core reset released after %0d cycles", TAPS, RESET_CYCLES);
  end

  // stream control and look pins
  always @(posedge core_clk) begin
    cycle++;

    // record the look pins of the sample due now
    look_due = look_due << 1;
    if (look_due[LOOK_DUE]) begin
      look_word[looks] = look_data;
      look_flag[looks] = look_valid;
      track_look(looks);
      looks++;
    end

    // note the first cycle that shows the slip flag
    if (slip_cycle < 0 && lane_slip === 1'b1) begin
      slip_cycle = cycle - 1;
      $display("lane_hold TAPS %0d: lane_slip seen in cycle %0d, %0d ticks driven", TAPS, slip_cycle, ticks);
    end

    // start streaming as the top does
    if (core_rst_n && !stream_run && lane_ready === 1'b1) begin
      stream_run <= 1'b1;
      $display("lane_hold TAPS %0d: lane_ready seen, stream_run raised in cycle %0d", TAPS, cycle);
    end

    // tick every second cycle from the cycle after stream_run
    if (stream_run && !stream_tick && !done) begin
      stream_tick <= 1'b1;
      tick_cycle[ticks] = cycle;
      look_due[0] = 1'b1;
      ticks++;
      if (ticks == STOP_AFTER_TICK) begin
        stop_requested = 1'b1;
      end
    end else begin
      stream_tick <= 1'b0;
    end

    // end the run
    if (!done && ticks >= TICK_LIMIT - LOOK_DUE) begin
      fail($sformatf("run ended at tick %0d without a complete slip and hold", ticks));
      done = 1'b1;
    end
    if (!done && hold_last >= 0 && looks > hold_last + TAIL_SAMPLES && final_read_done) begin
      done = 1'b1;
    end
  end

  // Find the zero words of the re-centring as they leave the lookahead, and derive the resume tick from their end.
  task automatic track_look(input int t);
    if (t < LOOK_DEPTH) begin
      return;
    end
    if (look_word[t] == 16'h0000 && zero_first < 0) begin
      zero_first = t;
      $display("lane_hold TAPS %0d: first zero word on look_data at sample %0d, so the slip tick is %0d",
               TAPS, t, t - LOOK_DEPTH);
    end
    if (look_word[t] != 16'h0000 && zero_first >= 0 && zero_last < 0) begin
      zero_last = t - 1;
      resume_tick = t - LOOK_DEPTH;
      hold_last = resume_tick + LOOK_DEPTH + TAPS - 2;
      $display("lane_hold TAPS %0d: %0d zero words end at sample %0d, so the resume tick is %0d and the last held sample %0d",
               TAPS, zero_last - zero_first + 1, zero_last, resume_tick, hold_last);
    end
    if (hold_last >= 0 && t == hold_last + 1) begin
      $display("lane_hold TAPS %0d: look_valid %b at sample %0d, %b at sample %0d",
               TAPS, look_flag[t - 1], t - 1, look_flag[t], t);
    end
  endtask

  // configuration read
  task automatic read_register(input logic [7:0] index, output logic [31:0] value);
    int waited;
    @(posedge core_clk);
    cfg_sel <= 1'b1;
    cfg_read <= 1'b1;
    cfg_addr <= index;
    @(posedge core_clk);
    cfg_sel <= 1'b0;
    cfg_read <= 1'b0;
    waited = 1;
    while (cfg_ack !== 1'b1 && waited <= 8) begin
      @(posedge core_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no answer to a read of register %0d within 8 cycles", index));
      value = 'x;
    end else begin
      value = cfg_rdata;
    end
  endtask

  // check the slip and holding bits
  task automatic check_status(input string moment, input logic slip_expected, input logic holding_expected);
    logic [31:0] value;
    read_register(RANGE_STATUS, value);
    $display("lane_hold TAPS %0d: RANGE_STATUS %08h %s", TAPS, value, moment);
    if (value[0] !== slip_expected || value[2] !== holding_expected || value[3] !== 1'b1) begin
      fail($sformatf("RANGE_STATUS %08h %s, expected slip %b, holding %b and filled", value, moment,
                     slip_expected, holding_expected));
    end
  endtask

  // read RANGE_STATUS around the slip
  initial begin
    wait (ticks >= STOP_AFTER_TICK - 20);
    check_status("before the slip", 1'b0, 1'b0);
    wait (restart_tick >= 0 && ticks >= restart_tick + 200);
    check_status("during the hold", 1'b1, 1'b1);
    wait (hold_last >= 0 && ticks >= hold_last + 16);
    check_status("after the hold", 1'b1, 1'b0);
    final_read_done = 1'b1;
  end

  // check the recorded samples
  task automatic check_run();
    int slip_tick;
    int zeros;
    int base;
    int expected_number;
    int first_valid_after;
    int slip_delay;
    logic expected_valid;
    int mismatches;
    int tap_errors;

    // lookahead fill
    for (int t = 0; t < LOOK_DEPTH; t++) begin
      if (look_flag[t] !== 1'b0 || look_word[t] !== 16'h0000) begin
        fail($sformatf("sample %0d before the lookahead is filled shows look_data %04h, look_valid %b",
                       t, look_word[t], look_flag[t]));
        break;
      end
    end
    if (look_flag[LOOK_DEPTH] !== 1'b1) begin
      fail($sformatf("look_valid is %b at sample %0d, the first filled sample", look_flag[LOOK_DEPTH], LOOK_DEPTH));
    end

    if (zero_first < 0 || zero_last < 0) begin
      fail("no complete block of zero words reached look_data");
      return;
    end
    slip_tick = zero_first - LOOK_DEPTH;
    zeros = zero_last - zero_first + 1;

    // slip flag against the slip tick
    if (slip_cycle < 0) begin
      fail("lane_slip never rose");
    end else begin
      slip_delay = slip_cycle - (tick_cycle[slip_tick] + 1);
      $display("lane_hold TAPS %0d: lane_slip rose in cycle T0 + %0d of tick %0d", TAPS, slip_delay, slip_tick);
      if (slip_delay < 1 || slip_delay > 2) begin
        fail($sformatf("lane_slip rose %0d cycles after T0 of tick %0d, expected by the T0 of the next tick",
                       slip_delay, slip_tick));
      end
    end

    // Expect every word to be the next converter sample, except the zero words, because an empty slip loses none.
    base = sample_number(look_word[LOOK_DEPTH]);
    for (int t = LOOK_DEPTH; t <= hold_last + TAIL_SAMPLES; t++) begin
      if (t >= zero_first && t <= zero_last) begin
        if (look_word[t] !== 16'h0000) begin
          fail($sformatf("look_data %04h at sample %0d inside the zero words", look_word[t], t));
          break;
        end
        continue;
      end
      expected_number = base + t - LOOK_DEPTH - ((t > zero_last) ? zeros : 0);
      if (look_word[t] === 16'h0000 || look_word[t][15] !== 1'b0 || sample_number(look_word[t]) != expected_number) begin
        fail($sformatf("look_data %04h at sample %0d, expected converter sample %0d", look_word[t], t, expected_number));
        break;
      end
    end

    // check look_valid against the hold
    mismatches = 0;
    first_valid_after = -1;
    for (int t = LOOK_DEPTH; t <= hold_last + TAIL_SAMPLES; t++) begin
      expected_valid = (t < slip_tick || t > hold_last);
      if (t > slip_tick && first_valid_after < 0 && look_flag[t] === 1'b1) begin
        first_valid_after = t;
      end
      if (look_flag[t] !== expected_valid) begin
        if (mismatches < 4) begin
          fail($sformatf("look_valid %b at sample %0d, expected %b (slip tick %0d, last held sample %0d)",
                         look_flag[t], t, expected_valid, slip_tick, hold_last));
        end
        mismatches++;
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("%0d more look_valid mismatches", mismatches - 4));
    end
    $display("lane_hold TAPS %0d: look_valid rose at sample %0d after the slip, expected %0d (%0d early)",
             TAPS, first_valid_after, hold_last + 1, hold_last + 1 - first_valid_after);

    // Check the taps of every valid sample from the slip on. At the start the taps still hold the zero words of the
    // unfilled lookahead for TAPS - 1 samples, which look_valid does not cover.
    tap_errors = 0;
    for (int t = zero_first; t <= hold_last + TAIL_SAMPLES; t++) begin
      for (int j = 0; j < TAPS; j++) begin
        if (look_flag[t] === 1'b1 && look_word[t - j] === 16'h0000) begin
          if (tap_errors < 2) begin
            fail($sformatf("sample %0d is valid with a zero word in tap %0d", t, j));
          end
          tap_errors++;
        end
      end
    end

    // The last held sample must still have the last zero word in its taps, or the hold is longer than needed.
    if (look_word[hold_last + 1 - TAPS] !== 16'h0000) begin
      fail($sformatf("sample %0d, the last held one, has no zero word in tap %0d", hold_last, TAPS - 1));
    end
  endtask

  initial begin
    wait (done);
    check_run();
    if (errors == 0) begin
      $display("LANE-HOLD PASS TAPS %0d", TAPS);
    end else begin
      $display("LANE-HOLD FAIL TAPS %0d (%0d error%s)", TAPS, errors, (errors == 1) ? "" : "s");
    end
    $finish(0);
  end

endmodule
