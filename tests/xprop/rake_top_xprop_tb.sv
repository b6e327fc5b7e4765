// Four-state check that the top's control outputs are known once both resets have been applied.
`timescale 1ns/1ps

module rake_top_xprop_tb;
  import rake_pkg::*;

  localparam real CLK_HALF = 5.008;
  localparam real PCLK_HALF = 10.0;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int APB_RESET_CYCLES = 10;
  localparam int SAMPLE_GAP = 13;

  int cycles = 8000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  bit   checking = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // INPUTS
  logic                  samp_valid = 1'b0;
  logic [31:0]           samp_data = '0;
  logic                  sym_tready = 1'b1;
  logic [11:0]           paddr = '0;
  logic                  psel = 1'b0;
  logic                  penable = 1'b0;
  logic                  pwrite = 1'b0;
  logic [31:0]           pwdata = '0;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;

  // OUTPUTS
  logic                  sym_tvalid;
  logic [31:0]           sym_tdata;
  logic                  sym_tlast;
  logic [3:0]            sym_tid;
  logic                  tpc_valid;
  logic [3:0]            tpc_user;
  logic                  tpc_bit;
  logic                  tfci_valid;
  logic [3:0]            tfci_user;
  logic [9:0]            tfci_data;
  logic [31:0]           prdata;
  logic                  pready;
  logic                  pslverr;
  logic [TOP_CHAINS-1:0] scan_out;

  rake_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .samp_valid (samp_valid),
    .samp_data  (samp_data),
    .sym_tvalid (sym_tvalid),
    .sym_tready (sym_tready),
    .sym_tdata  (sym_tdata),
    .sym_tlast  (sym_tlast),
    .sym_tid    (sym_tid),
    .tpc_valid  (tpc_valid),
    .tpc_user   (tpc_user),
    .tpc_bit    (tpc_bit),
    .tfci_valid (tfci_valid),
    .tfci_user  (tfci_user),
    .tfci_data  (tfci_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // MONITORS
  // Outputs are sampled in the middle of each cycle of their own clock. scan_out is left out: in
  // functional use it shows the last flop of a chain, a data register without reset.
  typedef enum int {SYM_TVALID, TPC_VALID, TFCI_VALID, PREADY, PSLVERR, PRDATA, WATCHED} watch_t;
  string names [WATCHED] = '{"sym_tvalid", "tpc_valid", "tfci_valid", "pready", "pslverr", "prdata"};
  int    samples [WATCHED];
  int    unknown [WATCHED];
  real   first_ns [WATCHED];

  function automatic void note(watch_t which, bit bad);
    samples[which]++;
    if (bad) begin
      if (unknown[which] == 0)
        first_ns[which] = $realtime;
      unknown[which]++;
    end
  endfunction

  int tpc_words = 0;
  int tfci_words = 0;
  int beats = 0;

  always @(negedge clk) begin
    if (checking) begin
      tpc_words += (tpc_valid === 1'b1);
      tfci_words += (tfci_valid === 1'b1);
      beats += (sym_tvalid === 1'b1);
      note(SYM_TVALID, $isunknown(sym_tvalid));
      note(TPC_VALID, $isunknown(tpc_valid));
      note(TFCI_VALID, $isunknown(tfci_valid));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      note(PREADY, $isunknown(pready));
      note(PSLVERR, $isunknown(pslverr));
      if (pready === 1'b1)
        note(PRDATA, $isunknown(prdata));
    end
  end

  // SAMPLES
  logic [31:0] lfsr = 32'h1234_5678;
  int          gap = 0;

  always @(posedge clk) begin
    samp_valid <= 1'b0;
    if (checking) begin
      gap <= gap + 1;
      if (gap == SAMPLE_GAP - 1) begin
        gap <= 0;
        lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        samp_valid <= 1'b1;
        samp_data <= lfsr;
      end
    end
  end

  // APB
  task automatic apb(input bit write, input bit [11:0] addr, input bit [31:0] data);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= write ? data : '0;
    @(posedge pclk);
    penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #1 presetn = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    checking = 1'b1;

    // Register traffic during the check: top registers, a broadcast user and finger set-up, partition reads
    fork
      begin
        apb(1'b1, 12'h004, 32'hA5A5_5A5A);
        apb(1'b0, 12'h000, 32'h0);
        apb(1'b0, 12'h004, 32'h0);
        apb(1'b1, 12'h040, 32'h0000_0180);
        apb(1'b1, 12'h200, 32'h0000_0301);
        apb(1'b1, 12'h280, 32'h0000_0201);
        apb(1'b0, 12'h800, 32'h0);
        apb(1'b0, 12'hC80, 32'h0);
        apb(1'b0, 12'hDFC, 32'h0);
        apb(1'b0, 12'h080, 32'h0);
        apb(1'b0, 12'h400, 32'h0);
        apb(1'b1, 12'h80C, 32'h0000_0001);
      end
    join_none

    repeat (cycles) @(posedge clk);
    checking = 1'b0;

    // RESULTS
    for (int which = 0; which < WATCHED; which++) begin
      if (samples[which] == 0)
        $display("FAIL %s: never sampled", names[which]);
      else if (unknown[which] != 0)
        $display("FAIL %s: X or Z in %0d of %0d samples after reset, first at %0.3f ns", names[which], unknown[which], samples[which], first_ns[which]);
      else
        $display("PASS %s: known in all %0d samples after reset", names[which], samples[which]);
    end
    $display("NOTE activity: %0d TPC words, %0d TFCI words, %0d cycles with sym_tvalid", tpc_words, tfci_words, beats);
    $display("xprop: %0d clk cycles after reset", cycles);
    $finish;
  end

endmodule
