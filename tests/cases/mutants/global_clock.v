// Clocks for proofs on several clocks

module global_clock_sources (
  input      ring_advance,
  output reg core_clk,
  output reg ring_clk
);

  // Hold each ring clock phase for at least four steps, two core cycles, so that a ring period
  // spans at least four core cycles. The ring runs at 20 MHz against 120 MHz.
  localparam RING_HALF_STEPS = 4;

  reg [2:0] ring_steps;

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    ring_steps = 3'd0;
  end

  always @($global_clock) begin
    core_clk <= !core_clk;
    if (ring_steps + 3'd1 >= RING_HALF_STEPS && ring_advance) begin
      ring_clk <= !ring_clk;
      ring_steps <= 3'd0;
    end else if (ring_steps != 3'd7) begin
      ring_steps <= ring_steps + 3'd1;
    end
  end

endmodule
