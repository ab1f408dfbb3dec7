// Lane capture and FIFO write side

module grc_lane_capture (
  input  logic         adc_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [13:0]  adc_data,
  input  logic         adc_ovr,
  input  logic [4:0]   read_gray,
  output logic [4:0]   write_gray,
  output logic         full_toggle,
  output logic [239:0] storage_flat
);

  logic        lane_rst_n;
  logic [13:0] capture_data;
  logic        capture_ovr;
  logic [4:0]  read_gray_sync;
  logic [4:0]  read_bin;
  logic [4:0]  write_bin;
  logic [4:0]  write_bin_next;
  logic [4:0]  fill;
  logic        full;
  logic        write_enable;
  logic [14:0] storage [16];

  // Capture the lane pins
  always_ff @(posedge adc_clk) begin
    capture_data <= adc_data;
    capture_ovr <= adc_ovr;
  end

  // Lane reset
  grc_reset_sync u_lane_reset (
    .clk        (adc_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (lane_rst_n)
  );

  // Bring the read pointer over
  grc_sync #(.WIDTH(5)) u_read_sync (
    .clk     (adc_clk),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_bin[i] = ^(read_gray_sync >> i);
    end
  end

  // Check the fill as seen from the write side
  assign fill = write_bin - read_bin;
  assign full = (fill == 5'd16);
  assign write_enable = lane_rst_n & ~full;
  assign write_bin_next = write_bin + 5'd1;

  // Advance the write pointer, or flag a full FIFO by a toggle
  always_ff @(posedge adc_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      full_toggle <= 1'b0;
    end else if (full) begin
      full_toggle <= ~full_toggle;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Write the storage
  always_ff @(posedge adc_clk) begin
    if (write_enable) begin
      storage[write_bin[3:0]] <= {capture_ovr, capture_data};
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_storage
    assign storage_flat[i*15 +: 15] = storage[i];
  end

endmodule
