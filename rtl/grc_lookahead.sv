// Lookahead buffer

module grc_lookahead (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_tick,
  input  logic [15:0] lane_word,
  input  logic        lane_holding,
  output logic [15:0] look_data,
  output logic        look_valid,
  output logic        look_update,
  output logic        filled
);

  if (grc_pkg::LOOK_DEPTH != 2048 || grc_pkg::LOOK_LATENCY != 6) begin : g_depth_check
    $error("lookahead pipeline does not match grc_pkg");
  end

  logic [5:1]  strobe;
  logic [10:0] sample_count;
  logic        tick_even;
  logic        tick_filled;
  logic [9:0]  word_address;
  logic [15:0] pair_low;
  logic        write_low;
  logic        write_high;
  logic        read_low;
  logic        read_high;
  logic [31:0] read_data_low;
  logic [31:0] read_data_high;
  logic [31:0] capture_low;
  logic [31:0] capture_high;
  logic        read_odd;
  logic        read_bank;
  logic        read_filled;
  logic        read_valid;
  logic        select_odd;
  logic        select_bank;
  logic        select_filled;
  logic        select_valid;
  logic [31:0] selected_word;

  // Track the cycles of the current sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= {strobe[4:1], sample_tick};
    end
  end

  // Count samples until the buffer has been filled once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
      filled <= 1'b0;
    end else if (sample_tick) begin
      sample_count <= sample_count + 11'd1;
      if (sample_count == 11'd2047) begin
        filled <= 1'b1;
      end
    end
  end

  // Latch the word address at each even sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_even <= 1'b0;
      tick_filled <= 1'b0;
      word_address <= '0;
    end else if (sample_tick) begin
      tick_even <= ~sample_count[0];
      tick_filled <= filled;
      if (!sample_count[0]) begin
        word_address <= sample_count[10:1];
      end
    end
  end

  // Keep the even sample until its odd partner arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_low <= '0;
    end else if (strobe[2] && tick_even) begin
      pair_low <= lane_word;
    end
  end

  // Read each word at T0 + 3 of its even sample and write it at T0 + 2 of
  // the odd one, one cycle after the read, because the macro does not
  // resolve a read and a write of the same word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
      read_low <= 1'b0;
      read_high <= 1'b0;
    end else begin
      write_low <= strobe[1] & ~tick_even & ~word_address[9];
      write_high <= strobe[1] & ~tick_even & word_address[9];
      read_low <= strobe[2] & tick_even & ~word_address[9];
      read_high <= strobe[2] & tick_even & word_address[9];
    end
  end

  grc_sram_2p u_sram_low (
    .clk          (clk),
    .write_enable (write_low),
    .write_address(word_address[8:0]),
    .write_data   ({lane_word, pair_low}),
    .read_enable  (read_low),
    .read_address (word_address[8:0]),
    .read_data    (read_data_low)
  );

  grc_sram_2p u_sram_high (
    .clk          (clk),
    .write_enable (write_high),
    .write_address(word_address[8:0]),
    .write_data   ({lane_word, pair_low}),
    .read_enable  (read_high),
    .read_address (word_address[8:0]),
    .read_data    (read_data_high)
  );

  // Register the macro outputs with no logic in front, because the read
  // leaves under a nanosecond of the cycle.
  always_ff @(posedge clk) begin
    capture_low <= read_data_low;
    capture_high <= read_data_high;
  end

  // Carry the sample flags to the output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_odd <= 1'b0;
      read_bank <= 1'b0;
      read_filled <= 1'b0;
      read_valid <= 1'b0;
      select_odd <= 1'b0;
      select_bank <= 1'b0;
      select_filled <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      if (strobe[2]) begin
        read_odd <= ~tick_even;
        read_bank <= word_address[9];
        read_filled <= tick_filled;
        read_valid <= tick_filled & ~lane_holding;
      end
      if (strobe[4]) begin
        select_odd <= read_odd;
        select_bank <= read_bank;
        select_filled <= read_filled;
        select_valid <= read_valid;
      end
    end
  end

  // Drive the ports, with the zero word until the buffer is filled
  assign selected_word = select_bank ? capture_high : capture_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_data <= '0;
      look_valid <= 1'b0;
      look_update <= 1'b0;
    end else begin
      look_update <= strobe[5];
      if (strobe[5]) begin
        look_data <= select_filled ? (select_odd ? selected_word[31:16] : selected_word[15:0]) : 16'd0;
        look_valid <= select_valid;
      end
    end
  end

endmodule
