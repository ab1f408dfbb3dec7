ECO for release 1.1, testbench: a ring write restarts OUT_COUNT, and every read of it is checked against the bench's own count.
The new checks of the clear run in +test=registers. Applied by make (pecten_grc_eco-source) after eco/rtl.patch; patch -p1.

--- a/tb/pecten_grc_tb.sv
+++ b/tb/pecten_grc_tb.sv
@@ -46,6 +46,18 @@
   localparam int RANGE_READ_FIRST = 5;
   localparam int RANGE_READ_LAST = 21;
 
+  // A top register access, read or write, is performed in the core cycle that begins 16.7 to 33.3 ns after ring cycle
+  // a+10 starts. The figures are rounded to 0.1 ns, so the window is widened by half of that.
+  localparam real PERFORM_FIRST = 16.7;
+  localparam real PERFORM_LAST = 33.3;
+  localparam real PERFORM_ROUNDING = 0.05;
+
+  // Keep requests this far from a core edge when the cycle of the window matters. A cycle learned at one ring phase is
+  // used for requests within PHASE_MATCH of it.
+  localparam real RING_EDGE_MARGIN = 1.0;
+  localparam real PHASE_MATCH = 0.5;
+  localparam int SAMPLE_LOG = 1024;
+
   // slip kinds
   localparam int SLIP_EMPTY = 0;
   localparam int SLIP_FULL = 1;
@@ -147,6 +159,17 @@
   int last_valid_cycle = -1;
   logic [23:0] held_data = 24'd0;
 
+  // OUT_COUNT reference
+  // OUT_COUNT in cycle R is samples_before[R] minus the value of run_samples when the count started, which lies between
+  // count_base_low and count_base_high while the cycle of the last restart is not known.
+  int run_samples = 0;
+  int samples_before [SAMPLE_LOG];
+  int count_base_low = 0;
+  int count_base_high = 0;
+  int crossing_offset = -1;
+  real crossing_phase = 0.0;
+  int clear_cycle = -1;
+
   // ring monitor and master
   int ring_cycle = 0;
   bit ring_armed = 1'b0;
@@ -168,6 +191,9 @@
   int frames_sent = 0;
   real frame_edge [16];
   real last_frame_edge = 0.0;
+  int frame_cycle [16];
+  real ring_edge_time [HISTORY];
+  real ring_delay = 0.0;
 
   // holding polls
   real poll_edge [$];
@@ -218,7 +244,8 @@
       ring_clk = 1'b1;
       delay_until(edge_time + RING_PERIOD / 2.0);
       ring_clk = 1'b0;
-      edge_time += RING_PERIOD;
+      edge_time += RING_PERIOD + ring_delay;
+      ring_delay = 0.0;
     end
   end
 
@@ -280,10 +307,15 @@
   // output monitor
   always @(negedge core_clk) begin
     core_cycle = core_cycle + 1;
+    samples_before[core_cycle % SAMPLE_LOG] = run_samples;
+    if (out_valid === 1'b1)
+      run_samples = run_samples + 1;
     if (!core_rst_n) begin
       reset_low = reset_low + 1;
       release_cycle = core_cycle;
       out_count = 0;
+      count_base_low = run_samples;
+      count_base_high = run_samples;
       last_valid_cycle = -1;
       held_data = 24'd0;
 
@@ -331,6 +363,7 @@
     int old;
     int frame;
     slot = ring_cycle % HISTORY;
+    ring_edge_time[slot] = $realtime - RING_PERIOD / 2.0;
     history_data[slot] = ring_in_data;
     history_valid[slot] = ring_in_valid;
     history_alive[slot] = ring_rst_n && !ring_kill_next;
@@ -393,6 +426,7 @@
         break;
       if (i == 0) begin
         frame_edge[frame % 16] = $realtime - RING_DRIVE_DELAY;
+        frame_cycle[frame % 16] = ring_cycle;
         last_frame_edge = frame_edge[frame % 16];
       end
       tx_frame = frame;
@@ -418,6 +452,80 @@
     end while (ring_busy);
   endtask
 
+  // OUT_COUNT reference
+  // The monitor gives the number n + 1 to the core cycle that begins n core periods after the start.
+  function automatic int samples_at(input int cycle);
+    if (cycle > core_cycle || cycle <= core_cycle - SAMPLE_LOG) begin
+      fail($sformatf("core cycle %0d is outside the monitor's log", cycle));
+      return 0;
+    end
+    return samples_before[cycle % SAMPLE_LOG];
+  endfunction
+
+  // core cycles in which the access of a frame can be performed
+  function automatic void access_window(input int frame, output int first, output int last);
+    real request;
+    real distance;
+    request = ring_edge_time[(frame_cycle[frame % 16] + 10) % HISTORY];
+    first = core_edge_after(request + PERFORM_FIRST - PERFORM_ROUNDING) + 1;
+    last = int'($floor((request + PERFORM_LAST + PERFORM_ROUNDING) / core_period)) + 1;
+    distance = core_edge_distance(request);
+    if (crossing_offset >= 0 && distance > crossing_phase - PHASE_MATCH && distance < crossing_phase + PHASE_MATCH) begin
+      first += crossing_offset;
+      last = first;
+    end
+  endfunction
+
+  // restart the reference at a write of OUT_COUNT that was performed
+  function automatic void restart_count(input int frame);
+    int first;
+    int last;
+    access_window(frame, first, last);
+    count_base_low = samples_at(first);
+    count_base_high = samples_at(last);
+    clear_cycle = first == last ? first : -1;
+  endfunction
+
+  // check a read of OUT_COUNT, and narrow the start of the count by it
+  function automatic void judge_out_count(input int frame, input logic [31:0] value);
+    int first;
+    int last;
+    int low;
+    int high;
+    int count;
+    real distance;
+    access_window(frame, first, last);
+    low = samples_at(first) - count_base_high;
+    high = samples_at(last) - count_base_low;
+    count = int'(value);
+    if (value > 32'h7FFF_FFFF || count < low || count > high) begin
+      if (low == high)
+        fail($sformatf("OUT_COUNT reads %0d, expected %0d", value, low));
+      else
+        fail($sformatf("OUT_COUNT reads %0d, expected %0d to %0d", value, low, high));
+      return;
+    end
+    if (low == high)
+      $display("OUT_COUNT reads %0d as expected", count);
+    else
+      $display("OUT_COUNT reads %0d, expected %0d to %0d", count, low, high);
+
+    // With a known start and a window that opens on a sample, the value shows the cycle in which the read was performed.
+    distance = core_edge_distance(ring_edge_time[(frame_cycle[frame % 16] + 10) % HISTORY]);
+    if (count_base_low == count_base_high && last == first + 1 && low != high && distance >= RING_EDGE_MARGIN
+        && distance <= core_period - RING_EDGE_MARGIN) begin
+      crossing_offset = count == low ? 0 : 1;
+      crossing_phase = distance;
+      $display("a request %0.2f ns ahead of a core edge is performed in cycle %0d of its window", distance, crossing_offset);
+    end
+
+    // narrow the start
+    if (samples_at(first) - count > count_base_low)
+      count_base_low = samples_at(first) - count;
+    if (samples_at(last) - count < count_base_high)
+      count_base_high = samples_at(last) - count;
+  endfunction
+
   task automatic ring_access(input bit write, input int target, input int index, input logic [31:0] data, input bit aligned,
                              output bit returned, output logic [7:0] status, output logic [31:0] read_data);
     logic [127:0] bytes;
@@ -436,6 +544,12 @@
       fail($sformatf("write of %08h to %0d.%0d returned %08h", data, target, index, read_data));
     if (returned && !write && status != 8'h01 && read_data !== 32'd0)
       fail($sformatf("read of %0d.%0d with status %02h returned %08h", target, index, status, read_data));
+    if (returned && status == 8'h01 && target == 0 && index == 4) begin
+      if (write)
+        restart_count(frame);
+      else
+        judge_out_count(frame, read_data);
+    end
   endtask
 
   task automatic write_register(input int target, input int index, input logic [31:0] value, input logic [7:0] expected = 8'h01);
@@ -720,14 +834,10 @@
     compare_coefficients();
   endtask
 
-  // check OUT_COUNT against the outputs seen while the read was in flight
+  // read OUT_COUNT, which ring_access checks against the reference
   task automatic check_out_count();
-    int previous;
     logic [31:0] value;
-    previous = out_count;
     read_register(0, 4, value);
-    if (value < previous || value > out_count)
-      fail($sformatf("OUT_COUNT reads %0d, the bench saw %0d to %0d", value, previous, out_count));
   endtask
 
   // weights and blend
@@ -1650,6 +1760,161 @@
       end
   endtask
 
+  // Move ring_clk so that the next frame is performed in a core cycle with out_valid (on_sample) or without it, counting
+  // offset cycles into its window, with the request at least RING_EDGE_MARGIN from a core edge. The delay goes into the
+  // low phase of the ring cycle under way, so call this only while no frame is in flight.
+  task automatic place_frame(input bit on_sample, input int offset);
+    real request;
+    real distance;
+    real shift;
+    int cycle;
+    @(posedge ring_clk);
+    request = $realtime + 11 * RING_PERIOD;
+    distance = core_edge_distance(request);
+    shift = 0.0;
+    if (distance < RING_EDGE_MARGIN || distance > core_period - RING_EDGE_MARGIN)
+      shift = distance > core_period / 2.0 ? distance - core_period / 2.0 : distance + core_period / 2.0;
+    cycle = core_edge_after(request + shift + PERFORM_FIRST - PERFORM_ROUNDING) + 1 + offset;
+    if (last_valid_cycle < 0)
+      fail("no output stream to place a frame against");
+    else if (((cycle - last_valid_cycle) % 2 == 0) != on_sample)
+      shift += core_period;
+    ring_delay = shift;
+  endtask
+
+  // Restart OUT_COUNT in mid-stream until one write has been performed in a cycle with out_valid and one in a cycle
+  // without it.
+  task automatic clear_in_both_phases();
+    bit landed [2];
+    bit on_sample;
+    int sample;
+    landed = '{1'b0, 1'b0};
+    for (int attempt = 0; attempt < 4 && !(landed[0] && landed[1]); attempt++) begin
+      on_sample = attempt % 2 == 0;
+
+      // Learn the cycle of the window at this ring phase from two reads. The first opens its window without a sample, so
+      // its value is exact and fixes the start of the count. The second opens on a sample and shows its cycle.
+      crossing_offset = -1;
+      place_frame(1'b0, 0);
+      check_out_count();
+      place_frame(1'b1, 0);
+      check_out_count();
+      if (crossing_offset < 0) begin
+        fail("the cycle in which the crossing performs a request could not be found");
+        continue;
+      end
+
+      // clear at the chosen phase
+      place_frame(on_sample, crossing_offset);
+      write_register(0, 4, $urandom());
+      if (clear_cycle < 0) begin
+        fail("the cycle of the OUT_COUNT write is not known");
+        continue;
+      end
+      sample = samples_at(clear_cycle + 1) - samples_at(clear_cycle);
+      landed[sample] = 1'b1;
+      if (sample == 1)
+        $display("OUT_COUNT restarted in core cycle %0d, with out_valid", clear_cycle);
+      else
+        $display("OUT_COUNT restarted in core cycle %0d, without out_valid", clear_cycle);
+      check_out_count();
+    end
+    if (!landed[1])
+      fail("no OUT_COUNT write was performed in a cycle with out_valid");
+    if (!landed[0])
+      fail("no OUT_COUNT write was performed in a cycle without out_valid");
+  endtask
+
+  // Write the registers one address bit away from OUT_COUNT, in index or in target. None may restart the count.
+  task automatic write_count_neighbours();
+    logic [31:0] hold;
+    int index;
+    int target;
+    read_register(0, 5, hold);
+    for (int position = 0; position < 8; position++) begin
+      index = 4 ^ (1 << position);
+      target = 1 << position;
+      write_register(0, index, index == 5 ? hold : 32'hFFFF_FFFF, register_exists(0, index) ? 8'h01 : 8'h03);
+      write_register(target, 4, 32'hFFFF_FFFF, register_exists(target, 4) ? 8'h01 : 8'h03);
+    end
+    check_out_count();
+  endtask
+
+  // Start a write of OUT_COUNT in the first core cycle after a core reset.
+  task automatic clear_after_reset();
+    bit returned;
+    logic [7:0] status;
+    logic [31:0] echo;
+    real drive;
+    @(posedge core_clk);
+    #1;
+    core_rst_n = 1'b0;
+    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
+
+    // release the reset in the core cycle in which the first byte is driven
+    @(posedge ring_clk);
+    drive = $realtime + RING_DRIVE_DELAY;
+    delay_until(core_period * $floor((drive - 1.0) / core_period) + 1.0);
+    core_rst_n = 1'b1;
+    shadow_reset();
+    $display("core reset released %0.3f ns before the first byte of an OUT_COUNT write", drive - $realtime);
+    delay_until(drive);
+    ring_access(1'b1, 0, 4, $urandom(), 1'b1, returned, status, echo);
+    if (!returned || status !== 8'h01)
+      fail($sformatf("OUT_COUNT write in the first cycle after a core reset answered %02h, returned %0b", status, returned));
+    check_out_count();
+    wait_outputs(200);
+    check_out_count();
+  endtask
+
+  // Write OUT_COUNT with ring_rst_n falling in ring cycle a+k of the frame that starts in ring cycle a, the core running.
+  // Up to a+8 the write is never performed. From a+9 to a+21 the node has handed the request on, so the count restarts,
+  // but the frame comes back without its status byte or not at all. From a+22 the frame comes back whole with 01.
+  task automatic clear_across_ring_reset();
+    int offsets [5] = '{8, 9, 15, 21, 22};
+    int frame;
+    int fall_cycle;
+    bit returned;
+    logic [7:0] status;
+    logic [31:0] echo;
+    foreach (offsets[i]) begin
+      ring_wait_free();
+      frame = next_frame;
+      fork
+        ring_access(1'b1, 0, 4, $urandom(), 1'b1, returned, status, echo);
+        begin
+          // as ring_reset does, 1 ns ahead of the drive point of cycle a+k
+          repeat (offsets[i]) @(posedge ring_clk);
+          #(RING_DRIVE_DELAY - 1.0);
+          fall_cycle = ring_cycle;
+          ring_rst_n = 1'b0;
+          ring_cut = 1'b1;
+          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
+          #(RING_DRIVE_DELAY - 1.0);
+          ring_rst_n = 1'b1;
+          ring_cut = 1'b0;
+        end
+      join
+      if (fall_cycle - frame_cycle[frame % 16] != offsets[i])
+        fail($sformatf("ring reset fell in cycle a+%0d, meant for a+%0d", fall_cycle - frame_cycle[frame % 16], offsets[i]));
+      if (offsets[i] <= 8) begin
+        if (returned)
+          fail($sformatf("OUT_COUNT write cut by a ring reset in cycle a+%0d came back", offsets[i]));
+      end else if (offsets[i] <= 21) begin
+        if (returned)
+          fail($sformatf("OUT_COUNT write cut by a ring reset in cycle a+%0d came back whole", offsets[i]));
+        restart_count(frame);
+      end else if (!returned || status !== 8'h01) begin
+        fail($sformatf("OUT_COUNT write with a ring reset in cycle a+%0d answered %02h, returned %0b", offsets[i], status,
+                       returned));
+      end
+      $display("OUT_COUNT write with the ring reset in cycle a+%0d: %s", offsets[i],
+               offsets[i] <= 8 ? "not performed" : offsets[i] <= 21 ? "performed, frame cut" : "performed, answered");
+      #1;
+      check_out_count();
+    end
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] previous;
@@ -1694,8 +1959,6 @@
     read_register(0, 3, previous);
     write_register(0, 3, ~previous);
     check_register(0, 3, previous, 32'h0000_0FF3);
-    write_register(0, 4, 32'hFFFF_FFFF);
-    check_out_count();
     for (int target = 1; target <= 4; target++) begin
       write_register(target, 4, 32'hFFFF_FFFF);
       check_register(target, 4, 32'd0);
@@ -1704,6 +1967,10 @@
     end
     $display("read-only fields checked");
 
+    // a write of any data restarts OUT_COUNT
+    write_register(0, 4, 32'hFFFF_FFFF);
+    check_out_count();
+
     // nonexistent targets and registers
     write_register(0, 1, 32'h0000_0005);
     write_register(0, 2, 32'h0000_0003);
@@ -1747,6 +2014,13 @@
     check_register(0, 1, 32'h0000_0005);
     $display("foreign and malformed frames checked");
 
+    // OUT_COUNT restarts in mid-stream
+    clear_in_both_phases();
+    write_count_neighbours();
+    $display("OUT_COUNT writes in mid-stream checked");
+    clear_across_ring_reset();
+    $display("OUT_COUNT writes cut by a ring reset checked");
+
     // slip flags and write 1 to clear
     lane_source = LANES_RAMP;
     for (int lane = 0; lane < 4; lane++) begin
@@ -1763,6 +2037,9 @@
     end
     $display("slip flags checked");
 
+    clear_after_reset();
+    $display("OUT_COUNT write after a core reset checked");
+
     // ring access during core reset
     @(posedge core_clk);
     #1;
@@ -1770,6 +2047,7 @@
     #1000;
     read_register(0, 0, value, 8'h02);
     write_register(0, 1, 32'h0000_0003, 8'h02);
+    write_register(0, 4, 32'hFFFF_FFFF, 8'h02);
     write_register(2, 16, 32'h0000_0777, 8'h02);
     #1000;
     @(posedge core_clk);
