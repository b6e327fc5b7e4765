`timescale 1ps / 1ps

module tb_reset_pulse;

  localparam int CLK_HALF = 5008;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int LIMIT = 64;          // pclk cycles to pready
  localparam int GAP = 3;             // idle cycles ahead of a write on an idle handshake
  localparam int READ_ROUNDS = 8;
  localparam int WRITE_ROUNDS = 3;
  localparam int SERVED = 4;          // OKAY answers needed after the last pulse
  localparam int QUIET = 20;
  localparam int WRITES_AFTER = 3;    // pclk cycles after the second rise with writes only

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] SCRATCH_ADDR = 12'h004;
  localparam logic [11:0] PART_ADDR = 12'hC14;  // partition 2, word 5
  localparam logic [31:0] ID_VALUE = 32'h5241_4B45;
  localparam logic [31:0] SCRATCH_OLD = 32'h0BAD_F00D;
  localparam logic [31:0] SCRATCH_CUT = 32'h5EED_0000;
  localparam logic [31:0] PART_OLD = 32'h5555_0005;
  localparam logic [31:0] PART_CUT = 32'hAAAA_0000;

  // ARGUMENTS
  string scenario;
  string access_kind;
  int    pclk_period;
  int    phase;
  int    edge_index;
  int    fall;
  int    pulse;
  int    delay;
  int    width;
  int    cut_idle;
  logic  second;

  function automatic int argument(input string name, input int default_value);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      value = default_value;
    end
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $fatal(1, "no +scenario");
    end
    if (!$value$plusargs("access=%s", access_kind)) begin
      access_kind = "scratch_write";
    end
    pclk_period = argument("pclk", 19933);
    phase = argument("phase", 0);
    edge_index = argument("edge", -1);
    fall = argument("fall", 0);
    pulse = argument("pulse", 0);
    delay = argument("delay", 0);
    width = argument("width", 0);

    if (scenario == "handshake_idle") begin
      cut_idle = GAP;
    end else if (scenario == "handshake_busy" || scenario == "second_pulse") begin
      cut_idle = 0;
    end else begin
      $fatal(1, "unknown scenario %s", scenario);
    end
    second = scenario == "second_pulse";
    if (!(access_kind inside {"scratch_write", "scratch_read", "id_read", "part_write", "part_read"})) begin
      $fatal(1, "unknown access %s", access_kind);
    end
    if (pclk_period < 2) begin
      $fatal(1, "+pclk must be 2 ps or more");
    end
    if (edge_index < 0) begin
      $fatal(1, "+edge must be 0 or more");
    end
    if (fall < 1 || fall >= pclk_period) begin
      $fatal(1, "+fall must be 1 ps to one pclk period");
    end
    if (pulse < 1) begin
      $fatal(1, "+pulse must be 1 ps or more");
    end
    if (second && (delay < 0 || width < 1)) begin
      $fatal(1, "+delay must be 0 ps or more and +width 1 ps or more");
    end
  end

  // CLOCKS
  // Both start 1 ps late, once the arguments are read.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #(1 + phase);
    forever #(CLK_HALF) clk = !clk;
  end

  // An odd pclk period in ps gets the longer half low.
  initial begin
    #1;
    forever begin
      #(pclk_period - pclk_period / 2) pclk = 1'b1;
      #(pclk_period / 2) pclk = 1'b0;
    end
  end

  // DEVICE
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        sym_tvalid, sym_tlast, tpc_valid, tpc_bit, tfci_valid;
  logic [31:0] sym_tdata;
  logic [3:0]  sym_tid, tpc_user, tfci_user;
  logic [9:0]  tfci_data;
  logic [5:0]  scan_out;

  rake_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .samp_valid (1'b0),
    .samp_data  (32'd0),
    .sym_tvalid (sym_tvalid),
    .sym_tready (1'b1),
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  // CORE STATE SEEN BY THE APB SIDE
  // core_ready follows the input of its synchroniser in every revision of the handshake. In the
  // current one that input is u_apb_core.link_up.
  logic core_up;

  assign core_up = dut.u_reset.u_core_ready_sync.d;

  // FAILURES
  string failure_kind [$];
  string failure_text [$];

  function automatic void fail(input string kind, input string text);
    foreach (failure_text[index]) begin
      if (failure_kind[index] == kind && failure_text[index] == text) begin
        return;
      end
    end
    failure_kind.push_back(kind);
    failure_text.push_back(text);
  endfunction

  // PROTOCOL MONITOR
  logic checking = 1'b0;

  always @(negedge pclk) begin
    if (checking) begin
      if (pslverr && !pready) begin
        fail("protocol", $sformatf("pslverr without pready at %0t", $time));
      end
      if (pready && !(psel && penable)) begin
        fail("protocol", $sformatf("pready outside an access phase at %0t", $time));
      end
      if (prdata != '0 && !(pready && psel && penable && !pwrite && !pslverr)) begin
        fail("protocol", $sformatf("prdata %08h outside the answer of a read without pslverr at %0t", prdata, $time));
      end
    end
  end

  // TRACE
  // Printed with +trace for a failing run. Only signals that every revision of the handshake has
  // are probed.
  logic trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(rst_n or dut.core_rst_n or core_up or dut.core_ready or dut.link_req or dut.link_ack
           or dut.u_apb_slave.state or dut.u_apb_core.state or dut.u_apb_core.scratch) begin
    if (trace && checking) begin
      $display("TRACE %0t rst_n %b core_rst_n %b core_up %b core_ready %b link_req %b link_ack %b slave %s core %s scratch %08h",
               $time, rst_n, dut.core_rst_n, core_up, dut.core_ready, dut.link_req, dut.link_ack,
               dut.u_apb_slave.state.name(), dut.u_apb_core.state.name(), dut.u_apb_core.scratch);
    end
  end

  // MODEL
  // Every fall clears SCRATCH and the partition word. A read in flight then may still return the
  // value from before it.
  logic        fell = 1'b0;
  int          pulses = 0;
  time         fall_time = 0;
  time         rise_time = 0;
  time         reset_end = 0;
  logic [31:0] model [logic [11:0]];
  logic [31:0] previous [logic [11:0]];
  logic [31:0] refused_data [$];
  time         refused_setup [$];
  int          served = 0;
  int          refused = 0;
  time         refused_edge = 0;
  string       cut_answer = "none";

  initial begin
    model[SCRATCH_ADDR] = '0;
    model[PART_ADDR] = '0;
    previous = model;
  end

  function automatic string source(input logic [31:0] value);
    foreach (refused_data[index]) begin
      if (refused_data[index] == value) begin
        return $sformatf("write set up at %0t and refused", refused_setup[index]);
      end
    end
    if (value == ID_VALUE) begin
      return "ID";
    end
    if (value == SCRATCH_OLD) begin
      return "SCRATCH before the reset";
    end
    if (value == PART_OLD) begin
      return "partition word before the reset";
    end
    return "";
  endfunction

  task automatic judge(input string name, input logic write, input logic [11:0] addr,
                       input logic [31:0] wdata, input time setup, input int cycles,
                       input logic [31:0] rdata, input logic err);
    logic        after;
    logic [31:0] expected;
    string       label;
    string       origin;
    after = fell && setup > fall_time;
    label = $sformatf("%s set up at %0t, %0d cycles", name, setup, cycles);

    // Answers after the last fall
    if (after && err) begin
      refused++;
      refused_edge = setup + pclk_period - pclk_period / 2;
      if (served != 0) begin
        fail("error_after_served", $sformatf("%s: pslverr after an access that was served", label));
      end
      if (rise_time != 0 && refused_edge > reset_end) begin
        fail("late_error", $sformatf("%s: pslverr for an access seen %0d ps after rst_n rose, the reset ends within %0d ps",
                                     label, refused_edge - rise_time, reset_end - rise_time));
      end
    end else if (after) begin
      served++;
    end

    // Writes
    if (write) begin
      if (err) begin
        refused_data.push_back(wdata);
        refused_setup.push_back(setup);
      end else if (after || !fell) begin
        model[addr] = wdata;
      end
      return;
    end

    // Reads
    if (err) begin
      return;
    end
    if (addr == ID_ADDR) begin
      expected = ID_VALUE;
    end else if (after || !fell) begin
      expected = model[addr];
    end else begin
      expected = previous[addr];
    end
    if (rdata != expected) begin
      origin = source(rdata);
      if (origin.substr(0, 4) == "write") begin
        fail("refused_write", $sformatf("%s: reads %08h from the %s, expected %08h", label, rdata, origin, expected));
      end
      if (addr == ID_ADDR || origin.substr(0, 4) != "write") begin
        fail("wrong_answer", $sformatf("%s: reads %08h%s, expected %08h", label, rdata,
                                       origin == "" ? "" : {" (", origin, ")"}, expected));
      end
    end
  endtask

  // APB MASTER
  // Starts at a falling pclk edge. With idle 0 the access is set up in the cycle after the
  // previous one completes.
  logic hung = 1'b0;
  logic last_err = 1'b0;
  int   setups = 0;

  task automatic access(input string name, input logic write, input logic [11:0] addr,
                        input logic [31:0] wdata, input int idle);
    time         setup;
    int          cycles;
    logic [31:0] rdata;
    logic        err;
    if (hung) begin
      return;
    end
    repeat (idle) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : '0;
    setup = $time;
    setups++;

    @(negedge pclk);
    penable = 1'b1;
    cycles = 2;
    while (!pready && cycles < LIMIT) begin
      @(negedge pclk);
      cycles++;
    end
    if (!pready) begin
      fail("hang", $sformatf("%s set up at %0t: no pready within %0d pclk cycles", name, setup, LIMIT));
      hung = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
      return;
    end
    rdata = prdata;
    err = pslverr;
    last_err = err;
    $display("ACCESS %0t %s %s %08h %0d cycles %s %08h", setup, name, write ? "write" : "read",
             write ? wdata : 32'h0, cycles, err ? "SLVERR" : "OKAY", rdata);
    judge(name, write, addr, wdata, setup, cycles, rdata, err);

    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // RESET PULSES
  // An access seen after max(rise + 9 clk, fall + 3 pclk + 3 clk) + 2 pclk must not be refused.
  // The count lets link_up rise at the 9th clk edge after the rise, the idle flag rises by the 3rd
  // pclk edge after the fall and reaches link_up in 3 clk edges, and core_ready follows in 2 pclk
  // edges. At 50 MHz pclk the first term decides, 130 ns after the rise. The specification allows
  // one clk edge more, for a flop delay that makes the idle flag late after a very short pulse, which
  // RTL simulation does not have.
  task automatic drop(input int length);
    rst_n = 1'b0;
    fell = 1'b1;
    pulses++;
    fall_time = $time;
    previous = model;
    model[SCRATCH_ADDR] = '0;
    model[PART_ADDR] = '0;
    served = 0;
    #(length);
    rst_n = 1'b1;
    rise_time = $time;
    reset_end = (rise_time + 9 * CLK_PERIOD > fall_time + 3 * pclk_period + 3 * CLK_PERIOD ?
                 rise_time + 9 * CLK_PERIOD : fall_time + 3 * pclk_period + 3 * CLK_PERIOD) + 2 * pclk_period;
  endtask

  // The first fall is timed from the pclk edge that sees the setup of the cut access. The second
  // follows the first rise of core_up after the first pulse, which the APB side may just have
  // caught.
  task automatic reset_pulses(input int number);
    wait (setups == number);
    @(posedge pclk);
    #(edge_index * pclk_period + fall);
    drop(pulse);
    if (second) begin
      @(posedge core_up);
      #(delay);
      drop(width);
    end
  endtask

  function automatic string joined();
    string text;
    text = "";
    foreach (failure_kind[index]) begin
      if (index < 3) begin
        text = {text, index == 0 ? "" : "; ", failure_kind[index], " ", failure_text[index]};
      end
    end
    return text;
  endfunction

  task automatic finish();
    $display("OUTCOME cut %s served %0d refused %0d last_refused %0d margin %0d", cut_answer, served, refused,
             refused == 0 ? 0 : refused_edge - rise_time, refused == 0 ? 0 : reset_end - refused_edge);
    foreach (failure_kind[index]) begin
      $display("FAILURE %s %s", failure_kind[index], failure_text[index]);
    end
    if (failure_kind.size() == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %s", joined());
    end
    $finish;
  endtask

  // RUN
  logic [11:0] target;
  logic [31:0] cut_data;
  string       target_name;
  logic        cut_write;

  initial begin
    #1;
    cut_write = access_kind inside {"scratch_write", "part_write"};
    if (access_kind inside {"part_write", "part_read"}) begin
      target = PART_ADDR;
      cut_data = PART_CUT;
      target_name = "PART";
    end else begin
      target = SCRATCH_ADDR;
      cut_data = SCRATCH_CUT;
      target_name = "SCRATCH";
    end

    // Power up
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge pclk);
    checking = 1'b1;

    // Before the pulse
    access("SCRATCH", 1'b1, SCRATCH_ADDR, SCRATCH_OLD, 0);
    if (target == PART_ADDR) begin
      access("PART", 1'b1, PART_ADDR, PART_OLD, 0);
      access("PART", 1'b0, PART_ADDR, '0, 0);
    end
    access("SCRATCH", 1'b0, SCRATCH_ADDR, '0, 0);
    access("ID", 1'b0, ID_ADDR, '0, 0);
    if (failure_kind.size() != 0) begin
      fail("setup", "accesses before the pulse failed");
      finish();
    end

    // Cut access and the accesses behind it
    // Reads come first after the last pulse, so that a refused write still shows in its register
    // when the port serves again. Two rounds are served before the next write, because the first
    // answer may be the late one of a refused partition write and equal the cleared word. Around
    // the second pulse only writes are set up, so that the access which meets the brief core_up is
    // a write.
    fork
      reset_pulses(setups + 1);
      begin
        if (access_kind == "id_read") begin
          access("cut ID", 1'b0, ID_ADDR, '0, cut_idle);
        end else begin
          access({"cut ", target_name}, cut_write, target, cut_data, cut_idle);
        end
        if (!hung) begin
          cut_answer = last_err ? "SLVERR" : "OKAY";
        end
        for (int count = 1; second && !hung && (pulses < 2 || $time < rise_time + WRITES_AFTER * pclk_period); count++) begin
          access(target_name, 1'b1, target, cut_data | 32'(16'h0100 + count), 0);
        end
        for (int round = 0; round < READ_ROUNDS && served < 4; round++) begin
          access(target_name, 1'b0, target, '0, 0);
          access("ID", 1'b0, ID_ADDR, '0, 0);
        end
        for (int round = 0; round < WRITE_ROUNDS; round++) begin
          access(target_name, 1'b1, target, cut_data | 32'(round + 1), 0);
          access(target_name, 1'b0, target, '0, 0);
          access("ID", 1'b0, ID_ADDR, '0, 0);
        end
      end
    join
    $display("RESET pulses %0d, last fall %0t rise %0t", pulses, fall_time, rise_time);

    // Final state
    access({"final ", target_name}, 1'b0, target, '0, QUIET);
    access("final ID", 1'b0, ID_ADDR, '0, 0);
    if (!hung && served < SERVED) begin
      fail("no_service", $sformatf("%0d answers without pslverr after the last pulse, %0d needed", served, SERVED));
    end
    finish();
  end

  initial begin
    #50000000;
    $display("RESULT FAIL watchdog");
    $finish;
  end

endmodule
