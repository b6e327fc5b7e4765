// Band registers between one partition and the shared units of the top.
module rake_part_port
  import rake_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SAMPLE BROADCAST
  input  logic                  bcast_valid,
  input  logic                  bcast_frame,
  input  logic [31:0]           bcast_data,
  output logic                  part_samp_valid,
  output logic                  part_samp_frame,
  output logic [31:0]           part_samp_data,

  // REGISTER BUS
  input  logic                  cfg_issue,
  input  logic                  cfg_write,
  input  logic [6:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  part_cfg_req,
  output logic                  part_cfg_write,
  output logic [6:0]            part_cfg_addr,
  output logic [31:0]           part_cfg_wdata,
  input  logic                  part_cfg_ack,
  input  logic [31:0]           part_cfg_rdata,
  input  logic                  part_cfg_err,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_err,

  // SIR STATISTICS
  input  logic                  part_sir_valid,
  input  logic [1:0]            part_sir_user,
  input  logic [SIR_W-1:0]      part_sir_signal,
  input  logic [SIR_W-1:0]      part_sir_interf,
  output logic                  sir_valid,
  output logic [1:0]            sir_user,
  output logic [SIR_W-1:0]      sir_signal,
  output logic [SIR_W-1:0]      sir_interf,

  // TFCI SOFT VALUES
  input  logic                  part_tfs_valid,
  input  logic [1:0]            part_tfs_user,
  input  logic [4:0]            part_tfs_index,
  input  logic [SOFT_W-1:0]     part_tfs_data,
  input  logic                  part_tfs_drop,
  output logic                  tfs_valid,
  output logic [1:0]            tfs_user,
  output logic [4:0]            tfs_index,
  output logic [SOFT_W-1:0]     tfs_data,
  output logic                  tfs_drop,

  // FRAME RELEASE
  input  logic                  rel_valid,
  input  logic [1:0]            rel_user,
  output logic                  part_rel_valid,
  output logic [1:0]            part_rel_user,

  // SOFT SYMBOLS
  input  logic                  part_sym_valid,
  output logic                  part_sym_ready,
  input  logic [29:0]           part_sym_data,
  input  logic                  part_sym_last,
  input  logic [1:0]            part_sym_user,
  output logic                  sym_valid,
  input  logic                  sym_ready,
  output logic [32:0]           sym_beat    // {last, user, data}
);

  logic band_clk;
  logic sym_load;

  // VALID AND CONTROL BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_samp_valid <= 1'b0;
      part_samp_frame <= 1'b0;
      part_cfg_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      sir_valid <= 1'b0;
      tfs_valid <= 1'b0;
      part_rel_valid <= 1'b0;
    end else begin
      part_samp_valid <= bcast_valid;
      part_samp_frame <= bcast_frame;
      part_cfg_req <= cfg_issue;
      cfg_ack <= part_cfg_ack;
      cfg_err <= part_cfg_err;
      sir_valid <= part_sir_valid;
      tfs_valid <= part_tfs_valid;
      part_rel_valid <= rel_valid;
    end
  end

  // DATA REGISTERS
  // SIR and TFCI fields load on every band clock, because the TPC and TFCI units read them
  // only with their valid. Sample and register fields go to the partition and hold.
  rake_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (bcast_valid || cfg_issue || part_sir_valid || part_tfs_valid || sym_load),
    .test_en (scan_en),
    .gclk    (band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (bcast_valid) begin
      part_samp_data <= bcast_data;
    end
    if (cfg_issue) begin
      part_cfg_write <= cfg_write;
      part_cfg_addr <= cfg_addr;
      part_cfg_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge band_clk) begin
    sir_user <= part_sir_user;
    sir_signal <= part_sir_signal;
    sir_interf <= part_sir_interf;
    tfs_user <= part_tfs_user;
    tfs_index <= part_tfs_index;
    tfs_data <= part_tfs_data;
    tfs_drop <= part_tfs_drop;
  end

  // REGISTER RESPONSE
  always_ff @(posedge clk) begin
    cfg_rdata <= part_cfg_rdata;
  end

  // RELEASE TRANSPORT
  always_ff @(posedge clk) begin
    part_rel_user <= rel_user;
  end

  // SYMBOL SLICE
  rake_skid #(
    .WIDTH (33)
  ) u_sym_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_clk  (band_clk),
    .data_load (sym_load),
    .in_valid  (part_sym_valid),
    .in_ready  (part_sym_ready),
    .in_data   ({part_sym_last, part_sym_user, part_sym_data}),
    .out_valid (sym_valid),
    .out_ready (sym_ready),
    .out_data  (sym_beat)
  );

endmodule
