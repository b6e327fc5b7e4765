module rake_tb;
  import rake_pkg::*;
  import rake_tb_pkg::*;
  import rake_model_pkg::*;

  localparam int SAMPLE_GAP = 13;
  localparam int TPC_BUDGET = 13;
  localparam int TFCI_BUDGET = 512 * 26;        // last TFCI symbol to frame end
  localparam int FRAME_TAIL = 45_000;           // release and readout of 16 frames
  localparam int APB_TIMEOUT = 400;             // pclk cycles
  localparam real PCLK_HALF = 10.0;
  localparam longint PCLK_HALF_PS = longint'(PCLK_HALF * 1000.0);
  localparam longint PCLK_FIRST_RISE_PS = 13_700;
  localparam int LAST_BEAT = 1919;
  localparam int REPORTED_ERRORS = 30;

  // CLOCKS AND RESETS
  real  period_ns = 10.016;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b0;
  bit   running = 1'b1;
  real  core_release_ns = 0.0;

  // Both clocks come from one process on a picosecond count. pclk rises every 20 ns and drifts against
  // clk, but it falls at the clk edge nearest the middle of its cycle, where the APB inputs also change,
  // so that its falling edge costs no time step of its own.
  initial begin
    longint clk_half;
    longint clk_edge;
    longint pclk_rise;
    longint pclk_fall;
    longint now;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = longint'(period_ns * 500.0);
    clk_edge = clk_half;
    pclk_rise = PCLK_FIRST_RISE_PS;
    pclk_fall = 0;
    now = 0;
    while (running) begin
      longint next;
      next = (clk_edge < pclk_rise) ? clk_edge : pclk_rise;
      #(real'(next - now) / 1000.0);
      now = next;

      if (now == clk_edge) begin
        clk = ~clk;
        clk_edge += clk_half;
        if (pclk && 2 * (pclk_fall - now) <= clk_half)
          pclk = 1'b0;
      end

      if (now == pclk_rise) begin
        pclk = 1'b1;
        pclk_fall = pclk_rise + PCLK_HALF_PS;
        pclk_rise += 2 * PCLK_HALF_PS;
      end
    end
  end

  // DUT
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
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // BENCH STATE
  rake_model  model;
  rake_tx     tx;
  rake_random random;
  string      test_name = "workload";
  int unsigned seed = 1;
  longint     cycle_budget = 100_000;
  longint     edge_count = 0;
  int         errors = 0;
  string      first_error = "";
  bit         finished = 1'b0;

  function automatic void note(string message);
    if (!finished)
      $display("%s", message);
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  // The clocks stop, so that the simulation ends by itself with the BENCH line last.
  function automatic void finish_run();
    if (finished)
      return;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    finished = 1'b1;
    running = 1'b0;
  endfunction

  // SAMPLE STREAM
  bit     sample_run = 1'b0;
  longint tx_index = 0;
  longint accepted = 0;                // since the last core reset
  longint sample_edge [4096];
  longint last_sample_edge = -1;
  int     min_interval = 1 << 30;

  int sample_wait = 0;

  always @(posedge clk) begin
    sample_wait++;
    if (sample_run && sample_wait >= SAMPLE_GAP) begin
      samp_valid <= 1'b1;
      samp_data <= tx.sample(tx_index);
      tx_index++;
      sample_wait = 0;
    end else begin
      samp_valid <= 1'b0;
    end
  end

  // EXPECTATIONS
  typedef struct {
    bit     up;
    longint odd_sample;
    int     finger_pos;
    int     part;
    int     rank;                      // same round, partition and finger_pos, lower user
    bit     contended;
    longint despread_edge;
    longint due_edge;                  // missing from this edge on
  } tpc_expect_t;

  typedef struct {
    int     user;
    int     part;
    int     rank;
    int     finger_pos;
    longint odd_sample;
  } tpc_sent_t;

  typedef struct {
    bit [9:0] word;
    int       frame_no;
    longint   odd_sample;
    longint   appear_edge;
    longint   due_edge;
  } tfci_expect_t;

  tpc_expect_t   tpc_expect [USERS][$];
  tpc_sent_t     tpc_sent [$];
  tfci_expect_t  tfci_expect [USERS][$];
  frame_t        frame_expect [USERS][$];
  longint        frame_appear [USERS][$];
  frame_t        frame_now [USERS];
  int            beat_now [USERS];
  longint        frame_now_appear [USERS];
  longint        tfci_seen_edge [USERS];
  int            frames_done [USERS];

  // A TFCI word waits here for the first beat of its frame, and the model names the last dropped frame.
  int            tfci_waiting [USERS];
  int            tfci_waiting_frame [USERS];
  bit [9:0]      dropped_word [USERS];
  int            dropped_frame [USERS];
  longint        dropped_edge [USERS];

  int     tpc_words = 0;
  int     tpc_uncontended = 0;
  int     tpc_max_latency = -1;
  int     tpc_last_latency = -1;
  int     tfci_words = 0;
  int     early_releases = 0;
  longint beats = 0;
  longint deadline_edge = 0;           // no expected word is missing before this edge

  // TFCI near a tie
  int     tie_user = -1;
  int     tie_peak = -1;               // largest transform output of the user's word, -1 until it comes

  function automatic longint edge_of(longint odd_sample);
    if (odd_sample >= accepted || odd_sample < accepted - 4096) begin
      fail($sformatf("model names sample %0d, %0d samples accepted", odd_sample, accepted));
      return edge_count;
    end
    return sample_edge[odd_sample % 4096];
  endfunction

  // Transform output of the decoded word over the model's soft values, the largest of all 512
  function automatic int tfci_peak(int user, bit [9:0] word);
    bit [29:0] bits;
    int peak = 0;
    bits = tfci_encode(word);
    for (int i = 0; i < 30; i++)
      peak += bits[i] ? -model.tfci_values[user][i] : model.tfci_values[user][i];
    return peak;
  endfunction

  function automatic void collect();
    for (int i = 0; i < model.tpc_q.size(); i++) begin
      tpc_expect_t expected_word;
      int user;
      user = model.tpc_q[i].user;
      expected_word.up = model.tpc_q[i].up;
      expected_word.odd_sample = model.tpc_q[i].odd_sample;
      expected_word.finger_pos = model.tpc_q[i].finger_pos;
      expected_word.part = user / USERS_PER_PART;
      expected_word.rank = 0;
      expected_word.contended = 1'b0;
      for (int j = 0; j < model.tpc_q.size(); j++) begin
        if (j == i || model.tpc_q[j].odd_sample != model.tpc_q[i].odd_sample)
          continue;
        expected_word.contended = 1'b1;
        if (model.tpc_q[j].user / USERS_PER_PART == expected_word.part
            && model.tpc_q[j].finger_pos == model.tpc_q[i].finger_pos && model.tpc_q[j].user < user)
          expected_word.rank++;
      end
      expected_word.despread_edge = edge_of(model.tpc_q[i].odd_sample) + 8 + model.tpc_q[i].finger_pos;
      expected_word.due_edge = expected_word.despread_edge + TPC_BUDGET + USERS + 2;
      tpc_expect[user].push_back(expected_word);
      due_at(expected_word.due_edge);
    end
    model.tpc_q.delete();

    while (model.tfci_q.size() > 0) begin
      tfci_t word;
      tfci_expect_t expected_word;
      word = model.tfci_q.pop_front();
      if (word.user == tie_user)
        tie_peak = tfci_peak(word.user, word.word);
      expected_word.word = word.word;
      expected_word.frame_no = word.frame_no;
      expected_word.odd_sample = word.odd_sample;
      expected_word.appear_edge = edge_count;
      expected_word.due_edge = edge_count + TFCI_BUDGET + 1;
      tfci_expect[word.user].push_back(expected_word);
      due_at(expected_word.due_edge);
    end

    while (model.dropped_q.size() > 0) begin
      tfci_t word;
      word = model.dropped_q.pop_front();
      dropped_word[word.user] = word.word;
      dropped_frame[word.user] = word.frame_no;
      dropped_edge[word.user] = edge_count;
    end

    while (model.unsure_q.size() > 0) begin
      region_check_t check;
      check = model.unsure_q.pop_front();
      fail($sformatf("writer check of user %0d, frame %0d, slot %0d came too near a region release to predict a drop",
                     check.user, check.frame_no, check.slot));
    end

    for (int u = 0; u < USERS; u++) begin
      while (model.frames[u].size() > 0) begin
        frame_expect[u].push_back(model.frames[u].pop_front());
        frame_appear[u].push_back(edge_count);
      end
    end
  endfunction

  function automatic void accept_sample();
    if (last_sample_edge >= 0 && edge_count - last_sample_edge < min_interval)
      min_interval = int'(edge_count - last_sample_edge);
    last_sample_edge = edge_count;
    sample_edge[accepted % 4096] = edge_count;
    model.sample(samp_data);
    accepted++;
    collect();
  endfunction

  // Words and frames still in flight when rst_n falls are lost with the core state.
  function automatic void flush_expectations();
    collect();
    for (int u = 0; u < USERS; u++) begin
      tpc_expect[u].delete();
      tfci_expect[u].delete();
      frame_expect[u].delete();
      frame_appear[u].delete();
      beat_now[u] = -1;
      tfci_seen_edge[u] = -1;
      tfci_waiting[u] = 0;
      dropped_edge[u] = -1;
    end
    tpc_sent.delete();
    model.core_reset();
    accepted = 0;
    last_sample_edge = -1;
  endfunction

  // SCOREBOARDS
  function automatic void check_tpc(int user, bit up);
    tpc_expect_t word;
    longint latency;
    int ahead = 0;
    if (tpc_expect[user].size() == 0) begin
      fail($sformatf("unexpected TPC word for user %0d", user));
      return;
    end
    word = tpc_expect[user].pop_front();
    tpc_words++;
    if (up != word.up)
      fail($sformatf("TPC bit of user %0d (sample %0d) is %0d, expected %0d", user, word.odd_sample, up, word.up));

    foreach (tpc_sent[i]) begin
      if (tpc_sent[i].odd_sample != word.odd_sample)
        continue;
      ahead++;
      if (tpc_sent[i].finger_pos != word.finger_pos)
        continue;
      if ((tpc_sent[i].part == word.part && tpc_sent[i].user > user)
          || (tpc_sent[i].part > word.part && tpc_sent[i].rank >= word.rank))
        fail($sformatf("TPC word of user %0d left after user %0d of the same round", user, tpc_sent[i].user));
    end

    latency = edge_count - 1 - word.despread_edge;
    if (latency < 0)
      fail($sformatf("TPC word of user %0d set %0d cycles before its despread edge", user, -latency));
    if (!word.contended) begin
      tpc_uncontended++;
      tpc_last_latency = int'(latency);
      if (latency > tpc_max_latency)
        tpc_max_latency = int'(latency);
      if (latency > TPC_BUDGET)
        fail($sformatf("TPC latency of user %0d is %0d cycles", user, latency));
    end else if (latency > TPC_BUDGET + ahead) begin
      fail($sformatf("TPC latency of user %0d is %0d cycles with %0d words of its round ahead", user, latency, ahead));
    end

    tpc_sent.push_back('{user, word.part, word.rank, word.finger_pos, word.odd_sample});
    if (tpc_sent.size() > 64)
      void'(tpc_sent.pop_front());
  endfunction

  // PAIRING
  function automatic void pair_tfci(int user, int frame_no);
    if (tfci_waiting[user] > 0)
      fail($sformatf("TFCI word of user %0d for frame %0d came while the word for frame %0d still waits for its frame",
                     user, frame_no, tfci_waiting_frame[user]));
    tfci_waiting[user]++;
    tfci_waiting_frame[user] = frame_no;
  endfunction

  function automatic void pair_frame(int user, int frame_no);
    if (tfci_waiting[user] == 0)
      fail($sformatf("frame %0d of user %0d started on sym_ without a TFCI word", frame_no, user));
    else if (tfci_waiting[user] > 1 || tfci_waiting_frame[user] != frame_no)
      fail($sformatf("frame %0d of user %0d follows %0d TFCI words, the last for frame %0d", frame_no, user,
                     tfci_waiting[user], tfci_waiting_frame[user]));
    tfci_waiting[user] = 0;
  endfunction

  // A word that comes with none expected belongs to a dropped frame if that frame's last TFCI value was
  // formed within the decode budget.
  function automatic void check_tfci(int user, bit [9:0] word);
    tfci_expect_t expected_word;
    bit [9:0] sent;
    if (tfci_expect[user].size() == 0) begin
      if (dropped_edge[user] >= 0 && edge_count - dropped_edge[user] <= TFCI_BUDGET + 1)
        fail($sformatf("TFCI word %h of user %0d for frame %0d, which the writer dropped (decoded %h)", word, user,
                       dropped_frame[user], dropped_word[user]));
      else
        fail($sformatf("unexpected TFCI word for user %0d", user));
      pair_tfci(user, -1);
      return;
    end
    expected_word = tfci_expect[user].pop_front();
    tfci_words++;
    tfci_seen_edge[user] = edge_count - 1;
    pair_tfci(user, expected_word.frame_no);
    if (word != expected_word.word)
      fail($sformatf("TFCI word of user %0d is %h, expected %h", user, word, expected_word.word));
    sent = tx.tfci_word(user, tx.frame_of_chip(user, (expected_word.odd_sample - 1) / 2));
    if (expected_word.word != sent)
      fail($sformatf("model decoded TFCI %h for user %0d, transmitted %h", expected_word.word, user, sent));
  endfunction

  function automatic void check_beat();
    int user = sym_tid;
    bit [29:0] expected;
    beats++;
    if (beat_now[user] < 0) begin
      if (frame_expect[user].size() == 0) begin
        fail($sformatf("beat for user %0d, which has no complete frame", user));
        return;
      end
      frame_now[user] = frame_expect[user].pop_front();
      frame_now_appear[user] = frame_appear[user].pop_front();
      beat_now[user] = 0;
      if (tfci_seen_edge[user] >= 0 && tfci_seen_edge[user] < frame_now_appear[user])
        early_releases++;
      pair_frame(user, frame_now[user].frame_no);
    end
    model.take_beat(user);
    expected = model.beat(frame_now[user], beat_now[user]);
    if (sym_tdata[29:0] != expected || sym_tdata[31:30] != 2'b00)
      fail($sformatf("beat %0d of user %0d is %h, expected %h", beat_now[user], user, sym_tdata, expected));
    if (sym_tlast != (beat_now[user] == LAST_BEAT))
      fail($sformatf("tlast is %0d on beat %0d of user %0d", sym_tlast, beat_now[user], user));
    beat_now[user]++;
    if (beat_now[user] > LAST_BEAT) begin
      beat_now[user] = -1;
      frames_done[user]++;
    end
  endfunction

  // DEADLINES
  // The queues are scanned only at the earliest due edge of a queued word. Words taken off the queues
  // leave that edge early, which costs one idle scan.
  function automatic void due_at(longint due_edge);
    if (due_edge < deadline_edge)
      deadline_edge = due_edge;
  endfunction

  function automatic void check_deadlines();
    if (edge_count < deadline_edge)
      return;
    deadline_edge = longint'(1) << 62;
    for (int u = 0; u < USERS; u++) begin
      if (tpc_expect[u].size() > 0 && tpc_expect[u][0].due_edge <= edge_count) begin
        fail($sformatf("TPC word of user %0d for sample %0d never came", u, tpc_expect[u][0].odd_sample));
        void'(tpc_expect[u].pop_front());
      end
      if (tfci_expect[u].size() > 0 && tfci_expect[u][0].due_edge <= edge_count) begin
        fail($sformatf("TFCI word of user %0d for sample %0d never came", u, tfci_expect[u][0].odd_sample));
        void'(tfci_expect[u].pop_front());
      end
      if (tpc_expect[u].size() > 0)
        due_at(tpc_expect[u][0].due_edge);
      if (tfci_expect[u].size() > 0)
        due_at(tfci_expect[u][0].due_edge);
    end
  endfunction

  // AXI4-STREAM AND READY
  typedef enum { READY_HIGH, READY_RANDOM, READY_STALL } ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  ready_mode_t ready_after_stall = READY_HIGH;
  int          stall_cycles = 0;
  bit          stall_begun = 1'b0;
  longint      stall_begin_edge = 0;

  bit          hold = 1'b0;
  logic [31:0] hold_data;
  logic [3:0]  hold_id;
  logic        hold_last;

  // A beat offered before its frame is complete shows a readout that started at the release, also while
  // sym_tready is low and the beat cannot be taken.
  function automatic void check_stream();
    if (sym_tvalid && !hold && beat_now[sym_tid] < 0 && frame_expect[sym_tid].size() == 0)
      fail($sformatf("beat offered for user %0d, which has no complete frame", sym_tid));
    if (hold) begin
      if (!sym_tvalid)
        fail("sym_tvalid fell before its beat was taken");
      else if (sym_tdata != hold_data || sym_tid != hold_id || sym_tlast != hold_last)
        fail("sym_ payload changed while sym_tready was low");
    end
    hold = sym_tvalid && !sym_tready;
    hold_data = sym_tdata;
    hold_id = sym_tid;
    hold_last = sym_tlast;
    if (sym_tvalid && sym_tready)
      check_beat();
  endfunction

  function automatic void drive_ready();
    if (ready_mode == READY_STALL) begin
      if (!stall_begun && sym_tvalid) begin
        stall_begun = 1'b1;
        stall_begin_edge = edge_count;
      end
      if (stall_begun && edge_count + 1 >= stall_begin_edge + stall_cycles)
        ready_mode = ready_after_stall;
    end

    case (ready_mode)
      READY_HIGH:
        sym_tready <= 1'b1;
      READY_RANDOM:
        sym_tready <= (random.next() % 8) != 0;
      READY_STALL:
        sym_tready <= 1'b0;
    endcase
  endfunction

  // CLOCK EDGE MONITOR
  // Outputs seen at an edge were set by the edge before it. Keep large locals (a frame_t, a queue) out of
  // every function called from here, because Verilator inlines these functions and clears all their
  // locals at every edge.
  // As for the APB outputs below, the valids are judged only after a clk edge with rst_n low.
  bit   core_cleared = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n)
      core_cleared <= 1'b1;
    if (!finished) begin
      if (samp_valid && rst_n)
        accept_sample();
      if (!rst_n) begin
        if (core_cleared && (sym_tvalid || tpc_valid || tfci_valid))
          fail("an output valid is high while rst_n is low");
        hold = 1'b0;
      end else begin
        if (tpc_valid)
          check_tpc(tpc_user, tpc_bit);
        if (tfci_valid)
          check_tfci(tfci_user, tfci_data);
        check_stream();
      end
      check_deadlines();
      drive_ready();
      if (edge_count >= cycle_budget) begin
        fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_budget));
        first_error = $sformatf("watchdog at %0d cycles, first error: %s", cycle_budget, first_error);
        finish_run();
      end
    end
  end

  // APB
  event apb_setup;
  real  apb_setup_ns = 0.0;
  real  apb_answer_ns = 0.0;

  // A register cleared through a synchroniser whose output starts low sees no reset edge in a
  // simulation until its own clock's first edge, so the APB outputs are judged only after a pclk edge
  // with presetn low.
  bit   apb_cleared = 1'b0;

  always @(posedge pclk) begin
    if (!presetn)
      apb_cleared <= 1'b1;
    if (!finished && apb_cleared) begin
      if (pslverr && !pready)
        fail("pslverr without pready");
      if (prdata != '0 && !(psel && penable && pready && !pwrite))
        fail($sformatf("prdata is %h outside the last cycle of a read", prdata));
    end
  end

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit done);
    done = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(posedge pclk);
    -> apb_setup;
    apb_setup_ns = $realtime;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : '0;
    @(posedge pclk);
    if (presetn) begin
      @(negedge pclk);
      penable = 1'b1;
      for (int i = 0; i < APB_TIMEOUT; i++) begin
        @(posedge pclk);
        if (!presetn)
          break;
        if (pready) begin
          apb_answer_ns = $realtime;
          rdata = prdata;
          error = pslverr;
          done = 1'b1;
          break;
        end
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    if (!done && presetn)
      fail($sformatf("APB access (write %0d) to %h got no pready in %0d cycles", write, addr, APB_TIMEOUT));
  endtask

  // Writes are mirrored into the model, except while rst_n is low, where they must be refused.
  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit done;
    bit in_reset;
    in_reset = !rst_n;
    apb_transfer(1'b1, addr, data, rdata, error, done);
    if (!done)
      return;
    if (in_reset) begin
      if (!error)
        fail($sformatf("write of %h during core reset had no pslverr", addr));
      return;
    end
    if (error != model.apb_write(addr, data))
      fail($sformatf("write of %h to %h: pslverr %0d, model expects %0d", data, addr, error, !error));
  endtask

  task automatic reg_write_error(input bit [11:0] addr, input bit [31:0] data, input bit expected);
    bit [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b1, addr, data, rdata, error, done);
    if (!done)
      return;
    if (error != expected)
      fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", data, addr, error, expected));
    if (error != model.apb_write(addr, data))
      fail($sformatf("model disagrees on pslverr of the write to %h", addr));
  endtask

  // A register that the core updates during the access may return the value before or after.
  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit error;
    bit done;
    bit in_reset;
    in_reset = !rst_n;
    old_value = model.apb_read(addr) & read_mask(addr);
    apb_transfer(1'b0, addr, 32'h0, data, error, done);
    if (!done)
      return;
    if (in_reset) begin
      if (!error)
        fail($sformatf("read of %h during core reset had no pslverr", addr));
      return;
    end
    new_value = model.apb_read(addr) & read_mask(addr);
    if (error)
      fail($sformatf("read of %h returned pslverr", addr));
    else if ((data & read_mask(addr)) != old_value && (data & read_mask(addr)) != new_value)
      fail($sformatf("read of %h returned %h, model expects %h", addr, data, new_value));
  endtask

  task automatic reg_check(input bit [11:0] addr, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("read of %h returned %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  // CONFIGURATION
  function automatic bit [31:0] u_ctrl(bit enable, int data_shift, int tfci_shift);
    return 32'(enable) | (32'(data_shift) << 8) | (32'(tfci_shift) << 16);
  endfunction

  function automatic bit [31:0] f_ctrl(bit enable, int local_user, int delay);
    return 32'(enable) | (32'(local_user) << 1) | (32'(delay) << 8);
  endfunction

  // Both user bits differ from those of the finger's usual user
  function automatic int moved_user(int finger);
    return (finger / PATHS_PER_USER) ^ (USERS_PER_PART - 1);
  endfunction

  task automatic load_pilots();
    for (int s = 0; s < SLOTS_PER_FRAME; s++)
      reg_write(broadcast_addr(WORD_PILOT + s), 32'(tx.pilot[s]));
  endtask

  // Paths go to fingers first_finger onwards of the user's partition.
  task automatic setup_user(input int user, input int frame_offset, input int paths, input int delays[CHANNEL_PATHS],
                            input int first_finger, input real magnitude, input bit [15:0] target);
    bit [23:0] number;
    int part;
    int local_user;
    part = user / USERS_PER_PART;
    local_user = user % USERS_PER_PART;
    number = 24'(random.next());
    tx.add_user(user, frame_offset, number, paths, delays, magnitude, random);
    reg_write(user_addr(user, WORD_U_OFFSET), frame_offset);
    reg_write(user_addr(user, WORD_U_CODE), 32'(number));
    reg_write(sir_target_addr(user), 32'(target));
    for (int p = 0; p < paths && p < PATHS_PER_USER; p++)
      reg_write(part_addr(part, WORD_F_CTRL + first_finger + p), f_ctrl(1'b1, local_user, delays[p]));
    reg_write(user_addr(user, WORD_U_CTRL), u_ctrl(1'b1, random.range(8, 10), random.range(8, 10)));
  endtask

  function automatic void spread_delays(output int delays[CHANNEL_PATHS]);
    delays[0] = random.range(0, 470);
    for (int p = 1; p < CHANNEL_PATHS; p++)
      delays[p] = delays[p - 1] + random.range(2, 19);
  endfunction

  // Log-uniform from 2 to 160, around the S / I of every run, so that both TPC bits occur
  function automatic bit [15:0] random_target();
    return 16'(int'(512.0 * (2.0 ** (6.3 * random.uniform()))));
  endfunction

  // SIR EDGE
  // Twins of the transmitter and the model run ahead to the next SIR words of users 0 to 2. A user with an
  // odd S and an I of 1 to 256 gets the target floor(256 S / I), which puts T I less than 256 below 256 S,
  // so the LSB of S alone decides its TPC bit.
  task automatic aim_sir_targets(input int tries);
    rake_tx    preview_tx;
    rake_model preview_model;
    sir_t      word;
    sir_t      words[USERS_PER_PART - 1];
    longint    index;
    longint    first_word;
    longint    last_word;
    int        found;
    int        aimed;
    aimed = 0;
    for (int t = 0; t < tries && aimed == 0; t++) begin
      // mid-cycle, with every sample sent already taken by the model
      wait_cycles(1);
      #(period_ns * 0.5);
      while (tx_index != accepted) begin
        wait_cycles(1);
        #(period_ns * 0.5);
      end

      preview_tx = tx.twin();
      preview_model = new model;
      preview_model.sir_q.delete();
      index = tx_index;
      found = 0;
      while (found < USERS_PER_PART - 1) begin
        preview_model.sample(preview_tx.sample(index));
        index++;
        while (preview_model.sir_q.size() > 0) begin
          word = preview_model.sir_q.pop_front();
          if (word.user < USERS_PER_PART - 1) begin
            words[found] = word;
            found++;
          end
        end
      end

      first_word = index;
      last_word = 0;
      foreach (words[i]) begin
        longint target;
        if (words[i].odd_sample < first_word)
          first_word = words[i].odd_sample;
        if (words[i].odd_sample > last_word)
          last_word = words[i].odd_sample;
        if (words[i].signal % 2 == 0 || words[i].interf < 1 || words[i].interf > 256)
          continue;
        target = (256 * longint'(words[i].signal)) / words[i].interf;
        if (target > 16'hFFFF)
          continue;
        reg_write(sir_target_addr(words[i].user), 32'(target));
        note($sformatf("INFO target of user %0d set to %0d for S %0d and I %0d", words[i].user, target,
                       words[i].signal, words[i].interf));
        aimed++;
      end
      if (accepted >= first_word)
        fail("SIR targets were written after the words they were aimed at");
      wait_chip(last_word / 2 + 20);
    end
    if (aimed == 0)
      fail($sformatf("no SIR word of users 0 to 2 in %0d slots had an odd S and an I of 1 to 256", tries));
  endtask

  task automatic start_samples();
    tx.restart();
    tx_index = 0;
    last_sample_edge = -1;
    sample_run = 1'b1;
  endtask

  task automatic wait_cycles(input longint cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Waking a process at every clk edge is costly in Verilator, so long waits sleep through whole
  // cycles and count only the last few edges.
  task automatic wait_edge(input longint target);
    if (target - edge_count > 3)
      #((target - edge_count - 2) * period_ns);
    while (edge_count < target)
      @(posedge clk);
  endtask

  // Until the round of reference chip r has run. Samples are at least SAMPLE_GAP cycles apart.
  task automatic wait_chip(input longint chip);
    longint missing;
    missing = 2 * chip + 2 - accepted;
    if (missing > 3)
      wait_edge(edge_count + (missing - 2) * SAMPLE_GAP);
    while (accepted < 2 * chip + 2)
      @(posedge clk);
  endtask

  // Drop rst_n between clk edges and keep the model in step.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    flush_expectations();
  endtask

  // The core's reset ends for the APB port at most 10 clk and 2 pclk cycles after rst_n rises. The task
  // returns one pclk cycle ahead of the first setup edge at or after that point, because apb_transfer
  // drives its setup phase in the cycle after it is called.
  task automatic wait_apb_reset_end();
    real reset_end;
    reset_end = core_release_ns + 10.0 * period_ns + 2.0 * 2.0 * PCLK_HALF;
    @(posedge pclk);
    while ($realtime + 2.0 * PCLK_HALF < reset_end)
      @(posedge pclk);
  endtask

  // Samples stop first, so that the next accepted sample is reference sample 0 after a clean start.
  task automatic release_core_reset();
    sample_run = 1'b0;
    wait_cycles(2);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    wait_apb_reset_end();
  endtask

  // rst_n rises in the setup phase of an access, less than 16 ns ahead of its setup edge, while the
  // core's reset synchroniser still holds. The access must be refused and have no effect.
  task automatic release_core_reset_under(input bit write, input bit [11:0] addr, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit error;
    bit done;
    sample_run = 1'b0;
    wait_cycles(2);
    fork
      apb_transfer(write, addr, wdata, rdata, error, done);
      begin
        @(apb_setup);
        @(posedge clk);
        #(period_ns * 0.41);
        rst_n = 1'b1;
        core_release_ns = $realtime;
      end
    join
    if (done && !error)
      fail($sformatf("access to %h that started as rst_n rose had no pslverr", addr));
    wait_apb_reset_end();
  endtask

  task automatic check_status(input int user, input bit overrun);
    reg_check(user_addr(user, WORD_U_STATUS), 32'(overrun), 32'h1);
  endtask

  function automatic void check_frames_done(int expected);
    for (int u = 0; u < USERS; u++)
      if (frames_done[u] != expected)
        fail($sformatf("user %0d delivered %0d whole frames, expected %0d", u, frames_done[u], expected));
  endfunction

  function automatic void check_leftovers(longint tail);
    for (int u = 0; u < USERS; u++) begin
      if (frame_appear[u].size() > 0 && frame_appear[u][0] + tail < edge_count)
        fail($sformatf("frame of user %0d was never read out", u));
      if (beat_now[u] >= 0 && frame_now_appear[u] + tail < edge_count)
        fail($sformatf("frame of user %0d stopped after %0d beats", u, beat_now[u]));
      if (tfci_waiting[u] > 0 && !model.frame_pending(u, tfci_waiting_frame[u]))
        fail($sformatf("TFCI word of user %0d for frame %0d has no frame on sym_", u, tfci_waiting_frame[u]));
    end
  endfunction

  function automatic void report_counts();
    note($sformatf("INFO %0d TPC words (%0d uncontended), %0d TFCI words, %0d beats, %0d of %0d sample values saturated",
                   tpc_words, tpc_uncontended, tfci_words, beats, tx.saturated, tx.sent));
    if (beats > 0)
      note($sformatf("INFO %0d frames were released before their data ended", early_releases));
  endfunction

  // RUNS
  // 16 users on three paths each, one sample every 13 cycles for a frame and a slot, and sym_tready low
  // for 43,000 cycles from the first beat offered. The frame offsets are 0 to 15 chips in random order,
  // so that every pilot field ends in a round of its own. A spread of 15 chips moves the 44,000-cycle
  // limit by at most 390 cycles.
  task automatic run_workload();
    int delays[CHANNEL_PATHS];
    int offsets[USERS];
    int reading[PARTS];
    int mover = 5;
    int mover_path = 1;
    int mover_finger;
    int mover_delay;
    longint start;
    cycle_budget = 1_150_000;
    ready_mode = READY_STALL;
    ready_after_stall = READY_HIGH;
    stall_cycles = 43_000;
    load_pilots();

    for (int u = 0; u < USERS; u++)
      offsets[u] = u;
    for (int u = USERS - 1; u > 0; u--) begin
      int other;
      int swapped;
      other = random.range(0, u);
      swapped = offsets[u];
      offsets[u] = offsets[other];
      offsets[other] = swapped;
    end

    for (int u = 0; u < USERS; u++) begin
      bit [15:0] target;
      target = random_target();
      spread_delays(delays);
      if (u == 0)
        delays = '{0, 4, 11};
      // both ends of the delay window on the first two paths, which always have fingers
      if (u == 9)
        delays = '{0, MAX_DELAY, 255};
      if (u == 15)
        delays = '{MAX_DELAY, MAX_DELAY - 7, MAX_DELAY - 14};
      if (u == 3)
        target = 16'h0000;
      if (u == 12)
        target = 16'hFFFF;
      setup_user(u, offsets[u], CHANNEL_PATHS, delays, PATHS_PER_USER * (u % USERS_PER_PART), 2.5, target);
    end

    // User 0's TFCI values are scaled down by four, which keeps all its transform outputs below 64, so
    // that an error of 64 in any output moves the decision.
    tie_user = 0;
    reg_write(user_addr(0, WORD_U_CTRL), u_ctrl(1'b1, model.data_shift[0], model.tfci_shift[0] + 2));
    start_samples();

    // One finger moves by a half chip in the middle of slot 3 of the mover's first frame.
    mover_finger = PATHS_PER_USER * (mover % USERS_PER_PART) + mover_path;
    mover_delay = tx.delay[mover][mover_path] + 1;
    wait_chip(ROUND_LAG_CHIPS + tx.offset[mover] + 3 * CHIPS_PER_SLOT + 1000);
    reg_write(part_addr(mover / USERS_PER_PART, WORD_F_CTRL + mover_finger),
              f_ctrl(1'b1, mover % USERS_PER_PART, mover_delay));
    reg_check(part_addr(mover / USERS_PER_PART, WORD_F_STATUS + mover_finger), (mover_delay - 1) << 8, 32'h1FF << 8);

    // The new delay is active from the next slot boundary, with the estimate cleared until its pilot field ends.
    wait_chip(ROUND_LAG_CHIPS + tx.offset[mover] + 4 * CHIPS_PER_SLOT + 800);
    reg_check(part_addr(mover / USERS_PER_PART, WORD_F_STATUS + mover_finger), mover_delay << 8, 32'h101_FF00);
    reg_check(part_addr(0, WORD_F_STATUS + 0), 32'h100_0001, 32'h101_FF01);
    reg_check(part_addr(3, WORD_F_STATUS + PATHS_PER_USER * 3), 32'h100_0001 | (MAX_DELAY << 8), 32'h101_FF01);
    aim_sir_targets(4);

    // The next frame's writers pass their slot-1 word 0 about 67,600 cycles after the first beat.
    wait (stall_begun);
    start = stall_begin_edge;
    note($sformatf("INFO stall of %0d cycles from edge %0d", stall_cycles, start));
    wait_edge(start + 69_500);
    for (int u = 0; u < USERS; u++) begin
      bit [31:0] data;
      check_status(u, 1'b0);
      reg_read(tfci_last_addr(u), data);
    end

    // rst_n falls while the last frame of each partition has about 16 beats to go.
    wait_edge(start + stall_cycles + USERS * (LAST_BEAT + 1) - 200);
    wait (beats >= USERS * (LAST_BEAT + 1) - PARTS * 16);
    reading = '{default: 0};
    for (int u = 0; u < USERS; u++) begin
      if (beat_now[u] > 0)
        reading[u / USERS_PER_PART]++;
      else if (frames_done[u] != 1)
        fail($sformatf("user %0d delivered %0d frames before the reset", u, frames_done[u]));
    end
    for (int p = 0; p < PARTS; p++)
      if (reading[p] != 1)
        fail($sformatf("partition %0d was reading %0d frames when rst_n fell", p, reading[p]));
    #(period_ns * 0.3);
    assert_core_reset();
    wait_cycles(300);
    release_core_reset();
    wait_cycles(3000);

    if (early_releases != USERS)
      fail($sformatf("only %0d frames were released before their data ended", early_releases));
    if (tpc_uncontended == 0)
      fail("no uncontended TPC word");
    if (tie_peak < 0 || tie_peak >= 64)
      fail($sformatf("TFCI word of user 0 peaked at %0d, expected below 64", tie_peak));
    report_counts();
    note($sformatf("FIGURE sample_interval_cycles %0d", min_interval));
    note($sformatf("FIGURE tpc_latency_cycles %0d", tpc_max_latency));
  endtask

  // Place of the user's frame in its partition's readout order
  function automatic int read_place(int user);
    int local_user = user % USERS_PER_PART;
    return ((user / USERS_PER_PART) % 2 == 1) ? USERS_PER_PART - 1 - local_user : local_user;
  endfunction

  // 16 users with frame offsets of 0 to 3 chips and sym_tready low for 62,000 cycles from the first beat
  // offered. The offsets give the readout order in each partition, which is reversed in partitions 1 and 3.
  // The frame read in place n reads its first region about 62,512 + 7,680 n cycles after the first beat,
  // and the next frame checks that region at 67,600, so only the first user read in each partition keeps
  // its next frame. Ready stays high until every writer has checked its slot-1 region, so that the stall
  // alone decides the overruns, and is random for the rest of the readout. The run goes on to the end of
  // the second frame, whose TFCI words come only for the frames kept.
  task automatic run_stall_over();
    int delays[CHANNEL_PATHS];
    longint start;
    cycle_budget = 2_060_000;
    ready_mode = READY_STALL;
    ready_after_stall = READY_HIGH;
    stall_cycles = 62_000;
    load_pilots();
    for (int u = 0; u < USERS; u++) begin
      spread_delays(delays);
      setup_user(u, read_place(u), 2, delays, PATHS_PER_USER * (u % USERS_PER_PART), 3.0, random_target());
    end
    start_samples();
    wait (stall_begun);
    start = stall_begin_edge;
    note($sformatf("INFO stall of %0d cycles from edge %0d", stall_cycles, start));

    // The next frame's writer reaches its slot-1 word 0 about 67,600 cycles after the first beat.
    wait_edge(start + 69_500);
    for (int u = 0; u < USERS; u++) begin
      check_status(u, read_place(u) != 0);
      if (model.overrun[u] != (read_place(u) != 0))
        fail($sformatf("model gives user %0d OVERRUN %0d", u, model.overrun[u]));
    end
    ready_mode = READY_RANDOM;

    // The frames before the dropped ones leave whole, and nothing follows them.
    wait_edge(start + stall_cycles + USERS * (LAST_BEAT + 1) + 1000);
    wait (beats >= USERS * (LAST_BEAT + 1));
    wait_edge(edge_count + 1500);
    check_frames_done(1);
    reg_write(user_addr(3, WORD_U_STATUS), 32'h1);
    check_status(3, 1'b0);
    check_status(1, 1'b1);
    check_status(12, 1'b1);

    // The second frame: a TFCI word and a whole frame for the first user read in each partition, neither
    // for the others, whose TFCI_LAST keeps the first frame's word.
    wait_chip(ROUND_LAG_CHIPS + 3 + 2 * CHIPS_PER_FRAME);
    wait (beats >= (USERS + PARTS) * (LAST_BEAT + 1));
    wait_edge(edge_count + 1500);
    for (int u = 0; u < USERS; u++) begin
      bit [31:0] data;
      if (frames_done[u] != ((read_place(u) == 0) ? 2 : 1))
        fail($sformatf("user %0d delivered %0d whole frames by the end of the second", u, frames_done[u]));
      reg_read(tfci_last_addr(u), data);
    end
    if (tfci_words != USERS + PARTS)
      fail($sformatf("%0d TFCI words in two frames, expected %0d", tfci_words, USERS + PARTS));
    report_counts();
  endtask

  // An APB transfer with rst_n falling a given time after its setup edge
  task automatic transfer_into_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input real delay_ns);
    bit [31:0] rdata;
    bit error;
    bit done;
    fork
      apb_transfer(write, addr, wdata, rdata, error, done);
      begin
        @(apb_setup);
        #(delay_ns);
        assert_core_reset();
      end
    join
    if (!done)
      fail($sformatf("APB transfer to %h hung across the core reset", addr));
  endtask

  // An APB transfer with presetn pulsed a given time after its setup edge
  task automatic transfer_into_apb_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                         input real delay_ns, output bit done);
    bit [31:0] rdata;
    bit error;
    fork
      apb_transfer(write, addr, wdata, rdata, error, done);
      begin
        @(apb_setup);
        #(delay_ns);
        presetn = 1'b0;
        #(2.3 * 2.0 * PCLK_HALF);
        presetn = 1'b1;
      end
    join
  endtask

  // presetn falls from 18 to 93 ns after the event that starts a SCRATCH write, so around the core's
  // capture of the request, which follows the setup edge at 20 ns by two or three clk cycles. The write
  // must take effect whole or not at all, and both must occur.
  task automatic cut_writes_by_apb_reset();
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit error;
    bit done;
    bit read_done;
    int taken = 0;
    int lost = 0;
    for (int i = 0; i < 16; i++) begin
      real cut_ns;
      cut_ns = 18.0 + 5.0 * i;
      old_value = (i % 2 == 0) ? 32'hA5A5_5A5A : 32'h3C3C_C3C3;
      new_value = ~old_value;
      reg_write(ADDR_SCRATCH, old_value);
      transfer_into_apb_reset(1'b1, ADDR_SCRATCH, new_value, cut_ns, done);
      apb_transfer(1'b0, ADDR_SCRATCH, 32'h0, data, error, read_done);
      if (error) begin
        fail("read of SCRATCH after presetn returned pslverr");
      end else if (data == new_value) begin
        void'(model.apb_write(ADDR_SCRATCH, new_value));
        taken++;
      end else if (data != old_value) begin
        fail($sformatf("SCRATCH reads %h after a write of %h cut by presetn at %0.1f ns, expected %h or %h", data,
                       new_value, cut_ns, old_value, new_value));
      end else begin
        lost++;
        if (done)
          fail($sformatf("write of %h completed before presetn but did not take effect", new_value));
      end
    end
    note($sformatf("INFO presetn cut 16 SCRATCH writes, %0d took effect", taken));
    if (taken == 0 || lost == 0)
      fail($sformatf("presetn cuts left %0d writes done and %0d lost, expected some of each", taken, lost));
  endtask

  // rst_n falls from 90 to 15 ns ahead of the point at which the same refused U_OFFSET write, uncut, saw
  // pready. That covers the span from the core's acknowledge to the APB answer, so the answer of some
  // writes is on its way when the core's state is cleared. Every write must still end with pslverr.
  task automatic cut_refusals_by_reset();
    bit [11:0] offset_addr;
    bit [31:0] rdata;
    bit error;
    bit done;
    real answer_ns;
    offset_addr = user_addr(6, WORD_U_OFFSET);
    for (int i = 0; i < 16; i++) begin
      real cut_ns;
      reg_write(user_addr(6, WORD_U_CTRL), u_ctrl(1'b1, 9, 9));
      reg_write_error(offset_addr, 32'd300, 1'b1);
      answer_ns = apb_answer_ns - apb_setup_ns;
      cut_ns = answer_ns - 90.0 + 5.0 * i;
      fork
        apb_transfer(1'b1, offset_addr, 32'd300, rdata, error, done);
        begin
          @(apb_setup);
          #(cut_ns);
          assert_core_reset();
        end
      join
      if (done && !error)
        fail($sformatf("refused write to %h returned OKAY with rst_n falling %0.1f ns before its answer", offset_addr,
                       answer_ns - cut_ns));
      wait_cycles(20);
      release_core_reset();
    end
    reg_check(offset_addr, 32'h0);
  endtask

  // test_mode bypasses the synchronisers, so an rst_n pulse between two clk edges reaches only the
  // asynchronous clears. It falls while the user's next TPC word is in the product stage, three edges
  // before tpc_valid would show it, which the latency of the last uncontended word places, and the word
  // must not come out.
  task automatic pulse_reset_in_test_mode(input int user);
    longint product_edge;
    int waited = 0;
    while (tpc_expect[user].size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (tpc_expect[user].size() == 0 || tpc_last_latency < 0) begin
      fail($sformatf("no TPC word of user %0d to time the test-mode reset on", user));
      return;
    end
    product_edge = tpc_expect[user][0].despread_edge + 1 + tpc_last_latency - 3;
    test_mode = 1'b1;
    while (edge_count < product_edge) begin
      @(posedge clk);
      #(period_ns * 0.2);
    end
    if (edge_count != product_edge)
      fail($sformatf("test-mode reset came at edge %0d, after the product stage", edge_count));

    // pulse in the high phase of clk
    assert_core_reset();
    #(period_ns * 0.2);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    sample_run = 1'b0;
    wait_cycles(8);
    test_mode = 1'b0;
    wait_cycles(20);
  endtask

  // presetn alone and then rst_n alone, each cutting APB transfers in mid-traffic, with users whose
  // pilots end in the same round, and last an rst_n pulse in test mode.
  task automatic run_resets();
    real phases[6] = '{0.4, 1.3, 2.2, 3.1, 4.6, 6.5};
    int none[CHANNEL_PATHS] = '{0, 0, 0};
    int users[5] = '{0, 1, 6, 13, 10};
    int offsets[5] = '{5, 60, 133, 201, 301};
    int delays[CHANNEL_PATHS];
    bit [11:0] pilot_addr;
    bit [11:0] code_addr;
    bit [31:0] data;
    bit done;
    int words;
    cycle_budget = 160_000;
    ready_mode = READY_HIGH;
    pilot_addr = part_addr(2, WORD_PILOT + 5);
    code_addr = user_addr(14, WORD_U_CODE);
    load_pilots();

    // Same round: 0, 4, 8 and 12 leave their partitions together, 2 and 3 share partition 0's
    // port in one cycle with 7 arriving from partition 1.
    spread_delays(delays);
    setup_user(0, 40, 3, delays, 0, 4.0, random_target());
    spread_delays(delays);
    setup_user(1, 40, 3, delays, 3, 4.0, random_target());
    setup_user(2, 40, 0, none, 0, 4.0, random_target());
    spread_delays(delays);
    setup_user(3, 40, 3, delays, 9, 4.0, random_target());
    for (int u = 4; u < USERS; u += 4) begin
      spread_delays(delays);
      setup_user(u, 40, 3, delays, 0, 4.0, random_target());
    end
    spread_delays(delays);
    setup_user(7, 40, 3, delays, 9, 4.0, random_target());
    start_samples();
    wait_chip(ROUND_LAG_CHIPS + 40 + 900);

    // presetn cuts a partition read, then a write and reads in the first pclk cycle after it
    foreach (phases[i]) begin
      bit [31:0] value;
      value = 32'h5C00_0000 + i;
      transfer_into_apb_reset(1'b0, pilot_addr, 32'h0, phases[i] * 2.0 * PCLK_HALF, done);
      reg_write(ADDR_SCRATCH, value);
      reg_check(ADDR_SCRATCH, value);
      reg_read(pilot_addr, data);
    end

    // Writes cut by presetn take effect or not, and the register shows which.
    foreach (phases[i]) begin
      bit [31:0] value;
      bit error;
      bit read_done;
      value = 32'h00A0_0000 + i;
      transfer_into_apb_reset(1'b1, code_addr, value, phases[i] * 2.0 * PCLK_HALF, done);
      apb_transfer(1'b0, code_addr, 32'h0, data, error, read_done);
      if (error)
        fail("read of U_CODE after presetn returned pslverr");
      if (data == value)
        void'(model.apb_write(code_addr, value));
      else if (data != model.apb_read(code_addr))
        fail($sformatf("U_CODE of user 14 reads %h after a cut write of %h", data, value));
      else if (done)
        fail($sformatf("write of %h completed before presetn but did not take effect", value));
    end

    // The first TPC words show that presetn left the traffic alone.
    wait_chip(ROUND_LAG_CHIPS + 40 + 1535 + 60);
    words = tpc_words;
    if (words != 8)
      fail($sformatf("%0d TPC words after the first pilot field, expected 8", words));
    reg_read(part_addr(0, WORD_F_STATUS + 1), data);
    if (!data[24])
      fail("F_STATUS of finger 1 shows no estimate after the first pilot field");

    // rst_n cuts a partition write in mid-traffic; the register must read back cleared.
    transfer_into_reset(1'b1, part_addr(1, WORD_PILOT + 7), 32'h2A, 1.5 * 2.0 * PCLK_HALF + 3.1);
    reg_write(ADDR_SCRATCH, 32'hDEAD_BEEF);
    reg_read(ADDR_ID, data);
    reg_write(user_addr(6, WORD_U_CTRL), u_ctrl(1'b1, 9, 9));
    wait_cycles(200);

    // A write inside the window in which the reset is still ending is refused, and the first access
    // after the window reads SCRATCH unchanged.
    release_core_reset_under(1'b1, ADDR_SCRATCH, 32'h2468_ACE0);
    reg_check(ADDR_SCRATCH, 32'h0);
    reg_write(ADDR_SCRATCH, 32'h1357_9BDF);
    reg_check(ADDR_SCRATCH, 32'h1357_9BDF);
    reg_check(part_addr(1, WORD_PILOT + 7), 32'h0);
    reg_check(user_addr(6, WORD_U_CTRL), 32'h0);
    reg_check(user_addr(0, WORD_U_OFFSET), 32'h0);
    // active finger copies
    for (int p = 0; p < PARTS; p++)
      for (int f = 0; f < FINGERS; f++)
        reg_check(part_addr(p, WORD_F_STATUS + f), 32'h0);

    // rst_n cuts a partition read. A read inside the window is refused, and the read in the first
    // pclk cycle after the window is served.
    reg_write(part_addr(2, WORD_PILOT + 3), 32'h15);
    transfer_into_reset(1'b0, part_addr(2, WORD_PILOT + 3), 32'h0, 2.6 * 2.0 * PCLK_HALF);
    reg_read(ADDR_SCRATCH, data);
    wait_cycles(40);
    release_core_reset_under(1'b0, ADDR_ID, 32'h0);
    reg_check(ADDR_SCRATCH, 32'h0);
    reg_check(part_addr(2, WORD_PILOT + 3), 32'h0);

    // rst_n late in a top register write, then a read in the first pclk cycle after the window
    reg_write(sir_target_addr(4), 32'h0777);
    transfer_into_reset(1'b1, sir_target_addr(4), 32'h0555, 4.2 * 2.0 * PCLK_HALF);
    wait_cycles(40);
    release_core_reset();
    reg_check(sir_target_addr(4), 32'h0);

    // Resets across the request and the answer of the clock crossing
    cut_writes_by_apb_reset();
    cut_refusals_by_reset();

    // Traffic from reference sample 0 again, without contention
    wait_cycles(30);
    tx.clear_users();
    load_pilots();
    foreach (users[i]) begin
      spread_delays(delays);
      setup_user(users[i], offsets[i], 2, delays, PATHS_PER_USER * (users[i] % USERS_PER_PART), 5.0, random_target());
    end
    start_samples();

    // User 10's first word comes 100 chips after user 13's and meets a reset that no clk edge sees.
    wait_chip(ROUND_LAG_CHIPS + 301 + 1535 - 2);
    if (tpc_words != words + 4)
      fail($sformatf("%0d TPC words after the restart, expected 4", tpc_words - words));
    pulse_reset_in_test_mode(10);
    report_counts();
  endtask

  // REGISTER SWEEP
  // Space PARTS stands for the top registers
  function automatic bit [31:0] sweep_value(int space, int word);
    return mix32(space, word, 1, 0);
  endfunction

  // U_OFFSET keeps 15 bits so that no two offsets saturate to the same value. U_CTRL is written last and
  // cleared first, because its ENABLE freezes U_OFFSET and U_CODE.
  task automatic fill_registers(input bit clear);
    reg_write(ADDR_SCRATCH, clear ? 32'h0 : sweep_value(PARTS, 1));
    for (int u = 0; u < USERS; u++)
      reg_write(sir_target_addr(u), clear ? 32'h0 : sweep_value(PARTS, 16 + u));
    for (int p = 0; p < PARTS; p++) begin
      if (clear)
        for (int l = 0; l < USERS_PER_PART; l++)
          reg_write(part_addr(p, 4 * l + WORD_U_CTRL), 32'h0);
      for (int l = 0; l < USERS_PER_PART; l++) begin
        reg_write(part_addr(p, 4 * l + WORD_U_OFFSET), clear ? 32'h0 : sweep_value(p, 4 * l + 1) & 32'h7FFF);
        reg_write(part_addr(p, 4 * l + WORD_U_CODE), clear ? 32'h0 : sweep_value(p, 4 * l + 2));
      end
      for (int f = 0; f < FINGERS; f++)
        reg_write(part_addr(p, WORD_F_CTRL + f), clear ? 32'h0 : sweep_value(p, WORD_F_CTRL + f));
      for (int s = 0; s < SLOTS_PER_FRAME; s++)
        reg_write(part_addr(p, WORD_PILOT + s), clear ? 32'h0 : sweep_value(p, WORD_PILOT + s));
      if (!clear)
        for (int l = 0; l < USERS_PER_PART; l++)
          reg_write(part_addr(p, 4 * l + WORD_U_CTRL), sweep_value(p, 4 * l));
    end
  endtask

  function automatic bit part_word_mapped(int word);
    if (word < 4 * USERS_PER_PART)
      return 1'b1;
    if (word >= WORD_F_CTRL && word < WORD_F_CTRL + FINGERS)
      return 1'b1;
    if (word >= WORD_F_STATUS && word < WORD_F_STATUS + FINGERS)
      return 1'b1;
    if (word >= WORD_PILOT && word < WORD_PILOT + SLOTS_PER_FRAME)
      return 1'b1;
    return word == WORD_P_INFO;
  endfunction

  // Every word of the top, broadcast and partition spaces is read against the model while each RW field
  // holds a value of its own, so that a read that returns another word's field shows. Addresses 400 to
  // 7FC decode to nothing and keep their spot checks in the run. Each unmapped partition word is first
  // written with all ones while user 0 is enabled, so that such a write shows if it lands on a register
  // or is refused.
  task automatic sweep_registers();
    bit [31:0] data;
    fill_registers(1'b0);

    // Unmapped partition words, from 20 up in all partitions at once
    reg_write(user_addr(0, WORD_U_CTRL), sweep_value(0, WORD_U_CTRL) | 32'h1);
    for (int word = 4 * USERS_PER_PART; word < WORD_F_CTRL; word++)
      reg_write_error(part_addr(0, word), 32'hFFFF_FFFF, 1'b0);
    for (int word = WORD_F_CTRL; word < WORD_P_INFO; word++)
      if (!part_word_mapped(word))
        reg_write_error(broadcast_addr(word), 32'hFFFF_FFFF, 1'b0);

    // Read back
    for (int word = 0; word < 1024; word++)
      if (word < 256 || word >= 512)
        reg_read(12'(4 * word), data);
    fill_registers(1'b1);
  endtask

  // Register map, saturation, refusal and the broadcast space
  task automatic run_apb_regs();
    int delays[CHANNEL_PATHS] = '{7, 9, 30};
    bit [11:0] unmapped[10] = '{12'h00C, 12'h03C, 12'h0C0, 12'h1FC, 12'h400, 12'h5FC, 12'h600, 12'h7FC, 12'h0, 12'h0};
    bit [31:0] data;
    cycle_budget = 70_000;
    ready_mode = READY_HIGH;

    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_INFO, INFO_VALUE);
    for (int p = 0; p < PARTS; p++)
      reg_check(part_addr(p, WORD_P_INFO), INFO_VALUE);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_INFO, 32'h0);
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_INFO, INFO_VALUE);
    sweep_registers();

    // SCRATCH and the ignored address bits
    reg_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    reg_check(ADDR_SCRATCH, 32'hFFFF_FFFF);
    reg_write(ADDR_SCRATCH | 12'h3, 32'hA5C3_0F96);
    reg_check(ADDR_SCRATCH, 32'hA5C3_0F96);
    reg_check(ADDR_SCRATCH | 12'h2, 32'hA5C3_0F96);

    // Unmapped words read 0 with OKAY and ignore writes
    unmapped[8] = part_addr(1, 'h10);
    unmapped[9] = part_addr(3, 'h60);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i], 32'h0);
    end
    reg_check(ADDR_SCRATCH, 32'hA5C3_0F96);

    // Field widths and saturation
    reg_write(sir_target_addr(11), 32'hFFFF_FFFF);
    reg_check(sir_target_addr(11), 32'h0000_FFFF);
    for (int u = 0; u < USERS; u++)
      reg_check(tfci_last_addr(u), 32'h0);
    reg_write(user_addr(5, WORD_U_OFFSET), 32'h0000_FFFF);
    reg_check(user_addr(5, WORD_U_OFFSET), 32'd38399);
    reg_write(user_addr(5, WORD_U_OFFSET), 32'd38400);
    reg_check(user_addr(5, WORD_U_OFFSET), 32'd38399);
    reg_write(user_addr(5, WORD_U_OFFSET), 32'd38398);
    reg_check(user_addr(5, WORD_U_OFFSET), 32'd38398);
    reg_write(user_addr(5, WORD_U_CODE), 32'hFFFF_FFFF);
    reg_check(user_addr(5, WORD_U_CODE), 32'h00FF_FFFF);
    reg_write(part_addr(2, WORD_F_CTRL + FINGERS - 1), f_ctrl(1'b1, 3, 511));
    reg_check(part_addr(2, WORD_F_CTRL + FINGERS - 1), f_ctrl(1'b1, 3, MAX_DELAY));
    reg_write(part_addr(2, WORD_F_CTRL + FINGERS - 1), f_ctrl(1'b0, 3, 510));
    reg_check(part_addr(2, WORD_F_CTRL + FINGERS - 1), f_ctrl(1'b0, 3, MAX_DELAY));
    reg_write(part_addr(2, WORD_F_CTRL + FINGERS - 1), f_ctrl(1'b0, 1, MAX_DELAY));
    reg_check(part_addr(2, WORD_F_CTRL + FINGERS - 1), f_ctrl(1'b0, 1, MAX_DELAY));
    reg_write(user_addr(9, WORD_U_CTRL), 32'hFFFF_FFFE);
    reg_check(user_addr(9, WORD_U_CTRL), u_ctrl(1'b0, 31, 31));
    reg_write(user_addr(9, WORD_U_CTRL), 32'h0);
    reg_write(part_addr(3, WORD_F_STATUS + 2), 32'hFFFF_FFFF);
    reg_check(part_addr(3, WORD_F_STATUS + 2), 32'h0);
    reg_write(user_addr(10, WORD_U_STATUS), 32'hFFFF_FFFF);
    reg_check(user_addr(10, WORD_U_STATUS), 32'h0);

    // Broadcast writes reach every partition, broadcast reads return partition 0
    for (int s = 0; s < SLOTS_PER_FRAME; s++)
      reg_write(broadcast_addr(WORD_PILOT + s), 32'h40 - s);
    for (int p = 0; p < PARTS; p++)
      for (int s = 0; s < SLOTS_PER_FRAME; s += 7)
        reg_check(part_addr(p, WORD_PILOT + s), (32'h40 - s) & 32'h3F);
    for (int p = 0; p < PARTS; p++)
      reg_write(part_addr(p, WORD_U_CODE + 4), 32'h100 * (p + 1));
    reg_check(broadcast_addr(WORD_U_CODE + 4), 32'h100);
    reg_write(broadcast_addr(WORD_PILOT + 15), 32'h3F);
    reg_check(broadcast_addr(WORD_PILOT + 15), 32'h0);

    // Refusal of U_OFFSET and U_CODE while ENABLE is set, also through the broadcast space
    reg_write(user_addr(6, WORD_U_CTRL), u_ctrl(1'b1, 8, 8));
    reg_write_error(user_addr(6, WORD_U_OFFSET), 32'd77, 1'b1);
    reg_write_error(user_addr(6, WORD_U_CODE), 32'h0123_4567, 1'b1);
    reg_check(user_addr(6, WORD_U_OFFSET), 32'h0);
    reg_check(user_addr(6, WORD_U_CODE), 32'h0);
    reg_write_error(broadcast_addr(WORD_U_OFFSET + 8), 32'd99, 1'b1);
    reg_write(user_addr(6, WORD_U_CTRL), u_ctrl(1'b0, 8, 8));
    reg_write_error(user_addr(6, WORD_U_OFFSET), 32'd77, 1'b0);
    reg_check(user_addr(6, WORD_U_OFFSET), 32'd77);

    // Every finger of partition 0 is given a user other than its usual one, and the users' frame boundaries
    // are 40 chips apart, so each user and each finger must start at its own user's boundary and no other.
    load_pilots();
    setup_user(0, 0, 3, delays, 0, 6.0, 16'h0800);
    for (int u = 1; u < USERS_PER_PART; u++) begin
      reg_write(user_addr(u, WORD_U_OFFSET), 40 * u);
      reg_write(user_addr(u, WORD_U_CTRL), u_ctrl(1'b1, 8, 8));
    end
    for (int f = 0; f < FINGERS; f++)
      reg_write(part_addr(0, WORD_F_CTRL + f), f_ctrl(1'b1, moved_user(f), 100 + 3 * f));
    start_samples();
    for (int u = 0; u < USERS_PER_PART; u++) begin
      wait_chip(ROUND_LAG_CHIPS + 40 * u + 1);
      for (int f = 0; f < FINGERS; f++) begin
        bit [31:0] expected;
        expected = (moved_user(f) <= u) ? (32'(moved_user(f)) << 1 | 32'h1) : 32'h0;
        reg_check(part_addr(0, WORD_F_STATUS + f), expected, 32'h7);
      end
      for (int v = 0; v < USERS_PER_PART; v++)
        reg_check(user_addr(v, WORD_U_STATUS), 32'(v <= u) << 1, 32'h2);
    end

    // ACTIVE holds the refusal after ENABLE falls, until the next frame boundary
    wait_chip(ROUND_LAG_CHIPS + 300);
    reg_check(user_addr(0, WORD_U_STATUS), 32'h2, 32'h3);
    reg_read(part_addr(0, WORD_F_STATUS + 1), data);
    reg_read(user_addr(0, WORD_U_CTRL), data);
    reg_write(user_addr(0, WORD_U_CTRL), data & ~32'h1);
    reg_write_error(user_addr(0, WORD_U_OFFSET), 32'd5, 1'b1);
    reg_write_error(user_addr(0, WORD_U_CODE), 32'h5, 1'b1);
    reg_check(user_addr(0, WORD_U_STATUS), 32'h2, 32'h3);
    report_counts();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    tx = new(seed);
    model = new();
    for (int u = 0; u < USERS; u++) begin
      beat_now[u] = -1;
      tfci_seen_edge[u] = -1;
      frames_done[u] = 0;
      tfci_waiting[u] = 0;
      dropped_edge[u] = -1;
    end

    // Both resets fall 1 ns in, before the first clock edge, so that every asynchronous clear sees an
    // edge whatever state the registers start in.
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #99.3;
    rst_n = 1'b1;
    #13.9;
    presetn = 1'b1;
    wait_cycles(40);
    note($sformatf("INFO run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload":    run_workload();
      "stall_over":  run_stall_over();
      "resets":      run_resets();
      "apb_regs":    run_apb_regs();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    check_leftovers(FRAME_TAIL);
    finish_run();
  end

endmodule
