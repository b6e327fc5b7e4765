`timescale 1ps / 1ps

module tb_reset_cross;
  import rake_pkg::*;

  localparam int CLK_HALF = 5008;
  localparam int PCLK_HALF = 10000;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int PCLK_PERIOD = 2 * PCLK_HALF;
  localparam int EARLY = 50;          // copy A's reset ahead of the edge
  localparam int LATE = 50;           // copy B's reset after the edge
  localparam int SETTLE = 50;
  localparam int LIMIT = 200;         // pclk cycles to pready
  localparam int EXHAUSTIVE = 6;      // items up to which every mask is run
  localparam int SAMPLED = 48;
  localparam int REGISTERS = 256;
  localparam int ITEMS = 2 * REGISTERS;

  localparam logic [31:0] ID_VALUE = 32'h5241_4B45;
  localparam logic [31:0] SCRATCH_OLD = 32'h0BAD_F00D;
  localparam logic [31:0] SCRATCH_NEW = 32'hF00D_0BAD;
  localparam logic [31:0] PART_OLD = 32'h5555_0005;
  localparam logic [31:0] PART_NEW = 32'hAAAA_000A;
  localparam int          PART_WORD = 5;
  localparam int          TARGET_USER = 6;
  localparam int          STAGED_USER = 9;
  localparam logic [15:0] TARGET_NEW = 16'hA5C3;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic run_b = 1'b1;
  logic clk_b;
  logic pclk_b;
  int   phase;
  time  clk_rise = 0;
  time  pclk_rise = 0;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    #(phase);
    forever #(CLK_HALF) clk = !clk;
  end

  always #(PCLK_HALF) pclk = !pclk;

  // Copy B stops once its registers have been read.
  assign clk_b = clk && run_b;
  assign pclk_b = pclk && run_b;

  always @(posedge clk) clk_rise = $time;
  always @(posedge pclk) pclk_rise = $time;

  // STIMULUS
  logic        rst_n_a = 1'b0;
  logic        rst_n_b = 1'b0;
  logic        presetn_a = 1'b0;
  logic        presetn_b = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;

  logic [31:0] prdata_a;
  logic        pready_a;
  logic        pslverr_a;
  logic [31:0] prdata_b;
  logic        pready_b;
  logic        pslverr_b;

  logic        sym_tvalid_a, sym_tlast_a, tpc_valid_a, tpc_bit_a, tfci_valid_a;
  logic [31:0] sym_tdata_a;
  logic [3:0]  sym_tid_a, tpc_user_a, tfci_user_a;
  logic [9:0]  tfci_data_a;
  logic [5:0]  scan_out_a;
  logic        sym_tvalid_b, sym_tlast_b, tpc_valid_b, tpc_bit_b, tfci_valid_b;
  logic [31:0] sym_tdata_b;
  logic [3:0]  sym_tid_b, tpc_user_b, tfci_user_b;
  logic [9:0]  tfci_data_b;
  logic [5:0]  scan_out_b;

  // COPIES
  rake_top dut_a (
    .clk        (clk),
    .rst_n      (rst_n_a),
    .samp_valid (1'b0),
    .samp_data  (32'd0),
    .sym_tvalid (sym_tvalid_a),
    .sym_tready (1'b1),
    .sym_tdata  (sym_tdata_a),
    .sym_tlast  (sym_tlast_a),
    .sym_tid    (sym_tid_a),
    .tpc_valid  (tpc_valid_a),
    .tpc_user   (tpc_user_a),
    .tpc_bit    (tpc_bit_a),
    .tfci_valid (tfci_valid_a),
    .tfci_user  (tfci_user_a),
    .tfci_data  (tfci_data_a),
    .pclk       (pclk),
    .presetn    (presetn_a),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata_a),
    .pready     (pready_a),
    .pslverr    (pslverr_a),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out_a)
  );

  rake_top dut_b (
    .clk        (clk_b),
    .rst_n      (rst_n_b),
    .samp_valid (1'b0),
    .samp_data  (32'd0),
    .sym_tvalid (sym_tvalid_b),
    .sym_tready (1'b1),
    .sym_tdata  (sym_tdata_b),
    .sym_tlast  (sym_tlast_b),
    .sym_tid    (sym_tid_b),
    .tpc_valid  (tpc_valid_b),
    .tpc_user   (tpc_user_b),
    .tpc_bit    (tpc_bit_b),
    .tfci_valid (tfci_valid_b),
    .tfci_user  (tfci_user_b),
    .tfci_data  (tfci_data_b),
    .pclk       (pclk_b),
    .presetn    (presetn_b),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata_b),
    .pready     (pready_b),
    .pslverr    (pslverr_b),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out_b)
  );

  // FAILURES
  string failures [$];
  logic  checking = 1'b0;

  function automatic void fail(input string text);
    foreach (failures[index]) begin
      if (failures[index] == text) begin
        return;
      end
    end
    failures.push_back(text);
  endfunction

  // REGISTER PROBES
  typedef enum {SAMPLE, DEPOSIT_LATCHES, DEPOSIT_REGISTERS} probe_t;

  string       register_name [REGISTERS];
  logic [63:0] value_a [REGISTERS];
  logic [63:0] value_b [REGISTERS];
  logic [63:0] value_chosen [REGISTERS];
  int          register_count;

  // Registers are forced and released at once, so each keeps the deposited value until its next
  // assignment. Latches go first: a latch opened in the high phase pulses its gated clock, and
  // the register pass that follows undoes whatever that late pulse loaded.
  `define PROBE(path, latch) \
    if (operation == SAMPLE) begin \
      register_name[index] = `"path`"; \
      value_a[index] = 64'(dut_a.path); \
      value_b[index] = 64'(dut_b.path); \
    end else if ((operation == DEPOSIT_LATCHES) == (latch)) begin \
      force dut_a.path = type(dut_a.path)'(value_chosen[index]); \
      release dut_a.path; \
    end \
    index++;

  `define USER_PROBES(user) \
    `PROBE(u_apb_core.tfci_last_data[user], 1'b0) \
    `PROBE(u_apb_core.tfci_last_valid[user], 1'b0) \
    `PROBE(u_tpc.sir_target[user], 1'b0)

  `define PORT_PROBES(port) \
    `PROBE(port.part_cfg_req, 1'b0) \
    `PROBE(port.part_cfg_write, 1'b0) \
    `PROBE(port.part_cfg_addr, 1'b0) \
    `PROBE(port.part_cfg_wdata, 1'b0) \
    `PROBE(port.u_gate.u_gate.enable, 1'b1)

  task automatic probe(input probe_t operation);
    int index;
    index = 0;

    // RESET SYNCHRONISERS
    `PROBE(u_reset.u_core_sync.stage, 1'b0)
    `PROBE(u_reset.u_apb_sync.stage, 1'b0)
    `PROBE(u_reset.u_apb_core_sync.stage, 1'b0)
`ifdef LINK_SYNC
    `PROBE(u_reset.u_link_sync.stage, 1'b0)
`endif
`ifdef CORE_STATE_SYNC
    `PROBE(u_reset.u_core_state_sync.stage, 1'b0)
`endif
`ifdef CORE_READY_SYNC
    `PROBE(u_reset.u_core_ready_sync.stage, 1'b0)
`endif

    // APB SIDE
    `PROBE(u_apb_slave.state, 1'b0)
    `PROBE(u_apb_slave.link_req, 1'b0)
    `PROBE(u_apb_slave.pready, 1'b0)
    `PROBE(u_apb_slave.pslverr, 1'b0)
    `PROBE(u_apb_slave.prdata, 1'b0)
    `PROBE(u_apb_slave.link_write, 1'b0)
    `PROBE(u_apb_slave.link_addr, 1'b0)
    `PROBE(u_apb_slave.link_wdata, 1'b0)
    `PROBE(u_apb_slave.u_ack_sync.stage, 1'b0)
`ifdef LINK_IDLE
    `PROBE(u_apb_slave.link_idle, 1'b0)
`endif
    `PROBE(u_apb_slave.u_gate_request.u_gate.enable, 1'b1)

    // CORE SIDE
    `PROBE(u_apb_core.state, 1'b0)
    `PROBE(u_apb_core.link_ack, 1'b0)
    `PROBE(u_apb_core.cfg_issue, 1'b0)
    `PROBE(u_apb_core.pending, 1'b0)
    `PROBE(u_apb_core.u_req_sync.stage, 1'b0)
`ifdef IDLE_SYNC
    `PROBE(u_apb_core.u_idle_sync.stage, 1'b0)
`endif
`ifdef LINK_UP
    `PROBE(u_apb_core.link_up, 1'b0)
    `PROBE(u_apb_core.arm_count, 1'b0)
`endif
    `PROBE(u_apb_core.request_write, 1'b0)
    `PROBE(u_apb_core.request_addr, 1'b0)
    `PROBE(u_apb_core.request_wdata, 1'b0)
    `PROBE(u_apb_core.response_rdata, 1'b0)
    `PROBE(u_apb_core.response_err, 1'b0)
    `PROBE(u_apb_core.scratch, 1'b0)
    `PROBE(u_apb_core.tfci_done_q, 1'b0)
    `PROBE(u_apb_core.tfci_done_user_q, 1'b0)
    `PROBE(u_apb_core.tfci_done_data_q, 1'b0)
    `PROBE(u_apb_core.u_gate_transfer.u_gate.enable, 1'b1)
    `PROBE(u_apb_core.u_gate_global.u_gate.enable, 1'b1)
    `PROBE(u_apb_core.u_gate_last.u_gate.enable, 1'b1)

    // TPC TARGETS
    `PROBE(u_tpc.target_write_q, 1'b0)
    `PROBE(u_tpc.target_user_q, 1'b0)
    `PROBE(u_tpc.target_wdata_q, 1'b0)
    `PROBE(u_tpc.u_gate_target.u_gate.enable, 1'b1)

    // PER USER
    `USER_PROBES(0)
    `USER_PROBES(1)
    `USER_PROBES(2)
    `USER_PROBES(3)
    `USER_PROBES(4)
    `USER_PROBES(5)
    `USER_PROBES(6)
    `USER_PROBES(7)
    `USER_PROBES(8)
    `USER_PROBES(9)
    `USER_PROBES(10)
    `USER_PROBES(11)
    `USER_PROBES(12)
    `USER_PROBES(13)
    `USER_PROBES(14)
    `USER_PROBES(15)

    // PARTITION PORTS
    `PORT_PROBES(u_port0)
    `PORT_PROBES(u_port1)
    `PORT_PROBES(u_port2)
    `PORT_PROBES(u_port3)

    register_count = index;
    if (register_count > REGISTERS) begin
      $fatal(1, "%0d registers probed, room for %0d", register_count, REGISTERS);
    end
  endtask

  // CAPTURE ITEMS
  // A register that differs in two or more bits gives two items, the even and the odd ones
  // of its differing bits, so that a word can be taken in part.
  int          item_register [$];
  logic [63:0] item_bits [$];
  string       item_name [$];

  task automatic find_items();
    logic [63:0] differ;
    logic [63:0] even;
    logic [63:0] odd;
    int          count;
    item_register.delete();
    item_bits.delete();
    item_name.delete();
    for (int index = 0; index < register_count; index++) begin
      differ = value_a[index] ^ value_b[index];
      if (differ != '0) begin
        even = '0;
        odd = '0;
        count = 0;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (differ[bit_index]) begin
            if (count % 2 == 0) begin
              even[bit_index] = 1'b1;
            end else begin
              odd[bit_index] = 1'b1;
            end
            count++;
          end
        end
        if (count == 1) begin
          item_register.push_back(index);
          item_bits.push_back(differ);
          item_name.push_back(register_name[index]);
        end else begin
          item_register.push_back(index);
          item_bits.push_back(even);
          item_name.push_back({register_name[index], " even"});
          item_register.push_back(index);
          item_bits.push_back(odd);
          item_name.push_back({register_name[index], " odd"});
        end
      end
    end
  endtask

  function automatic logic captured(input string name, input logic [63:0] bits);
    for (int index = 0; index < register_count; index++) begin
      if (register_name[index] == name && ((value_a[index] ^ value_b[index]) & bits) != '0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // MASK LIST
  logic [31:0] seed = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic string mask_text(input logic [ITEMS-1:0] mask, input int count);
    string text;
    text = "";
    for (int index = 0; index < count; index++) begin
      text = {text, mask[index] ? "1" : "0"};
    end
    return text;
  endfunction

  task automatic list_masks();
    int               count;
    logic [ITEMS-1:0] mask;
    logic [ITEMS-1:0] full;
    string            masks [$];
    bit               listed [string];
    count = item_register.size();
    full = '0;
    for (int index = 0; index < count; index++) begin
      full[index] = 1'b1;
    end
    if (count <= EXHAUSTIVE) begin
      $display("MASKS %0d exhaustive", 1 << count);
      for (int value = 0; value < (1 << count); value++) begin
        $display("MASK %s", mask_text(ITEMS'(value), count));
      end
      return;
    end

    // Fixed sample: both copies whole, each item alone and left out, each register alone and
    // left out, then pseudo-random masks from a fixed seed.
    masks.push_back(mask_text('0, count));
    masks.push_back(mask_text(full, count));
    for (int index = 0; index < count; index++) begin
      mask = '0;
      mask[index] = 1'b1;
      masks.push_back(mask_text(mask, count));
      masks.push_back(mask_text(full & ~mask, count));
    end
    for (int index = 0; index + 1 < count; index++) begin
      if (item_register[index] == item_register[index + 1]) begin
        mask = '0;
        mask[index] = 1'b1;
        mask[index + 1] = 1'b1;
        masks.push_back(mask_text(mask, count));
        masks.push_back(mask_text(full & ~mask, count));
      end
    end
    for (int draw = 0; draw < SAMPLED; draw++) begin
      mask = '0;
      for (int index = 0; index < count; index++) begin
        mask[index] = next_random() % 2 == 1;
      end
      masks.push_back(mask_text(mask, count));
    end
    foreach (masks[index]) begin
      listed[masks[index]] = 1'b1;
    end
    $display("MASKS %0d sampled", listed.num());
    foreach (masks[index]) begin
      if (listed[masks[index]]) begin
        $display("MASK %s", masks[index]);
        listed[masks[index]] = 1'b0;
      end
    end
  endtask

  task automatic apply_mask(input string mask);
    logic [63:0] take [REGISTERS];
    if (mask.len() != item_register.size()) begin
      $fatal(1, "mask %s has %0d items, the capture has %0d", mask, mask.len(), item_register.size());
    end
    for (int index = 0; index < register_count; index++) begin
      take[index] = '0;
    end
    for (int index = 0; index < mask.len(); index++) begin
      if (mask[index] == "1") begin
        take[item_register[index]] |= item_bits[index];
      end else if (mask[index] != "0") begin
        $fatal(1, "mask %s is not a string of 0 and 1", mask);
      end
    end
    for (int index = 0; index < register_count; index++) begin
      value_chosen[index] = value_a[index] ^ ((value_a[index] ^ value_b[index]) & take[index]);
    end
    probe(DEPOSIT_LATCHES);
    #1;
    probe(DEPOSIT_REGISTERS);
  endtask

  // APB MASTER
  logic abandon = 1'b0;

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err, output logic answered);
    int waited;
    answered = 1'b0;
    rdata = '0;
    err = 1'b0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    waited = 1;
    while (!pready_a && !abandon && waited < LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (pready_a && !abandon) begin
      answered = 1'b1;
      rdata = prdata_a;
      err = pslverr_a;
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_word(input string name, input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    logic        answered;
    apb(1'b1, addr, data, rdata, err, answered);
    if (!answered) begin
      fail($sformatf("write of %s: no pready within %0d pclk cycles", name, LIMIT));
    end else if (err) begin
      fail($sformatf("write of %s: pslverr", name));
    end
  endtask

  task automatic read_word(input string name, input logic [11:0] addr, output logic [31:0] data);
    logic err;
    logic answered;
    apb(1'b0, addr, '0, data, err, answered);
    if (!answered) begin
      fail($sformatf("read of %s: no pready within %0d pclk cycles", name, LIMIT));
      data = 'x;
    end else if (err) begin
      fail($sformatf("read of %s: pslverr", name));
      data = 'x;
    end
  endtask

  task automatic check_word(input string name, input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_word(name, addr, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  function automatic logic [11:0] target_addr(input int user);
    return 12'h040 + 12'(4 * user);
  endfunction

  function automatic logic [11:0] part_addr(input int part, input int word);
    return 12'h800 | 12'(part << 9) | 12'(word << 2);
  endfunction

  function automatic logic [11:0] bcast_addr(input int word);
    return 12'h200 | 12'(word << 2);
  endfunction

  function automatic logic [15:0] target_old(input int user);
    return 16'(16'h1111 * user) ^ 16'h0F0F;
  endfunction

  // PROTOCOL MONITOR ON COPY A
  always @(negedge pclk) begin
    if (checking) begin
      if (pslverr_a && !pready_a) begin
        fail("pslverr without pready");
      end
      if (pready_a && !(psel && penable)) begin
        fail("pready outside an access phase");
      end
      if (prdata_a != '0 && !(psel && penable && pready_a && !pwrite)) begin
        fail("prdata not zero outside a read's last cycle");
      end
    end
  end

  // CORE SIDE CLEAR
  logic apb_reset_fell = 1'b0;
  logic core_cleared = 1'b0;

  always @(negedge clk) begin
    if (apb_reset_fell && dut_a.u_apb_core.state.name() == "ARM" && !dut_a.link_ack
        && dut_a.u_apb_core.pending == '0 && dut_a.cfg_issue == '0) begin
      core_cleared = 1'b1;
    end
  end

  task automatic check_idle(input string when);
    if (dut_a.link_req) begin
      fail({"stray link_req ", when});
    end
    if (dut_a.link_ack) begin
      fail({"stray link_ack ", when});
    end
    if (dut_a.u_apb_slave.state.name() != "IDLE") begin
      fail($sformatf("APB side in %s %s", dut_a.u_apb_slave.state.name(), when));
    end
    if (dut_a.u_apb_core.state.name() != "IDLE") begin
      fail($sformatf("core side in %s %s", dut_a.u_apb_core.state.name(), when));
    end
    if (dut_a.cfg_issue != '0 || dut_a.u_apb_core.pending != '0 || dut_a.part_cfg_req != '0) begin
      fail({"register bus busy ", when});
    end
    if (!dut_a.core_ready) begin
      fail({"core_ready low ", when});
    end
`ifdef LINK_UP
    if (!dut_a.u_apb_core.link_up) begin
      fail({"link_up low ", when});
    end
`endif
`ifdef LINK_IDLE
    if (dut_a.u_apb_slave.link_idle) begin
      fail({"link_idle high ", when});
    end
`endif
  endtask

  // SCENARIO
  string       scenario;
  int          edge_index;
  int          pulse;
  string       mask;
  logic        listing;
  logic        core_reset;
  logic        pclk_edge;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_answer;
  string       written = "";
  time         anchor;
  time         edge_time;
  logic        reset_risen = 1'b0;
  logic        cut_finished = 1'b0;
  logic        cut_answered;
  logic        cut_err;
  logic [31:0] cut_rdata;
  string       slave_state;
  string       core_state;
  string       outcome = "none";

  task automatic read_arguments();
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $fatal(1, "no +scenario");
    end
    if (!$value$plusargs("edge=%d", edge_index) || edge_index < 1) begin
      $fatal(1, "+edge must be 1 or more");
    end
    if (!$value$plusargs("pulse=%d", pulse) || pulse < 1000) begin
      $fatal(1, "+pulse must be 1000 ps or more");
    end
    listing = $test$plusargs("list");
    if (!listing && !$value$plusargs("mask=%s", mask)) begin
      $fatal(1, "need +list or +mask");
    end
    // An empty capture is passed as a single dash.
    if (listing || mask == "-") begin
      mask = "";
    end

    access_write = 1'b1;
    access_wdata = '0;
    access_answer = '0;
    case (scenario)
      "core_reset_setup": begin
        core_reset = 1'b1;
        pclk_edge = 1'b1;
        access_write = 1'b0;
        access_addr = 12'h000;
        access_answer = ID_VALUE;
      end
      "core_reset_wait": begin
        core_reset = 1'b1;
        pclk_edge = 1'b1;
        access_write = 1'b0;
        access_addr = part_addr(2, PART_WORD);
        access_answer = PART_OLD;
      end
      "core_reset_response": begin
        core_reset = 1'b1;
        pclk_edge = 1'b0;
        access_write = 1'b0;
        access_addr = part_addr(2, PART_WORD);
        access_answer = PART_OLD;
      end
      "apb_reset_setup": begin
        core_reset = 1'b0;
        pclk_edge = 1'b1;
        access_addr = target_addr(TARGET_USER);
        access_wdata = 32'(TARGET_NEW);
        written = "target";
      end
      "apb_reset_target": begin
        core_reset = 1'b0;
        pclk_edge = 1'b0;
        access_addr = target_addr(TARGET_USER);
        access_wdata = 32'(TARGET_NEW);
        written = "target";
      end
      "apb_reset_scratch": begin
        core_reset = 1'b0;
        pclk_edge = 1'b0;
        access_addr = 12'h004;
        access_wdata = SCRATCH_NEW;
        written = "scratch";
      end
      "apb_reset_broadcast": begin
        core_reset = 1'b0;
        pclk_edge = 1'b0;
        access_addr = bcast_addr(PART_WORD);
        access_wdata = PART_NEW;
        written = "broadcast";
      end
      default: begin
        $fatal(1, "unknown scenario %s", scenario);
      end
    endcase
  endtask

  task automatic power_up();
    repeat (3) @(negedge pclk);
    presetn_a = 1'b1;
    presetn_b = 1'b1;
    repeat (2) @(negedge pclk);
    @(negedge clk);
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    repeat (10) @(negedge pclk);
    checking = 1'b1;
  endtask

  // The target staging registers end up holding STAGED_USER and its value, which differs from
  // TARGET_USER in all four user bits.
  task automatic preset();
    for (int user = 0; user < USERS; user++) begin
      if (user != STAGED_USER) begin
        write_word($sformatf("SIR_TARGET[%0d]", user), target_addr(user), 32'(target_old(user)));
      end
    end
    write_word($sformatf("SIR_TARGET[%0d]", STAGED_USER), target_addr(STAGED_USER), 32'(target_old(STAGED_USER)));
    write_word("SCRATCH", 12'h004, SCRATCH_OLD);
    write_word("the broadcast word", bcast_addr(PART_WORD), PART_OLD);
    repeat (4) @(negedge pclk);
  endtask

  task automatic drive_reset(input logic copy_b, input logic level);
    case ({core_reset, copy_b})
      2'b10: rst_n_a = level;
      2'b11: rst_n_b = level;
      2'b00: presetn_a = level;
      default: presetn_b = level;
    endcase
  endtask

  // Copy A's reset falls EARLY before the chosen edge and copy B's LATE after it. Registers
  // that then differ took a signal that the reset changed between edges.
  // A pclk edge is counted from the rising edge before the access starts, so that edge 2 ends
  // its setup cycle. A clk edge is counted from the last rising edge before link_req rises, so
  // that edge 1 is where u_req_sync first samples the request.
  task automatic cut();
    if (pclk_edge) begin
      @(posedge pclk);
      anchor = $time;
      fork
        begin
          @(negedge pclk);
          apb(access_write, access_addr, access_wdata, cut_rdata, cut_err, cut_answered);
          cut_finished = 1'b1;
        end
      join_none
      edge_time = anchor + edge_index * PCLK_PERIOD;
    end else begin
      fork
        begin
          apb(access_write, access_addr, access_wdata, cut_rdata, cut_err, cut_answered);
          cut_finished = 1'b1;
        end
      join_none
      wait (dut_a.link_req == 1'b1);
      anchor = clk_rise;
      edge_time = anchor + edge_index * CLK_PERIOD;
    end
    if (edge_time - EARLY - 1 <= $time) begin
      $fatal(1, "edge %0d is too close to the anchor", edge_index);
    end

    #(edge_time - EARLY - 1 - $time);
    slave_state = dut_a.u_apb_slave.state.name();
    core_state = dut_a.u_apb_core.state.name();
    #1;
    drive_reset(1'b0, 1'b0);
    if (!core_reset) begin
      apb_reset_fell = 1'b1;
      abandon = 1'b1;
    end
    fork
      begin
        #(pulse);
        drive_reset(1'b0, 1'b1);
        reset_risen = 1'b1;
      end
    join_none
    #(EARLY + LATE);
    drive_reset(1'b1, 1'b0);
    fork
      begin
        #(pulse);
        drive_reset(1'b1, 1'b1);
      end
    join_none
    #(SETTLE);
    probe(SAMPLE);
    find_items();
  endtask

  task automatic check_first_stage();
`ifdef CORE_READY_SYNC
    if (core_reset && pclk_edge && !captured("u_reset.u_core_ready_sync.stage", 64'h1)) begin
      fail("no capture in the first stage of u_core_ready_sync");
    end
`endif
`ifdef LINK_SYNC
    if (!core_reset && !pclk_edge && !captured("u_reset.u_link_sync.stage", 64'h1)) begin
      fail("no capture in the first stage of u_link_sync");
    end
`endif
`ifdef IDLE_SYNC
    if (!core_reset && !pclk_edge && !captured("u_apb_core.u_idle_sync.stage", 64'h1)) begin
      fail("no capture in the first stage of u_idle_sync");
    end
`endif
  endtask

  // CHECKS AFTER A CORE RESET
  task automatic after_core_reset();
    wait (cut_finished && reset_risen);
    abandon = 1'b0;
    if (!cut_answered) begin
      fail($sformatf("access cut by rst_n: no pready within %0d pclk cycles", LIMIT));
    end else if (!cut_err && cut_rdata !== access_answer) begin
      fail($sformatf("access cut by rst_n: OKAY with %08h, expected pslverr or %08h", cut_rdata, access_answer));
    end else begin
      outcome = cut_err ? "pslverr" : "answered";
    end
    repeat (10) @(negedge pclk);
    check_idle("after the core reset");
    check_word("ID, first access after the core reset", 12'h000, ID_VALUE);
    check_word("SCRATCH after the core reset", 12'h004, 32'h0);
    check_word($sformatf("SIR_TARGET[%0d] after the core reset", TARGET_USER), target_addr(TARGET_USER), 32'h0);
    check_word("partition 2 word after the core reset", part_addr(2, PART_WORD), 32'h0);
    write_word("SCRATCH", 12'h004, 32'h1234_5678);
    check_word("SCRATCH", 12'h004, 32'h1234_5678);
    write_word("the broadcast word", bcast_addr(PART_WORD), 32'h0F0F_0005);
    check_word("partition 3 word", part_addr(3, PART_WORD), 32'h0F0F_0005);
    repeat (10) @(negedge pclk);
    check_idle("at the end");
  endtask

  // CHECKS AFTER AN APB RESET
  task automatic after_apb_reset();
    logic [31:0] data;
    logic [31:0] part_data [PARTS];
    logic [31:0] expected;
    wait (cut_finished && reset_risen);
    abandon = 1'b0;
    repeat (10) @(negedge pclk);
    if (!core_cleared) begin
      fail("presetn did not clear the core side of the handshake");
    end
    check_idle("after the APB reset");
    check_word("ID, first access after the APB reset", 12'h000, ID_VALUE);

    for (int user = 0; user < USERS; user++) begin
      read_word($sformatf("SIR_TARGET[%0d]", user), target_addr(user), data);
      if (data === 32'bx) begin
        continue;
      end
      if (written == "target" && user == TARGET_USER) begin
        outcome = data == 32'(TARGET_NEW) ? "applied" : "absent";
        if (data != 32'(target_old(user)) && data != 32'(TARGET_NEW)) begin
          fail($sformatf("SIR_TARGET[%0d] written in part: %04h, neither %04h nor %04h", user, data, target_old(user), TARGET_NEW));
        end
      end else if (data != 32'(target_old(user))) begin
        fail($sformatf("SIR_TARGET[%0d] touched: %04h, expected %04h", user, data, target_old(user)));
      end
    end

    read_word("SCRATCH", 12'h004, data);
    expected = written == "scratch" && data == SCRATCH_NEW ? SCRATCH_NEW : SCRATCH_OLD;
    if (written == "scratch") begin
      outcome = data == SCRATCH_NEW ? "applied" : "absent";
    end
    if (data !== 32'bx && data != expected) begin
      fail($sformatf("SCRATCH written in part: %08h", data));
    end

    for (int part = 0; part < PARTS; part++) begin
      read_word($sformatf("partition %0d word", part), part_addr(part, PART_WORD), part_data[part]);
    end
    expected = written == "broadcast" && part_data[0] == PART_NEW ? PART_NEW : PART_OLD;
    if (written == "broadcast") begin
      outcome = part_data[0] == PART_NEW ? "applied" : "absent";
    end
    for (int part = 0; part < PARTS; part++) begin
      if (part_data[part] !== 32'bx && part_data[part] != expected) begin
        fail($sformatf("broadcast word taken in part: partitions read %08h %08h %08h %08h",
                       part_data[0], part_data[1], part_data[2], part_data[3]));
      end
    end

    write_word("SCRATCH", 12'h004, 32'h1234_5678);
    check_word("SCRATCH", 12'h004, 32'h1234_5678);
    repeat (10) @(negedge pclk);
    check_idle("at the end");
  endtask

  function automatic string joined(input int limit);
    string text;
    text = "";
    foreach (failures[index]) begin
      if (index < limit) begin
        text = index == 0 ? failures[index] : {text, "; ", failures[index]};
      end
    end
    if (failures.size() > limit) begin
      text = {text, $sformatf("; %0d more", failures.size() - limit)};
    end
    return text;
  endfunction

  // RUN
  initial begin
    read_arguments();
    power_up();
    preset();
    if (failures.size() != 0) begin
      $fatal(1, "preset failed: %s", joined(3));
    end

    cut();
    check_first_stage();

    if (listing) begin
      $display("EDGE %0t slave %s core %s", edge_time, slave_state, core_state);
      for (int index = 0; index < register_count; index++) begin
        if (value_a[index] != value_b[index]) begin
          $display("CAPTURE %s %0h %0h", register_name[index], value_a[index], value_b[index]);
        end
      end
      foreach (item_name[index]) begin
        $display("ITEM %0d %s %0h", index, item_name[index], item_bits[index]);
      end
      if (failures.size() != 0) begin
        $display("ERROR %s", joined(3));
      end
      list_masks();
      $finish;
    end else begin
      apply_mask(mask);
      run_b = 1'b0;
      if (clk_rise > edge_time + LATE + SETTLE || pclk_rise > edge_time + LATE + SETTLE) begin
        fail("a clock edge fell between the comparison and the deposit");
      end

      if (core_reset) begin
        after_core_reset();
      end else begin
        after_apb_reset();
      end

      $display("OUTCOME %s", outcome);
      if (failures.size() == 0) begin
        $display("RESULT PASS");
      end else begin
        $display("RESULT FAIL %s", joined(3));
      end
      $finish;
    end
  end

  initial begin
    #200000000;
    $display("RESULT FAIL watchdog");
    $finish;
  end

endmodule
