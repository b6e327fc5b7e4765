`timescale 1ps / 1ps

module tb_rake_top;
  import rake_pkg::*;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        samp_valid = 1'b0;
  logic [31:0] samp_data = '0;
  logic        sym_tvalid;
  logic        sym_tready = 1'b0;
  logic [31:0] sym_tdata;
  logic        sym_tlast;
  logic [3:0]  sym_tid;
  logic        tpc_valid;
  logic [3:0]  tpc_user;
  logic        tpc_bit;
  logic        tfci_valid;
  logic [3:0]  tfci_user;
  logic [9:0]  tfci_data;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  always #5008 clk = !clk;
  always #10000 pclk = !pclk;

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

  // BOOKKEEPING
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, text);
  endtask

  task automatic expect_equal(input string name, input longint actual, input longint expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", name, actual, expected));
    end
  endtask

  function automatic logic [11:0] part_addr(input int part, input int word);
    return 12'h800 | 12'(part << 9) | 12'(word << 2);
  endfunction

  function automatic logic [11:0] bcast_addr(input int word);
    return 12'h200 | 12'(word << 2);
  endfunction

  function automatic logic [31:0] tfci_command(input int user, input logic [9:0] word, input int gap, input logic zero,
                                               input logic drop_last = 1'b0, input logic drop_early = 1'b0);
    return 32'(user) | (32'(word) << 4) | (32'(gap) << 16) | (32'(zero) << 20) | (32'(drop_last) << 21) | (32'(drop_early) << 22);
  endfunction

  // APB MASTER
  int apb_length;
  int apb_length_top = 0;
  int apb_length_part = 0;

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic err);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    apb_length = 1;
    @(negedge pclk);
    penable = 1'b1;
    apb_length++;
    while (!pready) begin
      @(negedge pclk);
      apb_length++;
      if (apb_length > 200) begin
        fail("APB access never completed");
        break;
      end
    end
    rdata = prdata;
    err = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic refused = 1'b0);
    logic [31:0] rdata;
    logic err;
    apb(1'b1, addr, data, rdata, err);
    expect_equal($sformatf("pslverr of write 0x%03h", addr), err, refused);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic refused = 1'b0);
    logic [31:0] rdata;
    logic err;
    apb(1'b0, addr, '0, rdata, err);
    expect_equal($sformatf("pslverr of read 0x%03h", addr), err, refused);
    expect_equal($sformatf("read 0x%03h", addr), rdata, expected);
  endtask

  // prdata is zero outside the last cycle of a read, pslverr only with pready
  always @(negedge pclk) begin
    if (prdata != '0 && !(psel && penable && pready && !pwrite)) begin
      fail("prdata not zero outside a read's last cycle");
    end
    if (pslverr && !pready) begin
      fail("pslverr without pready");
    end
    if (pready && !(psel && penable)) begin
      fail("pready outside an access phase");
    end
  end

  // REGISTER BUS TIMING
  int issue_cycle = -1;
  int cfg_round_trip = -1;

  always @(negedge clk) begin
    if (dut.u_apb_core.cfg_issue != '0) begin
      issue_cycle = cycle;
    end
    if (int'(dut.u_apb_core.state) == 3 && dut.u_apb_core.pending_next == '0 && issue_cycle >= 0) begin
      cfg_round_trip = cycle + 1 - issue_cycle;
      issue_cycle = -1;
    end
    for (int part = 0; part < PARTS; part++) begin
      if (!rst_n && dut.part_cfg_req[part]) begin
        fail("register request reached a partition in reset");
      end
    end
  end

  // SAMPLES
  typedef struct {
    int          due;
    logic        frame;
    logic [31:0] data;
  } sample_t;

  sample_t sample_expect [$];
  int      samples_sent = 0;
  int      samples_seen = 0;
  int      frames_seen = 0;

  task automatic send_sample(input logic [31:0] data, input int spacing);
    sample_t sample;
    @(negedge clk);
    samp_valid = 1'b1;
    samp_data = data;
    sample.due = cycle + 3;
    sample.frame = samples_sent % SAMPLES_PER_FRAME == 0;
    sample.data = data;
    sample_expect.push_back(sample);
    samples_sent++;
    if (spacing > 1) begin
      @(negedge clk);
      samp_valid = 1'b0;
      repeat (spacing - 2) @(negedge clk);
    end
  endtask

  always @(negedge clk) begin
    if (dut.part_samp_valid != '0) begin
      sample_t sample;
      checks++;
      if (dut.part_samp_valid != '1) begin
        fail("partitions received a sample in different cycles");
      end
      if (sample_expect.size() == 0) begin
        fail("sample without a sent sample");
      end else begin
        sample = sample_expect.pop_front();
        if (cycle != sample.due) begin
          fail($sformatf("sample at cycle %0d, expected %0d", cycle, sample.due));
        end
        for (int part = 0; part < PARTS; part++) begin
          if (dut.part_samp_data[part] != sample.data || dut.part_samp_frame[part] != sample.frame) begin
            fail($sformatf("partition %0d sample data or frame wrong", part));
          end
        end
        samples_seen++;
        if (sample.frame) begin
          frames_seen++;
        end
      end
    end
  end

  // TPC MODEL
  typedef struct {
    int          arrival;
    logic [3:0]  user;
    logic [23:0] signal;
    logic [23:0] interf;
  } sir_t;

  logic [15:0] target_model [USERS];
  sir_t        sir_expect [$];
  int          tpc_last = -100;
  int          tpc_count = 0;
  // SIR word at the band register to TPC word at the port, arrival register included
  localparam int TPC_CYCLES = 7;
  int          tpc_latency_min = 1000;
  int          tpc_latency_max = 0;
  logic [3:0]  tpc_order [$];

  always @(negedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (dut.part_sir_valid[part]) begin
        sir_t word;
        word.arrival = cycle;
        word.user = {2'(part), dut.part_sir_user[part]};
        word.signal = dut.part_sir_signal[part];
        word.interf = dut.part_sir_interf[part];
        sir_expect.push_back(word);
      end
    end
    if (tpc_valid) begin
      sir_t word;
      int due;
      logic up;
      checks++;
      if (sir_expect.size() == 0) begin
        fail("TPC word without a SIR word");
      end else begin
        word = sir_expect.pop_front();
        due = word.arrival + TPC_CYCLES > tpc_last + 1 ? word.arrival + TPC_CYCLES : tpc_last + 1;
        up = 64'(word.signal) * 256 < 64'(target_model[word.user]) * 64'(word.interf);
        if (cycle != due) begin
          fail($sformatf("TPC word of user %0d at cycle %0d, expected %0d", word.user, cycle, due));
        end
        expect_equal("tpc_user", tpc_user, word.user);
        expect_equal($sformatf("tpc_bit of user %0d", word.user), tpc_bit, up);
        if (cycle - word.arrival < tpc_latency_min) tpc_latency_min = cycle - word.arrival;
        if (cycle - word.arrival > tpc_latency_max) tpc_latency_max = cycle - word.arrival;
        tpc_order.push_back(tpc_user);
      end
      tpc_last = cycle;
      tpc_count++;
    end
  end

  // TFCI MODEL
  typedef struct {
    logic [3:0] user;
    logic [9:0] word;
  } tfci_t;

  tfci_t tfci_expect [$];
  int    peak_expect [$];
  int    peak_coded;
  int    tfci_count = 0;
  int    tfci_last = -1000;
  int    tfci_decode_max = 0;
  int    complete_cycle [USERS];
  int    rel_due = -1;
  int    rel_user_due = 0;

  always @(negedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (dut.part_tfs_valid[part] && dut.part_tfs_index[part] == 5'd29) begin
        complete_cycle[{2'(part), dut.part_tfs_user[part]}] = cycle;
      end
    end
    for (int part = 0; part < PARTS; part++) begin
      if (dut.part_rel_valid[part]) begin
        checks++;
        if (cycle != rel_due || part != rel_user_due / 4 || dut.part_rel_user[part] != 2'(rel_user_due % 4)) begin
          fail($sformatf("release to partition %0d user %0d at cycle %0d", part, dut.part_rel_user[part], cycle));
        end
      end
    end
    if (rel_due >= 0 && cycle == rel_due && dut.part_rel_valid == '0) begin
      fail("release missing one cycle after tfci_valid");
    end
    if (tfci_valid) begin
      tfci_t expected;
      int started;
      checks++;
      if (tfci_expect.size() == 0) begin
        fail("TFCI word not expected");
      end else begin
        expected = tfci_expect.pop_front();
        expect_equal("tfci_user", tfci_user, expected.user);
        expect_equal($sformatf("tfci_data of user %0d", expected.user), tfci_data, expected.word);
        expect_equal($sformatf("correlation peak of user %0d", expected.user), dut.u_tfci.best_magnitude, peak_expect.pop_front());
        started = complete_cycle[expected.user] > tfci_last ? complete_cycle[expected.user] : tfci_last;
        if (cycle - started > tfci_decode_max) tfci_decode_max = cycle - started;
        if (cycle - started > 700) begin
          fail($sformatf("decode of user %0d took %0d cycles", expected.user, cycle - started));
        end
      end
      rel_due = cycle + 1;
      rel_user_due = int'(tfci_user);
      tfci_last = cycle;
      tfci_count++;
    end
  end

  // SOFT SYMBOL MONITOR
  logic        ready_random = 1'b0;
  int          ready_percent = 100;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [31:0] previous_data;
  logic        previous_last;
  logic [3:0]  previous_id;
  int          beat_next [USERS];
  int          beat_total [USERS];
  int          beats = 0;
  int          first_beat = -1;
  int          last_beat = -1;
  logic [3:0]  beat_order [$];

  always @(negedge clk) begin
    if (ready_random) begin
      sym_tready = ($urandom % 100) < ready_percent;
    end
    if (previous_valid && !previous_ready) begin
      checks++;
      if (!sym_tvalid || sym_tdata != previous_data || sym_tlast != previous_last || sym_tid != previous_id) begin
        fail("AXI4-Stream beat changed while stalled");
      end
    end
    if (sym_tvalid && sym_tready) begin
      int user;
      user = int'(sym_tid);
      checks++;
      if (sym_tdata[31:30] != 2'b00 || sym_tdata[29:26] != 4'(user / 4) || sym_tdata[25:24] != 2'(user % 4)) begin
        fail($sformatf("beat of user %0d carries 0x%08h", user, sym_tdata));
      end
      if (int'(sym_tdata[23:0]) != beat_next[user]) begin
        fail($sformatf("beat %0d of user %0d, expected %0d", sym_tdata[23:0], user, beat_next[user]));
      end
      if (sym_tlast != (beat_next[user] == beat_total[user] - 1)) begin
        fail($sformatf("tlast wrong on beat %0d of user %0d", beat_next[user], user));
      end
      beat_next[user]++;
      beats++;
      if (first_beat < 0) first_beat = cycle;
      last_beat = cycle;
      beat_order.push_back(sym_tid);
    end
    if (!rst_n && (sym_tvalid || tpc_valid || tfci_valid)) begin
      fail("output valid during reset");
    end
    previous_valid = sym_tvalid;
    previous_ready = sym_tready;
    previous_data = sym_tdata;
    previous_last = sym_tlast;
    previous_id = sym_tid;
  end

  task automatic expect_beats(input int user, input int total);
    beat_next[user] = 0;
    beat_total[user] = total;
  endtask

  task automatic wait_until_idle(input string name, input int limit);
    int waited;
    waited = 0;
    while ((sir_expect.size() != 0 || tfci_expect.size() != 0 || int'(dut.u_tfci.state) != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s did not finish", name));
    end
  endtask

  // TEST SEQUENCE
  localparam logic [31:0] INFO_VALUE = {19'd0, 5'(FINGERS), 4'd0, 4'(PATHS_PER_USER)};

  initial begin
    logic [31:0] rdata;
    logic        err;
    logic [9:0]  word;
    int          total;
    int          start;

    // Correlation peak of a stub frame: every value adds its magnitude except
    // the three weak values (3, 11, 22) of magnitude 2, which subtract.
    peak_coded = -6;
    for (int index = 0; index < 30; index++) begin
      if (index != 3 && index != 11 && index != 22) begin
        peak_coded += 4 + (7 * index) % 23;
      end
    end

    for (int user = 0; user < USERS; user++) begin
      target_model[user] = '0;
      beat_next[user] = 0;
      beat_total[user] = 0;
      complete_cycle[user] = 0;
    end

    // ACCESS WHILE THE CORE IS IN RESET
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    apb(1'b1, 12'h004, 32'h1234_5678, rdata, err);
    expect_equal("pslverr of SCRATCH write in reset", err, 1);
    expect_equal("length of refused access", apb_length, 2);
    apb(1'b0, 12'h000, '0, rdata, err);
    expect_equal("pslverr of ID read in reset", err, 1);
    expect_equal("prdata of refused read", rdata, 0);
    apb(1'b1, part_addr(1, 5), 32'h55, rdata, err);
    expect_equal("pslverr of partition write in reset", err, 1);

    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge pclk);

    // TOP REGISTERS
    reg_check(12'h000, 32'h5241_4B45);
    apb_length_top = apb_length;
    reg_check(12'h008, INFO_VALUE);
    reg_check(12'h004, 32'h0);
    reg_write(12'h004, 32'hA5A5_5A5A);
    reg_check(12'h004, 32'hA5A5_5A5A);
    reg_write(12'h000, 32'hFFFF_FFFF);
    reg_check(12'h000, 32'h5241_4B45);
    reg_check(12'h400, 32'h0);
    reg_write(12'h600, 32'h1);
    reg_check(12'h0C0, 32'h0);
    reg_check(12'h084, 32'h0);

    // PARTITION REGISTERS
    for (int part = 0; part < PARTS; part++) begin
      reg_write(part_addr(part, 7'h60), 32'(part));
    end
    reg_write(part_addr(2, 5), 32'h1234_5678);
    reg_check(part_addr(2, 5), 32'h1234_5678);
    apb_length_part = apb_length;
    reg_check(part_addr(1, 5), 32'h0);
    reg_write(bcast_addr(6), 32'hCAFE_0006);
    for (int part = 0; part < PARTS; part++) begin
      reg_check(part_addr(part, 6), 32'hCAFE_0006);
    end
    reg_write(part_addr(3, 6), 32'h3333_0006);
    reg_check(bcast_addr(6), 32'hCAFE_0006);
    reg_check(bcast_addr(7'h60), 32'h0);
    reg_check(part_addr(3, 7'h7F), INFO_VALUE);
    reg_write(part_addr(1, 7'h7E), 32'h1, 1'b1);
    reg_check(part_addr(2, 7'h7E), 32'h0, 1'b1);
    reg_write(bcast_addr(7'h7E), 32'h1, 1'b1);
    expect_equal("register bus round trip", cfg_round_trip, 5);

    // SAMPLES AT THE SLOWEST RATE
    for (int index = 0; index < 6; index++) begin
      send_sample($urandom, 13);
    end
    repeat (10) @(negedge clk);

    // TPC, ONE WORD AT A TIME
    reg_write(12'h040 + 4 * 6, 32'h0300);
    target_model[6] = 16'h0300;
    reg_check(12'h040 + 4 * 6, 32'h0300);
    reg_write(part_addr(1, 7'h71), 500);
    reg_write(part_addr(1, 7'h72), 200);
    reg_write(part_addr(1, 7'h70), 2);
    wait_until_idle("TPC", 100);
    reg_write(part_addr(1, 7'h71), 700);
    reg_write(part_addr(1, 7'h70), 2);
    wait_until_idle("TPC", 100);
    reg_write(12'h040 + 4 * 9, 32'hFFFF);
    target_model[9] = 16'hFFFF;
    reg_write(part_addr(2, 7'h71), 32'hFF_FFFF);
    reg_write(part_addr(2, 7'h72), 32'hFF_FFFF);
    reg_write(part_addr(2, 7'h70), 1);
    wait_until_idle("TPC", 100);
    reg_write(12'h040 + 4 * 9, 32'h0100);
    target_model[9] = 16'h0100;
    reg_write(part_addr(2, 7'h71), 32'h00_1233);
    reg_write(part_addr(2, 7'h72), 32'h00_1234);
    reg_write(part_addr(2, 7'h70), 1);
    wait_until_idle("TPC", 100);
    reg_write(part_addr(2, 7'h71), 32'h00_1234);
    reg_write(part_addr(2, 7'h70), 1);
    wait_until_idle("TPC", 100);
    expect_equal("uncontended TPC latency", tpc_latency_max, TPC_CYCLES);

    // TPC, ALL SIXTEEN USERS TOGETHER
    for (int user = 0; user < USERS; user++) begin
      target_model[user] = 16'h0100 + 16'(64 * user);
      reg_write(12'h040 + 12'(4 * user), 32'(target_model[user]));
    end
    reg_write(bcast_addr(7'h71), 1000);
    reg_write(bcast_addr(7'h72), 300);
    tpc_order.delete();
    reg_write(bcast_addr(7'h70), 32'h100);
    wait_until_idle("TPC", 200);
    expect_equal("TPC words", tpc_count, 21);
    for (int index = 0; index < 16; index++) begin
      expect_equal($sformatf("TPC order, word %0d", index), tpc_order[index], 4 * (index % 4) + index / 4);
    end

    // TFCI, ONE FRAME
    reg_write(part_addr(1, 7'h74), tfci_command(2, 10'h2CD, 1, 1'b0));
    tfci_expect.push_back('{user: 4'd6, word: 10'h2CE});
    peak_expect.push_back(peak_coded);
    wait_until_idle("TFCI", 2000);
    reg_check(12'h080 + 4 * 6, 32'h0001_02CE);
    reg_check(part_addr(1, 7'h7C), 32'h0000_0201);

    // TFCI, FOUR FRAMES ENDING TOGETHER
    reg_write(bcast_addr(7'h74), tfci_command(1, 10'h155, 0, 1'b0));
    for (int part = 0; part < PARTS; part++) begin
      tfci_expect.push_back('{user: 4'(4 * part + 1), word: 10'(10'h155 + part)});
      peak_expect.push_back(peak_coded);
    end
    wait_until_idle("TFCI", 4000);
    reg_check(12'h080 + 4 * 13, 32'h0001_0158);

    // TFCI, ALL VALUES ZERO
    reg_write(part_addr(3, 7'h74), tfci_command(0, 10'h3FF, 0, 1'b1));
    tfci_expect.push_back('{user: 4'd12, word: 10'h000});
    peak_expect.push_back(0);
    wait_until_idle("TFCI", 2000);

    // TFCI, RANDOM WORDS
    for (int index = 0; index < 12; index++) begin
      word = 10'($urandom);
      reg_write(part_addr(2, 7'h74), tfci_command(3, word, 0, 1'b0));
      tfci_expect.push_back('{user: 4'd11, word: 10'(word + 2)});
      peak_expect.push_back(peak_coded);
      wait_until_idle("TFCI", 2000);
    end
    expect_equal("TFCI words", tfci_count, 18);

    // TFCI, DROPPED FRAMES
    // Only the flag of value 29 counts. A dropped frame gives no word, no
    // release and no TFCI_LAST update.
    reg_check(part_addr(1, 7'h7C), 32'h0000_0102);
    reg_write(part_addr(1, 7'h74), tfci_command(2, 10'h0AB, 0, 1'b0, 1'b1, 1'b0));
    repeat (60) @(negedge clk);
    wait_until_idle("TFCI", 2000);
    reg_check(12'h080 + 4 * 6, 32'h0001_02CE);
    reg_check(part_addr(1, 7'h7C), 32'h0000_0102);
    reg_write(part_addr(3, 7'h74), tfci_command(2, 10'h1C3, 1, 1'b0, 1'b1, 1'b1));
    repeat (100) @(negedge clk);
    wait_until_idle("TFCI", 2000);
    reg_check(12'h080 + 4 * 14, 32'h0000_0000);
    reg_write(part_addr(1, 7'h74), tfci_command(2, 10'h0AB, 0, 1'b0, 1'b0, 1'b1));
    tfci_expect.push_back('{user: 4'd6, word: 10'h0AC});
    peak_expect.push_back(peak_coded);
    repeat (60) @(negedge clk);
    wait_until_idle("TFCI", 2000);
    reg_check(12'h080 + 4 * 6, 32'h0001_00AC);
    reg_check(part_addr(1, 7'h7C), 32'h0000_0203);
    expect_equal("TFCI words", tfci_count, 19);

    // MERGER UNDER BACKPRESSURE
    ready_percent = 40;
    ready_random = 1'b1;
    for (int part = 0; part < PARTS; part++) begin
      expect_beats(4 * part + 3, 40);
    end
    beat_order.delete();
    reg_write(bcast_addr(7'h78), {16'd0, 12'd40, 4'd3});
    for (int waited = 0; waited < 2000 && beats < 160; waited++) begin
      @(negedge clk);
    end
    expect_equal("beats under backpressure", beats, 160);
    for (int index = 0; index < 160 && index < beat_order.size(); index++) begin
      expect_equal($sformatf("round-robin order, beat %0d", index), beat_order[index], 4 * (index % 4) + 3);
    end

    // MERGER AT FULL RATE
    ready_percent = 100;
    repeat (5) @(negedge clk);
    for (int part = 0; part < PARTS; part++) begin
      expect_beats(4 * part, 100);
    end
    beats = 0;
    first_beat = -1;
    reg_write(bcast_addr(7'h78), {16'd0, 12'd100, 4'd0});
    for (int waited = 0; waited < 2000 && beats < 400; waited++) begin
      @(negedge clk);
    end
    expect_equal("beats at full rate", beats, 400);
    expect_equal("cycles for 400 beats", last_beat - first_beat + 1, 400);

    // MERGER WITH A LONG STALL
    ready_random = 1'b0;
    sym_tready = 1'b0;
    expect_beats(9, 300);
    beats = 0;
    reg_write(part_addr(2, 7'h78), {16'd0, 12'd300, 4'd1});
    repeat (300) @(negedge clk);
    expect_equal("beats during a stall", beats, 0);
    ready_percent = 70;
    ready_random = 1'b1;
    for (int waited = 0; waited < 2000 && beats < 300; waited++) begin
      @(negedge clk);
    end
    expect_equal("beats after a stall", beats, 300);
    ready_random = 1'b0;
    sym_tready = 1'b1;

    // SCAN CHAINS THROUGH THE PARTITIONS
    for (int index = 0; index < 8; index++) begin
      scan_in = 6'($urandom);
      #1;
      expect_equal("scan_out", scan_out, {2'b00, scan_in[3:0]});
    end
    scan_in = '0;

    // REFERENCE FRAME WRAP
    total = SAMPLES_PER_FRAME - samples_sent + 2;
    for (int index = 0; index < total; index++) begin
      send_sample(32'(index), 1);
    end
    @(negedge clk);
    samp_valid = 1'b0;
    repeat (10) @(negedge clk);
    expect_equal("samples through the broadcast", samples_seen, samples_sent);
    expect_equal("frame marks", frames_seen, 2);

    // APB RESET WITH A REQUEST IN FLIGHT
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = part_addr(0, 6);
    @(negedge pclk);
    penable = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    reg_check(part_addr(2, 5), 32'h1234_5678);
    reg_check(12'h004, 32'hA5A5_5A5A);

    // CORE RESET WITH A REQUEST IN FLIGHT
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = part_addr(3, 6);
    @(negedge pclk);
    penable = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    start = 0;
    while (!pready && start < 50) begin
      @(negedge pclk);
      start++;
    end
    expect_equal("pslverr of access cut by core reset", pslverr, 1);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    repeat (6) @(negedge pclk);
    reg_check(12'h004, 32'h0);
    reg_check(part_addr(3, 6), 32'h0);
    reg_check(12'h000, 32'h5241_4B45);

    // CORE RESET BETWEEN ACKNOWLEDGE AND ANSWER
    // rst_n falls after the APB side has seen the acknowledge of a refused
    // read and before it takes the answer, which must keep its error.
    fork
      apb(1'b0, part_addr(2, 7'h7E), '0, rdata, err);
      begin
        @(posedge dut.u_apb_slave.ack_seen);
        #1;
        expect_equal("APB side waiting for the answer", int'(dut.u_apb_slave.state), 1);
        rst_n = 1'b0;
      end
    join
    expect_equal("pslverr of refused read cut by core reset", err, 1);
    expect_equal("prdata of refused read cut by core reset", rdata, 0);
    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    repeat (6) @(negedge pclk);
    reg_check(12'h000, 32'h5241_4B45);
    reg_check(part_addr(1, 7'h7E), 32'h0, 1'b1);

    // SUMMARY
    $display("APB access length: %0d pclk cycles to a top register, %0d to a partition", apb_length_top, apb_length_part);
    $display("register bus round trip: %0d cycles", cfg_round_trip);
    $display("TPC latency: %0d to %0d cycles", tpc_latency_min, tpc_latency_max);
    $display("longest TFCI decode: %0d cycles", tfci_decode_max);
    $display("samples %0d, TPC words %0d, TFCI words %0d", samples_seen, tpc_count, tfci_count);
    if (errors == 0) begin
      $display("PASS: %0d checks", checks);
    end else begin
      $display("FAIL: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #4000000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
