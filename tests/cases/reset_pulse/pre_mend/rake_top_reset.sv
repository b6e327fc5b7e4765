// Reset synchronisers of the top for clk and pclk.
module rake_top_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,

  output logic core_rst_n,      // clk, all core registers and the partitions
  output logic apb_rst_n,       // pclk, APB side
  output logic link_rst_n,      // clk, asynchronous clear of the core side of the APB handshake
  output logic link_clear,      // clk, synchronous clear of the core side of the APB handshake
  output logic core_ready       // pclk, the core is out of reset
);

  logic core_sync_n;
  logic apb_sync_n;
  logic apb_core_sync_n;
  logic apb_core_seen_n;
  logic core_state_n;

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
  // presetn clears u_apb_core_sync at once and holds its output low until the second clk edge
  // after its release, so a pulse of any length is kept for at least one clk period.
  // u_link_sync passes it on at clk edges: the core side of the handshake is cleared
  // synchronously, and no other clk register sees its state change between edges.
  rake_sync u_apb_core_sync (
    .clk   (clk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (apb_core_sync_n)
  );

  rake_sync #(
    .RESET_VALUE (1'b0)
  ) u_link_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_core_sync_n),
    .q     (apb_core_seen_n)
  );

  // test_mode connects both ports straight to the asynchronous clear.
  assign link_rst_n = test_mode ? rst_n && presetn : core_rst_n;
  assign link_clear = !test_mode && !apb_core_seen_n;

  // CORE STATE IN PCLK
  // core_rst_n clears u_core_state_sync at once and holds its output low until the second pclk
  // edge after its release, so a core reset of any length is kept for at least one pclk period.
  // u_core_ready_sync passes it on at pclk edges, so core_ready changes only at a pclk edge.
  rake_sync u_core_state_sync (
    .clk   (pclk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_state_n)
  );

  rake_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_state_n),
    .q     (core_ready)
  );

endmodule
