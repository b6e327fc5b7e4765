// Rake partition: four users, their fingers, buffers and readout.
module rake_part
  import rake_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // SAMPLE BROADCAST
  input  logic                  samp_valid,
  input  logic                  samp_frame,
  input  logic [31:0]           samp_data,

  // SOFT SYMBOLS
  output logic                  sym_valid,
  input  logic                  sym_ready,
  output logic [29:0]           sym_data,
  output logic                  sym_last,
  output logic [1:0]            sym_user,

  // SIR STATISTICS
  output logic                  sir_valid,
  output logic [1:0]            sir_user,
  output logic [SIR_W-1:0]      sir_signal,
  output logic [SIR_W-1:0]      sir_interf,

  // TFCI SOFT VALUES
  output logic                  tfs_valid,
  output logic [1:0]            tfs_user,
  output logic [4:0]            tfs_index,
  output logic [SOFT_W-1:0]     tfs_data,
  output logic                  tfs_drop,

  // FRAME RELEASE
  input  logic                  rel_valid,
  input  logic [1:0]            rel_user,

  // REGISTER BUS
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [6:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_err,

  // SCAN
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // RESET
  logic core_rst_n;

  rake_part_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n)
  );

  // INPUT REGISTERS
  logic        samp_valid_q;
  logic        samp_frame_q;
  logic [31:0] samp_data_q;
  logic        rel_valid_q;
  logic [1:0]  rel_user_q;
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [6:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      samp_valid_q <= 1'b0;
      samp_frame_q <= 1'b0;
      rel_valid_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      samp_valid_q <= samp_valid;
      samp_frame_q <= samp_frame;
      rel_valid_q <= rel_valid;
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    samp_data_q <= samp_data;
    rel_user_q <= rel_user;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // REGISTERS
  logic                                   cfg_ack_d;
  logic [31:0]                            cfg_rdata_d;
  logic                                   cfg_err_d;
  logic [USERS_PER_PART-1:0]              user_enable;
  logic [USERS_PER_PART-1:0][4:0]         data_shift;
  logic [USERS_PER_PART-1:0][4:0]         tfci_shift;
  logic [USERS_PER_PART-1:0][15:0]        user_offset;
  logic [USERS_PER_PART-1:0][23:0]        user_code;
  logic [FINGERS-1:0]                     finger_enable;
  logic [FINGERS-1:0][1:0]                finger_user;
  logic [FINGERS-1:0][8:0]                finger_delay;
  logic [SLOTS_PER_FRAME-1:0][5:0]        pilot;
  logic [USERS_PER_PART-1:0]              user_active;
  logic [USERS_PER_PART-1:0]              overrun_set;
  logic [FINGERS-1:0]                     finger_active;
  logic [FINGERS-1:0][1:0]                finger_act_user;
  logic [FINGERS-1:0][8:0]                finger_act_delay;
  logic [FINGERS-1:0]                     finger_est_valid;

  rake_part_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req              (cfg_req_q),
    .write            (cfg_write_q),
    .addr             (cfg_addr_q),
    .wdata            (cfg_wdata_q),
    .ack              (cfg_ack_d),
    .rdata            (cfg_rdata_d),
    .err              (cfg_err_d),
    .user_enable      (user_enable),
    .data_shift       (data_shift),
    .tfci_shift       (tfci_shift),
    .user_offset      (user_offset),
    .user_code        (user_code),
    .finger_enable    (finger_enable),
    .finger_user      (finger_user),
    .finger_delay     (finger_delay),
    .pilot            (pilot),
    .user_active      (user_active),
    .overrun_set      (overrun_set),
    .finger_active    (finger_active),
    .finger_act_user  (finger_act_user),
    .finger_act_delay (finger_act_delay),
    .finger_est_valid (finger_est_valid)
  );

  // SIGNAL PROCESSING
  logic              soft_valid;
  logic [1:0]        soft_user;
  logic [SOFT_W-1:0] soft_data;
  logic              soft_first;
  logic              dsp_sir_valid;
  logic [1:0]        dsp_sir_user;
  logic [SIR_W-1:0]  dsp_sir_signal;
  logic [SIR_W-1:0]  dsp_sir_interf;
  logic              dsp_tfs_valid;
  logic [1:0]        dsp_tfs_user;
  logic [4:0]        dsp_tfs_index;
  logic [SOFT_W-1:0] dsp_tfs_data;

  rake_part_dsp u_dsp (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .samp_valid       (samp_valid_q),
    .samp_frame       (samp_frame_q),
    .samp_data        (samp_data_q),
    .user_enable      (user_enable),
    .data_shift       (data_shift),
    .tfci_shift       (tfci_shift),
    .user_offset      (user_offset),
    .user_code        (user_code),
    .finger_enable    (finger_enable),
    .finger_user      (finger_user),
    .finger_delay     (finger_delay),
    .pilot            (pilot),
    .user_active      (user_active),
    .finger_active    (finger_active),
    .finger_act_user  (finger_act_user),
    .finger_act_delay (finger_act_delay),
    .finger_est_valid (finger_est_valid),
    .soft_valid       (soft_valid),
    .soft_user        (soft_user),
    .soft_data        (soft_data),
    .soft_first       (soft_first),
    .sir_valid        (dsp_sir_valid),
    .sir_user         (dsp_sir_user),
    .sir_signal       (dsp_sir_signal),
    .sir_interf       (dsp_sir_interf),
    .tfs_valid        (dsp_tfs_valid),
    .tfs_user         (dsp_tfs_user),
    .tfs_index        (dsp_tfs_index),
    .tfs_data         (dsp_tfs_data)
  );

  // SYMBOL WRITER
  logic [USERS_PER_PART-1:0]              write_en;
  logic [9:0]                             write_addr;
  logic [63:0]                            write_data;
  logic                                   free_valid;
  logic [1:0]                             free_user;
  logic [3:0]                             free_region;
  logic [USERS_PER_PART-1:0]              frame_ready;
  logic [USERS_PER_PART-1:0][3:0]         frame_region;
  logic [USERS_PER_PART-1:0]              frame_take;
  logic [USERS_PER_PART-1:0]              frame_writing;

  rake_sym_writer u_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .soft_valid    (soft_valid),
    .soft_user     (soft_user),
    .soft_data     (soft_data),
    .soft_first    (soft_first),
    .tfs_valid     (dsp_tfs_valid),
    .tfs_user      (dsp_tfs_user),
    .tfs_index     (dsp_tfs_index),
    .rel_valid     (rel_valid_q),
    .rel_user      (rel_user_q),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .free_valid    (free_valid),
    .free_user     (free_user),
    .free_region   (free_region),
    .frame_ready   (frame_ready),
    .frame_region  (frame_region),
    .frame_take    (frame_take),
    .frame_writing (frame_writing),
    .overrun_set   (overrun_set)
  );

  // SYMBOL BUFFERS
  logic [USERS_PER_PART-1:0]              read_en;
  logic [9:0]                             read_addr;
  logic                                   capture_clk;
  logic [USERS_PER_PART-1:0][63:0]        read_data;

  for (genvar u = 0; u < USERS_PER_PART; u++) begin : g_buffer
    rake_sym_buffer u_buffer (
      .clk         (clk),
      .capture_clk (capture_clk),
      .write_en    (write_en[u]),
      .write_addr  (write_addr),
      .write_data  (write_data),
      .read_en     (read_en[u]),
      .read_addr   (read_addr),
      .read_data   (read_data[u])
    );
  end

  // READOUT
  // The readout's sym_ outputs are the port registers
  rake_readout u_readout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .frame_ready  (frame_ready),
    .frame_region (frame_region),
    .frame_take   (frame_take),
    .write_en     (write_en),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .capture_clk  (capture_clk),
    .read_data    (read_data),
    .free_valid   (free_valid),
    .free_user    (free_user),
    .free_region  (free_region),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (sym_data),
    .sym_last     (sym_last),
    .sym_user     (sym_user)
  );

  // OUTPUT PORT REGISTERS
  logic port_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sir_valid <= 1'b0;
      tfs_valid <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      cfg_err <= 1'b0;
    end else begin
      sir_valid <= dsp_sir_valid;
      tfs_valid <= dsp_tfs_valid;
      cfg_ack <= cfg_ack_d;
      cfg_rdata <= cfg_rdata_d;
      cfg_err <= cfg_err_d;
    end
  end

  rake_clock_gate u_port_gate (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .en      (dsp_sir_valid | dsp_tfs_valid),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sir_user <= '0;
      sir_signal <= '0;
      sir_interf <= '0;
    end else if (dsp_sir_valid) begin
      sir_user <= dsp_sir_user;
      sir_signal <= dsp_sir_signal;
      sir_interf <= dsp_sir_interf;
    end
  end

  // An idle writer has dropped or refused the frame, so the top must not announce it
  always_ff @(posedge port_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tfs_user <= '0;
      tfs_index <= '0;
      tfs_data <= '0;
      tfs_drop <= 1'b0;
    end else if (dsp_tfs_valid) begin
      tfs_user <= dsp_tfs_user;
      tfs_index <= dsp_tfs_index;
      tfs_data <= dsp_tfs_data;
      tfs_drop <= ~frame_writing[dsp_tfs_user];
    end
  end

  // SCAN
  // The chains are stitched after placement, scan_in stays open until then
  assign scan_out = '0;

endmodule
