// Integrated clock gate on the IHP latch-based gating cell.
module rake_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (en || !rst_n),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
