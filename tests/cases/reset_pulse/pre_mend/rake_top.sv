// Vaslui-RAKE top: sample broadcast, APB registers, TPC, TFCI and soft-symbol merge.
module rake_top
  import rake_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // SAMPLES
  input  logic                  samp_valid,
  input  logic [31:0]           samp_data,

  // SOFT SYMBOLS
  output logic                  sym_tvalid,
  input  logic                  sym_tready,
  output logic [31:0]           sym_tdata,
  output logic                  sym_tlast,
  output logic [3:0]            sym_tid,

  // TPC AND TFCI
  output logic                  tpc_valid,
  output logic [3:0]            tpc_user,
  output logic                  tpc_bit,
  output logic                  tfci_valid,
  output logic [3:0]            tfci_user,
  output logic [9:0]            tfci_data,

  // APB
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           paddr,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,

  // SCAN
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // RESETS
  logic                   core_rst_n;
  logic                   apb_rst_n;
  logic                   link_rst_n;
  logic                   link_clear;
  logic                   core_ready;

  // BROADCAST
  logic                   bcast_valid;
  logic                   bcast_frame;
  logic [31:0]            bcast_data;

  // APB HANDSHAKE
  logic                   link_req;
  logic                   link_write;
  logic [9:0]             link_addr;
  logic [31:0]            link_wdata;
  logic                   link_ack;
  logic [31:0]            link_rdata;
  logic                   link_err;

  // REGISTER BUS
  logic [PARTS-1:0]       cfg_issue;
  logic                   cfg_write;
  logic [6:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [PARTS-1:0]       cfg_ack;
  logic [31:0]            cfg_rdata [PARTS];
  logic [PARTS-1:0]       cfg_err;
  logic [1:0][31:0]       side_rdata;
  logic [1:0]             side_err;

  // SIR, TFCI AND RELEASE
  logic                   target_write;
  logic [3:0]             target_user;
  logic [TARGET_W-1:0]    target_wdata;
  logic [TARGET_W-1:0]    target_rdata;
  logic [PARTS-1:0]       sir_valid;
  logic [1:0]             sir_user [PARTS];
  logic [SIR_W-1:0]       sir_signal [PARTS];
  logic [SIR_W-1:0]       sir_interf [PARTS];
  logic [PARTS-1:0]       tfs_valid;
  logic [1:0]             tfs_user [PARTS];
  logic [4:0]             tfs_index [PARTS];
  logic [SOFT_W-1:0]      tfs_data [PARTS];
  logic [PARTS-1:0]       tfs_drop;
  logic                   tfci_done;
  logic [3:0]             tfci_done_user;
  logic [9:0]             tfci_done_data;
  logic                   rel_valid;
  logic [3:0]             rel_user;

  // SOFT SYMBOLS
  logic [PARTS-1:0]       sym_valid;
  logic [PARTS-1:0]       sym_ready;
  logic [32:0]            sym_beat [PARTS];

  // PARTITION PINS
  logic [PARTS-1:0]       part_samp_valid;
  logic [PARTS-1:0]       part_samp_frame;
  logic [31:0]            part_samp_data [PARTS];
  logic [PARTS-1:0]       part_sym_valid;
  logic [PARTS-1:0]       part_sym_ready;
  logic [29:0]            part_sym_data [PARTS];
  logic [PARTS-1:0]       part_sym_last;
  logic [1:0]             part_sym_user [PARTS];
  logic [PARTS-1:0]       part_sir_valid;
  logic [1:0]             part_sir_user [PARTS];
  logic [SIR_W-1:0]       part_sir_signal [PARTS];
  logic [SIR_W-1:0]       part_sir_interf [PARTS];
  logic [PARTS-1:0]       part_tfs_valid;
  logic [1:0]             part_tfs_user [PARTS];
  logic [4:0]             part_tfs_index [PARTS];
  logic [SOFT_W-1:0]      part_tfs_data [PARTS];
  logic [PARTS-1:0]       part_tfs_drop;
  logic [PARTS-1:0]       part_rel_valid;
  logic [1:0]             part_rel_user [PARTS];
  logic [PARTS-1:0]       part_cfg_req;
  logic [PARTS-1:0]       part_cfg_write;
  logic [6:0]             part_cfg_addr [PARTS];
  logic [31:0]            part_cfg_wdata [PARTS];
  logic [PARTS-1:0]       part_cfg_ack;
  logic [31:0]            part_cfg_rdata [PARTS];
  logic [PARTS-1:0]       part_cfg_err;
  logic [PART_CHAINS-1:0] part_scan_out [PARTS];

  // RESET SYNCHRONISERS
  rake_top_reset u_reset (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n),
    .link_rst_n (link_rst_n),
    .link_clear (link_clear),
    .core_ready (core_ready)
  );

  // SAMPLE INPUT
  rake_samp_bcast u_samp (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .samp_valid  (samp_valid),
    .samp_data   (samp_data),
    .bcast_valid (bcast_valid),
    .bcast_frame (bcast_frame),
    .bcast_data  (bcast_data)
  );

  // APB
  rake_apb_slave u_apb_slave (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .link_req   (link_req),
    .link_write (link_write),
    .link_addr  (link_addr),
    .link_wdata (link_wdata),
    .link_ack   (link_ack),
    .link_rdata (link_rdata),
    .link_err   (link_err)
  );

  // RESPONSE JOINS
  // u_part0 and u_part2 answer through the west band, u_part1 and u_part3 through the east.
  rake_bus_join u_join_west (
    .ack        ({cfg_ack[2], cfg_ack[0]}),
    .rdata      ({cfg_rdata[2], cfg_rdata[0]}),
    .err        ({cfg_err[2], cfg_err[0]}),
    .side_rdata (side_rdata[0]),
    .side_err   (side_err[0])
  );

  rake_bus_join u_join_east (
    .ack        ({cfg_ack[3], cfg_ack[1]}),
    .rdata      ({cfg_rdata[3], cfg_rdata[1]}),
    .err        ({cfg_err[3], cfg_err[1]}),
    .side_rdata (side_rdata[1]),
    .side_err   (side_err[1])
  );

  rake_apb_core u_apb_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .link_rst_n     (link_rst_n),
    .link_clear     (link_clear),
    .scan_en        (scan_en),
    .link_req       (link_req),
    .link_write     (link_write),
    .link_addr      (link_addr),
    .link_wdata     (link_wdata),
    .link_ack       (link_ack),
    .link_rdata     (link_rdata),
    .link_err       (link_err),
    .cfg_issue      (cfg_issue),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .side_rdata     (side_rdata),
    .side_err       (side_err),
    .target_write   (target_write),
    .target_user    (target_user),
    .target_wdata   (target_wdata),
    .target_rdata   (target_rdata),
    .tfci_done      (tfci_done),
    .tfci_done_user (tfci_done_user),
    .tfci_done_data (tfci_done_data)
  );

  // TPC
  rake_tpc u_tpc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .sir_valid  (sir_valid),
    .sir_user   ({sir_user[3], sir_user[2], sir_user[1], sir_user[0]}),
    .sir_signal ({sir_signal[3], sir_signal[2], sir_signal[1], sir_signal[0]}),
    .sir_interf ({sir_interf[3], sir_interf[2], sir_interf[1], sir_interf[0]}),
    .target_write (target_write),
    .target_user  (target_user),
    .target_wdata (target_wdata),
    .target_rdata (target_rdata),
    .tpc_valid  (tpc_valid),
    .tpc_user   (tpc_user),
    .tpc_bit    (tpc_bit)
  );

  // TFCI
  rake_tfci u_tfci (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tfs_valid  (tfs_valid),
    .tfs_user   ({tfs_user[3], tfs_user[2], tfs_user[1], tfs_user[0]}),
    .tfs_index  ({tfs_index[3], tfs_index[2], tfs_index[1], tfs_index[0]}),
    .tfs_data   ({tfs_data[3], tfs_data[2], tfs_data[1], tfs_data[0]}),
    .tfs_drop   (tfs_drop),
    .done       (tfci_done),
    .done_user  (tfci_done_user),
    .done_data  (tfci_done_data),
    .tfci_valid (tfci_valid),
    .tfci_user  (tfci_user),
    .tfci_data  (tfci_data),
    .rel_valid  (rel_valid),
    .rel_user   (rel_user)
  );

  // SOFT SYMBOL MERGE
  rake_merger u_merger (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (sym_valid),
    .in_ready   (sym_ready),
    .in_beat    ({sym_beat[3], sym_beat[2], sym_beat[1], sym_beat[0]}),
    .sym_tvalid (sym_tvalid),
    .sym_tready (sym_tready),
    .sym_tdata  (sym_tdata),
    .sym_tlast  (sym_tlast),
    .sym_tid    (sym_tid)
  );

  // PARTITION BAND REGISTERS
  // u_port0 and u_port2 are placed in the west band, u_port1 and u_port3 in the east band.
  rake_part_port u_port0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bcast_valid     (bcast_valid),
    .bcast_frame     (bcast_frame),
    .bcast_data      (bcast_data),
    .part_samp_valid (part_samp_valid[0]),
    .part_samp_frame (part_samp_frame[0]),
    .part_samp_data  (part_samp_data[0]),
    .cfg_issue       (cfg_issue[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .part_cfg_req    (part_cfg_req[0]),
    .part_cfg_write  (part_cfg_write[0]),
    .part_cfg_addr   (part_cfg_addr[0]),
    .part_cfg_wdata  (part_cfg_wdata[0]),
    .part_cfg_ack    (part_cfg_ack[0]),
    .part_cfg_rdata  (part_cfg_rdata[0]),
    .part_cfg_err    (part_cfg_err[0]),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .cfg_err         (cfg_err[0]),
    .part_sir_valid  (part_sir_valid[0]),
    .part_sir_user   (part_sir_user[0]),
    .part_sir_signal (part_sir_signal[0]),
    .part_sir_interf (part_sir_interf[0]),
    .sir_valid       (sir_valid[0]),
    .sir_user        (sir_user[0]),
    .sir_signal      (sir_signal[0]),
    .sir_interf      (sir_interf[0]),
    .part_tfs_valid  (part_tfs_valid[0]),
    .part_tfs_user   (part_tfs_user[0]),
    .part_tfs_index  (part_tfs_index[0]),
    .part_tfs_data   (part_tfs_data[0]),
    .part_tfs_drop   (part_tfs_drop[0]),
    .tfs_valid       (tfs_valid[0]),
    .tfs_user        (tfs_user[0]),
    .tfs_index       (tfs_index[0]),
    .tfs_data        (tfs_data[0]),
    .tfs_drop        (tfs_drop[0]),
    .rel_valid       (rel_valid && rel_user[3:2] == 2'd0),
    .rel_user        (rel_user[1:0]),
    .part_rel_valid  (part_rel_valid[0]),
    .part_rel_user   (part_rel_user[0]),
    .part_sym_valid  (part_sym_valid[0]),
    .part_sym_ready  (part_sym_ready[0]),
    .part_sym_data   (part_sym_data[0]),
    .part_sym_last   (part_sym_last[0]),
    .part_sym_user   (part_sym_user[0]),
    .sym_valid       (sym_valid[0]),
    .sym_ready       (sym_ready[0]),
    .sym_beat        (sym_beat[0])
  );

  rake_part_port u_port1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bcast_valid     (bcast_valid),
    .bcast_frame     (bcast_frame),
    .bcast_data      (bcast_data),
    .part_samp_valid (part_samp_valid[1]),
    .part_samp_frame (part_samp_frame[1]),
    .part_samp_data  (part_samp_data[1]),
    .cfg_issue       (cfg_issue[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .part_cfg_req    (part_cfg_req[1]),
    .part_cfg_write  (part_cfg_write[1]),
    .part_cfg_addr   (part_cfg_addr[1]),
    .part_cfg_wdata  (part_cfg_wdata[1]),
    .part_cfg_ack    (part_cfg_ack[1]),
    .part_cfg_rdata  (part_cfg_rdata[1]),
    .part_cfg_err    (part_cfg_err[1]),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .cfg_err         (cfg_err[1]),
    .part_sir_valid  (part_sir_valid[1]),
    .part_sir_user   (part_sir_user[1]),
    .part_sir_signal (part_sir_signal[1]),
    .part_sir_interf (part_sir_interf[1]),
    .sir_valid       (sir_valid[1]),
    .sir_user        (sir_user[1]),
    .sir_signal      (sir_signal[1]),
    .sir_interf      (sir_interf[1]),
    .part_tfs_valid  (part_tfs_valid[1]),
    .part_tfs_user   (part_tfs_user[1]),
    .part_tfs_index  (part_tfs_index[1]),
    .part_tfs_data   (part_tfs_data[1]),
    .part_tfs_drop   (part_tfs_drop[1]),
    .tfs_valid       (tfs_valid[1]),
    .tfs_user        (tfs_user[1]),
    .tfs_index       (tfs_index[1]),
    .tfs_data        (tfs_data[1]),
    .tfs_drop        (tfs_drop[1]),
    .rel_valid       (rel_valid && rel_user[3:2] == 2'd1),
    .rel_user        (rel_user[1:0]),
    .part_rel_valid  (part_rel_valid[1]),
    .part_rel_user   (part_rel_user[1]),
    .part_sym_valid  (part_sym_valid[1]),
    .part_sym_ready  (part_sym_ready[1]),
    .part_sym_data   (part_sym_data[1]),
    .part_sym_last   (part_sym_last[1]),
    .part_sym_user   (part_sym_user[1]),
    .sym_valid       (sym_valid[1]),
    .sym_ready       (sym_ready[1]),
    .sym_beat        (sym_beat[1])
  );

  rake_part_port u_port2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bcast_valid     (bcast_valid),
    .bcast_frame     (bcast_frame),
    .bcast_data      (bcast_data),
    .part_samp_valid (part_samp_valid[2]),
    .part_samp_frame (part_samp_frame[2]),
    .part_samp_data  (part_samp_data[2]),
    .cfg_issue       (cfg_issue[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .part_cfg_req    (part_cfg_req[2]),
    .part_cfg_write  (part_cfg_write[2]),
    .part_cfg_addr   (part_cfg_addr[2]),
    .part_cfg_wdata  (part_cfg_wdata[2]),
    .part_cfg_ack    (part_cfg_ack[2]),
    .part_cfg_rdata  (part_cfg_rdata[2]),
    .part_cfg_err    (part_cfg_err[2]),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .cfg_err         (cfg_err[2]),
    .part_sir_valid  (part_sir_valid[2]),
    .part_sir_user   (part_sir_user[2]),
    .part_sir_signal (part_sir_signal[2]),
    .part_sir_interf (part_sir_interf[2]),
    .sir_valid       (sir_valid[2]),
    .sir_user        (sir_user[2]),
    .sir_signal      (sir_signal[2]),
    .sir_interf      (sir_interf[2]),
    .part_tfs_valid  (part_tfs_valid[2]),
    .part_tfs_user   (part_tfs_user[2]),
    .part_tfs_index  (part_tfs_index[2]),
    .part_tfs_data   (part_tfs_data[2]),
    .part_tfs_drop   (part_tfs_drop[2]),
    .tfs_valid       (tfs_valid[2]),
    .tfs_user        (tfs_user[2]),
    .tfs_index       (tfs_index[2]),
    .tfs_data        (tfs_data[2]),
    .tfs_drop        (tfs_drop[2]),
    .rel_valid       (rel_valid && rel_user[3:2] == 2'd2),
    .rel_user        (rel_user[1:0]),
    .part_rel_valid  (part_rel_valid[2]),
    .part_rel_user   (part_rel_user[2]),
    .part_sym_valid  (part_sym_valid[2]),
    .part_sym_ready  (part_sym_ready[2]),
    .part_sym_data   (part_sym_data[2]),
    .part_sym_last   (part_sym_last[2]),
    .part_sym_user   (part_sym_user[2]),
    .sym_valid       (sym_valid[2]),
    .sym_ready       (sym_ready[2]),
    .sym_beat        (sym_beat[2])
  );

  rake_part_port u_port3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bcast_valid     (bcast_valid),
    .bcast_frame     (bcast_frame),
    .bcast_data      (bcast_data),
    .part_samp_valid (part_samp_valid[3]),
    .part_samp_frame (part_samp_frame[3]),
    .part_samp_data  (part_samp_data[3]),
    .cfg_issue       (cfg_issue[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .part_cfg_req    (part_cfg_req[3]),
    .part_cfg_write  (part_cfg_write[3]),
    .part_cfg_addr   (part_cfg_addr[3]),
    .part_cfg_wdata  (part_cfg_wdata[3]),
    .part_cfg_ack    (part_cfg_ack[3]),
    .part_cfg_rdata  (part_cfg_rdata[3]),
    .part_cfg_err    (part_cfg_err[3]),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .cfg_err         (cfg_err[3]),
    .part_sir_valid  (part_sir_valid[3]),
    .part_sir_user   (part_sir_user[3]),
    .part_sir_signal (part_sir_signal[3]),
    .part_sir_interf (part_sir_interf[3]),
    .sir_valid       (sir_valid[3]),
    .sir_user        (sir_user[3]),
    .sir_signal      (sir_signal[3]),
    .sir_interf      (sir_interf[3]),
    .part_tfs_valid  (part_tfs_valid[3]),
    .part_tfs_user   (part_tfs_user[3]),
    .part_tfs_index  (part_tfs_index[3]),
    .part_tfs_data   (part_tfs_data[3]),
    .part_tfs_drop   (part_tfs_drop[3]),
    .tfs_valid       (tfs_valid[3]),
    .tfs_user        (tfs_user[3]),
    .tfs_index       (tfs_index[3]),
    .tfs_data        (tfs_data[3]),
    .tfs_drop        (tfs_drop[3]),
    .rel_valid       (rel_valid && rel_user[3:2] == 2'd3),
    .rel_user        (rel_user[1:0]),
    .part_rel_valid  (part_rel_valid[3]),
    .part_rel_user   (part_rel_user[3]),
    .part_sym_valid  (part_sym_valid[3]),
    .part_sym_ready  (part_sym_ready[3]),
    .part_sym_data   (part_sym_data[3]),
    .part_sym_last   (part_sym_last[3]),
    .part_sym_user   (part_sym_user[3]),
    .sym_valid       (sym_valid[3]),
    .sym_ready       (sym_ready[3]),
    .sym_beat        (sym_beat[3])
  );

  // PARTITIONS
  rake_part u_part0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .samp_valid (part_samp_valid[0]),
    .samp_frame (part_samp_frame[0]),
    .samp_data  (part_samp_data[0]),
    .sym_valid  (part_sym_valid[0]),
    .sym_ready  (part_sym_ready[0]),
    .sym_data   (part_sym_data[0]),
    .sym_last   (part_sym_last[0]),
    .sym_user   (part_sym_user[0]),
    .sir_valid  (part_sir_valid[0]),
    .sir_user   (part_sir_user[0]),
    .sir_signal (part_sir_signal[0]),
    .sir_interf (part_sir_interf[0]),
    .tfs_valid  (part_tfs_valid[0]),
    .tfs_user   (part_tfs_user[0]),
    .tfs_index  (part_tfs_index[0]),
    .tfs_data   (part_tfs_data[0]),
    .tfs_drop   (part_tfs_drop[0]),
    .rel_valid  (part_rel_valid[0]),
    .rel_user   (part_rel_user[0]),
    .cfg_req    (part_cfg_req[0]),
    .cfg_write  (part_cfg_write[0]),
    .cfg_addr   (part_cfg_addr[0]),
    .cfg_wdata  (part_cfg_wdata[0]),
    .cfg_ack    (part_cfg_ack[0]),
    .cfg_rdata  (part_cfg_rdata[0]),
    .cfg_err    (part_cfg_err[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[PART_CHAINS-1:0]),
    .scan_out   (part_scan_out[0])
  );

  rake_part u_part1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .samp_valid (part_samp_valid[1]),
    .samp_frame (part_samp_frame[1]),
    .samp_data  (part_samp_data[1]),
    .sym_valid  (part_sym_valid[1]),
    .sym_ready  (part_sym_ready[1]),
    .sym_data   (part_sym_data[1]),
    .sym_last   (part_sym_last[1]),
    .sym_user   (part_sym_user[1]),
    .sir_valid  (part_sir_valid[1]),
    .sir_user   (part_sir_user[1]),
    .sir_signal (part_sir_signal[1]),
    .sir_interf (part_sir_interf[1]),
    .tfs_valid  (part_tfs_valid[1]),
    .tfs_user   (part_tfs_user[1]),
    .tfs_index  (part_tfs_index[1]),
    .tfs_data   (part_tfs_data[1]),
    .tfs_drop   (part_tfs_drop[1]),
    .rel_valid  (part_rel_valid[1]),
    .rel_user   (part_rel_user[1]),
    .cfg_req    (part_cfg_req[1]),
    .cfg_write  (part_cfg_write[1]),
    .cfg_addr   (part_cfg_addr[1]),
    .cfg_wdata  (part_cfg_wdata[1]),
    .cfg_ack    (part_cfg_ack[1]),
    .cfg_rdata  (part_cfg_rdata[1]),
    .cfg_err    (part_cfg_err[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[0]),
    .scan_out   (part_scan_out[1])
  );

  rake_part u_part2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .samp_valid (part_samp_valid[2]),
    .samp_frame (part_samp_frame[2]),
    .samp_data  (part_samp_data[2]),
    .sym_valid  (part_sym_valid[2]),
    .sym_ready  (part_sym_ready[2]),
    .sym_data   (part_sym_data[2]),
    .sym_last   (part_sym_last[2]),
    .sym_user   (part_sym_user[2]),
    .sir_valid  (part_sir_valid[2]),
    .sir_user   (part_sir_user[2]),
    .sir_signal (part_sir_signal[2]),
    .sir_interf (part_sir_interf[2]),
    .tfs_valid  (part_tfs_valid[2]),
    .tfs_user   (part_tfs_user[2]),
    .tfs_index  (part_tfs_index[2]),
    .tfs_data   (part_tfs_data[2]),
    .tfs_drop   (part_tfs_drop[2]),
    .rel_valid  (part_rel_valid[2]),
    .rel_user   (part_rel_user[2]),
    .cfg_req    (part_cfg_req[2]),
    .cfg_write  (part_cfg_write[2]),
    .cfg_addr   (part_cfg_addr[2]),
    .cfg_wdata  (part_cfg_wdata[2]),
    .cfg_ack    (part_cfg_ack[2]),
    .cfg_rdata  (part_cfg_rdata[2]),
    .cfg_err    (part_cfg_err[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[1]),
    .scan_out   (part_scan_out[2])
  );

  rake_part u_part3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .samp_valid (part_samp_valid[3]),
    .samp_frame (part_samp_frame[3]),
    .samp_data  (part_samp_data[3]),
    .sym_valid  (part_sym_valid[3]),
    .sym_ready  (part_sym_ready[3]),
    .sym_data   (part_sym_data[3]),
    .sym_last   (part_sym_last[3]),
    .sym_user   (part_sym_user[3]),
    .sir_valid  (part_sir_valid[3]),
    .sir_user   (part_sir_user[3]),
    .sir_signal (part_sir_signal[3]),
    .sir_interf (part_sir_interf[3]),
    .tfs_valid  (part_tfs_valid[3]),
    .tfs_user   (part_tfs_user[3]),
    .tfs_index  (part_tfs_index[3]),
    .tfs_data   (part_tfs_data[3]),
    .tfs_drop   (part_tfs_drop[3]),
    .rel_valid  (part_rel_valid[3]),
    .rel_user   (part_rel_user[3]),
    .cfg_req    (part_cfg_req[3]),
    .cfg_write  (part_cfg_write[3]),
    .cfg_addr   (part_cfg_addr[3]),
    .cfg_wdata  (part_cfg_wdata[3]),
    .cfg_ack    (part_cfg_ack[3]),
    .cfg_rdata  (part_cfg_rdata[3]),
    .cfg_err    (part_cfg_err[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (part_scan_out[2]),
    .scan_out   (part_scan_out[3])
  );

  // SCAN
  // Chains 4 and 5 hold the top's own flops once the flow has stitched them.
  assign scan_out = {2'b00, part_scan_out[3]};

endmodule
