// Integrated clock gate on the sky130 latch-based gating cell.
module rake_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .CLK  (clk),
    .GATE (en || !rst_n),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
