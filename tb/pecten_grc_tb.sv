// PECTEN-GRC top-level testbench

module pecten_grc_tb;

  import grc_pkg::*;

  localparam int TAPS = EQ_TAPS;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_OUTPUTS = 65536;
  localparam int MAX_CONFIG = 256;
  localparam int HISTORY = 64;
  localparam int ERROR_LIMIT = 5;
  localparam int FILL_TICKS = LOOK_DEPTH;
  localparam int WINDOW = LOOK_DEPTH + TAPS;
  localparam int HOLD_TICKS = LOOK_DEPTH + TAPS - 1;
  localparam int BLEND_HOLD_RESET = 8192;
  localparam int PLAIN_REGISTERS = 15;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 1;
  localparam int SWEEP_OFFSETS = 8 + RING_LATENCY;
  localparam int OUTPUT_GAP_LIMIT = 2 * FILL_TICKS + 2000;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 7.3;
  localparam real RING_DRIVE_DELAY = 10.0;
  localparam real LANE_DATA_DELAY = 8.0;
  localparam real DRIFT_PPM = 100.0;

  localparam int LANES_ZERO = 0;
  localparam int LANES_CASE = 1;
  localparam int LANES_RAMP = 2;
  localparam int LANES_CONSTANT = 3;
  localparam int RAMP_LENGTH = 16384;

  // top pipeline, in core cycles from the cycle that drives stream_tick
  localparam int OUT_LATENCY = 56;
  localparam int ENABLE_READ = 21;

  // A top register write lands 2 to 8 core cycles after the ring request line rises at the end of ring cycle a+9.
  localparam int WRITE_FIRST = 2;
  localparam int WRITE_LAST = 8;

  // A poll reads STATUS 2 to 7 core cycles after the request line rises. A partition read adds the bus, the strip
  // register, the port register, the arrival register and up to 8 cycles for the answer.
  localparam int STATUS_READ_FIRST = 2;
  localparam int STATUS_READ_LAST = 7;
  localparam int RANGE_READ_FIRST = 5;
  localparam int RANGE_READ_LAST = 21;

  // A top register access, read or write, is performed in the core cycle that begins 16.7 to 33.3 ns after ring cycle
  // a+10 starts. The figures are rounded to 0.1 ns, so the window is widened by half of that.
  localparam real PERFORM_FIRST = 16.7;
  localparam real PERFORM_LAST = 33.3;
  localparam real PERFORM_ROUNDING = 0.05;

  // Keep requests this far from a core edge when the cycle of the window matters. A cycle learned at one ring phase is
  // used for requests within PHASE_MATCH of it.
  localparam real RING_EDGE_MARGIN = 1.0;
  localparam real PHASE_MATCH = 0.5;
  localparam int SAMPLE_LOG = 1024;

  // slip kinds
  localparam int SLIP_EMPTY = 0;
  localparam int SLIP_FULL = 1;
  localparam int SLIP_OVERFLOW = 2;
  localparam int OVERFLOW_EDGES = 3600;

  // An overflow writes every 0.55 core periods. A ratio of small whole numbers such as 0.6 would repeat the FIFO's pattern
  // every few core cycles, and the status polls, which come at whole ring periods, would all see the same point of it.
  localparam real OVERFLOW_PERIOD = 0.55;

  // pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic adc_clk [4];
  logic [14:0] lane_word [4];
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  wire [23:0] out_data;
  wire out_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [23:0] scan_out;

  pecten_grc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .adc_clk0       (adc_clk[0]),
    .adc_data0      (lane_word[0][13:0]),
    .adc_ovr0       (lane_word[0][14]),
    .adc_clk1       (adc_clk[1]),
    .adc_data1      (lane_word[1][13:0]),
    .adc_ovr1       (lane_word[1][14]),
    .adc_clk2       (adc_clk[2]),
    .adc_data2      (lane_word[2][13:0]),
    .adc_ovr2       (lane_word[2][14]),
    .adc_clk3       (adc_clk[3]),
    .adc_data3      (lane_word[3][13:0]),
    .adc_ovr3       (lane_word[3][14]),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // run state
  string test_name = "workload";
  int errors = 0;
  real core_period = 8.333;
  real lane_period [4];
  real lane_phase [4];
  bit lane_stopped [4];
  int lane_pulses [4];
  int lane_fast_edges [4];
  real lane_fast_period [4];
  real lane_edge_period [4];
  bit clocks_ready = 1'b0;

  // case data
  string case_name = "";
  logic [63:0] case_lanes [MAX_SAMPLES];
  logic [47:0] case_config [MAX_CONFIG];
  logic [31:0] case_out [MAX_OUTPUTS];
  logic [19:0] case_coef [4 * TAPS];
  logic [31:0] case_meta [8];
  int sample_count = 0;
  int expected_count = 0;
  int expected_first = 0;
  int preamble = 0;

  // lane sources
  int lane_source = LANES_ZERO;
  int lane_edges [4];
  int lane_base [4];
  logic [14:0] lane_constant [4];
  int lane_clip_sample [4];
  real edge_log [4][RAMP_LENGTH];

  // core side monitor
  int core_cycle = 0;
  int out_count = 0;
  logic [23:0] out_history [MAX_OUTPUTS];
  int out_cycle [MAX_OUTPUTS];
  real out_time [MAX_OUTPUTS];
  bit core_armed = 1'b0;
  bit cadence_armed = 1'b1;
  int reset_low = 0;
  int release_cycle = 0;
  int last_valid_cycle = -1;
  logic [23:0] held_data = 24'd0;

  // OUT_COUNT reference
  // OUT_COUNT in cycle R is samples_before[R] minus the value of run_samples when the count started, which lies between
  // count_base_low and count_base_high while the cycle of the last restart is not known.
  int run_samples = 0;
  int samples_before [SAMPLE_LOG];
  int count_base_low = 0;
  int count_base_high = 0;
  int crossing_offset = -1;
  real crossing_phase = 0.0;
  int clear_cycle = -1;

  // ring monitor and master
  int ring_cycle = 0;
  bit ring_armed = 1'b0;
  bit ring_kill_next = 1'b0;
  logic [7:0] history_data [HISTORY];
  bit history_valid [HISTORY];
  bit history_alive [HISTORY];
  bit history_checked [HISTORY];
  int history_frame [HISTORY];
  int history_position [HISTORY];
  int next_frame = 0;
  int tx_frame = -1;
  int tx_position = 0;
  bit frame_replaced [16];
  logic [7:0] answer [16][5];
  int answer_count [16];
  bit ring_cut = 1'b0;
  bit ring_busy = 1'b0;
  int frames_sent = 0;
  real frame_edge [16];
  real last_frame_edge = 0.0;
  int frame_cycle [16];
  real ring_edge_time [HISTORY];
  real ring_delay = 0.0;

  // holding polls
  real poll_edge [$];
  bit poll_top [$];
  bit poll_held [$];

  // register shadow, target by index
  logic [31:0] shadow [5][64];

  // report errors
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("pecten_grc_tb: %s failed", test_name);
      $finish;
    end
  endfunction

  task automatic delay_until(input real target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // core clock
  initial begin : core_clock_source
    real edge_time;
    wait (clocks_ready);
    edge_time = $realtime;
    forever begin
      delay_until(edge_time);
      core_clk = 1'b1;
      delay_until(edge_time + core_period / 2.0);
      core_clk = 1'b0;
      edge_time += core_period;
    end
  end

  // ring clock
  initial begin : ring_clock_source
    real edge_time;
    wait (clocks_ready);
    edge_time = $realtime + RING_PHASE;
    forever begin
      delay_until(edge_time);
      ring_clk = 1'b1;
      delay_until(edge_time + RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      edge_time += RING_PERIOD + ring_delay;
      ring_delay = 0.0;
    end
  end

  // sample n of a lane
  function automatic logic [14:0] lane_sample(input int lane, input int n);
    if (lane_source == LANES_CASE) begin
      if (n >= 0 && n < sample_count)
        return case_lanes[n][16 * lane +: 15];
      return 15'd0;
    end
    if (lane_source == LANES_RAMP)
      return {1'b0, 14'(n + 4096 * lane)};
    if (lane_source == LANES_CONSTANT)
      return n == lane_clip_sample[lane] ? lane_constant[lane] | 15'h4000 : lane_constant[lane];
    return 15'd0;
  endfunction

  // forwarded clocks and lane data
  for (genvar k = 0; k < 4; k++) begin : lane
    initial begin : clock_source
      real edge_time;
      real period;
      adc_clk[k] = 1'b0;
      wait (clocks_ready);
      edge_time = $realtime + lane_phase[k];
      forever begin
        delay_until(edge_time);
        period = lane_period[k];
        if (lane_fast_edges[k] > 0) begin
          period = lane_fast_period[k];
          lane_fast_edges[k] = lane_fast_edges[k] - 1;
        end
        lane_edge_period[k] = period;
        if (!lane_stopped[k]) begin
          adc_clk[k] = 1'b1;
        end else if (lane_pulses[k] > 0) begin
          adc_clk[k] = 1'b1;
          lane_pulses[k] = lane_pulses[k] - 1;
        end
        delay_until(edge_time + period / 2.0);
        adc_clk[k] = 1'b0;
        edge_time += period;
      end
    end

    // Change the data 8 ns after the edge, well outside the 1.6 ns pin window, or half way on a fast edge.
    initial begin : data_source
      lane_word[k] = 15'd0;
      forever begin
        @(posedge adc_clk[k]);
        lane_edges[k] = lane_edges[k] + 1;
        edge_log[k][(lane_edges[k] - lane_base[k]) & (RAMP_LENGTH - 1)] = $realtime;
        #(lane_edge_period[k] / 2.0 < LANE_DATA_DELAY ? lane_edge_period[k] / 2.0 : LANE_DATA_DELAY);
        lane_word[k] = lane_sample(k, lane_edges[k] - lane_base[k]);
      end
    end
  end

  // output monitor
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    samples_before[core_cycle % SAMPLE_LOG] = run_samples;
    if (out_valid === 1'b1)
      run_samples = run_samples + 1;
    if (!core_rst_n) begin
      reset_low = reset_low + 1;
      release_cycle = core_cycle;
      out_count = 0;
      count_base_low = run_samples;
      count_base_high = run_samples;
      last_valid_cycle = -1;
      held_data = 24'd0;

      // The reset is registered at the pin, so allow two cycles before the outputs clear.
      if (reset_low > 3) begin
        core_armed = 1'b1;
        if (out_valid !== 1'b0)
          fail("out_valid asserted during core reset");
        if (out_data !== 24'd0)
          fail($sformatf("out_data %06h during core reset, reset value is 0", out_data));
      end
    end else begin
      reset_low = 0;
      if (core_armed) begin
        if (out_valid === 1'b1) begin
          if (last_valid_cycle == core_cycle - 1)
            fail("out_valid asserted on two consecutive cycles");
          if (cadence_armed && last_valid_cycle >= 0 && core_cycle - last_valid_cycle != 2)
            fail($sformatf("output %0d came %0d cycles after the previous one", out_count, core_cycle - last_valid_cycle));
          if (out_count == 0 && core_cycle - release_cycle < 2 * FILL_TICKS)
            fail($sformatf("out_valid %0d cycles after core reset, before the lookahead can fill", core_cycle - release_cycle));
          if (out_count < MAX_OUTPUTS) begin
            out_history[out_count] = out_data;
            out_cycle[out_count] = core_cycle;
            out_time[out_count] = $realtime;
          end
          out_count = out_count + 1;
          last_valid_cycle = core_cycle;
          held_data = out_data;
          if (out_count % 2000 == 0)
            $display("  %0d outputs at %0.1f us", out_count, $realtime / 1000.0);
        end else if (out_valid !== 1'b0) begin
          fail("out_valid unknown");
        end else if (out_data !== held_data) begin
          fail($sformatf("out_data changed from %06h to %06h without out_valid", held_data, out_data));
          held_data = out_data;
        end
      end
    end
  end

  // ring monitor
  always @(negedge ring_clk) begin
    int slot;
    int old;
    int frame;
    slot = ring_cycle % HISTORY;
    ring_edge_time[slot] = $realtime - RING_PERIOD / 2.0;
    history_data[slot] = ring_in_data;
    history_valid[slot] = ring_in_valid;
    history_alive[slot] = ring_rst_n && !ring_kill_next;
    history_checked[slot] = ring_armed;
    history_frame[slot] = tx_frame;
    history_position[slot] = tx_position;
    ring_kill_next = 1'b0;

    // The node registers ring_rst_n at its pin, so a reset acts one edge late and also discards the first byte after it.
    if (!ring_rst_n) begin
      for (int back = 0; back < RING_LATENCY - 1 && back <= ring_cycle; back++)
        history_alive[(ring_cycle - back) % HISTORY] = 1'b0;
      ring_kill_next = 1'b1;
    end

    if (ring_cycle >= RING_LATENCY) begin
      old = (ring_cycle - RING_LATENCY) % HISTORY;
      frame = history_frame[old];
      if (history_checked[old]) begin
        if (!history_alive[old] || !history_valid[old]) begin
          if (ring_out_valid !== 1'b0)
            fail($sformatf("ring_out_valid high at ring cycle %0d, expected an idle or cleared byte", ring_cycle));
          else if (history_alive[old] && ring_out_data !== history_data[old])
            fail($sformatf("idle ring byte changed to %02h", ring_out_data));
        end else if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring byte %0d of frame %0d missing after %0d ring cycles", history_position[old], frame, RING_LATENCY));
        end else if (frame >= 0 && frame_replaced[frame % 16] && history_position[old] >= 3) begin
          answer[frame % 16][history_position[old] - 3] = ring_out_data;
          answer_count[frame % 16] = answer_count[frame % 16] + 1;
        end else if (ring_out_data !== history_data[old]) begin
          fail($sformatf("ring byte %0d of frame %0d changed from %02h to %02h", history_position[old], frame, history_data[old], ring_out_data));
        end
      end
    end
    ring_cycle = ring_cycle + 1;
  end

  // ring master
  task automatic ring_idle();
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    tx_frame = -1;
    tx_position = 0;
  endtask

  // Call with aligned set only at 10 ns after a ring edge, to drive the first byte at once.
  task automatic ring_send(input logic [127:0] bytes, input int length, input bit replaced, input bit aligned, output int frame);
    frame = next_frame;
    next_frame++;
    frames_sent++;
    frame_replaced[frame % 16] = replaced;
    answer_count[frame % 16] = 0;
    ring_busy = 1'b1;
    for (int i = 0; i < length; i++) begin
      if (i > 0 || !aligned) begin
        @(posedge ring_clk);
        #(RING_DRIVE_DELAY);
      end
      if (ring_cut)
        break;
      if (i == 0) begin
        frame_edge[frame % 16] = $realtime - RING_DRIVE_DELAY;
        frame_cycle[frame % 16] = ring_cycle;
        last_frame_edge = frame_edge[frame % 16];
      end
      tx_frame = frame;
      tx_position = i;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[127 - 8 * i -: 8];
    end
    if (!ring_cut) begin
      @(posedge ring_clk);
      #(RING_DRIVE_DELAY);
    end
    ring_idle();
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY / 2.0);
    ring_busy = 1'b0;
  endtask

  // wait for a free ring input, ending 10 ns after a ring edge
  task automatic ring_wait_free();
    do begin
      @(posedge ring_clk);
      #(RING_DRIVE_DELAY);
    end while (ring_busy);
  endtask

  // OUT_COUNT reference
  // The monitor gives the number n + 1 to the core cycle that begins n core periods after the start.
  function automatic int samples_at(input int cycle);
    if (cycle > core_cycle || cycle <= core_cycle - SAMPLE_LOG) begin
      fail($sformatf("core cycle %0d is outside the monitor's log", cycle));
      return 0;
    end
    return samples_before[cycle % SAMPLE_LOG];
  endfunction

  // core cycles in which the access of a frame can be performed
  function automatic void access_window(input int frame, output int first, output int last);
    real request;
    real distance;
    request = ring_edge_time[(frame_cycle[frame % 16] + 10) % HISTORY];
    first = core_edge_after(request + PERFORM_FIRST - PERFORM_ROUNDING) + 1;
    last = int'($floor((request + PERFORM_LAST + PERFORM_ROUNDING) / core_period)) + 1;
    distance = core_edge_distance(request);
    if (crossing_offset >= 0 && distance > crossing_phase - PHASE_MATCH && distance < crossing_phase + PHASE_MATCH) begin
      first += crossing_offset;
      last = first;
    end
  endfunction

  // restart the reference at a write of OUT_COUNT that was performed
  function automatic void restart_count(input int frame);
    int first;
    int last;
    access_window(frame, first, last);
    count_base_low = samples_at(first);
    count_base_high = samples_at(last);
    clear_cycle = first == last ? first : -1;
  endfunction

  // check a read of OUT_COUNT, and narrow the start of the count by it
  function automatic void judge_out_count(input int frame, input logic [31:0] value);
    int first;
    int last;
    int low;
    int high;
    int count;
    real distance;
    access_window(frame, first, last);
    low = samples_at(first) - count_base_high;
    high = samples_at(last) - count_base_low;
    count = int'(value);
    if (value > 32'h7FFF_FFFF || count < low || count > high) begin
      if (low == high)
        fail($sformatf("OUT_COUNT reads %0d, expected %0d", value, low));
      else
        fail($sformatf("OUT_COUNT reads %0d, expected %0d to %0d", value, low, high));
      return;
    end
    if (low == high)
      $display("OUT_COUNT reads %0d as expected", count);
    else
      $display("OUT_COUNT reads %0d, expected %0d to %0d", count, low, high);

    // With a known start and a window that opens on a sample, the value shows the cycle in which the read was performed.
    distance = core_edge_distance(ring_edge_time[(frame_cycle[frame % 16] + 10) % HISTORY]);
    if (count_base_low == count_base_high && last == first + 1 && low != high && distance >= RING_EDGE_MARGIN
        && distance <= core_period - RING_EDGE_MARGIN) begin
      crossing_offset = count == low ? 0 : 1;
      crossing_phase = distance;
      $display("a request %0.2f ns ahead of a core edge is performed in cycle %0d of its window", distance, crossing_offset);
    end

    // narrow the start
    if (samples_at(first) - count > count_base_low)
      count_base_low = samples_at(first) - count;
    if (samples_at(last) - count < count_base_high)
      count_base_high = samples_at(last) - count;
  endfunction

  task automatic ring_access(input bit write, input int target, input int index, input logic [31:0] data, input bit aligned,
                             output bit returned, output logic [7:0] status, output logic [31:0] read_data);
    logic [127:0] bytes;
    int frame;
    int deadline;
    bytes = '0;
    bytes[127 -: 64] = {write, NODE_ADDRESS, 8'(target), 8'(index), data, 8'h00};
    ring_send(bytes, 8, 1'b1, aligned, frame);
    deadline = ring_cycle + RING_LATENCY + 4;
    while (answer_count[frame % 16] < 5 && ring_cycle < deadline)
      @(negedge ring_clk);
    returned = answer_count[frame % 16] == 5;
    status = answer[frame % 16][4];
    read_data = {answer[frame % 16][0], answer[frame % 16][1], answer[frame % 16][2], answer[frame % 16][3]};
    if (returned && write && read_data !== data)
      fail($sformatf("write of %08h to %0d.%0d returned %08h", data, target, index, read_data));
    if (returned && !write && status != 8'h01 && read_data !== 32'd0)
      fail($sformatf("read of %0d.%0d with status %02h returned %08h", target, index, status, read_data));
    if (returned && status == 8'h01 && target == 0 && index == 4) begin
      if (write)
        restart_count(frame);
      else
        judge_out_count(frame, read_data);
    end
  endtask

  task automatic write_register(input int target, input int index, input logic [31:0] value, input logic [7:0] expected = 8'h01);
    bit returned;
    logic [7:0] status;
    logic [31:0] echo;
    ring_access(1'b1, target, index, value, 1'b0, returned, status, echo);
    if (!returned)
      fail($sformatf("write to %0d.%0d lost on the ring", target, index));
    else if (status !== expected)
      fail($sformatf("write to %0d.%0d answered %02h, expected %02h", target, index, status, expected));
  endtask

  task automatic read_register(input int target, input int index, output logic [31:0] value, input logic [7:0] expected = 8'h01);
    bit returned;
    logic [7:0] status;
    ring_access(1'b0, target, index, 32'd0, 1'b0, returned, status, value);
    if (!returned)
      fail($sformatf("read of %0d.%0d lost on the ring", target, index));
    else if (status !== expected)
      fail($sformatf("read of %0d.%0d answered %02h, expected %02h", target, index, status, expected));
  endtask

  task automatic check_register(input int target, input int index, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(target, index, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %0d.%0d reads %08h, expected %08h under mask %08h", target, index, value, expected, mask));
  endtask

  // register map
  function automatic bit register_exists(input int target, input int index);
    if (target == 0)
      return index <= 5;
    if (target >= 1 && target <= 4)
      return index <= 4 || (index >= 16 && index < 16 + TAPS);
    return 1'b0;
  endfunction

  function automatic logic [31:0] writable_mask(input int target, input int index);
    if (target == 0) begin
      case (index)
        1: return 32'h0000_733F;
        2: return 32'h0000_001F;
        5: return 32'h0000_FFFF;
        default: return 32'd0;
      endcase
    end
    case (index)
      0: return 32'h0001_0F0F;
      1: return 32'h0000_3FFF;
      2: return 32'h0000_03FF;
      default: return (index >= 16 && index < 16 + TAPS) ? 32'h0003_FFFF : 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int target, input int index);
    if (target == 0) begin
      case (index)
        0: return BLOCK_ID;
        1: return 32'h0000_000F;
        2: return TAPS / 2;
        5: return BLEND_HOLD_RESET;
        default: return 32'd0;
      endcase
    end
    case (index)
      0: return 32'h0000_0A04;
      1: return 32'd8064;
      default: return (index == 16 + TAPS / 2) ? 32'h0000_8000 : 32'd0;
    endcase
  endfunction

  // value read back after a write
  function automatic logic [31:0] read_image(input int target, input int index, input logic [31:0] written);
    if (target >= 1 && index >= 16)
      return {{14{written[17]}}, written[17:0]};
    return written & writable_mask(target, index);
  endfunction

  function automatic void shadow_reset();
    for (int target = 0; target < 5; target++)
      for (int index = 0; index < 64; index++)
        shadow[target][index] = read_image(target, index, reset_value(target, index));
    shadow[0][0] = BLOCK_ID;
  endfunction

  // resets
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  // Assert the ring reset 1 ns ahead of the master's drive point, so a frame in progress is cut cleanly.
  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY - 1.0);
    ring_rst_n = 1'b0;
    ring_cut = 1'b1;
    repeat (cycles) @(posedge ring_clk);
    #(RING_DRIVE_DELAY - 1.0);
    ring_rst_n = 1'b1;
    ring_cut = 1'b0;
  endtask

  // Hold the core in reset across the ring reset, which lasts 3 ring cycles.
  task automatic reset_all();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    ring_reset(RING_RESET_CYCLES + 2);
    repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    shadow_reset();
    ring_armed = 1'b1;
  endtask

  // outputs
  task automatic wait_outputs(input int count);
    int seen;
    int quiet;
    seen = out_count;
    quiet = 0;
    while (out_count < count) begin
      @(negedge core_clk);
      if (out_count != seen) begin
        seen = out_count;
        quiet = 0;
      end else begin
        quiet++;
        if (quiet > OUTPUT_GAP_LIMIT) begin
          fail($sformatf("no output for %0d cycles, %0d of %0d seen", quiet, out_count, count));
          return;
        end
      end
    end
  endtask

  // cases
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // A sweep names the lanes that its cases share.
  task automatic load_case(input string name, input string lanes = "");
    string stem;
    string lanes_file;
    stem = {"tests/cases/", name};
    lanes_file = {"tests/cases/", lanes == "" ? name : lanes, ".lanes.hex"};
    case_name = name;
    foreach (case_meta[i])
      case_meta[i] = 32'd0;
    if (!file_present({stem, ".meta.hex"}) || !file_present(lanes_file) || !file_present({stem, ".cfg.hex"})
        || !file_present({stem, ".out.hex"}) || !file_present({stem, ".coef.hex"})) begin
      fail($sformatf("case %s is missing files under tests/cases", name));
      return;
    end
    $readmemh({stem, ".meta.hex"}, case_meta);
    $readmemh(lanes_file, case_lanes);
    $readmemh({stem, ".cfg.hex"}, case_config);
    $readmemh({stem, ".out.hex"}, case_out);
    $readmemh({stem, ".coef.hex"}, case_coef);
    sample_count = case_meta[0];
    expected_count = case_meta[1];
    expected_first = case_meta[2];
    preamble = case_meta[4];
    $display("case %s: %0d samples, %0d expected outputs, first nonzero %0d, preamble %0d", name, sample_count, expected_count, expected_first, preamble);
    if (sample_count > MAX_SAMPLES || expected_count >= MAX_OUTPUTS || expected_first >= expected_count)
      fail($sformatf("case %s does not fit the bench", name));
    else if (case_out[expected_count] !== 32'hFFFF_FFFF)
      fail($sformatf("case %s: out.hex does not end after %0d outputs", name, expected_count));
    if (case_meta[3] != TAPS)
      fail($sformatf("case %s is for %0d taps, the design has %0d", name, case_meta[3], TAPS));
  endtask

  // Restart the core on the case's sample 0. The preamble covers the samples lost in the reset.
  task automatic start_case(input string name, input string lanes = "");
    load_case(name, lanes);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    lane_source = LANES_CASE;
    for (int k = 0; k < 4; k++)
      lane_base[k] = lane_edges[k] + 1;
    repeat (CORE_RESET_CYCLES + 4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    shadow_reset();
  endtask

  task automatic apply_config();
    int line;
    logic [47:0] entry;
    line = 0;
    entry = case_config[0];
    while (entry !== 48'hFFFF_FFFF_FFFF && line < MAX_CONFIG) begin
      write_register(entry[47:40], entry[39:32], entry[31:0]);
      shadow[entry[47:40] % 5][entry[39:32] % 64] = read_image(entry[47:40], entry[39:32], entry[31:0]);
      line++;
      entry = case_config[line];
    end
    $display("case %s: %0d configuration writes done at lane sample %0d", case_name, line, lane_edges[0] - lane_base[0]);
    if (lane_edges[0] - lane_base[0] >= preamble)
      fail($sformatf("configuration of %s ran past the preamble", case_name));
  endtask

  // Align at the first nonzero output and compare one-to-one up to a DUT output index.
  task automatic compare_outputs(input int limit, output int compared);
    int first;
    int shift;
    int mismatches;
    compared = 0;
    first = -1;
    for (int i = 0; i < out_count && i < MAX_OUTPUTS; i++)
      if (out_history[i] != 24'd0) begin
        first = i;
        break;
      end
    if (first < 0) begin
      fail($sformatf("case %s: no nonzero output", case_name));
      return;
    end
    shift = expected_first - first;
    $display("case %s: first nonzero output %0d, model %0d, %0d samples dropped at the start", case_name, first, expected_first, shift);
    if (shift < 0 || shift > 64) begin
      fail($sformatf("case %s: outputs cannot be aligned with the model (shift %0d)", case_name, shift));
      return;
    end
    mismatches = 0;
    for (int i = first; i < limit && i < out_count && i + shift < expected_count; i++) begin
      if (out_history[i] !== case_out[i + shift][23:0]) begin
        mismatches++;
        if (mismatches <= 3)
          $display("  output %0d (model %0d, cycle %0d): %06h, expected %06h", i, i + shift, out_cycle[i], out_history[i], case_out[i + shift][23:0]);
      end
      compared++;
    end
    $display("case %s: %0d outputs compared, %0d mismatches", case_name, compared, mismatches);
    if (mismatches > 0)
      fail($sformatf("case %s: %0d of %0d outputs differ from the model", case_name, mismatches, compared));
  endtask

  task automatic compare_coefficients();
    logic [31:0] value;
    logic [31:0] expected;
    int mismatches;
    mismatches = 0;
    for (int range = 0; range < 4; range++)
      for (int j = 0; j < TAPS; j++) begin
        read_register(range + 1, 16 + j, value);
        expected = {{14{case_coef[range * TAPS + j][17]}}, case_coef[range * TAPS + j][17:0]};
        if (value !== expected) begin
          mismatches++;
          if (mismatches <= 3)
            $display("  range %0d COEF%0d: %08h, expected %08h", range, j, value, expected);
        end
      end
    $display("case %s: %0d coefficients compared, %0d mismatches", case_name, 4 * TAPS, mismatches);
    if (mismatches > 0)
      fail($sformatf("case %s: %0d final coefficients differ from the model", case_name, mismatches));
  endtask

  task automatic run_case(input string name, input bit read_while_adapting = 1'b0, input string lanes = "");
    int compared;
    lane_source = LANES_ZERO;
    start_case(name, lanes);
    apply_config();
    if (read_while_adapting)
      read_coefficients_while_adapting();
    wait_outputs(expected_count + 8);
    compare_outputs(MAX_OUTPUTS, compared);
    compare_coefficients();
  endtask

  // read OUT_COUNT, which ring_access checks against the reference
  task automatic check_out_count();
    logic [31:0] value;
    read_register(0, 4, value);
  endtask

  // weights and blend
  function automatic int power_level(input longint power);
    int lead;
    int fraction;
    if (power <= 0)
      return 0;
    lead = 63;
    while (((power >> lead) & 1) == 0)
      lead--;
    fraction = lead >= 4 ? int'((power >> (lead - 4)) & 15) : int'((power << (4 - lead)) & 15);
    return 16 * lead + fraction;
  endfunction

  function automatic int snr_estimate(input longint power, input int noise_floor);
    int level;
    level = power_level(power) - noise_floor;
    if (level < 0)
      return 0;
    return level > 255 ? 255 : level;
  endfunction

  function automatic int raw_weight(input int clip_count, input int snr, input int clip_shift);
    longint scaled;
    int factor;
    scaled = longint'(clip_count) << clip_shift;
    factor = scaled > 255 ? 0 : 255 - int'(scaled);
    return (factor * ((16 + (snr & 15)) << (snr >> 4))) >> 8;
  endfunction

  function automatic logic [23:0] blend_output(input int raw [4], input int y [4], input int fallback);
    longint sum;
    longint normal;
    longint reciprocal;
    longint weight;
    longint total;
    int lead;
    sum = 0;
    total = 0;
    foreach (raw[k])
      sum += raw[k];
    if (sum == 0) begin
      total = 64'sd32768 * y[fallback];
    end else begin
      lead = 0;
      for (int position = 0; position < 40; position++)
        if (((sum >> position) & 1) == 1)
          lead = position;
      normal = lead >= 15 ? sum >> (lead - 15) : sum << (15 - lead);
      reciprocal = (64'sd1 << 31) / normal;
      foreach (raw[k]) begin
        weight = (raw[k] * reciprocal) >> (lead + 1);
        if (weight > 32768)
          weight = 32768;
        total += weight * y[k];
      end
    end
    total = total >>> 11;
    if (total > 64'sd8388607)
      total = 64'sd8388607;
    if (total < -64'sd8388608)
      total = -64'sd8388608;
    return 24'(total);
  endfunction

  function automatic int equalized(input logic [31:0] coefficient [TAPS], input int sample, input int coarse_shift);
    longint sum;
    sum = 0;
    for (int j = 0; j < TAPS; j++)
      sum += longint'(signed'(coefficient[j])) * sample;
    sum = sum >>> (15 - coarse_shift);
    if (sum > 64'sd524287)
      sum = 64'sd524287;
    if (sum < -64'sd524288)
      sum = -64'sd524288;
    return int'(sum);
  endfunction

  // constant lanes, reset coefficients and no slip since the core reset
  int blend_value [4];
  int blend_floor [4];

  function automatic logic [23:0] constant_output(input int t, input logic [3:0] active, input int fallback);
    int raw [4];
    int y [4];
    longint samples;
    samples = t + 1 < WINDOW ? t + 1 : WINDOW;
    for (int k = 0; k < 4; k++) begin
      y[k] = t >= LOOK_DEPTH + TAPS / 2 ? 16 * blend_value[k] : 0;
      raw[k] = active[k] ? raw_weight(0, snr_estimate(samples * blend_value[k] * blend_value[k], blend_floor[k]), 0) : 0;
    end
    return blend_output(raw, y, fallback);
  endfunction

  // first output whose sample reads lane_enable at or after a moment
  function automatic int first_reading(input real moment);
    for (int i = 0; i < out_count && i < MAX_OUTPUTS; i++)
      if (out_time[i] - (OUT_LATENCY - ENABLE_READ + 0.5) * core_period >= moment - 0.01)
        return i;
    return -1;
  endfunction

  // Compare outputs with the active ranges changing from old_ranges to new_ranges at some output from earliest to latest,
  // and report where they changed.
  task automatic check_change(input string name, input logic [3:0] old_ranges, input logic [3:0] new_ranges,
                              input int fallback, input int from, input int to, input int earliest, input int latest);
    int seen;
    int found;
    int mismatches;
    int first_mismatch;
    bit visible;
    logic [23:0] expected;
    seen = -1;
    for (int i = from; i < to && seen < 0; i++)
      if (out_history[i] !== constant_output(i + LOOK_DEPTH, old_ranges, fallback))
        seen = i;
    visible = 1'b0;
    for (int i = earliest; i <= latest + 16; i++)
      if (constant_output(i + LOOK_DEPTH, new_ranges, fallback) !== constant_output(i + LOOK_DEPTH, old_ranges, fallback))
        visible = 1'b1;
    if (!visible) begin
      fail($sformatf("%s: the output cannot show the active ranges change from %04b to %04b", name, old_ranges, new_ranges));
      return;
    end
    found = -1;
    first_mismatch = -1;
    for (int change_at = earliest; change_at <= latest && found < 0; change_at++) begin
      mismatches = 0;
      for (int i = from; i < to; i++) begin
        expected = constant_output(i + LOOK_DEPTH, i >= change_at ? new_ranges : old_ranges, fallback);
        if (out_history[i] !== expected) begin
          if (mismatches == 0 && change_at == earliest)
            first_mismatch = i;
          mismatches++;
        end
      end
      if (mismatches == 0)
        found = change_at;
    end
    if (found >= 0)
      $display("%s: active ranges %04b became %04b at output %0d, first seen at %0d, expected %0d to %0d", name, old_ranges,
               new_ranges, found, seen, earliest, latest);
    else begin
      if (first_mismatch >= 0)
        $display("  output %0d: %06h, expected %06h", first_mismatch, out_history[first_mismatch],
                 constant_output(first_mismatch + LOOK_DEPTH, first_mismatch >= earliest ? new_ranges : old_ranges, fallback));
      fail($sformatf("%s: active ranges %04b first changed at output %0d, expected to become %04b at %0d to %0d", name,
                     old_ranges, seen, new_ranges, earliest, latest));
    end
  endtask

  task automatic check_join(input string name, input logic [3:0] joining, input logic [3:0] others, input int fallback,
                            input int from, input int to, input int earliest, input int latest);
    check_change(name, others, others | joining, fallback, from, to, earliest, latest);
  endtask

  // check_join for a slip of a lane that is alone and the fallback range
  task automatic check_slip_join(input string name, input int lane, input int from, input int hold);
    int zero_start;
    int resume;
    int left;
    logic [3:0] alone;
    alone = 4'(1 << lane);
    zero_start = -1;
    resume = -1;
    for (int i = from; i < out_count && resume < 0; i++) begin
      if (zero_start < 0 && out_history[i] == 24'd0)
        zero_start = i;
      else if (zero_start >= 0 && out_history[i] != 24'd0)
        resume = i;
    end
    if (resume < 0) begin
      fail($sformatf("%s: no zero words of lane %0d in outputs %0d to %0d", name, lane, from, out_count - 1));
      return;
    end

    // The slip tick drops the weight and starts the zero words, which reach the output through the lookahead and tap TAPS/2.
    left = -1;
    for (int i = from; i < zero_start && left < 0; i++)
      if (out_history[i] !== constant_output(i + LOOK_DEPTH, alone, lane))
        left = i;
    $display("%s: lane %0d left the blend at output %0d, zero words at outputs %0d to %0d", name, lane, left, zero_start, resume - 1);
    if (left != zero_start - LOOK_DEPTH - TAPS / 2)
      fail($sformatf("%s: lane %0d left the blend at output %0d, expected the slip tick at %0d", name, lane, left,
                     zero_start - LOOK_DEPTH - TAPS / 2));
    for (int i = left; i < zero_start && left >= 0; i++)
      if (out_history[i] !== constant_output(i + LOOK_DEPTH, 4'd0, lane)) begin
        fail($sformatf("%s: output %0d is %06h while lane %0d holds, expected %06h", name, i, out_history[i], lane,
                       constant_output(i + LOOK_DEPTH, 4'd0, lane)));
        break;
      end

    // The first word after the zero words is x(R) of the resume tick R, at output R + TAPS/2.
    check_join(name, alone, 4'd0, lane, resume, out_count, resume - TAPS / 2 + HOLD_TICKS - LOOK_DEPTH + hold,
               resume - TAPS / 2 + HOLD_TICKS - LOOK_DEPTH + hold);
  endtask

  task automatic configure_constant_ranges();
    for (int target = 1; target <= 4; target++) begin
      write_register(target, 0, 32'h0001_0A04);
      write_register(target, 2, blend_floor[target - 1]);
    end
  endtask

  // blend hold, in the lane_stop run
  task automatic test_blend_hold();
    localparam int HELD_LANE = 2;
    localparam int KEPT_LANE = 0;
    int quality [4];
    int hold [2];
    int mark;
    int earliest;
    int latest;
    int changed;
    int last_change;
    real edge_time;

    // Hold every lane constant and freeze every range, so the output shows which ranges carry weight.
    blend_value = '{1500, -700, 2600, 900};
    quality = '{72, 88, 101, 117};
    for (int k = 0; k < 4; k++) begin
      lane_constant[k] = 15'(blend_value[k]) & 15'h3FFF;
      blend_floor[k] = power_level(longint'(WINDOW) * blend_value[k] * blend_value[k]) - quality[k];
    end
    lane_source = LANES_CONSTANT;

    // reset value
    core_reset(CORE_RESET_CYCLES);
    shadow_reset();
    configure_constant_ranges();
    check_register(0, 5, BLEND_HOLD_RESET);
    $display("blend hold: waiting for %0d outputs with BLEND_HOLD at its reset value", BLEND_HOLD_RESET);
    wait_outputs(BLEND_HOLD_RESET + 200);
    check_join("BLEND_HOLD reset value", 4'hF, 4'h0, 0, 0, out_count, BLEND_HOLD_RESET, BLEND_HOLD_RESET);

    // zero after a reset
    core_reset(CORE_RESET_CYCLES);
    shadow_reset();
    write_register(0, 5, 32'd0);
    configure_constant_ranges();
    wait_outputs(400);
    check_join("BLEND_HOLD 0 after reset", 4'hF, 4'h0, 0, 0, out_count, 0, 0);

    // Slip a lane that is alone and the fallback range, so its zero words and its join show at the output.
    hold = '{0, 300};
    write_register(0, 1, (HELD_LANE << 8) | (1 << HELD_LANE));
    foreach (hold[n]) begin
      write_register(0, 5, hold[n]);
      wait_outputs(out_count + 100);
      mark = out_count;
      stop_lane(HELD_LANE);
      write_register(HELD_LANE + 1, 3, 32'h0000_0001);
      wait_outputs(mark + LOOK_DEPTH + 400 + hold[n]);
      check_slip_join($sformatf("slip with BLEND_HOLD %0d", hold[n]), HELD_LANE, mark, hold[n]);
    end

    // Enable a lane beside another one. The count starts with the first sample that reads the new lane_enable.
    hold = '{0, 500};
    write_register(0, 1, (KEPT_LANE << 8) | (1 << KEPT_LANE));
    foreach (hold[n]) begin
      write_register(0, 5, hold[n]);
      wait_outputs(out_count + 100);
      mark = out_count;
      write_register(0, 1, (KEPT_LANE << 8) | (1 << KEPT_LANE) | (1 << HELD_LANE));
      edge_time = last_frame_edge + 10 * RING_PERIOD;
      wait_outputs(out_count + hold[n] + 200);
      earliest = first_reading(edge_time + WRITE_FIRST * core_period);
      latest = first_reading(edge_time + WRITE_LAST * core_period);
      if (earliest < 0 || latest < 0) begin
        fail($sformatf("lane %0d enabled with BLEND_HOLD %0d: no output reads the write", HELD_LANE, hold[n]));
        continue;
      end
      earliest += hold[n];
      latest += hold[n];
      check_join($sformatf("lane %0d enabled with BLEND_HOLD %0d", HELD_LANE, hold[n]), 4'(1 << HELD_LANE), 4'(1 << KEPT_LANE),
                 KEPT_LANE, mark, out_count, earliest, latest);
      write_register(0, 1, (KEPT_LANE << 8) | (1 << KEPT_LANE));
    end

    // Enable the lane under a BLEND_HOLD of 1000 and lower it to 500 before the lane has run 500 samples. The lane must
    // join at its own count of 500, not at the write.
    write_register(0, 5, 32'd1000);
    wait_outputs(out_count + 100);
    mark = out_count;
    write_register(0, 1, (KEPT_LANE << 8) | (1 << KEPT_LANE) | (1 << HELD_LANE));
    edge_time = last_frame_edge + 10 * RING_PERIOD;
    wait_outputs(out_count + 300);
    earliest = first_reading(edge_time + WRITE_FIRST * core_period);
    latest = first_reading(edge_time + WRITE_LAST * core_period);
    write_register(0, 5, 32'd500);
    edge_time = last_frame_edge + 10 * RING_PERIOD;
    wait_outputs(latest + 600);
    changed = first_reading(edge_time + WRITE_LAST * core_period);
    if (earliest < 0 || latest < 0 || changed < 0 || changed >= earliest + 500)
      fail($sformatf("BLEND_HOLD lowered to 500 at output %0d, not before lane %0d could join at %0d", changed, HELD_LANE,
                     earliest + 500));
    else
      check_join("BLEND_HOLD lowered from 1000 to 500 while streaming", 4'(1 << HELD_LANE), 4'(1 << KEPT_LANE), KEPT_LANE,
                 mark, out_count, earliest + 500, latest + 500);

    // Raise it to 1500. The lane leaves at the next sample that reaches the weights and joins again at its count of 1500,
    // while the other lane has run longer and keeps its weight.
    mark = out_count;
    write_register(0, 5, 32'd1500);
    edge_time = last_frame_edge + 10 * RING_PERIOD;
    wait_outputs(latest + 1600);
    changed = first_reading(edge_time + WRITE_FIRST * core_period);
    last_change = first_reading(edge_time + WRITE_LAST * core_period);
    if (changed < 0 || last_change < 0 || last_change >= earliest + 1500)
      fail($sformatf("BLEND_HOLD raised to 1500: no output reads the write before lane %0d rejoins", HELD_LANE));
    else begin
      check_change("BLEND_HOLD raised from 500 to 1500 while streaming", 4'(1 << KEPT_LANE) | 4'(1 << HELD_LANE),
                   4'(1 << KEPT_LANE), KEPT_LANE, mark, earliest + 1500, changed, last_change);
      check_join("lane back in the blend after 1500 samples", 4'(1 << HELD_LANE), 4'(1 << KEPT_LANE), KEPT_LANE, last_change,
                 out_count, earliest + 1500, latest + 1500);
    end
    check_out_count();
  endtask

  // clip events and setting changes on constant lanes, in the clip run
  localparam int EVENT_CLIP = 0;
  localparam int EVENT_LEVEL = 1;
  localparam int EVENT_FLOOR = 2;
  localparam int EVENTS = 12;

  int clip_start [4];
  int level_tick [4];
  int floor_tick [4];
  int quality_before [4];
  int quality_after [4];
  int window_shift = 0;

  // Output of sample t with reset coefficients, every range frozen and enabled, and BLEND_HOLD 0. A range may hold one
  // over-range sample at clip_start, clip every sample from level_tick on, and change its SNR estimate at floor_tick.
  function automatic logic [23:0] window_output(input int t);
    int raw [4];
    int y [4];
    int count;
    int snr;
    bit tapped;
    for (int k = 0; k < 4; k++) begin
      count = 0;
      tapped = 1'b0;
      if (clip_start[k] >= 0 && t >= clip_start[k] && t < clip_start[k] + WINDOW) begin
        count++;
        tapped = t >= clip_start[k] + LOOK_DEPTH;
      end
      if (level_tick[k] >= 0 && t >= level_tick[k]) begin
        count += t - level_tick[k] < WINDOW ? t - level_tick[k] + 1 : WINDOW;
        tapped = tapped || t >= level_tick[k] + LOOK_DEPTH;
      end
      snr = floor_tick[k] >= 0 && t >= floor_tick[k] ? quality_after[k] : quality_before[k];
      y[k] = 16 * blend_value[k];
      raw[k] = tapped ? 0 : raw_weight(count, snr, window_shift);
    end
    return blend_output(raw, y, 0);
  endfunction

  function automatic void place_event(input int kind, input int range, input int tick);
    case (kind)
      EVENT_CLIP: clip_start[range] = tick;
      EVENT_LEVEL: level_tick[range] = tick;
      default: floor_tick[range] = tick;
    endcase
  endfunction

  // Place events first to last, each at the first output that the events placed so far do not explain, then compare
  // every output from from to to against them.
  task automatic fit_events(input string name, input int kinds [EVENTS], input int ranges [EVENTS], input int first,
                            input int last, input int from, input int to, inout int ticks [EVENTS]);
    int i;
    int mismatches;
    i = from;
    for (int e = first; e <= last; e++) begin
      while (i < to && out_history[i] === window_output(i + LOOK_DEPTH))
        i++;
      if (i >= to || i == from) begin
        fail($sformatf("%s: event %0d of range %0d not found in outputs %0d to %0d", name, e, ranges[e], from, to - 1));
        return;
      end

      // Make sure that the event one sample earlier would have shown at the output before.
      place_event(kinds[e], ranges[e], i - 1 + LOOK_DEPTH);
      if (window_output(i - 1 + LOOK_DEPTH) === out_history[i - 1]) begin
        fail($sformatf("%s: event %0d of range %0d cannot be placed to one sample at output %0d", name, e, ranges[e], i));
        return;
      end
      place_event(kinds[e], ranges[e], i + LOOK_DEPTH);
      ticks[e] = i + LOOK_DEPTH;
      if (out_history[i] !== window_output(i + LOOK_DEPTH)) begin
        fail($sformatf("%s: output %0d is %06h, expected %06h with event %0d of range %0d there", name, i, out_history[i],
                       window_output(i + LOOK_DEPTH), e, ranges[e]));
        return;
      end
    end

    // compare the whole stretch
    mismatches = 0;
    for (i = from; i < to; i++)
      if (out_history[i] !== window_output(i + LOOK_DEPTH)) begin
        if (mismatches < 3)
          $display("  output %0d: %06h, expected %06h", i, out_history[i], window_output(i + LOOK_DEPTH));
        mismatches++;
      end
    $display("%s: events %0d to %0d placed at samples %0d to %0d, %0d outputs compared, %0d differ", name, first, last,
             ticks[first], ticks[last], to - from, mismatches);
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d outputs differ from the placed events", name, mismatches, to - from));
  endtask

  // Distance from a time to the next core_clk edge. The core clock starts at time 0, so its edges fall at whole periods.
  function automatic real core_edge_distance(input real moment);
    return core_period * $ceil(moment / core_period) - moment;
  endfunction

  // number of the first core_clk edge after a ring edge
  function automatic int core_edge_after(input real moment);
    return int'($ceil(moment / core_period));
  endfunction

  task automatic test_clip_timing();
    localparam int CLIP_SPACING = 64;
    localparam real EDGE_MARGIN = 1.0;
    int quality [4];
    int kinds [EVENTS];
    int ranges [EVENTS];
    int ticks [EVENTS];
    int request_edge [8];
    int offset [8];
    int split;
    int mark;
    real margin;
    real next_edge;

    // Hold every lane constant and freeze every range, with every range in the blend.
    blend_value = '{1500, -700, 2600, 900};
    quality = '{72, 88, 101, 117};
    for (int k = 0; k < 4; k++) begin
      lane_constant[k] = 15'(blend_value[k]) & 15'h3FFF;
      blend_floor[k] = power_level(longint'(WINDOW) * blend_value[k] * blend_value[k]) - quality[k];
      quality_before[k] = quality[k];
      quality_after[k] = quality[k] + 16;
      clip_start[k] = -1;
      level_tick[k] = -1;
      floor_tick[k] = -1;
      kinds[k] = EVENT_CLIP;
      kinds[4 + k] = EVENT_FLOOR;
      kinds[8 + k] = EVENT_LEVEL;
      ranges[k] = k;
      ranges[4 + k] = k;
      ranges[8 + k] = k;
    end
    foreach (ticks[e])
      ticks[e] = -1;
    window_shift = 2;
    lane_source = LANES_CONSTANT;
    core_reset(CORE_RESET_CYCLES);
    shadow_reset();
    write_register(0, 5, 32'd0);
    write_register(0, 1, 32'h0000_200F);
    configure_constant_ranges();
    wait_outputs(100);
    mark = out_count;

    // Set the over-range flag of one sample in each lane. Each must raise its range's clip count for exactly 2,048 + TAPS
    // samples and take the range out of the blend for the TAPS samples in which it sits in the taps.
    for (int k = 0; k < 4; k++)
      lane_clip_sample[k] = lane_edges[k] - lane_base[k] + 8 + CLIP_SPACING * k;
    $display("clip timing: one over-range sample in each lane from output %0d", out_count);
    wait_outputs(out_count + WINDOW + 4 * CLIP_SPACING + 100);
    split = out_count;
    fit_events("over-range samples", kinds, ranges, 0, 3, mark, split, ticks);
    for (int k = 1; k < 4; k++)
      if (ticks[k] - ticks[k - 1] < CLIP_SPACING - 4 || ticks[k] - ticks[k - 1] > CLIP_SPACING + 4)
        fail($sformatf("clip timing: over-range samples of lanes %0d and %0d placed %0d samples apart, sent %0d apart", k - 1,
                       k, ticks[k] - ticks[k - 1], CLIP_SPACING));

    // Drop clip_shift to 0 while no range has a clip in its window, so that a range whose samples all clip keeps some
    // weight for 255 samples, which covers the four CLIP_LEVEL writes below.
    write_register(0, 1, 32'h0000_000F);
    window_shift = 0;

    // Wait for ring edges at least 1 ns ahead of a core edge, so that every request below crosses to the core in the same
    // number of cycles. The ring edges drift by about 2 ps a cycle against core_clk.
    do begin
      @(posedge ring_clk);
      next_edge = $realtime + RING_PERIOD;
    end while (core_edge_distance(next_edge) < EDGE_MARGIN || core_edge_distance(next_edge) > core_period - EDGE_MARGIN);

    // Lower NOISE_FLOOR of every range, then CLIP_LEVEL under the lane value, one frame each.
    for (int n = 0; n < 8; n++) begin
      if (n < 4)
        write_register(n + 1, 2, blend_floor[n] - 16);
      else
        write_register(n - 3, 1, blend_value[n - 4] < 0 ? -blend_value[n - 4] : blend_value[n - 4]);
      margin = core_edge_distance(last_frame_edge + 10 * RING_PERIOD);
      if (margin < EDGE_MARGIN / 2.0 || margin > core_period - EDGE_MARGIN / 2.0)
        fail($sformatf("clip timing: request of frame %0d only %0.3f ns from a core edge", n, margin));
      request_edge[n] = core_edge_after(last_frame_edge + 10 * RING_PERIOD);
    end
    wait_outputs(out_count + 200);
    fit_events("setting changes", kinds, ranges, 4, 11, split, out_count, ticks);

    // Every partition must take the same setting in the same cycle after the request. CLIP_LEVEL is sampled in T0 and
    // NOISE_FLOOR in T0 + 19, so a write reaches CLIP_LEVEL 9 or 10 samples after NOISE_FLOOR, by the cycle it lands in.
    for (int n = 0; n < 8; n++) begin
      if ((request_edge[n] - request_edge[0]) % 2 != 0) begin
        fail($sformatf("clip timing: frames 0 and %0d are an odd number of core cycles apart", n));
        return;
      end
      offset[n] = ticks[4 + n] - (request_edge[n] - request_edge[0]) / 2;
    end
    $display("clip timing: NOISE_FLOOR taken at sample offsets %0d %0d %0d %0d, CLIP_LEVEL at %0d %0d %0d %0d", offset[0],
             offset[1], offset[2], offset[3], offset[4], offset[5], offset[6], offset[7]);
    for (int k = 1; k < 4; k++) begin
      if (offset[k] != offset[0])
        fail($sformatf("clip timing: range %0d takes NOISE_FLOOR %0d samples after range 0", k, offset[k] - offset[0]));
      if (offset[4 + k] != offset[4])
        fail($sformatf("clip timing: range %0d takes CLIP_LEVEL %0d samples after range 0", k, offset[4 + k] - offset[4]));
    end
    if (offset[4] - offset[0] != 9 && offset[4] - offset[0] != 10)
      fail($sformatf("clip timing: CLIP_LEVEL taken %0d samples after NOISE_FLOOR, expected 9 or 10", offset[4] - offset[0]));
    check_out_count();
  endtask

  // test workload
  task automatic test_workload();
    int compared;
    int sustained;
    real figure;
    logic [31:0] status;
    start_case("workload");
    apply_config();
    wait_outputs(expected_count + 8);
    compare_outputs(MAX_OUTPUTS, compared);
    if (compared < 4000)
      fail($sformatf("only %0d outputs compared, 4000 needed", compared));

    // measure the output rate
    sustained = out_count < MAX_OUTPUTS ? out_count : MAX_OUTPUTS;
    figure = real'(out_cycle[sustained - 1] - out_cycle[0]) / real'(sustained - 1);
    $display("FIGURE core_cycles_per_output %0.4f", figure);

    check_out_count();
    read_register(0, 3, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b1 || status[11:8] !== 4'd0)
      fail($sformatf("STATUS %08h after the workload, expected running, filled and no slip", status));
    compare_coefficients();
  endtask

  // test drift
  function automatic int ramp_phase(input int index);
    logic [23:0] value;
    value = out_history[index];
    return (int'(value[21:8]) - index) & 16383;
  endfunction

  task automatic test_drift();
    int visit_lane [8];
    int visit_start [8];
    int visit_end [8];
    int phase_of_lane [4];
    bit phase_known [4];
    int visit;
    int lane;
    int phase;
    int distance;
    int compared_of_lane [4];
    int breaks_of_lane [4];
    logic [31:0] value;

    lane_source = LANES_RAMP;
    for (int v = 0; v < 8; v++)
      visit_lane[v] = v % 4;

    // disable every lane, so the output is the fallback range at unit weight
    visit_start[0] = 0;
    write_register(0, 1, 32'h0000_0000);
    visit_end[0] = out_count;

    // walk the fallback range
    for (int v = 1; v < 8; v++) begin
      wait_outputs(TAPS + 500 * v);
      $display("fallback_range %0d at output %0d", visit_lane[v], out_count);
      visit_start[v] = out_count;
      write_register(0, 1, visit_lane[v] << 8);
      visit_end[v] = out_count;
    end
    wait_outputs(TAPS + 4000);

    // check every visible sequence
    foreach (phase_known[k]) begin
      phase_known[k] = 1'b0;
      compared_of_lane[k] = 0;
      breaks_of_lane[k] = 0;
    end
    visit = 0;
    for (int i = TAPS; i < out_count && i < MAX_OUTPUTS; i++) begin
      if (out_history[i][7:0] != 8'd0 || out_history[i][23:22] == 2'b01 || out_history[i][23:22] == 2'b10) begin
        fail($sformatf("output %0d is %06h, not a lane sample at unit weight", i, out_history[i]));
        break;
      end
      phase = ramp_phase(i);
      lane = visit_lane[visit];
      if (!phase_known[lane]) begin
        phase_known[lane] = 1'b1;
        phase_of_lane[lane] = phase;
      end else if (phase != phase_of_lane[lane]) begin
        if (visit < 7 && i >= visit_start[visit + 1]) begin
          visit++;
          lane = visit_lane[visit];
          if (!phase_known[lane]) begin
            phase_known[lane] = 1'b1;
            phase_of_lane[lane] = phase;
            distance = (phase - phase_of_lane[0] - 4096 * lane) & 16383;
            if (distance > 64 && distance < 16384 - 64)
              fail($sformatf("output %0d (%06h) after fallback_range %0d is not a sample of lane %0d", i, out_history[i], lane, lane));
          end else if (phase != phase_of_lane[lane]) begin
            breaks_of_lane[lane]++;
            fail($sformatf("lane %0d lost or repeated %0d samples between visits (output %0d)", lane, ((phase - phase_of_lane[lane] + 8192) & 16383) - 8192, i));
          end
          if (i > visit_end[visit] + 64)
            fail($sformatf("fallback_range %0d took effect at output %0d, written by %0d", lane, i, visit_end[visit]));
        end else begin
          breaks_of_lane[lane]++;
          fail($sformatf("lane %0d lost or repeated %0d samples at output %0d", lane, ((phase - phase_of_lane[lane] + 8192) & 16383) - 8192, i));
          break;
        end
      end
      compared_of_lane[lane]++;
    end
    for (int k = 0; k < 4; k++)
      $display("lane %0d: %0d samples compared, %0d breaks in the sequence", k, compared_of_lane[k], breaks_of_lane[k]);
    if (visit != 7)
      fail($sformatf("only %0d of 8 fallback visits seen", visit + 1));
    for (int k = 1; k < 4; k++)
      if (phase_known[k])
        $display("lane %0d offset from lane 0: %0d samples", k, ((phase_of_lane[k] - phase_of_lane[0] - 4096 * k + 8192) & 16383) - 8192);

    // no slip anywhere
    for (int target = 1; target <= 4; target++)
      check_register(target, 3, 32'h0000_0000, 32'h0000_0005);
    read_register(0, 3, value);
    if (value[11:8] !== 4'd0)
      fail($sformatf("STATUS %08h shows a slip", value));
  endtask

  // test lane_stop
  task automatic stop_lane(input int lane);
    $display("stopping adc_clk%0d for 1 us at output %0d", lane, out_count);
    lane_stopped[lane] = 1'b1;
    #1000;
    lane_stopped[lane] = 1'b0;
  endtask

  task automatic test_lane_stop();
    int compared;
    int stop_at;
    int limit;
    logic [31:0] value;
    start_case("lane_off");
    apply_config();

    // stop lane 3 in mid-traffic
    stop_at = expected_first + (expected_count - expected_first) / 4;
    wait_outputs(stop_at);
    stop_lane(3);
    #1000;
    read_register(4, 3, value);
    if (value[0] !== 1'b1 || value[2] !== 1'b1)
      fail($sformatf("RANGE_STATUS of lane 3 reads %08h after its clock stopped, expected slip and holding", value));
    read_register(0, 3, value);
    if (value[11:8] !== 4'b1000)
      fail($sformatf("STATUS %08h, expected the slip of lane 3 alone", value));

    // clear the slip flag
    write_register(4, 3, 32'h0000_0000);
    check_register(4, 3, 32'h0000_0001, 32'h0000_0001);
    write_register(4, 3, 32'h0000_0001);
    check_register(4, 3, 32'h0000_0000, 32'h0000_0001);
    for (int target = 1; target <= 3; target++)
      check_register(target, 3, 32'h0000_0000, 32'h0000_0005);

    // compare the whole case
    wait_outputs(expected_count + 8);
    limit = out_count;
    compare_outputs(limit, compared);
    compare_coefficients();

    // enable lane 3 in mid-traffic
    read_register(0, 1, value);
    $display("enabling lane 3 at output %0d", out_count);
    write_register(0, 1, value | 32'h0000_0008);
    wait_outputs(out_count + 600);
    check_register(4, 3, 32'h0000_0000, 32'h0000_0001);
    test_blend_hold();
  endtask

  // register lists for the reset tests
  function automatic int plain_target(input int pick);
    return pick < 3 ? 0 : 1 + (pick - 3) / 3;
  endfunction

  function automatic int plain_index(input int pick);
    if (pick < 3)
      return pick == 2 ? 5 : 1 + pick;
    return (pick - 3) % 3;
  endfunction

  function automatic logic [31:0] fresh_value(input int target, input int index, input logic [31:0] avoid);
    logic [31:0] mask;
    logic [31:0] value;
    mask = writable_mask(target, index);
    value = $urandom() & mask;
    for (int attempt = 0; attempt < 8 && (value == avoid || value == read_image(target, index, reset_value(target, index))); attempt++)
      value = $urandom() & mask;
    if (value == avoid || value == read_image(target, index, reset_value(target, index)))
      value = (avoid ^ 32'h1) & mask;
    return value;
  endfunction

  task automatic randomize_registers();
    logic [31:0] value;
    for (int pick = 0; pick < PLAIN_REGISTERS; pick++) begin
      value = fresh_value(plain_target(pick), plain_index(pick), shadow[plain_target(pick)][plain_index(pick)]);
      write_register(plain_target(pick), plain_index(pick), value);
      shadow[plain_target(pick)][plain_index(pick)] = value;
    end
    for (int target = 1; target <= 4; target++)
      write_register(target, 16 + $urandom_range(TAPS - 1), $urandom());
  endtask

  task automatic check_plain_registers(input string when);
    for (int pick = 0; pick < PLAIN_REGISTERS; pick++)
      check_register(plain_target(pick), plain_index(pick), shadow[plain_target(pick)][plain_index(pick)]);
    $display("registers hold their expected values %s", when);
  endtask

  // Read the coefficients and OUT_COUNT first, before the lookahead fills and the ranges start to adapt.
  task automatic check_reset_values();
    for (int target = 1; target <= 4; target++) begin
      check_register(target, 16 + TAPS / 2, 32'h0000_8000);
      check_register(target, 16, 32'd0);
    end
    check_register(0, 4, 32'd0);
    check_register(0, 0, BLOCK_ID);
    check_plain_registers("after core reset");
  endtask

  // judge a write after a reset: performed, not performed, or either
  task automatic judge_write(input string name, input int target, input int index, input logic [31:0] written,
                             input logic [31:0] previous, input bit returned, input logic [7:0] status,
                             input bit reset_after, input bit lost_allowed);
    logic [31:0] value;
    read_register(target, index, value);
    if (!returned) begin
      if (!lost_allowed)
        fail($sformatf("%s to %0d.%0d lost on the ring", name, target, index));
      else if (value !== written && value !== previous)
        fail($sformatf("%s lost, register %0d.%0d reads %08h, neither %08h nor %08h", name, target, index, value, written, previous));
    end else if (status == 8'h01) begin
      if (value !== written && !(reset_after && value === previous))
        fail($sformatf("%s answered 01, register %0d.%0d reads %08h, expected %08h", name, target, index, value, written));
    end else if (status == 8'h02) begin
      if (value !== previous)
        fail($sformatf("%s answered 02 was performed, register %0d.%0d reads %08h, expected %08h", name, target, index, value, previous));
    end else
      fail($sformatf("%s answered %02h", name, status));
    shadow[target][index] = value;
  endtask

  // tests reset_core, reset_ring, reset_both
  task automatic test_reset(input bit core, input bit ring);
    int pick_a;
    int pick_b;
    int target_a, index_a, target_b, index_b;
    logic [31:0] value_a, value_b, before_a, before_b;
    bit returned_a, returned_b;
    logic [7:0] status_a, status_b;
    logic [31:0] echo;
    int outcome [3];
    int outputs_before;

    lane_source = LANES_RAMP;
    randomize_registers();
    wait_outputs(64);
    outputs_before = out_count;
    foreach (outcome[i])
      outcome[i] = 0;

    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      pick_a = offset % PLAIN_REGISTERS;
      pick_b = (offset + 5) % PLAIN_REGISTERS;
      target_a = plain_target(pick_a);
      index_a = plain_index(pick_a);
      target_b = plain_target(pick_b);
      index_b = plain_index(pick_b);
      value_a = fresh_value(target_a, index_a, shadow[target_a][index_a]);
      value_b = fresh_value(target_b, index_b, shadow[target_b][index_b]);
      before_a = shadow[target_a][index_a];
      before_b = shadow[target_b][index_b];
      returned_b = 1'b0;
      status_b = 8'h00;

      fork
        ring_access(1'b1, target_a, index_a, value_a, 1'b0, returned_a, status_a, echo);
        begin
          // reach byte (offset) of the frame, then a core phase that moves with the offset
          repeat (offset + 1) @(posedge ring_clk);
          if (core) begin
            if (core && !ring)
              repeat (offset % 6) @(posedge core_clk);
            fork
              core_reset(CORE_RESET_CYCLES);
              if (ring)
                ring_reset(RING_RESET_CYCLES);
            join
          end else
            ring_reset(RING_RESET_CYCLES);

          // access in the first ring cycle in which the node is out of reset
          if (core) begin
            shadow_reset();
            before_b = shadow[target_b][index_b];
          end
          #1;
          ring_wait_free();
          ring_access(1'b1, target_b, index_b, value_b, 1'b1, returned_b, status_b, echo);
        end
      join

      if (core)
        before_a = read_image(target_a, index_a, reset_value(target_a, index_a));
      judge_write("swept write", target_a, index_a, value_a, before_a, returned_a, status_a, core, ring);
      judge_write("write after reset", target_b, index_b, value_b, before_b, returned_b, status_b, 1'b0, 1'b0);
      outcome[!returned_a ? 2 : (status_a == 8'h01 ? 0 : 1)]++;
      if (core && offset == 0)
        check_reset_values();
    end
    $display("swept write outcomes: %0d performed, %0d not accepted, %0d lost", outcome[0], outcome[1], outcome[2]);

    if (core) begin
      check_reset_values();
      $display("waiting for streaming to restart");
      wait_outputs(200);

      // stream a case after the resets
      run_case("clip_isolated");
    end else begin
      check_plain_registers("after ring resets");
      if (out_count < outputs_before + SWEEP_OFFSETS * 100)
        fail($sformatf("streaming slowed during ring resets: %0d outputs", out_count - outputs_before));
    end
    check_out_count();
  endtask

  // test clip, clip_ref, lms
  task automatic test_cases(input string names [4], input int count, input bit read_while_adapting = 1'b0);
    for (int i = 0; i < count; i++)
      run_case(names[i], read_while_adapting);
  endtask

  // Run one case for each value of a register field. The cases share their lanes and differ only in the field.
  task automatic test_sweep(input string stem, input int values [$]);
    $display("sweep %s: %0d values", stem, values.size());
    foreach (values[i])
      run_case($sformatf("%s_%0d", stem, values[i]), 1'b0, stem);
  endtask

  // test registers
  task automatic check_all_reset_values();
    logic [31:0] value;
    check_register(0, 0, BLOCK_ID);
    check_register(0, 1, 32'h0000_000F);
    check_register(0, 2, TAPS / 2);
    check_register(0, 4, 32'd0);
    check_register(0, 5, BLEND_HOLD_RESET);
    for (int target = 1; target <= 4; target++) begin
      check_register(target, 0, 32'h0000_0A04);
      check_register(target, 1, 32'd8064);
      check_register(target, 2, 32'd0);
      check_register(target, 4, 32'd0);
      for (int j = 0; j < TAPS; j++)
        check_register(target, 16 + j, j == TAPS / 2 ? 32'h0000_8000 : 32'd0);
    end
    $display("reset values checked");
  endtask

  task automatic check_rw(input int target, input int index);
    logic [31:0] random_value;
    random_value = $urandom();
    write_register(target, index, 32'hFFFF_FFFF);
    check_register(target, index, read_image(target, index, 32'hFFFF_FFFF));
    write_register(target, index, 32'd0);
    check_register(target, index, 32'd0);
    write_register(target, index, random_value);
    check_register(target, index, read_image(target, index, random_value));
  endtask

  task automatic send_foreign(input logic [7:0] head, input int target, input int index, input logic [31:0] data, input int length);
    logic [127:0] bytes;
    int frame;
    bytes = '0;
    bytes[127 -: 64] = {head, 8'(target), 8'(index), data, 8'h00};
    ring_send(bytes, length, 1'b0, 1'b0, frame);
    repeat (RING_LATENCY + 2) @(negedge ring_clk);
  endtask

  task automatic check_fallback(input int lane, output int phase);
    int first;
    write_register(0, 1, lane << 8);
    wait_outputs(out_count + 80);
    first = out_count - 40;
    phase = ramp_phase(first);
    for (int i = first; i < out_count; i++)
      if (out_history[i][7:0] != 8'd0 || ramp_phase(i) != phase) begin
        fail($sformatf("fallback_range %0d: output %0d is %06h, not a consecutive lane sample", lane, i, out_history[i]));
        break;
      end
  endtask

  // Move ring_clk so that the next frame is performed in a core cycle with out_valid (on_sample) or without it, counting
  // offset cycles into its window, with the request at least RING_EDGE_MARGIN from a core edge. The delay goes into the
  // low phase of the ring cycle under way, so call this only while no frame is in flight.
  task automatic place_frame(input bit on_sample, input int offset);
    real request;
    real distance;
    real shift;
    int cycle;
    @(posedge ring_clk);
    request = $realtime + 11 * RING_PERIOD;
    distance = core_edge_distance(request);
    shift = 0.0;
    if (distance < RING_EDGE_MARGIN || distance > core_period - RING_EDGE_MARGIN)
      shift = distance > core_period / 2.0 ? distance - core_period / 2.0 : distance + core_period / 2.0;
    cycle = core_edge_after(request + shift + PERFORM_FIRST - PERFORM_ROUNDING) + 1 + offset;
    if (last_valid_cycle < 0)
      fail("no output stream to place a frame against");
    else if (((cycle - last_valid_cycle) % 2 == 0) != on_sample)
      shift += core_period;
    ring_delay = shift;
  endtask

  // Restart OUT_COUNT in mid-stream until one write has been performed in a cycle with out_valid and one in a cycle
  // without it.
  task automatic clear_in_both_phases();
    bit landed [2];
    bit on_sample;
    int sample;
    landed = '{1'b0, 1'b0};
    for (int attempt = 0; attempt < 4 && !(landed[0] && landed[1]); attempt++) begin
      on_sample = attempt % 2 == 0;

      // Learn the cycle of the window at this ring phase from two reads. The first opens its window without a sample, so
      // its value is exact and fixes the start of the count. The second opens on a sample and shows its cycle.
      crossing_offset = -1;
      place_frame(1'b0, 0);
      check_out_count();
      place_frame(1'b1, 0);
      check_out_count();
      if (crossing_offset < 0) begin
        fail("the cycle in which the crossing performs a request could not be found");
        continue;
      end

      // clear at the chosen phase
      place_frame(on_sample, crossing_offset);
      write_register(0, 4, $urandom());
      if (clear_cycle < 0) begin
        fail("the cycle of the OUT_COUNT write is not known");
        continue;
      end
      sample = samples_at(clear_cycle + 1) - samples_at(clear_cycle);
      landed[sample] = 1'b1;
      if (sample == 1)
        $display("OUT_COUNT restarted in core cycle %0d, with out_valid", clear_cycle);
      else
        $display("OUT_COUNT restarted in core cycle %0d, without out_valid", clear_cycle);
      check_out_count();
    end
    if (!landed[1])
      fail("no OUT_COUNT write was performed in a cycle with out_valid");
    if (!landed[0])
      fail("no OUT_COUNT write was performed in a cycle without out_valid");
  endtask

  // Write the registers one address bit away from OUT_COUNT, in index or in target. None may restart the count.
  task automatic write_count_neighbours();
    logic [31:0] hold;
    int index;
    int target;
    read_register(0, 5, hold);
    for (int position = 0; position < 8; position++) begin
      index = 4 ^ (1 << position);
      target = 1 << position;
      write_register(0, index, index == 5 ? hold : 32'hFFFF_FFFF, register_exists(0, index) ? 8'h01 : 8'h03);
      write_register(target, 4, 32'hFFFF_FFFF, register_exists(target, 4) ? 8'h01 : 8'h03);
    end
    check_out_count();
  endtask

  // Start a write of OUT_COUNT in the first core cycle after a core reset.
  task automatic clear_after_reset();
    bit returned;
    logic [7:0] status;
    logic [31:0] echo;
    real drive;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);

    // release the reset in the core cycle in which the first byte is driven
    @(posedge ring_clk);
    drive = $realtime + RING_DRIVE_DELAY;
    delay_until(core_period * $floor((drive - 1.0) / core_period) + 1.0);
    core_rst_n = 1'b1;
    shadow_reset();
    $display("core reset released %0.3f ns before the first byte of an OUT_COUNT write", drive - $realtime);
    delay_until(drive);
    ring_access(1'b1, 0, 4, $urandom(), 1'b1, returned, status, echo);
    if (!returned || status !== 8'h01)
      fail($sformatf("OUT_COUNT write in the first cycle after a core reset answered %02h, returned %0b", status, returned));
    check_out_count();
    wait_outputs(200);
    check_out_count();
  endtask

  // Write OUT_COUNT with ring_rst_n falling in ring cycle a+k of the frame that starts in ring cycle a, the core running.
  // Up to a+8 the write is never performed. From a+9 to a+21 the node has handed the request on, so the count restarts,
  // but the frame comes back without its status byte or not at all. From a+22 the frame comes back whole with 01.
  task automatic clear_across_ring_reset();
    int offsets [5] = '{8, 9, 15, 21, 22};
    int frame;
    int fall_cycle;
    bit returned;
    logic [7:0] status;
    logic [31:0] echo;
    foreach (offsets[i]) begin
      ring_wait_free();
      frame = next_frame;
      fork
        ring_access(1'b1, 0, 4, $urandom(), 1'b1, returned, status, echo);
        begin
          // as ring_reset does, 1 ns ahead of the drive point of cycle a+k
          repeat (offsets[i]) @(posedge ring_clk);
          #(RING_DRIVE_DELAY - 1.0);
          fall_cycle = ring_cycle;
          ring_rst_n = 1'b0;
          ring_cut = 1'b1;
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #(RING_DRIVE_DELAY - 1.0);
          ring_rst_n = 1'b1;
          ring_cut = 1'b0;
        end
      join
      if (fall_cycle - frame_cycle[frame % 16] != offsets[i])
        fail($sformatf("ring reset fell in cycle a+%0d, meant for a+%0d", fall_cycle - frame_cycle[frame % 16], offsets[i]));
      if (offsets[i] <= 8) begin
        if (returned)
          fail($sformatf("OUT_COUNT write cut by a ring reset in cycle a+%0d came back", offsets[i]));
      end else if (offsets[i] <= 21) begin
        if (returned)
          fail($sformatf("OUT_COUNT write cut by a ring reset in cycle a+%0d came back whole", offsets[i]));
        restart_count(frame);
      end else if (!returned || status !== 8'h01) begin
        fail($sformatf("OUT_COUNT write with a ring reset in cycle a+%0d answered %02h, returned %0b", offsets[i], status,
                       returned));
      end
      $display("OUT_COUNT write with the ring reset in cycle a+%0d: %s", offsets[i],
               offsets[i] <= 8 ? "not performed" : offsets[i] <= 21 ? "performed, frame cut" : "performed, answered");
      #1;
      check_out_count();
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] coefficient;
    logic [31:0] frozen;
    int phase [4];
    int distance;
    int low;

    // status right after reset
    read_register(0, 3, value);
    if (value[31:16] !== 16'd0 || value[15:12] !== 4'd0 || value[11:8] !== 4'd0 || value[3:1] !== 3'd0)
      fail($sformatf("STATUS %08h right after reset", value));
    for (int target = 1; target <= 4; target++)
      check_register(target, 3, 32'd0, 32'hFFFF_FFFD);

    check_all_reset_values();

    // read and write every RW field
    check_rw(0, 1);
    check_rw(0, 2);
    check_rw(0, 5);
    for (int target = 1; target <= 4; target++)
      for (int index = 0; index < 3; index++)
        check_rw(target, index);
    for (int target = 1; target <= 4; target++)
      for (int j = 0; j < TAPS; j++)
        write_register(target, 16 + j, {target[3:0], j[5:0], 8'h5A, target[1:0], j[3:0]} ^ 32'h0002_AAAA);
    for (int target = 1; target <= 4; target++)
      for (int j = 0; j < TAPS; j++)
        check_register(target, 16 + j, read_image(target, 16 + j, {target[3:0], j[5:0], 8'h5A, target[1:0], j[3:0]} ^ 32'h0002_AAAA));
    for (int target = 1; target <= 4; target++) begin
      check_rw(target, 16);
      check_rw(target, 16 + TAPS - 1);
    end
    $display("RW fields checked");

    // read-only fields ignore writes
    write_register(0, 0, 32'hFFFF_FFFF);
    check_register(0, 0, BLOCK_ID);
    read_register(0, 3, previous);
    write_register(0, 3, ~previous);
    check_register(0, 3, previous, 32'h0000_0FF3);
    for (int target = 1; target <= 4; target++) begin
      write_register(target, 4, 32'hFFFF_FFFF);
      check_register(target, 4, 32'd0);
      write_register(target, 3, 32'hFFFF_FFFE);
      check_register(target, 3, 32'd0, 32'hFFFF_FFF5);
    end
    $display("read-only fields checked");

    // a write of any data restarts OUT_COUNT
    write_register(0, 4, 32'hFFFF_FFFF);
    check_out_count();

    // nonexistent targets and registers
    write_register(0, 1, 32'h0000_0005);
    write_register(0, 2, 32'h0000_0003);
    write_register(1, 16, 32'h0000_1234);
    for (int target = 1; target <= 4; target++)
      write_register(target, 1, 100 * target);
    begin
      int top_index [4] = '{6, 8'h21, 8'h81, 8'hFF};
      int range_index [5] = '{5, 15, 16 + TAPS, 8'h90, 8'hFF};
      int bad_target [5] = '{5, 8'h21, 8'h41, 8'h81, 8'hFF};
      foreach (top_index[i]) begin
        read_register(0, top_index[i], value, 8'h03);
        write_register(0, top_index[i], 32'hFFFF_FFFF, 8'h03);
      end
      for (int target = 1; target <= 4; target++)
        foreach (range_index[i]) begin
          read_register(target, range_index[i], value, 8'h03);
          write_register(target, range_index[i], 32'hFFFF_FFFF, 8'h03);
        end
      foreach (bad_target[i]) begin
        read_register(bad_target[i], 0, value, 8'h03);
        write_register(bad_target[i], 1, 32'hFFFF_FFFF, 8'h03);
        write_register(bad_target[i], 16, 32'hFFFF_FFFF, 8'h03);
      end
    end
    check_register(0, 1, 32'h0000_0005);
    check_register(0, 2, 32'h0000_0003);
    check_register(1, 16, 32'h0000_1234);
    for (int target = 1; target <= 4; target++)
      check_register(target, 1, 100 * target);
    $display("nonexistent targets and registers checked");

    // frames for other nodes, and malformed frames
    send_foreign({1'b1, 7'h2B}, 0, 1, 32'h0000_0003, 8);
    send_foreign({1'b1, 7'h00}, 0, 1, 32'h0000_0003, 8);
    send_foreign({1'b1, 7'h7F}, 0, 1, 32'h0000_0003, 8);
    send_foreign({1'b0, 7'h2B}, 0, 0, 32'h0000_0000, 8);
    send_foreign({1'b1, NODE_ADDRESS}, 0, 1, 32'h0000_0003, 5);
    send_foreign({1'b1, NODE_ADDRESS}, 0, 1, 32'h0000_0003, 7);
    send_foreign({1'b1, NODE_ADDRESS}, 0, 1, 32'h0000_0003, 9);
    check_register(0, 1, 32'h0000_0005);
    $display("foreign and malformed frames checked");

    // OUT_COUNT restarts in mid-stream
    clear_in_both_phases();
    write_count_neighbours();
    $display("OUT_COUNT writes in mid-stream checked");
    clear_across_ring_reset();
    $display("OUT_COUNT writes cut by a ring reset checked");

    // slip flags and write 1 to clear
    lane_source = LANES_RAMP;
    for (int lane = 0; lane < 4; lane++) begin
      stop_lane(lane);
      #1000;
      read_register(0, 3, value);
      if (value[11:8] !== 4'(1 << lane))
        fail($sformatf("STATUS %08h after stopping lane %0d", value, lane));
      check_register(lane + 1, 3, 32'h0000_0001, 32'h0000_0001);
      write_register(lane + 1, 3, 32'h0000_0000);
      check_register(lane + 1, 3, 32'h0000_0001, 32'h0000_0001);
      write_register(lane + 1, 3, 32'h0000_0001);
      check_register(lane + 1, 3, 32'h0000_0000, 32'h0000_0001);
    end
    $display("slip flags checked");

    clear_after_reset();
    $display("OUT_COUNT write after a core reset checked");

    // ring access during core reset
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    #1000;
    read_register(0, 0, value, 8'h02);
    write_register(0, 1, 32'h0000_0003, 8'h02);
    write_register(0, 4, 32'hFFFF_FFFF, 8'h02);
    write_register(2, 16, 32'h0000_0777, 8'h02);
    #1000;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    shadow_reset();
    #1000;
    check_register(0, 1, 32'h0000_000F);
    check_register(0, 5, BLEND_HOLD_RESET);

    // disable the lanes before the lookahead fills, so the coefficients stay at reset
    write_register(0, 1, 32'h0000_0000);
    check_register(2, 16, 32'd0);
    check_register(1, 16, 32'd0);
    check_register(1, 16 + TAPS / 2, 32'h0000_8000);
    $display("access during core reset checked");

    // every weight zero gives the fallback range
    wait_outputs(16);
    for (int lane = 0; lane < 4; lane++)
      check_fallback(lane, phase[lane]);
    for (int lane = 1; lane < 4; lane++) begin
      distance = (phase[lane] - phase[0] - 4096 * lane) & 16383;
      if (distance > 64 && distance < 16384 - 64)
        fail($sformatf("fallback_range %0d shows no sample of lane %0d", lane, lane));
    end
    $display("fallback checked");

    // ring write to a coefficient while adapting
    write_register(0, 1, 32'h0000_000F);
    wait_outputs(out_count + 400);
    read_register(2, 16 + TAPS / 2, coefficient);
    written = coefficient ^ 32'h0002_0000;
    written = read_image(2, 16, written);
    write_register(2, 16 + TAPS / 2, written);
    write_register(2, 0, 32'h0001_0A04);
    read_register(2, 16 + TAPS / 2, frozen);
    distance = int'(frozen) - int'(written);
    if (distance > 2048 || distance < -2048)
      fail($sformatf("COEF%0d written %08h while adapting reads %08h after freeze", TAPS / 2, written, frozen));
    wait_outputs(out_count + 200);
    check_register(2, 16 + TAPS / 2, frozen);
    read_register(3, 16 + TAPS / 2, value);
    if (value === 32'h0000_8000)
      fail("no adaptation seen in range 2, so the coefficient write was not tested against an update");
    $display("coefficient write while adapting checked");
    check_out_count();
  endtask

  // test slip
  function automatic int ramp_sample(input int lane, input int index);
    return (int'(out_history[index][21:8]) - 4096 * lane) & (RAMP_LENGTH - 1);
  endfunction

  // follow the ramp of the fallback lane
  // A drop while the lane re-centres leaves a gap among the at most 9 entries that the resume tick finds, so forward steps
  // are allowed there. A repeated or older sample is an error everywhere.
  task automatic check_ramp(input int lane, input int from, input int to, input string name,
                            output int zeros, output int stretches, output int skipped, output int resume);
    int previous;
    int sample;
    int step;
    int resumed;
    bit in_stretch;
    zeros = 0;
    resumed = 9;
    stretches = 0;
    skipped = 0;
    resume = -1;
    previous = -1;
    in_stretch = 1'b0;
    for (int i = from; i < to && i < out_count; i++) begin
      if (out_history[i][7:0] != 8'd0 || out_history[i][23:22] == 2'b01 || out_history[i][23:22] == 2'b10) begin
        fail($sformatf("%s: output %0d is %06h, not a lane sample at unit weight", name, i, out_history[i]));
        return;
      end
      sample = ramp_sample(lane, i);

      // A zero output is a zero word unless the ramp itself passes through 0 there.
      if (out_history[i] == 24'd0 && !(previous >= 0 && !in_stretch && ((previous + 1) & (RAMP_LENGTH - 1)) == sample)) begin
        if (previous >= 0 && !in_stretch)
          stretches++;
        in_stretch = previous >= 0;
        zeros++;
        continue;
      end
      if (previous >= 0) begin
        step = (sample - previous) & (RAMP_LENGTH - 1);
        if (step == 0 || step > RAMP_LENGTH / 2) begin
          fail($sformatf("%s: lane %0d sample %0d at output %0d follows %0d, repeated or out of order", name, lane, sample, i, previous));
          return;
        end
        if (!in_stretch && step != 1 && resumed >= 9) begin
          for (int back = i - 12; back <= i + 2 && back < out_count; back++)
            $display("  output %0d: %06h, lane %0d sample %0d", back, out_history[back], lane, ramp_sample(lane, back));
          fail($sformatf("%s: lane %0d jumps from sample %0d to %0d at output %0d without zero words", name, lane, previous, sample, i));
          return;
        end
        if (in_stretch) begin
          resumed = 0;
          resume = i;
        end
        skipped += step - 1;
      end
      previous = sample;
      in_stretch = 1'b0;
      resumed++;
    end
    $display("%s: outputs %0d to %0d of lane %0d hold %0d zero words in %0d stretches, %0d samples skipped", name, from, to - 1, lane,
             zeros, stretches, skipped);
  endtask

  // latency from the driving edge to the output
  task automatic measure_latency(input int lane, input int from, input int to, input string name, output real latency);
    real value;
    latency = -1.0;
    if (to - from < 16) begin
      fail($sformatf("%s: only %0d outputs to measure the latency of lane %0d", name, to - from, lane));
      return;
    end
    for (int i = from; i < to; i++) begin
      value = out_time[i] - edge_log[lane][ramp_sample(lane, i)];
      if (out_history[i] == 24'd0 || (i > from && (value - latency > 0.5 || latency - value > 0.5))) begin
        fail($sformatf("%s: latency of lane %0d is not steady at output %0d (%06h, %0.3f ns)", name, lane, i, out_history[i], value));
        return;
      end
      latency = value;
    end
    $display("%s: lane %0d latency from pin to output %0.3f ns over outputs %0d to %0d", name, lane, latency, from, to - 1);
  endtask

  task automatic compare_latency(input int lane, input real start, input real now, input string name);
    real difference;
    difference = now - start;
    $display("%s: lane %0d latency %0.3f ns against %0.3f ns after the start, %0.2f samples apart", name, lane, now, start,
             difference / lane_period[lane]);
    if (difference > lane_period[lane] + 0.5 || difference < -lane_period[lane] - 0.5)
      fail($sformatf("%s: lane %0d did not return to its start latency (%0.3f ns, was %0.3f ns)", name, lane, now, start));
  endtask

  // Give every stopped lane clock a number of edges at its own period.
  task automatic give_lane_edges(input int edges);
    for (int k = 0; k < 4; k++)
      lane_pulses[k] = edges;
    wait (lane_pulses[0] == 0 && lane_pulses[1] == 0 && lane_pulses[2] == 0 && lane_pulses[3] == 0);
    #(2.0 * lane_period[0]);
  endtask

  task automatic run_lane_fast(input int lane, input int edges, input real period);
    $display("running adc_clk%0d at %0.3f ns for %0d edges at output %0d", lane, period, edges, out_count);
    lane_fast_period[lane] = period;
    lane_fast_edges[lane] = edges;
    wait (lane_fast_edges[lane] == 0);
    #(period);
  endtask

  // check a slipped lane
  task automatic check_slipped(input int lane, input string name);
    logic [31:0] value;
    read_register(lane + 1, 3, value);
    if (value[0] !== 1'b1 || value[2] !== 1'b1 || value[3] !== 1'b1)
      fail($sformatf("%s: RANGE_STATUS of lane %0d reads %08h, expected slip, holding and filled", name, lane, value));
    read_register(0, 3, value);
    if (value[11:8] !== 4'(1 << lane) || value[12 + lane] !== 1'b0)
      fail($sformatf("%s: STATUS %08h, expected the slip of lane %0d alone and its look_valid low", name, value, lane));
    for (int other = 0; other < 4; other++)
      if (other != lane)
        check_register(other + 1, 3, 32'h0000_0008, 32'h0000_0009);

    // clear while holding
    write_register(lane + 1, 3, 32'h0000_0001);
    check_register(lane + 1, 3, 32'h0000_000C, 32'h0000_000D);
  endtask

  // Poll RANGE_STATUS, or STATUS when top is set, back to back until the lane is seen out of holding.
  task automatic poll_holding(input int lane, input bit top, input real start, input real limit, input string name);
    localparam real SAMPLE_DELAY = 11.5 * RING_PERIOD;
    logic [127:0] range_bytes;
    logic [127:0] top_bytes;
    int frames [$];
    bit done;
    range_bytes = '0;
    range_bytes[127 -: 64] = {1'b0, NODE_ADDRESS, 8'(lane + 1), 8'd3, 32'd0, 8'h00};
    top_bytes = '0;
    top_bytes[127 -: 64] = {1'b0, NODE_ADDRESS, 8'd0, 8'd3, 32'd0, 8'h00};
    poll_edge.delete();
    poll_top.delete();
    poll_held.delete();
    delay_until(start - SAMPLE_DELAY);
    done = 1'b0;
    fork
      begin : sender
        int frame;
        while (!done) begin
          ring_send(top ? top_bytes : range_bytes, 8, 1'b1, 1'b0, frame);
          frames.push_back(frame);
        end
      end
      begin : receiver
        int frame;
        bit held;
        int deadline;
        while (!done) begin
          wait (frames.size() > 0);
          frame = frames.pop_front();
          deadline = ring_cycle + 2 * RING_LATENCY + 12;
          while (answer_count[frame % 16] < 5 && ring_cycle < deadline)
            @(negedge ring_clk);
          if (answer_count[frame % 16] < 5 || answer[frame % 16][4] !== 8'h01) begin
            fail($sformatf("%s: poll of lane %0d not answered", name, lane));
            done = 1'b1;
          end else begin
            held = top ? !answer[frame % 16][2][4 + lane] : answer[frame % 16][3][2];
            poll_edge.push_back(frame_edge[frame % 16]);
            poll_top.push_back(top);
            poll_held.push_back(held);
            if (!held)
              done = 1'b1;
            if ($realtime > limit) begin
              fail($sformatf("%s: lane %0d still holds %0.0f ticks after the slip", name, lane, ($realtime - start) / lane_period[lane]));
              done = 1'b1;
            end
          end
        end
      end
    join
    wait (!ring_busy);
  endtask

  // Judge the polls against the end of holding, HOLD_TICKS ticks after the resume tick whose cycle starts at resume_time.
  // RANGE_STATUS bit 2 changes at T0 of that tick, and the top's look_valid LOOK_LATENCY cycles later.
  task automatic judge_holding(input int lane, input real resume_time, input string name);
    real end_tick;
    real change_first;
    real change_last;
    real read_first;
    real read_last;
    real request;
    real last_held [2];
    real first_clear [2];
    bit cleared [2];
    end_tick = resume_time + HOLD_TICKS * 2.0 * core_period;
    if (poll_edge.size() == 0) begin
      fail($sformatf("%s: no holding poll of lane %0d answered", name, lane));
      return;
    end
    foreach (last_held[kind]) begin
      last_held[kind] = -1.0e9;
      first_clear[kind] = -1.0e9;
      cleared[kind] = 1'b0;
    end
    foreach (poll_edge[p]) begin
      request = poll_edge[p] + 10.0 * RING_PERIOD;
      change_first = end_tick + (poll_top[p] ? LOOK_LATENCY + 1 : 1) * core_period;
      change_last = change_first + 2.0 * core_period;
      read_first = request + (poll_top[p] ? STATUS_READ_FIRST : RANGE_READ_FIRST) * core_period;
      read_last = request + (poll_top[p] ? STATUS_READ_LAST : RANGE_READ_LAST) * core_period;
      if (poll_held[p]) begin
        last_held[poll_top[p]] = read_first;
        if (cleared[poll_top[p]])
          fail($sformatf("%s: %s shows lane %0d holding again", name, poll_top[p] ? "STATUS" : "RANGE_STATUS", lane));
        else if (read_first >= change_last)
          fail($sformatf("%s: %s shows lane %0d holding %0.1f ticks after the resume tick, expected %0d", name,
                         poll_top[p] ? "STATUS" : "RANGE_STATUS", lane, (read_first - resume_time) / (2.0 * core_period), HOLD_TICKS));
      end else begin
        if (!cleared[poll_top[p]])
          first_clear[poll_top[p]] = read_last;
        cleared[poll_top[p]] = 1'b1;
        if (read_last < change_first)
          fail($sformatf("%s: %s shows lane %0d out of holding %0.1f ticks after the resume tick, expected %0d", name,
                         poll_top[p] ? "STATUS" : "RANGE_STATUS", lane, (read_last - resume_time) / (2.0 * core_period), HOLD_TICKS));
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      if (kind != poll_top[0])
        continue;
      if (last_held[kind] < -1.0e8 || !cleared[kind])
        fail($sformatf("%s: %s of lane %0d not seen both holding and clear", name, kind ? "STATUS" : "RANGE_STATUS", lane));
      else
        $display("%s: %s of lane %0d held until %0.1f to %0.1f ticks after the resume tick (expected %0d)", name,
                 kind ? "STATUS" : "RANGE_STATUS", lane, (last_held[kind] - resume_time) / (2.0 * core_period),
                 (first_clear[kind] - resume_time) / (2.0 * core_period), HOLD_TICKS);
    end
  endtask

  // Read RANGE_STATUS in back-to-back frames until end_time, and check the bits under mask in every answer.
  task automatic poll_status(input int lane, input real end_time, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [127:0] bytes;
    int frames [$];
    int polls;
    bit done;
    bytes = '0;
    bytes[127 -: 64] = {1'b0, NODE_ADDRESS, 8'(lane + 1), 8'd3, 32'd0, 8'h00};
    polls = 0;
    done = 1'b0;
    fork
      begin : sender
        int frame;
        while ($realtime < end_time) begin
          ring_send(bytes, 8, 1'b1, 1'b0, frame);
          frames.push_back(frame);
        end
        done = 1'b1;
      end
      begin : receiver
        int frame;
        int deadline;
        logic [31:0] value;
        forever begin
          wait (frames.size() > 0 || done);
          if (frames.size() == 0)
            break;
          frame = frames.pop_front();
          deadline = ring_cycle + 2 * RING_LATENCY + 12;
          while (answer_count[frame % 16] < 5 && ring_cycle < deadline)
            @(negedge ring_clk);
          value = {answer[frame % 16][0], answer[frame % 16][1], answer[frame % 16][2], answer[frame % 16][3]};
          polls++;
          if (answer_count[frame % 16] < 5 || answer[frame % 16][4] !== 8'h01)
            fail($sformatf("%s: poll %0d of RANGE_STATUS of lane %0d not answered", name, polls, lane));
          else if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: poll %0d of RANGE_STATUS of lane %0d reads %08h, expected %08h under mask %08h", name, polls,
                           lane, value, expected, mask));
        end
      end
    join
    $display("%s: RANGE_STATUS of lane %0d polled %0d times", name, lane, polls);
  endtask

  // slip a lane and follow it back
  // An empty slip is repeated at four positions of the write pointer, 61 edges apart. An overflow keeps the FIFO full for
  // OVERFLOW_EDGES writes at OVERFLOW_PERIOD, faster than re-centring discards, so the lane slips again and again until it
  // slows. RANGE_STATUS is polled throughout, and every answer must show the lane ready, holding and slipped, because the
  // visible fill stays far above the start level.
  // Each slip polls one of the two holding indications, starting 2.5 ticks later than the slip before, so that over the run
  // the polls of each indication fall at six phases against the end of holding.
  task automatic slip_and_recover(input int lane, input int kind, input real latency_start, input string name);
    int zeros, stretches, skipped, resume;
    int mark;
    int restart;
    real reference;
    real latency;
    real stagger;
    bit top;
    top = (lane + kind) % 2;
    stagger = (3 * lane + kind) * 2.5 * lane_period[lane];
    mark = out_count;
    if (kind == SLIP_FULL)
      run_lane_fast(lane, 24, core_period);
    else if (kind == SLIP_OVERFLOW)
      fork
        run_lane_fast(lane, OVERFLOW_EDGES, OVERFLOW_PERIOD * core_period);
        begin
          #500;
          write_register(lane + 1, 3, 32'h0000_0001);
          poll_status(lane, $realtime + (OVERFLOW_EDGES * OVERFLOW_PERIOD - 400.0) * core_period, 32'h0000_0007,
                      32'h0000_0007, name);
        end
      join
    else
      for (int stop = 0; stop < 4; stop++) begin
        if (stop > 0) begin
          restart = lane_edges[lane];
          wait (lane_edges[lane] >= restart + 61);
        end
        stop_lane(lane);
      end
    reference = $realtime;
    check_slipped(lane, name);
    poll_holding(lane, top, reference + (HOLD_TICKS - 60) * lane_period[lane] + stagger, reference + (HOLD_TICKS + 300) * lane_period[lane], name);
    check_register(0, 3, 32'h0000_F000, 32'h0000_FF00);
    wait_outputs(out_count + 100);
    check_ramp(lane, mark, out_count, name, zeros, stretches, skipped, resume);
    if (stretches != (kind == SLIP_EMPTY ? 4 : 1) || (kind == SLIP_EMPTY ? skipped != 0 : skipped == 0))
      fail($sformatf("%s: %0d stretches of zero words and %0d samples lost", name, stretches, skipped));
    if (kind == SLIP_OVERFLOW && skipped < 1000)
      fail($sformatf("%s: only %0d samples lost while the FIFO stayed full", name, skipped));

    // With reset coefficients x(R) of the resume tick R comes out with sample R + LOOK_DEPTH + TAPS/2, so sample R + HOLD_TICKS
    // comes out TAPS/2 - 1 outputs later.
    if (resume < 0 || resume + TAPS / 2 >= out_count)
      fail($sformatf("%s: lane %0d did not resume within the outputs seen", name, lane));
    else
      judge_holding(lane, out_time[resume + TAPS / 2 - 1] - (OUT_LATENCY + 0.5) * core_period - HOLD_TICKS * 2.0 * core_period, name);
    measure_latency(lane, out_count - 64, out_count, name, latency);
    compare_latency(lane, latency_start, latency, name);
  endtask

  task automatic test_slip();
    int zeros, stretches, skipped, resume;
    int start_index;
    int first_index;
    int mark;
    real latency_start;
    real reference;
    logic [31:0] value;

    // restart on the ramp with every lane disabled
    lane_source = LANES_RAMP;
    core_reset(CORE_RESET_CYCLES);
    shadow_reset();
    start_index = out_count;
    write_register(0, 1, 32'h0000_0000);
    wait_outputs(start_index + 200);

    // With reset coefficients y(t) is 16 v(d(t - TAPS/2)), so x(0) reaches output TAPS/2 after six zero words.
    first_index = start_index;
    while (first_index < out_count && out_history[first_index] == 24'd0)
      first_index++;
    $display("first lane sample at output %0d after the start", first_index - start_index);
    if (first_index - start_index != TAPS / 2)
      fail($sformatf("x(0) of lane 0 reached output %0d after the start, expected %0d", first_index - start_index, TAPS / 2));
    check_ramp(0, start_index + TAPS / 2, out_count, "start", zeros, stretches, skipped, resume);

    // slip every lane three ways
    for (int lane = 0; lane < 4; lane++) begin
      write_register(0, 1, lane << 8);
      mark = out_count + 8;
      wait_outputs(mark + 64);
      measure_latency(lane, mark, out_count, $sformatf("lane %0d start", lane), latency_start);
      slip_and_recover(lane, SLIP_EMPTY, latency_start, $sformatf("empty slip of lane %0d", lane));
      slip_and_recover(lane, SLIP_FULL, latency_start, $sformatf("full slip of lane %0d", lane));
      slip_and_recover(lane, SLIP_OVERFLOW, latency_start, $sformatf("overflow of lane %0d", lane));
    end

    // A lane that runs fast for 6 us keeps slipping, so a clear in that time does not hold.
    for (int lane = 0; lane < 4; lane++) begin
      write_register(0, 1, lane << 8);
      mark = out_count + 8;
      fork
        run_lane_fast(lane, 480, 0.75 * lane_period[lane]);
        begin
          #1500;
          write_register(lane + 1, 3, 32'h0000_0001);
          check_register(lane + 1, 3, 32'h0000_0005, 32'h0000_0005);
        end
      join
      reference = $realtime;
      #500;
      write_register(lane + 1, 3, 32'h0000_0001);
      check_register(lane + 1, 3, 32'h0000_0004, 32'h0000_0005);
      delay_until(reference + (HOLD_TICKS + 30) * lane_period[lane]);
      wait_outputs(out_count + 1);
      check_ramp(lane, mark, out_count, $sformatf("overrun of lane %0d", lane), zeros, stretches, skipped, resume);
      if (stretches < 2 || skipped == 0)
        fail($sformatf("overrun of lane %0d: %0d stretches of zero words and %0d samples lost", lane, stretches, skipped));
      check_register(lane + 1, 3, 32'h0000_0008, 32'h0000_000D);
    end
    read_register(0, 3, value);
    if (value[15:12] !== 4'hF || value[11:8] !== 4'd0)
      fail($sformatf("STATUS %08h after the slips, expected every look_valid and no slip flag", value));
    $display("slip flags kept through an overrun and cleared after it");

    // core resets with stopped lane clocks
    for (int offset = 0; offset < 24; offset++) begin
      int target_edge;
      core_reset(CORE_RESET_CYCLES);
      target_edge = lane_edges[0] + 8 + offset;
      wait (lane_edges[0] >= target_edge);
      lane_stopped[0] = 1'b1;
      lane_stopped[3] = 1'b1;
      #300;
      core_reset(CORE_RESET_CYCLES);
      #200;
      lane_stopped[0] = 1'b0;
      lane_stopped[3] = 1'b0;
      #300;
      read_register(0, 3, value);
      if (value[0] !== 1'b1 || value[11:8] !== 4'd0)
        fail($sformatf("STATUS %08h after a core reset with stopped lanes (%0d edges), expected running without a slip", value, 8 + offset));
    end
    shadow_reset();
    $display("core resets with stopped lane clocks checked");

    // Count the edges that release the lane reset. With every lane clock stopped across a core reset, the first two edges
    // release it and each later edge writes one sample, so eight edges leave a fill of 6 and the ninth reaches the start level.
    for (int k = 0; k < 4; k++)
      lane_stopped[k] = 1'b1;
    #200;
    core_reset(CORE_RESET_CYCLES);
    repeat (4) @(posedge core_clk);
    give_lane_edges(8);
    read_register(0, 3, value);
    if (value[0] !== 1'b0 || value[7:4] !== 4'd0 || value[11:8] !== 4'd0)
      fail($sformatf("STATUS %08h after 8 lane edges from a core reset, expected no lane ready and no slip", value));
    give_lane_edges(1);
    read_register(0, 3, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS %08h after 9 lane edges from a core reset, expected every lane at the start level and running",
                     value));
    for (int k = 0; k < 4; k++)
      lane_stopped[k] = 1'b0;
    core_reset(CORE_RESET_CYCLES);
    shadow_reset();
    $display("lane reset released on the second lane edge after the core reset");
    check_out_count();
  endtask

  // test adapt
  task automatic check_estimate(input int lane, input int count, input int snr);
    check_register(lane + 1, 4, {8'd0, 8'(snr), 4'd0, 12'(count)});
  endtask

  task automatic read_coefficients(input int target, output logic [31:0] values [TAPS]);
    for (int j = 0; j < TAPS; j++)
      read_register(target, 16 + j, values[j]);
  endtask

  task automatic test_adapt();
    localparam real REFERENCE_STOP = 240000.0;
    logic [31:0] start_value [3][2];
    logic [31:0] final_value [TAPS];
    logic [31:0] held [4][TAPS];
    logic [31:0] frozen;
    logic [31:0] expected;
    logic [31:0] status;
    logic [23:0] expected_out;
    int value [4];
    int level [4];
    int floor [4];
    int raw [4];
    int y [4];
    int mark;
    int mismatches;
    real stop_time;

    // Hold every lane constant, with lane 3 as a reference that the other ranges can never reach.
    value = '{100, -100, 100, 8000};
    for (int k = 0; k < 4; k++) begin
      lane_constant[k] = 15'(value[k]) & 15'h3FFF;
      level[k] = power_level(longint'(WINDOW) * value[k] * value[k]);
      floor[k] = level[k] - 40 - 10 * k;
    end
    lane_source = LANES_CONSTANT;
    core_reset(CORE_RESET_CYCLES);
    shadow_reset();
    write_register(0, 5, 32'd0);
    write_register(0, 1, 32'h0000_003F);
    for (int target = 1; target <= 4; target++) begin
      if (target < 4)
        write_register(target, 0, 32'h0000_0004);
      write_register(target, 2, floor[target - 1]);
    end
    wait_outputs(60);

    // freeze ranges 0 and 2
    write_register(1, 0, 32'h0001_0004);
    write_register(3, 0, 32'h0001_0004);
    for (int target = 1; target <= 3; target++) begin
      read_register(target, 16, start_value[target - 1][0]);
      read_register(target, 16 + TAPS / 2, start_value[target - 1][1]);
    end
    wait_outputs(out_count + 100);
    for (int target = 1; target <= 3; target++)
      for (int pick = 0; pick < 2; pick++) begin
        read_register(target, pick == 0 ? 16 : 16 + TAPS / 2, frozen);
        if (target != 2 && frozen !== start_value[target - 1][pick])
          fail($sformatf("frozen range %0d coefficient moved from %08h to %08h", target - 1, start_value[target - 1][pick], frozen));
        if (target == 2 && frozen === start_value[target - 1][pick])
          fail($sformatf("range 1 coefficient stayed at %08h while ranges 0 and 2 were frozen", frozen));
      end
    for (int target = 1; target <= 3; target++)
      if (start_value[target - 1][0] === 32'd0 || start_value[target - 1][0] === 32'h0001_FFFF || start_value[target - 1][0] === 32'hFFFE_0000)
        fail($sformatf("range %0d COEF0 is %08h at the freeze, expected a value on its way to the limit", target - 1, start_value[target - 1][0]));
    $display("freeze checked with COEF0 of ranges 0 to 2 at %08h %08h %08h", start_value[0][0], start_value[1][0], start_value[2][0]);

    // release and run into the limits
    write_register(1, 0, 32'h0000_0004);
    write_register(3, 0, 32'h0000_0004);
    wait_outputs(out_count + 1600);
    for (int target = 1; target <= 4; target++) begin
      read_coefficients(target, final_value);
      for (int j = 0; j < TAPS; j++) begin
        expected = target == 2 ? 32'hFFFE_0000 : 32'h0001_FFFF;
        if (target == 4)
          expected = j == TAPS / 2 ? 32'h0000_8000 : 32'd0;
        if (final_value[j] !== expected)
          fail($sformatf("range %0d COEF%0d reads %08h, expected %08h", target - 1, j, final_value[j], expected));
      end
    end
    $display("coefficients held at the 18-bit limits");

    // Stop the reference lane and move the coefficients off their limits. No update may use its words while it holds.
    write_register(0, 2, 32'd0);
    lane_stopped[3] = 1'b1;
    #500;
    for (int target = 1; target <= 3; target++)
      write_register(target, 16, 32'h0000_1000 * target);
    #10000;
    for (int target = 1; target <= 3; target++)
      check_register(target, 16, 32'h0000_1000 * target);
    lane_stopped[3] = 1'b0;
    write_register(4, 3, 32'h0000_0001);
    $display("no update while the reference lane holds for 10 us");

    // Let ranges 0 to 2 adapt away from written values, then stop the reference lane for far longer than two lookahead depths.
    wait_outputs(out_count + WINDOW + 200);
    for (int target = 1; target <= 3; target++)
      write_register(target, 16, 32'h0000_1000 * target);
    stop_time = $realtime;
    lane_stopped[3] = 1'b1;
    $display("stopping adc_clk3, the reference lane, for %0.0f us at output %0d", REFERENCE_STOP / 1000.0, out_count);
    #1000;
    mark = out_count;
    for (int target = 1; target <= 4; target++)
      read_coefficients(target, held[target - 1]);
    for (int target = 1; target <= 3; target++)
      if (held[target - 1][0] === 32'h0000_1000 * target)
        fail($sformatf("range %0d COEF0 stayed at its written value %08h before the reference stopped", target - 1, held[target - 1][0]));
    read_register(0, 3, status);
    if (status[15:12] !== 4'b0111 || status[11] !== 1'b1)
      fail($sformatf("STATUS %08h with the reference lane stopped, expected look_valid of ranges 0 to 2 and the slip of lane 3", status));

    // compare every coefficient during and at the end of the stop
    for (int pass = 0; pass < 2; pass++) begin
      delay_until(stop_time + (pass == 0 ? 0.4 : 0.7) * REFERENCE_STOP);
      for (int target = 1; target <= 4; target++) begin
        read_coefficients(target, final_value);
        for (int j = 0; j < TAPS; j++)
          if (final_value[j] !== held[target - 1][j])
            fail($sformatf("range %0d COEF%0d moved from %08h to %08h %0.0f us after the reference lane stopped", target - 1, j,
                           held[target - 1][j], final_value[j], ($realtime - stop_time) / 1000.0));
      end
      $display("every coefficient unchanged %0.0f us after the reference lane stopped", ($realtime - stop_time) / 1000.0);
    end

    // The other ranges stay in the blend at their held coefficients.
    for (int k = 0; k < 4; k++) begin
      raw[k] = k < 3 ? raw_weight(0, level[k] - floor[k], 0) : 0;
      y[k] = k < 3 ? equalized(held[k], value[k], 4) : 0;
    end
    expected_out = blend_output(raw, y, 0);
    if (expected_out == 24'd0)
      fail("the blend of ranges 0 to 2 is zero, so a faded output would pass");
    mismatches = 0;
    for (int i = mark; i < out_count; i++)
      if (out_history[i] !== expected_out) begin
        if (mismatches < 3)
          $display("  output %0d: %06h, expected %06h", i, out_history[i], expected_out);
        mismatches++;
      end
    $display("outputs %0d to %0d with the reference lane stopped: %0d differ from %06h, the blend of ranges 0 to 2", mark,
             out_count - 1, mismatches, expected_out);
    if (mismatches > 0)
      fail($sformatf("%0d outputs differ from the blend of ranges 0 to 2 while the reference lane holds", mismatches));
    if (real'(out_count - mark) < ($realtime - stop_time - 1000.0) / (2.0 * core_period) - 4.0)
      fail($sformatf("only %0d outputs in %0.0f us with the reference lane stopped", out_count - mark, ($realtime - stop_time) / 1000.0));
    delay_until(stop_time + REFERENCE_STOP);
    lane_stopped[3] = 1'b0;
    write_register(4, 3, 32'h0000_0001);
    $display("reference lane restarted after %0.0f us, %0.0f ticks", ($realtime - stop_time) / 1000.0,
             ($realtime - stop_time) / lane_period[3]);

    // clip at the level
    write_register(1, 1, 100);
    write_register(2, 1, 100);
    write_register(3, 1, 101);
    check_register(1, 1, 100);
    check_register(3, 1, 101);
    wait_outputs(out_count + WINDOW + 64);
    for (int k = 0; k < 4; k++)
      check_estimate(k, k < 2 ? WINDOW : 0, level[k] - floor[k]);
    $display("clip counts and SNR estimates checked at CLIP_LEVEL 100 and 101");
    write_register(1, 1, 101);
    write_register(3, 1, 100);
    wait_outputs(out_count + WINDOW + 64);
    for (int k = 0; k < 4; k++)
      check_estimate(k, k == 1 || k == 2 ? WINDOW : 0, level[k] - floor[k]);
    $display("clip counts follow a change of CLIP_LEVEL");
    check_out_count();
  endtask

  // read coefficients while adapting
  task automatic read_coefficients_while_adapting();
    logic [31:0] values [TAPS];
    wait_outputs(preamble + 256);
    for (int target = 1; target <= 4; target++)
      read_coefficients(target, values);
    $display("case %s: every coefficient read while adapting, up to output %0d", case_name, out_count);
  endtask

  task automatic set_test_mode(input logic level);
    @(negedge core_clk);
    if (core_rst_n !== 1'b1)
      fail("test_mode changed while core_rst_n is low");
    test_mode = level;
    $display("test_mode %0b at output %0d", level, out_count);
  endtask

  // watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", limit_us));
    $display("BENCH FAIL");
    $error("pecten_grc_tb: watchdog");
    $finish;
  end

  // main sequence
  initial begin : main
    int seed;
    string names [4];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      lane_period[k] = 2.0 * core_period;
      lane_phase[k] = 3.0;
      lane_stopped[k] = 1'b0;
      lane_fast_edges[k] = 0;
      lane_fast_period[k] = lane_period[k];
      lane_edge_period[k] = lane_period[k];
      lane_constant[k] = 15'd0;
      lane_clip_sample[k] = -1;
      lane_pulses[k] = 0;
      lane_edges[k] = 0;
      lane_base[k] = 0;
    end
    for (int slot = 0; slot < HISTORY; slot++)
      history_checked[slot] = 1'b0;
    for (int frame = 0; frame < 16; frame++) begin
      answer_count[frame] = 0;
      frame_replaced[frame] = 1'b0;
    end

    // Give each lane its own phase, two of them 0.1 ns either side of a core edge, and let them drift apart.
    if (test_name == "drift") begin
      lane_phase[0] = 2.0 * core_period - 0.1;
      lane_phase[1] = 0.1;
      lane_phase[2] = 0.5 * core_period;
      lane_phase[3] = 1.37 * core_period;
      for (int k = 0; k < 4; k++)
        lane_period[k] = 2.0 * core_period * (1.0 + (k % 2 == 0 ? DRIFT_PPM : -DRIFT_PPM) * 1.0e-6);
    end
    $display("test %s: core period %0.3f ns, lane periods %0.6f %0.6f %0.6f %0.6f ns", test_name, core_period,
             lane_period[0], lane_period[1], lane_period[2], lane_period[3]);
    clocks_ready = 1'b1;
    reset_all();

    case (test_name)
      "workload": test_workload();
      "drift": test_drift();
      "lane_stop": test_lane_stop();
      "reset_core": test_reset(1'b1, 1'b0);
      "reset_ring": test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      "clip": begin
        set_test_mode(1'b1);
        run_case("clip_isolated");
        set_test_mode(1'b0);
        wait_outputs(out_count + 400);
        check_register(0, 3, 32'h0000_0003, 32'h0000_0F03);
        check_out_count();
        run_case("clip_burst");
        test_clip_timing();
        test_sweep("clip_shift", '{0, 1, 2, 3, 4, 5, 6, 7});
      end
      "clip_ref": begin
        names = '{"clip_burst_ref", "", "", ""};
        test_cases(names, 1);
      end
      "lms": begin
        names = '{"lms_ref0", "lms_ref1", "lms_ref2", "lms_ref3"};
        test_cases(names, 4, 1'b1);
        test_sweep("ref_delay", '{0, 1, 3, 4, 7, 8, 16, 31});
      end
      "registers": test_registers();
      "slip": test_slip();
      "adapt": test_adapt();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d errors, %0.1f us simulated, %0d core cycles, %0d ring frames", test_name, errors,
             $realtime / 1000.0, core_cycle, frames_sent);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("pecten_grc_tb: %s failed", test_name);
    end
    $finish;
  end

endmodule
