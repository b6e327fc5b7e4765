// Reset synchronisers of the top for clk and pclk.
module rake_top_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,

  output logic core_rst_n,      // clk, all core registers and the partitions
  output logic apb_rst_n,       // pclk, APB side
  output logic link_rst_n,      // clk, core side of the APB handshake
  output logic core_ready       // pclk, the core is out of reset
);

  logic core_sync_n;
  logic apb_sync_n;
  logic apb_core_sync_n;
  logic apb_core_rst_n;

  // CORE RESET
  rake_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_sync_n;

  // APB RESET
  rake_sync u_apb_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (apb_sync_n)
  );

  assign apb_rst_n = test_mode ? presetn : apb_sync_n;

  // APB RESET IN CLK
  rake_sync u_apb_core_sync (
    .clk   (clk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (apb_core_sync_n)
  );

  assign apb_core_rst_n = test_mode ? presetn : apb_core_sync_n;
  assign link_rst_n = core_rst_n && apb_core_rst_n;

  // CORE STATE IN PCLK
  rake_sync u_core_state_sync (
    .clk   (pclk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

endmodule
