// Synchronizer with skewed inputs

`timescale 1ns / 1ps

module grc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // Wire delay of each bit in ns, set by the testbench through the hierarchy.
  realtime          bit_delay [WIDTH];
  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      bit_delay[i] = 0.0;
    end
  end

  // delay each bit on its own wire
  // The intra-assignment delay keeps every scheduled change, so a pulse shorter than the delay
  // still arrives, as on a wire with transport delay.
  for (genvar i = 0; i < WIDTH; i++) begin : g_wire
    always @(async_in[i]) begin
      arrived[i] <= #(bit_delay[i]) async_in[i];
    end
  end

  always_ff @(posedge clk) begin
    stage1_q <= arrived;
    stage2_q <= stage1_q;
  end

  assign sync_out = stage2_q;

endmodule
