ECO for release 1.1: a ring write to OUT_COUNT, of any data, restarts the output count.
Applied by make (pecten_grc_eco-source) to a copy of the sources under build/pecten_grc_eco/source; patch -p1.

--- a/rtl/grc_regs.sv
+++ b/rtl/grc_regs.sv
@@ -59,6 +59,7 @@
 
   logic [31:0] control;
   logic [31:0] out_count;
+  logic        count_clear;
   logic [31:0] status_word;
   logic [31:0] top_rdata;
   logic        top_index_exists;
@@ -127,9 +128,17 @@
   end
 
   // count output samples
+  // A ring write to OUT_COUNT, of any data, restarts the count: in the cycle
+  // of the write the count becomes 0, or 1 when that cycle has out_valid, so
+  // that no sample is lost between the old count and the new one.
+  assign count_clear = request_valid && !bus_busy && request_write
+                    && request_target == 8'd0 && request_index == 8'd4;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_count <= '0;
+    end else if (count_clear) begin
+      out_count <= {31'd0, out_valid};
     end else if (out_valid) begin
       out_count <= out_count + 32'd1;
     end
