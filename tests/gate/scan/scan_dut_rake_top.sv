// The top under scan shift, with pclk on the shift clock and its functional inputs held low.
module scan_dut (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  assign scan_out[7:6] = '0;

  rake_top u_top (
    .clk        (clk),
    .rst_n      (rst_n),
    .samp_valid (1'b0),
    .samp_data  (32'd0),
    .sym_tready (1'b0),
    .pclk       (clk),
    .presetn    (rst_n),
    .paddr      (12'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:0]),
    .scan_out   (scan_out[5:0])
  );

endmodule
