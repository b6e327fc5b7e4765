// Sample buffer writes, round start and the lagged reference chip.
module rake_samp_ctrl
  import rake_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SAMPLES
  input  logic        samp_valid,
  input  logic        samp_frame,
  input  logic [31:0] samp_data,

  // DESPREADER READ PORT
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,

  // ROUND
  output logic        sample_clk,    // on in every cycle that takes a sample
  output logic        round_start,
  output logic [15:0] lag_chip       // (r - 254) mod 38400 for the round of reference chip r
);

  localparam logic [15:0] LAG_AT_FRAME = 16'(CHIPS_PER_FRAME - ROUND_LAG_CHIPS);
  localparam logic [15:0] LAST_CHIP = 16'(CHIPS_PER_FRAME - 1);

  // WRITE ADDRESS
  logic       started;
  logic       accept;
  logic [8:0] write_count;
  logic [8:0] write_addr;
  logic       lag_load;

  // Every samp_frame restarts the count, which the free-running count meets anyway
  assign accept = samp_valid & (started | samp_frame);
  assign write_addr = samp_frame ? 9'd0 : write_count;
  assign round_start = accept & write_addr[0];
  assign lag_load = accept & (samp_frame | write_addr[0]);

  rake_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      write_count <= '0;
    end else begin
      started <= 1'b1;
      write_count <= write_addr + 9'd1;
    end
  end

  // LAGGED CHIP
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_chip <= '0;
    end else if (lag_load) begin
      if (samp_frame) begin
        lag_chip <= LAG_AT_FRAME;
      end else begin
        lag_chip <= (lag_chip == LAST_CHIP) ? 16'd0 : lag_chip + 16'd1;
      end
    end
  end

  // SAMPLE BUFFER
  rake_sram_tp512x32 u_buffer (
    .clk     (clk),
    .wr_en   (accept),
    .wr_addr (write_addr),
    .wr_data (samp_data),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

endmodule
