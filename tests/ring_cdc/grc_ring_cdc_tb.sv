// Ring crossing testbench

`timescale 1ns / 1ps

module grc_ring_cdc_tb;

  localparam realtime RING_PERIOD = 50.0;
  localparam realtime CORE_PERIOD = RING_PERIOD / 6.0;
  localparam realtime RING_START = 100.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int DEADLINE_CYCLES = 8;
  localparam int FRAME_CYCLES = 9;
  localparam int ACCESS_LIMIT = 8192;
  localparam int DETAIL_LIMIT = 12;
  localparam int RESET_LIMIT = 64;
  localparam int STRESS_SEEDS = 8;
  localparam int STRESS_ACCESSES = 24;
  localparam realtime WIRE_LIMIT = 8.3;

  // A request raised more than three core cycles after a core reset has ended is served.
  localparam realtime CORE_RECOVERY = 3 * CORE_PERIOD;

  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;

  // A frame cut by a ring reset never returns its status byte.
  localparam logic [7:0] STATUS_LOST = 8'hFF;

  // The resets start released, so that a power-up run keeps every register unknown until its resets.
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_request = 1'b0;
  logic        ring_request_write = 1'b0;
  logic [7:0]  ring_request_target = '0;
  logic [7:0]  ring_request_index = '0;
  logic [31:0] ring_request_wdata = '0;
  logic        ring_deadline = 1'b0;
  logic        ring_answered;
  logic [1:0]  ring_answer_status;
  logic [31:0] ring_answer_rdata;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        core_request;
  logic        core_request_write;
  logic [7:0]  core_request_target;
  logic [7:0]  core_request_index;
  logic [31:0] core_request_wdata;
  logic        core_answer = 1'b0;
  logic [1:0]  core_answer_status = '0;
  logic [31:0] core_answer_rdata = '0;

  // Six core periods make one ring period, so every core edge keeps this distance after a ring edge.
  realtime     core_offset = 3.0;
  int          answer_delay = 4;

  int          next_id = 1;
  int          performed [ACCESS_LIMIT];
  bit          cut [ACCESS_LIMIT];
  logic [7:0]  status_seen [ACCESS_LIMIT];
  logic [31:0] rdata_seen [ACCESS_LIMIT];
  realtime     raise_time [ACCESS_LIMIT];
  realtime     deadline_time [ACCESS_LIMIT];
  realtime     perform_time [ACCESS_LIMIT];
  int          ring_reset_after [ACCESS_LIMIT];

  // Each reset as the crossing sees it, from its first edge low to its first edge high.
  realtime     core_reset_start [RESET_LIMIT];
  realtime     core_reset_end [RESET_LIMIT];
  realtime     ring_reset_start [RESET_LIMIT];
  realtime     ring_reset_end [RESET_LIMIT];
  int          core_resets = 0;
  int          ring_resets = 0;
  bit          core_in_reset = 1'b0;
  bit          ring_in_reset = 1'b0;
  bit          core_was_reset = 1'b0;
  bit          ring_was_reset = 1'b0;

  string       scenario;
  int          errors;
  int          details;
  int          follow_ups = 0;
  int          follow_ups_failed = 0;

  grc_ring_cdc dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .core_rst_n(core_rst_n),
    .core_request(core_request),
    .core_request_write(core_request_write),
    .core_request_target(core_request_target),
    .core_request_index(core_request_index),
    .core_request_wdata(core_request_wdata),
    .core_answer(core_answer),
    .core_answer_status(core_answer_status),
    .core_answer_rdata(core_answer_rdata)
  );

  // drive the ring clock
  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // drive the core clock on a grid set by core_offset
  // Each rising edge is placed on an absolute grid point, so that the ring and core edges never drift
  // apart. A new offset stretches one low phase.
  function automatic realtime next_core_edge(input realtime earliest);
    realtime base;
    base = RING_START + core_offset;
    return base + $ceil((earliest - base) / CORE_PERIOD - 0.001) * CORE_PERIOD;
  endfunction

  initial begin
    forever begin
      #(next_core_edge($realtime + CORE_PERIOD / 2.0) - $realtime);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  // mark each access in its data
  function automatic logic [31:0] request_data(input int id);
    return 32'hC300_0000 | 32'(id);
  endfunction

  function automatic logic [31:0] reply_data(input int id);
    return 32'h5A00_0000 | 32'(id);
  endfunction

  function automatic string data_owner(input logic [31:0] data, input int first);
    if (data[31:24] == 8'h5A) begin
      return $sformatf("the read data of access %0d", int'(data[23:0]) - first + 1);
    end
    return "read data of no access";
  endfunction

  // report errors
  task automatic fail(input string text);
    errors++;
    if (details < DETAIL_LIMIT) begin
      $display("ring-cdc:   %s", text);
    end
    details++;
  endtask

  task automatic begin_scenario(input string name);
    scenario = name;
    errors = 0;
    details = 0;
    $display("ring-cdc: scenario %s", name);
  endtask

  task automatic end_scenario(input string summary);
    if (errors == 0) begin
      $display("ring-cdc: PASS %s (%s)", scenario, summary);
    end else begin
      $display("ring-cdc: FAIL %s (%s, %0d errors)", scenario, summary, errors);
    end
  endtask

  // play the core neighbour
  // It performs every request that core_request presents and answers it answer_delay cycles later.
  int pending_id = 0;
  int countdown = 0;

  always @(posedge core_clk) begin
    core_answer <= 1'b0;
    if (!core_rst_n) begin
      if (countdown > 0) begin
        cut[pending_id] = 1'b1;
      end
      countdown = 0;
    end else if (core_request) begin
      if (countdown > 0) begin
        fail($sformatf("a core request at %0.3f ns while the previous one is unanswered", $realtime));
      end
      pending_id = int'(core_request_wdata[23:0]);
      if (core_request_wdata[31:24] != 8'hC3 || pending_id >= ACCESS_LIMIT
          || core_request_write != pending_id[0]
          || core_request_target != 8'(pending_id % 5)
          || core_request_index != 8'(pending_id)) begin
        fail($sformatf("the core got a request that the ring never sent (write %b target %0d index %0d data %h)",
                       core_request_write, core_request_target, core_request_index, core_request_wdata));
        pending_id = 0;
      end else begin
        performed[pending_id]++;
        perform_time[pending_id] = $realtime;
      end
      countdown = answer_delay;
    end else if (countdown > 0) begin
      countdown--;
      if (countdown == 0) begin
        core_answer <= 1'b1;
        core_answer_status <= 2'd1;
        core_answer_rdata <= reply_data(pending_id);
      end
    end
  end

  // record the resets and check the control outputs after the first
  always @(posedge core_clk) begin
    if (core_was_reset && $isunknown(core_request)) begin
      fail($sformatf("core_request unknown at %0.3f ns", $realtime));
    end
    if (core_rst_n === 1'b0 && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_was_reset = 1'b1;
      if (core_resets < RESET_LIMIT) begin
        core_reset_start[core_resets] = $realtime;
        core_reset_end[core_resets] = 1.0e12;
      end
    end else if (core_rst_n === 1'b1 && core_in_reset) begin
      core_in_reset = 1'b0;
      if (core_resets < RESET_LIMIT) begin
        core_reset_end[core_resets] = $realtime;
        core_resets++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_was_reset && $isunknown(ring_answered)) begin
      fail($sformatf("ring_answered unknown at %0.3f ns", $realtime));
    end
    if (ring_rst_n === 1'b0 && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_was_reset = 1'b1;
      if (ring_resets < RESET_LIMIT) begin
        ring_reset_start[ring_resets] = $realtime;
        ring_reset_end[ring_resets] = 1.0e12;
      end
    end else if (ring_rst_n === 1'b1 && ring_in_reset) begin
      ring_in_reset = 1'b0;
      if (ring_resets < RESET_LIMIT) begin
        ring_reset_end[ring_resets] = $realtime;
        ring_resets++;
      end
    end
  end

  // look up the recorded resets
  function automatic void forget_resets();
    core_resets = 0;
    ring_resets = 0;
  endfunction

  // An unfinished reset counts as one that ends in the future.
  function automatic int core_resets_seen();
    return core_in_reset && core_resets < RESET_LIMIT ? core_resets + 1 : core_resets;
  endfunction

  function automatic bit core_reset_during(input realtime from, input realtime till);
    for (int r = 0; r < core_resets_seen(); r++) begin
      if (core_reset_start[r] <= till && core_reset_end[r] >= from) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit ring_reset_during(input realtime from, input realtime till);
    for (int r = 0; r < ring_resets; r++) begin
      if (ring_reset_start[r] <= till && ring_reset_end[r] >= from) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_starts(input realtime after, input realtime till);
    for (int r = 0; r < core_resets_seen(); r++) begin
      if (core_reset_start[r] > after && core_reset_start[r] <= till) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string resets_near(input realtime t);
    string text = "";
    for (int r = 0; r < ring_resets; r++) begin
      if (ring_reset_end[r] > t - 1000.0 && ring_reset_start[r] < t + 500.0) begin
        text = {text, $sformatf(", ring reset from %0.1f to %0.1f ns", ring_reset_start[r] - t, ring_reset_end[r] - t)};
      end
    end
    for (int r = 0; r < core_resets; r++) begin
      if (core_reset_end[r] > t - 1000.0 && core_reset_start[r] < t + 500.0) begin
        text = {text, $sformatf(", core reset from %0.1f to %0.1f ns", core_reset_start[r] - t, core_reset_end[r] - t)};
      end
    end
    return text;
  endfunction

  // play the ring neighbour
  // Each task starts just after the ring edge that opens the request cycle (a+9 of the frame).
  task automatic raise_request(input int id);
    raise_time[id] = $realtime + RING_PERIOD;
    deadline_time[id] = raise_time[id] + DEADLINE_CYCLES * RING_PERIOD;
    ring_request <= 1'b1;
    ring_request_write <= id[0];
    ring_request_target <= 8'(id % 5);
    ring_request_index <= 8'(id);
    ring_request_wdata <= request_data(id);
  endtask

  task automatic ring_access(input int id);
    raise_request(id);
    @(posedge ring_clk);
    ring_request <= 1'b0;
    repeat (DEADLINE_CYCLES - 1) @(posedge ring_clk);

    // take the answer at the end of the deadline cycle
    ring_deadline <= 1'b1;
    @(posedge ring_clk);
    ring_deadline <= 1'b0;
    take_answer(id);
  endtask

  task automatic take_answer(input int id);
    if (ring_answered) begin
      status_seen[id] = {6'd0, ring_answer_status};
      rdata_seen[id] = ring_answer_rdata;
    end else begin
      status_seen[id] = STATUS_REFUSED;
      rdata_seen[id] = '0;
    end
  endtask

  // Reset the ring side for length cycles from the given cycle after the raise. The frame is lost
  // unless the reset comes after the deadline.
  task automatic ring_access_cut(input int id, input int raised, input int length);
    raise_request(id);
    ring_reset_after[id] = raised;
    for (int n = 0; n <= raised + length; n++) begin
      if (n == 1) begin
        ring_request <= 1'b0;
      end
      if (n == DEADLINE_CYCLES) begin
        ring_deadline <= 1'b1;
      end
      if (n == raised) begin
        ring_rst_n <= 1'b0;
      end
      if (n == raised + length) begin
        ring_rst_n <= 1'b1;
      end
      @(posedge ring_clk);
      if (n == DEADLINE_CYCLES) begin
        ring_deadline <= 1'b0;
        take_answer(id);
      end
    end
    ring_request <= 1'b0;
    if (raised <= DEADLINE_CYCLES) begin
      status_seen[id] = STATUS_LOST;
    end
  endtask

  // reset and skew the crossing
  task automatic reset_both();
    fork
      begin
        @(posedge ring_clk);
        ring_rst_n <= 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
      begin
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (3 * CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
    join
    repeat (10) @(posedge ring_clk);
  endtask

  // Hold the core in reset for its minimum length so that the first core edge out of reset is at reset_end.
  task automatic core_reset_released_at(input realtime reset_end);
    realtime start;
    start = reset_end - (CORE_RESET_CYCLES + 1) * CORE_PERIOD;
    @(posedge core_clk);
    while ($realtime < start - 0.1) begin
      @(posedge core_clk);
    end
    if ($realtime > start + 0.1) begin
      fail($sformatf("testbench: core reset for %0.3f ns starts too late", reset_end));
    end
    core_rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic set_wires(input realtime idle_delay, input realtime core_tag_delay,
                           input realtime line_delay, input realtime request_tag_delay);
    dut.u_core_sync.bit_delay[1] = idle_delay;
    dut.u_core_sync.bit_delay[0] = core_tag_delay;
    dut.u_ring_sync.bit_delay[1] = line_delay;
    dut.u_ring_sync.bit_delay[0] = request_tag_delay;
  endtask

  function automatic int new_accesses(input int count);
    if (next_id + count >= ACCESS_LIMIT) begin
      next_id = 1;
    end
    new_accesses = next_id;
    for (int id = next_id; id < next_id + count; id++) begin
      performed[id] = 0;
      cut[id] = 1'b0;
      status_seen[id] = 'x;
      rdata_seen[id] = 'x;
      ring_reset_after[id] = -1;
    end
    next_id += count;
  endfunction

  // judge the outcome
  // Only the access cut by a ring reset may be performed without an answer, and only one that a core
  // reset cut before its answer may be performed and answered 02.
  task automatic check_accesses(input int first, input int last, input string where);
    string name;
    for (int id = first; id <= last; id++) begin
      name = $sformatf("%s: access %0d", where, id - first + 1);
      if (performed[id] > 1) begin
        fail($sformatf("%s performed %0d times", name, performed[id]));
      end
      case (status_seen[id])
        STATUS_DONE: begin
          if (performed[id] == 0) begin
            fail($sformatf("%s answered 01 but never performed", name));
          end
          if (rdata_seen[id] !== reply_data(id)) begin
            fail($sformatf("%s answered 01 with %s", name, data_owner(rdata_seen[id], first)));
          end
        end
        STATUS_REFUSED: begin
          if (rdata_seen[id] !== '0) begin
            fail($sformatf("%s answered 02 with read data %h", name, rdata_seen[id]));
          end
          if (performed[id] != 0 && !cut[id]) begin
            fail($sformatf("%s answered 02 but performed", name));
          end
        end
        STATUS_LOST: ;
        default: begin
          fail($sformatf("%s answered with status %h", name, status_seen[id]));
        end
      endcase
    end
  endtask

  task automatic expect_answer(input int id, input int first, input logic [7:0] status, input string where);
    if (status_seen[id] !== status) begin
      fail($sformatf("%s: access %0d answered %h, expected %h", where, id - first + 1, status_seen[id], status));
    end
  endtask

  // Serve one more access, which must be answered with its own data.
  task automatic follow_up(input string where);
    int id;
    id = new_accesses(1);
    ring_access(id);
    follow_ups++;
    if (status_seen[id] !== STATUS_DONE || rdata_seen[id] !== reply_data(id) || performed[id] != 1) begin
      follow_ups_failed++;
      if (details < DETAIL_LIMIT) begin
        $display("ring-cdc:   %s: further access answered %h with read data %h, performed %0d times",
                 where, status_seen[id], rdata_seen[id], performed[id]);
      end
      details++;
    end
  endtask

  // run back-to-back accesses without skew
  task automatic back_to_back();
    int first;
    string where;
    begin_scenario("back-to-back accesses without skew");
    set_wires(0.0, 0.0, 0.0, 0.0);
    for (int o = 0; o < 4; o++) begin
      core_offset = 1.0 + 2.0 * o;
      where = $sformatf("core edges %0.1f ns after ring edges", core_offset);
      reset_both();

      // vary the answer from the fastest to the bus time-out
      first = new_accesses(12);
      for (int n = 0; n < 12; n++) begin
        answer_delay = n + 1;
        ring_access(first + n);
      end
      for (int n = 0; n < 12; n++) begin
        expect_answer(first + n, first, STATUS_DONE, where);
      end
      check_accesses(first, first + 11, where);
      answer_delay = 4;
      follow_up(where);
    end
    end_scenario("48 accesses");
  endtask

  // meet a raise with a core reset
  task automatic core_reset_meets_request();
    int first;
    begin_scenario("core reset at the raise of a request, idle wire 1 ns slow");
    core_offset = CORE_PERIOD - 0.4;
    set_wires(1.0, 0.0, 0.0, 0.0);
    answer_delay = 4;
    reset_both();
    first = new_accesses(3);
    ring_access(first);

    // Let the core reset take effect on the core edge 0.4 ns before the ring edge that raises access 2.
    fork
      core_reset_released_at($realtime + RING_PERIOD - 0.4 + CORE_RESET_CYCLES * CORE_PERIOD);
      ring_access(first + 1);
    join
    ring_access(first + 2);

    for (int n = 0; n < 3; n++) begin
      $display("ring-cdc:   access %0d answered %h with read data %h, performed %0d times",
               n + 1, status_seen[first + n], rdata_seen[first + n], performed[first + n]);
    end
    expect_answer(first, first, STATUS_DONE, "core reset");
    expect_answer(first + 1, first, STATUS_REFUSED, "core reset");
    expect_answer(first + 2, first, STATUS_DONE, "core reset");
    if (performed[first + 1] != 0) begin
      fail("core reset: access 2 was performed");
    end
    check_accesses(first, first + 2, "core reset");
    follow_up("core reset");
    end_scenario("access 2 refused, 1 and 3 served");
  endtask

  // meet an answer with a ring reset
  task automatic ring_reset_meets_answer();
    realtime lag;
    int first;
    int lost;
    int points = 0;
    int failed = 0;
    int errors_before;
    string where;
    begin_scenario("ring reset around the answer, line wire slow");
    answer_delay = 2;
    for (int l = 0; l < 3; l++) begin
      for (int o = 0; o < 3; o++) begin
        for (int position = 0; position < 2; position++) begin
          for (int length = 1; length <= 2; length++) begin
            for (int raised = 0; raised <= 6; raised++) begin
              lag = 2.0 + 3.0 * l;
              core_offset = 1.0 + 3.0 * o;
              where = $sformatf("line %0.1f ns late, core edges %0.1f ns after ring edges, access %0d, %0d-cycle ring reset %0d cycles after the raise",
                                lag, core_offset, position + 1, length, raised);
              errors_before = errors;
              set_wires(0.0, 0.0, lag, 0.0);
              reset_both();
              first = new_accesses(position + 1);
              lost = first + position;
              if (position == 1) begin
                ring_access(first);
              end

              // raise the request and reset the ring side while it waits
              // The node takes a new frame only after an idle cycle, so its first request comes 9 cycles later.
              ring_access_cut(lost, raised, length);
              repeat (FRAME_CYCLES - 1) @(posedge ring_clk);
              follow_up(where);
              check_accesses(first, lost, where);
              if (raised == 0 && performed[lost] != 0) begin
                fail($sformatf("%s: access %0d performed although never raised", where, position + 1));
              end
              if (raised > 0 && performed[lost] == 0) begin
                fail($sformatf("%s: access %0d raised for a ring cycle but never performed", where, position + 1));
              end
              points++;
              if (errors != errors_before) begin
                failed++;
              end
            end
          end
        end
      end
    end
    end_scenario($sformatf("%0d alignments, %0d failed", points, failed));
  endtask

  // raise a request as the core leaves reset
  task automatic request_meets_core_wait();
    realtime lag;
    int first;
    int points = 0;
    int failed = 0;
    int served = 0;
    int errors_before;
    realtime lead;
    realtime reset_end;
    string where;
    begin_scenario("request raised as the core leaves reset, tag wire fast");
    answer_delay = 4;
    for (int l = 0; l < 5; l++) begin
      for (int o = 0; o < 4; o++) begin
        for (int shift = -10; shift <= 3; shift++) begin
          // A line later than the tag by more than a core period stands for a line bit that loses a
          // cycle to metastability.
          lag = l < 3 ? 1.0 + 3.5 * l : 4.0 * l;
          core_offset = 0.5 + 2.3 * o;
          lead = core_offset + shift * CORE_PERIOD;
          where = $sformatf("line %0.1f ns late, core edges %0.1f ns after ring edges, core out of reset %0.1f ns %s the raise",
                            lag, core_offset, lead < 0.0 ? -lead : lead, lead < 0.0 ? "before" : "after");
          errors_before = errors;
          set_wires(0.0, 0.0, lag, 0.0);
          reset_both();
          first = new_accesses(2);

          // end the core reset near the raise of access 2, one frame after access 1
          reset_end = $realtime + (FRAME_CYCLES + 1) * RING_PERIOD + lead;
          fork
            core_reset_released_at(reset_end);
            begin
              ring_access(first);
              ring_access(first + 1);
            end
          join
          follow_up(where);

          expect_answer(first, first, STATUS_DONE, where);
          check_accesses(first, first + 1, where);
          points++;
          if (status_seen[first + 1] == STATUS_DONE) begin
            served++;
          end
          if (errors != errors_before) begin
            failed++;
          end
        end
      end
    end
    end_scenario($sformatf("%0d alignments, %0d failed, access 2 served in %0d", points, failed, served));
  endtask

  // reset the ring side alone, then the core side soon after
  // A core reset that lands while the two sides agree on a tag after a ring reset can leave the tags
  // swapped, so that every later access is answered with the data of the one before.
  task automatic resets_in_turn();
    realtime wires [6][4] = '{
      '{0.0, 0.0, 0.0, 0.0},
      '{WIRE_LIMIT, 0.0, 0.0, 0.0},
      '{0.0, WIRE_LIMIT, 0.0, 0.0},
      '{0.0, 0.0, WIRE_LIMIT, 0.0},
      '{0.0, 0.0, 0.0, WIRE_LIMIT},
      '{5.0, 0.0, 0.0, 2.0}
    };
    realtime ring_reset_edge;
    int first;
    int points = 0;
    int failed = 0;
    int errors_before;
    string where;
    begin_scenario("core reset soon after a one-cycle ring reset");
    answer_delay = 4;
    for (int w = 0; w < 6; w++) begin
      for (int o = 0; o < 3; o++) begin
        for (int shift = -4; shift <= 27; shift++) begin
          core_offset = 0.5 + 3.7 * o;
          where = $sformatf("wires %0.1f/%0.1f/%0.1f/%0.1f ns, core edges %0.1f ns after ring edges, core reset from %0d core cycles after the ring reset",
                            wires[w][0], wires[w][1], wires[w][2], wires[w][3], core_offset, shift);
          errors_before = errors;
          set_wires(wires[w][0], wires[w][1], wires[w][2], wires[w][3]);
          reset_both();
          first = new_accesses(4);
          ring_access(first);
          repeat (3) @(posedge ring_clk);

          // reset the ring for one cycle and the core for its minimum, shift core cycles apart
          ring_rst_n <= 1'b0;
          ring_reset_edge = $realtime + RING_PERIOD;
          fork
            begin
              @(posedge ring_clk);
              ring_rst_n <= 1'b1;
              repeat (FRAME_CYCLES - 1) @(posedge ring_clk);
              ring_access(first + 1);
            end
            core_reset_released_at(ring_reset_edge + core_offset + (shift + CORE_RESET_CYCLES) * CORE_PERIOD);
          join
          ring_access(first + 2);
          ring_access(first + 3);

          // Both resets have ended long before access 2, so it and the later ones are served.
          for (int n = 1; n < 4; n++) begin
            expect_answer(first + n, first, STATUS_DONE, where);
          end
          check_accesses(first, first + 3, where);
          follow_up(where);
          points++;
          if (errors != errors_before) begin
            failed++;
          end
        end
      end
    end
    end_scenario($sformatf("%0d alignments, %0d failed", points, failed));
  endtask

  // power up with both resets at their minimum length
  // Every register starts unknown, and the core reset begins shift core cycles after the ring reset.
  task automatic power_up(input int shift);
    realtime ring_reset_edge;
    int first;
    begin_scenario($sformatf("power-up with minimum resets, core reset from %0d core cycles after the ring reset, core edges %0.1f ns after ring edges",
                             shift, core_offset));
    answer_delay = 4;
    ring_reset_edge = RING_START + 20 * RING_PERIOD;
    fork
      begin
        while ($realtime < ring_reset_edge - RING_PERIOD - 0.1) begin
          @(posedge ring_clk);
        end
        ring_rst_n <= 1'b0;
        @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
      core_reset_released_at(ring_reset_edge + core_offset + (shift + CORE_RESET_CYCLES) * CORE_PERIOD);
    join

    // raise the first request one frame after the later reset
    @(posedge ring_clk);
    repeat (FRAME_CYCLES - 1) @(posedge ring_clk);
    first = new_accesses(3);
    for (int n = 0; n < 3; n++) begin
      ring_access(first + n);
    end
    for (int n = 0; n < 3; n++) begin
      $display("ring-cdc:   access %0d answered %h with read data %h, performed %0d times",
               n + 1, status_seen[first + n], rdata_seen[first + n], performed[first + n]);
      expect_answer(first + n, first, STATUS_DONE, "power-up");
    end
    check_accesses(first, first + 2, "power-up");
    end_scenario("3 accesses after the resets");
  endtask

  // random stress
  int seed;
  bit stress_running;
  int stress_accesses;
  int stress_refused;
  int stress_lost;

  function automatic int pick(input int n);
    return $unsigned($random(seed)) % n;
  endfunction

  // Put a quarter of the wires at each end of the range, where the crossing has least margin.
  function automatic realtime pick_wire();
    case (pick(4))
      0: return 0.0;
      1: return WIRE_LIMIT;
      default: return WIRE_LIMIT * pick(1001) / 1000.0;
    endcase
  endfunction

  // name an access in a report
  function automatic string access_name(input int id, input int first, input string where);
    return $sformatf("%s: access %0d, raised at %0.1f ns%s", where, id - first + 1, raise_time[id],
                     resets_near(raise_time[id]));
  endfunction

  // Judge one access by what the core did and what the ring took. An access that the core performed
  // may go unanswered only when a core reset came after it, which erases it, or when a ring reset cut
  // its frame.
  task automatic judge_access(input int id, input int first, input string where);
    realtime frame_start;
    bit core_recovering;
    frame_start = raise_time[id] - (FRAME_CYCLES + 1) * RING_PERIOD;
    core_recovering = core_reset_during(raise_time[id] - CORE_RECOVERY, deadline_time[id]);

    // The first frame after a ring reset also waits until the ring side sees core_idle, so it may be
    // refused after any core reset during the frame.
    if (ring_reset_during(frame_start - RING_PERIOD, raise_time[id])) begin
      core_recovering |= core_reset_during(frame_start, deadline_time[id]);
    end
    if (performed[id] > 1) begin
      fail($sformatf("%s: performed %0d times", access_name(id, first, where), performed[id]));
    end
    case (status_seen[id])
      STATUS_DONE: begin
        if (performed[id] != 1) begin
          fail($sformatf("%s: answered 01 but performed %0d times", access_name(id, first, where), performed[id]));
        end
        if (rdata_seen[id] !== reply_data(id)) begin
          fail($sformatf("%s: answered 01 with %s", access_name(id, first, where), data_owner(rdata_seen[id], first)));
        end
      end
      STATUS_REFUSED: begin
        stress_refused++;
        if (rdata_seen[id] !== '0) begin
          fail($sformatf("%s: answered 02 with read data %h", access_name(id, first, where), rdata_seen[id]));
        end
        if (performed[id] != 0 && !core_reset_starts(perform_time[id], deadline_time[id])) begin
          fail($sformatf("%s: answered 02 but performed at %0.1f ns with no core reset after it",
                         access_name(id, first, where), perform_time[id]));
        end
        if (performed[id] == 0 && !core_recovering) begin
          fail($sformatf("%s: answered 02 with the core out of reset", access_name(id, first, where)));
        end
      end
      STATUS_LOST: begin
        stress_lost++;
        if (ring_reset_after[id] == 0 && performed[id] != 0) begin
          fail($sformatf("%s: performed although the ring reset came with the raise", access_name(id, first, where)));
        end
        if (ring_reset_after[id] > 0 && performed[id] == 0 && !core_recovering) begin
          fail($sformatf("%s: handed to the crossing %0d ring cycles before a ring reset but never performed",
                         access_name(id, first, where), ring_reset_after[id]));
        end
      end
      default: begin
        fail($sformatf("%s: answered with status %h", access_name(id, first, where), status_seen[id]));
      end
    endcase
  endtask

  // Run 24 accesses with a random wire delay on each line, ring resets around one access in six, some
  // of them twice, and core resets of random length at random moments, some of them in quick succession.
  task automatic stress_episode(input int episode);
    realtime delay [4];
    int first;
    int ring_gap;
    int core_gap;
    string where;
    seed = episode;
    for (int b = 0; b < 4; b++) begin
      delay[b] = pick_wire();
    end
    core_offset = 0.001 + CORE_PERIOD * pick(1000) / 1000.0;
    where = $sformatf("episode %0d, wires %0.2f/%0.2f/%0.2f/%0.2f ns, core edges %0.3f ns after ring edges",
                      episode, delay[0], delay[1], delay[2], delay[3], core_offset);
    set_wires(delay[0], delay[1], delay[2], delay[3]);
    reset_both();
    forget_resets();
    first = new_accesses(STRESS_ACCESSES);
    stress_running = 1'b1;
    fork
      begin
        for (int id = first; id < first + STRESS_ACCESSES; id++) begin
          ring_gap = pick(4) == 0 ? pick(3) : 0;
          repeat (ring_gap) @(posedge ring_clk);
          answer_delay = 1 + pick(12);
          if (pick(6) == 0) begin
            ring_access_cut(id, pick(12), 1 + pick(3));

            // reset the ring again before the next frame
            if (pick(3) == 0) begin
              repeat (pick(6)) @(posedge ring_clk);
              ring_rst_n <= 1'b0;
              repeat (1 + pick(3)) @(posedge ring_clk);
              ring_rst_n <= 1'b1;
              @(posedge ring_clk);
            end
            repeat (FRAME_CYCLES - 1) @(posedge ring_clk);
          end else begin
            ring_access(id);
          end
        end
        stress_running = 1'b0;
      end
      begin
        while (stress_running) begin
          core_gap = pick(4) == 0 ? 1 + pick(40) : 150 + pick(300);
          for (int c = 0; c < core_gap && stress_running; c++) begin
            @(posedge core_clk);
          end
          if (stress_running) begin
            core_rst_n <= 1'b0;
            repeat (CORE_RESET_CYCLES + (pick(4) == 0 ? pick(40) : pick(8))) @(posedge core_clk);
            core_rst_n <= 1'b1;
          end
        end
      end
    join

    // judge every access, then serve one more
    for (int id = first; id < first + STRESS_ACCESSES; id++) begin
      judge_access(id, first, where);
    end
    stress_accesses += STRESS_ACCESSES;
    repeat (20) @(posedge ring_clk);
    follow_up(where);
  endtask

  task automatic stress(input int episodes);
    int errors_before;
    int accesses_before;
    int refused_before;
    int lost_before;
    begin_scenario("random stress with resets of both sides");
    stress_accesses = 0;
    stress_refused = 0;
    stress_lost = 0;
    for (int s = 1; s <= STRESS_SEEDS; s++) begin
      errors_before = errors;
      accesses_before = stress_accesses;
      refused_before = stress_refused;
      lost_before = stress_lost;
      for (int n = 0; n < episodes; n++) begin
        stress_episode(s * 100000 + n);
      end
      $display("ring-cdc:   seed %0d: %0d episodes, %0d accesses, %0d answered 02, %0d cut by a ring reset, %0d errors",
               s, episodes, stress_accesses - accesses_before, stress_refused - refused_before,
               stress_lost - lost_before, errors - errors_before);
    end
    end_scenario($sformatf("%0d seeds of %0d episodes, %0d accesses", STRESS_SEEDS, episodes, stress_accesses));
  endtask

  // run every scenario, or power up once
  int power_up_shift;
  int episodes = 100;

  initial begin
    $display("ring-cdc: core clock %0.3f ns, ring clock %0.1f ns", CORE_PERIOD, RING_PERIOD);
    if ($value$plusargs("power_up=%d", power_up_shift)) begin
      if (!$value$plusargs("core_offset=%f", core_offset)) begin
        core_offset = 3.0;
      end
      power_up(power_up_shift);
    end else begin
      back_to_back();
      core_reset_meets_request();
      ring_reset_meets_answer();
      request_meets_core_wait();
      resets_in_turn();
      stress(episodes);

      if (follow_ups_failed == 0) begin
        $display("ring-cdc: PASS further access after every scenario (%0d of %0d served)", follow_ups, follow_ups);
      end else begin
        $display("ring-cdc: FAIL further access after every scenario (%0d of %0d not served)", follow_ups_failed, follow_ups);
      end
    end
    $display("ring-cdc: done at %0.1f us", $realtime / 1000.0);
    $finish;
  end

  // stop a run that hangs
  initial begin
    void'($value$plusargs("episodes=%d", episodes));
    #(5_000_000 + 20_000 * STRESS_SEEDS * episodes);
    $display("ring-cdc: timeout");
    $finish;
  end

endmodule
