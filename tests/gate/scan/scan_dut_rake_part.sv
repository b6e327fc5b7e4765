// The partition under scan shift, with its functional inputs held low.
module scan_dut (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  assign scan_out[7:4] = '0;

  rake_part u_part (
    .clk        (clk),
    .rst_n      (rst_n),
    .samp_valid (1'b0),
    .samp_frame (1'b0),
    .samp_data  (32'd0),
    .sym_ready  (1'b0),
    .rel_valid  (1'b0),
    .rel_user   (2'd0),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (7'd0),
    .cfg_wdata  (32'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

endmodule
