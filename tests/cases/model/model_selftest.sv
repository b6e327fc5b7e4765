module model_selftest;
  import rake_model_pkg::*;

  localparam int USERS = 16;
  localparam int CHIPS_PER_SLOT = 2560;
  localparam int CHIPS_PER_FRAME = 38400;
  localparam int SAMPLES_PER_FRAME = 2 * CHIPS_PER_FRAME;
  localparam int VALUES_PER_FRAME = 9600;
  localparam int PATHS = rake_pkg::PATHS_PER_USER;
  localparam bit [31:0] INFO_VALUE = 32'(rake_pkg::FINGERS << 8 | PATHS);

  // M(i,6) to M(i,9) of the specification's mask table, bit i of each word is row i
  localparam bit [31:0] MASK_COLUMNS [4] = '{32'hBB83E30A, 32'h38EDD9C0, 32'h35364FA8, 32'h22BD761C};

  typedef struct {
    int user;
    int delay;
    int gain;
    int rotation[2];
  } path_t;

  // TRANSMITTER
  class transmitter;
    bit        code_z1[USERS][CHIPS_PER_FRAME];
    bit        code_w[USERS][CHIPS_PER_FRAME];
    int        offset[USERS];
    int        beta_data[USERS];
    int        beta_control[USERS];
    bit [5:0]  pilot_bits[4][15];
    path_t     paths[$];
    real       noise_sigma;

    static function int unsigned mix(int unsigned value);
      value = value ^ (value >> 16);
      value = value * 32'h7FEB352D;
      value = value ^ (value >> 15);
      value = value * 32'h846CA68B;
      return value ^ (value >> 16);
    endfunction

    static function longint floor_divide(longint value, longint divisor);
      return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
    endfunction

    // Long code written as the two m-sequences of TS 25.213 section 4.3.2.2.
    function void load_code(int user, bit [23:0] number);
      bit x[CHIPS_PER_FRAME + 25];
      bit y[CHIPS_PER_FRAME + 25];
      bit z2;

      for (int i = 0; i < 24; i++)
        x[i] = number[i];
      x[24] = 1;
      for (int i = 0; i < 25; i++)
        y[i] = 1;
      for (int i = 0; i < CHIPS_PER_FRAME; i++) begin
        x[i + 25] = x[i + 3] ^ x[i];
        y[i + 25] = y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i];
      end

      for (int i = 0; i < CHIPS_PER_FRAME; i++) begin
        code_z1[user][i] = x[i] ^ y[i];
        if (i % 2 == 0)
          z2 = x[i + 4] ^ x[i + 7] ^ x[i + 18] ^ y[i + 4] ^ y[i + 6] ^ y[i + 17];
        code_w[user][i] = z2 ^ (i % 2 == 1);
      end
    endfunction

    function bit data_bit(int user, longint frame, int index);
      return mix(32'((user * 64 + frame + 8) * 16384 + index))[7];
    endfunction

    function bit [9:0] tfci_word(int user, longint frame);
      return mix(32'h5000_0000 + 32'(user * 64 + frame + 8))[9:0];
    endfunction

    // (32,10) code bit i from the Walsh position, a5 and the mask columns
    static function bit tfci_bit(bit [9:0] word, int i);
      bit [4:0] position;
      bit value;
      position = 5'((i < 15) ? i + 1 : i + 2);
      value = ^(word[4:0] & position) ^ word[5];
      for (int n = 0; n < 4; n++)
        value ^= word[6 + n] & MASK_COLUMNS[n][i];
      return value;
    endfunction

    function bit control_bit(int user, longint frame, int slot, int k);
      if (k < 6)
        return pilot_bits[user / 4][slot][k];
      if (k < 8)
        return tfci_bit(tfci_word(user, frame), 2 * slot + k - 6);
      return 0;
    endfunction

    static function int gaussian();
      real value;
      value = -6.0;
      for (int i = 0; i < 12; i++)
        value += real'($urandom) / 4294967296.0;
      return int'(value * 1000.0);
    endfunction

    function bit [31:0] sample(longint n);
      int        sum_i[2];
      int        sum_q[2];
      bit [31:0] word;

      sum_i = '{0, 0};
      sum_q = '{0, 0};
      foreach (paths[p]) begin
        int     user;
        longint chip_count;
        longint frame;
        int     chip;
        int     slot;
        int     slot_chip;
        int     data;
        int     control;
        int     c1;
        int     w;
        int     chip_i;
        int     chip_q;

        user = paths[p].user;
        chip_count = floor_divide(n - 2 * offset[user] - paths[p].delay, 2);
        frame = floor_divide(chip_count, CHIPS_PER_FRAME);
        chip = int'(chip_count - frame * CHIPS_PER_FRAME);
        slot = chip / CHIPS_PER_SLOT;
        slot_chip = chip % CHIPS_PER_SLOT;

        // DPDCH on I with C(4,1), DPCCH on Q
        data = data_bit(user, frame, slot * 640 + slot_chip / 4) ? -beta_data[user] : beta_data[user];
        if (chip % 4 >= 2)
          data = -data;
        control = control_bit(user, frame, slot, slot_chip / 256) ? -beta_control[user] : beta_control[user];

        // scramble by c1 (1 + j w)
        c1 = code_z1[user][chip] ? -1 : 1;
        w = code_w[user][chip] ? -1 : 1;
        chip_i = paths[p].gain * c1 * (data - w * control);
        chip_q = paths[p].gain * c1 * (control + w * data);

        for (int a = 0; a < 2; a++)
          case (paths[p].rotation[a])
            0: begin sum_i[a] += chip_i; sum_q[a] += chip_q; end
            1: begin sum_i[a] -= chip_q; sum_q[a] += chip_i; end
            2: begin sum_i[a] -= chip_i; sum_q[a] -= chip_q; end
            default: begin sum_i[a] += chip_q; sum_q[a] -= chip_i; end
          endcase
      end

      // noise, then a symmetric 8-bit clip
      for (int a = 0; a < 2; a++) begin
        if (noise_sigma > 0.0) begin
          sum_i[a] += int'(noise_sigma * gaussian() / 1000.0);
          sum_q[a] += int'(noise_sigma * gaussian() / 1000.0);
        end
        sum_i[a] = (sum_i[a] > 127) ? 127 : (sum_i[a] < -127) ? -127 : sum_i[a];
        sum_q[a] = (sum_q[a] > 127) ? 127 : (sum_q[a] < -127) ? -127 : sum_q[a];
        word[16 * a +: 8] = 8'(sum_i[a]);
        word[16 * a + 8 +: 8] = 8'(sum_q[a]);
      end
      return word;
    endfunction
  endclass

  // CHECKS
  int failures = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 12)
        $display("FAIL %s", message);
    end
  endfunction

  function automatic bit [11:0] part_address(int part, int word);
    return {1'b1, 2'(part), 7'(word), 2'b00};
  endfunction

  function automatic bit [11:0] broadcast_address(int word);
    return {3'b001, 7'(word), 2'b00};
  endfunction

  function automatic int signed6(bit [5:0] value);
    return int'($signed(value));
  endfunction

  // Soft values in [zero_first, zero_end) follow a cleared estimate and must be zero, all others carry the bit.
  function automatic int data_errors(frame_t frame, transmitter tx, longint sent_frame, int zero_first, int zero_end);
    int errors;
    int value;
    errors = 0;
    for (int j = 0; j < VALUES_PER_FRAME; j++) begin
      value = signed6(frame.soft_value[j]);
      if (j >= zero_first && j < zero_end)
        errors += (value != 0);
      else if (tx.data_bit(frame.user, sent_frame, j))
        errors += (value >= 0);
      else
        errors += (value <= 0);
    end
    return errors;
  endfunction

  function automatic void read_frame(rake_model model, int user);
    repeat (1920)
      model.take_beat(user);
  endfunction

  // SINGLE USER
  task automatic run_single(bit noisy, bit wrong_code);
    rake_model model;
    transmitter tx;
    frame_t frame;
    tfci_t tfci;
    int user;
    int part;
    int local_user;
    bit [23:0] code;
    longint samples;
    longint delay_change;
    bit frame_read;
    int errors;
    longint signal_total;
    longint interf_total;
    real ratio;
    real expected;

    model = new();
    tx = new();
    user = 5;
    part = user / 4;
    local_user = user % 4;
    code = 24'h3A5F1C;

    tx.load_code(user, code);
    tx.offset[user] = 1000;
    tx.beta_data[user] = noisy ? 24 : 40;
    tx.beta_control[user] = noisy ? 16 : 30;
    tx.noise_sigma = noisy ? 24.0 : 0.0;
    tx.paths.push_back('{user: user, delay: 37, gain: 1, rotation: '{0, 1}});
    for (int s = 0; s < 15; s++)
      for (int p = 0; p < 4; p++)
        tx.pilot_bits[p][s] = 6'(transmitter::mix(32'(s + 100)));

    // REGISTERS
    for (int s = 0; s < 15; s++)
      check(!model.apb_write(broadcast_address('h40 + s), {26'b0, tx.pilot_bits[0][s]}), "pilot write");
    check(!model.apb_write(part_address(part, 4 * local_user + 1), 32'd1000), "offset write");
    check(!model.apb_write(part_address(part, 4 * local_user + 2), {8'b0, wrong_code ? code ^ 24'h1 : code}),
          "code write");
    check(!model.apb_write(part_address(part, 4 * local_user), noisy ? 32'h000D_0C01 : 32'h000E_0D01),
          "control write");
    check(!model.apb_write(part_address(part, 'h20 + 7), {15'b0, 9'd37, 5'b0, 2'(local_user), 1'b1}),
          "finger write");
    check(!model.apb_write(12'h040 + 12'(4 * user), 32'h0000_0100), "target write");

    check(model.apb_read(12'h000) == 32'h5241_4B45, "ID");
    check(model.apb_read(12'h008) == INFO_VALUE, "INFO");
    check(model.apb_read(part_address(2, 'h7F)) == INFO_VALUE, "P_INFO");

    // refused while enabled, broadcast taken by the other partitions
    check(model.apb_write(part_address(part, 4 * local_user + 2), 32'h0012_3456), "code write while enabled");
    check(model.apb_read(part_address(part, 4 * local_user + 2)) == {8'b0, wrong_code ? code ^ 24'h1 : code},
          "refused code write kept the code");
    check(model.apb_write(broadcast_address(4 * local_user + 1), 32'd777), "broadcast offset refused");
    check(model.apb_read(part_address(0, 4 * local_user + 1)) == 777, "broadcast offset in partition 0");
    check(model.apb_read(part_address(part, 4 * local_user + 1)) == 1000, "broadcast offset kept");

    // saturation
    check(!model.apb_write(part_address(3, 1), 32'd40000), "offset saturation write");
    check(model.apb_read(part_address(3, 1)) == 38399, "offset saturates");
    check(!model.apb_write(part_address(3, 'h20), {15'b0, 9'd511, 8'b0}), "delay saturation write");
    check(model.apb_read(part_address(3, 'h20)) == {15'b0, 9'd509, 8'b0}, "delay saturates");

    // SAMPLES
    check(model.apb_read(part_address(part, 4 * local_user + 3)) == 0, "U_STATUS before the first frame");
    samples = 2 * (254 + 1000 + 2 * CHIPS_PER_FRAME) + 64;
    delay_change = 2 * (254 + 1000 + CHIPS_PER_FRAME + 5 * CHIPS_PER_SLOT + 1000);
    frame_read = 0;
    for (longint n = 0; n < samples; n++) begin
      // delay 38 reads the second sample of the same chip, so only the estimate clear shows
      if (n == delay_change)
        check(!model.apb_write(part_address(part, 'h20 + 7), {15'b0, 9'd38, 5'b0, 2'(local_user), 1'b1}),
              "delay change");
      model.sample(tx.sample(n));
      if (!frame_read && model.frames[user].size() == 1) begin
        read_frame(model, user);
        frame_read = 1;
      end
    end
    check(model.dropped_q.size() == 0 && model.unsure_q.size() == 0 && !model.overrun[user], "no frame dropped");

    // FRAMES
    check(model.frames[user].size() == 2, $sformatf("frames of user %0d: %0d", user, model.frames[user].size()));
    for (int u = 0; u < USERS; u++)
      if (u != user)
        check(model.frames[u].size() == 0, $sformatf("frames of idle user %0d", u));
    for (int f = 0; f < 2 && model.frames[user].size() > 0; f++) begin
      frame = model.frames[user].pop_front();
      check(frame.frame_no == f, "frame number");
      // symbols 0 to 382 of a slot end before its estimate at chip 1535
      errors = (f == 0) ? data_errors(frame, tx, f, 0, 383) : data_errors(frame, tx, f, 6 * 640, 6 * 640 + 383);
      if (noisy)
        check(errors < VALUES_PER_FRAME / 100, $sformatf("frame %0d: %0d errors", f, errors));
      else
        check(errors == 0, $sformatf("frame %0d: %0d errors", f, errors));
      if (f == 0)
        check(model.beat(frame, 100) == {frame.soft_value[504], frame.soft_value[503], frame.soft_value[502],
                                         frame.soft_value[501], frame.soft_value[500]}, "beat packing");
    end

    // TFCI
    check(model.tfci_q.size() == 2, "TFCI words");
    for (int f = 0; f < 2 && model.tfci_q.size() > 0; f++) begin
      tfci = model.tfci_q.pop_front();
      check(tfci.user == user && tfci.word == tx.tfci_word(user, f),
            $sformatf("TFCI of frame %0d: %h, sent %h", f, tfci.word, tx.tfci_word(user, f)));
      check(tfci.odd_sample == 2 * (254 + 1000 + f * CHIPS_PER_FRAME + 14 * CHIPS_PER_SLOT + 2047) + 1,
            "TFCI odd sample");
    end
    check(model.apb_read(12'h080 + 12'(4 * user)) == {15'b0, 1'b1, 6'b0, tx.tfci_word(user, 1)}, "TFCI_LAST");

    // SIR AND TPC
    check(model.tpc_q.size() == 30 && model.sir_q.size() == 30, "one SIR and TPC word a slot");
    signal_total = 0;
    interf_total = 0;
    foreach (model.sir_q[i]) begin
      check(model.sir_q[i].slot == i % 15 && model.tpc_q[i].slot == i % 15, "slot order");
      check(model.tpc_q[i].finger_pos == 7, "finger position");
      check(model.tpc_q[i].odd_sample == 2 * (254 + 1000 + i * CHIPS_PER_SLOT + 1535) + 1, "TPC odd sample");
      check(model.tpc_q[i].up == (256 * longint'(model.sir_q[i].signal) < 256 * longint'(model.sir_q[i].interf)),
            "TPC against SIR");
      if (!noisy)
        check(model.sir_q[i].signal == 2 * 360 * 360 && model.sir_q[i].interf == 0,
              $sformatf("noiseless SIR word %0d: S %0d I %0d", i, model.sir_q[i].signal, model.sir_q[i].interf));
      signal_total += model.sir_q[i].signal;
      interf_total += model.sir_q[i].interf;
    end
    if (noisy) begin
      ratio = real'(signal_total) / real'(interf_total);
      expected = 6.0 * (16.0 * 16) * (16.0 * 16) / (24.0 * 24.0) + 1.0;
      $display("S/I %.1f, expected %.1f", ratio, expected);
      check(ratio > 0.75 * expected && ratio < 1.25 * expected, "S/I out of range");
    end

    // STATUS
    check(model.apb_read(part_address(part, 4 * local_user + 3)) == 32'h2, "U_STATUS ACTIVE");
    check(model.apb_read(part_address(part, 'h30 + 7)) == {7'b0, 1'b1, 7'b0, 9'd38, 5'b0, 2'(local_user), 1'b1},
          "F_STATUS");
    $display("single user, noise %0d, wrong code %0d: %0d samples", noisy, wrong_code, samples);
  endtask

  // SIXTEEN USERS, THREE PATHS EACH
  task automatic run_load();
    rake_model model;
    transmitter tx;
    frame_t frame;
    tfci_t tfci;
    bit [31:0] stream[$];
    int decoded[USERS];
    int read_count[USERS];
    longint signal_total;
    longint interf_total;
    int errors;
    int words;
    real ratio;
    real expected;

    model = new();
    tx = new();
    for (int s = 0; s < 15; s++)
      for (int p = 0; p < 4; p++)
        tx.pilot_bits[p][s] = 6'(transmitter::mix(32'(s * 4 + p)));

    for (int u = 0; u < USERS; u++) begin
      bit [23:0] code;
      int delay;
      code = 24'(transmitter::mix(32'(u + 1000)));
      tx.load_code(u, code);
      tx.offset[u] = 2311 * u + 17;
      tx.beta_data[u] = 5;
      tx.beta_control[u] = 4;
      for (int path = 0; path < 3; path++) begin
        delay = 3 + 29 * u + ((path == 0) ? 0 : (path == 1) ? 6 : 45);
        tx.paths.push_back('{user: u, delay: delay, gain: 1, rotation: '{(u + path) % 4, (u + 2 * path + 1) % 4}});
        if (path < PATHS)
          check(!model.apb_write(part_address(u / 4, 'h20 + PATHS * (u % 4) + path),
                                 {15'b0, 9'(delay), 5'b0, 2'(u % 4), 1'b1}), "finger write");
      end
      check(!model.apb_write(part_address(u / 4, 4 * (u % 4) + 1), 32'(tx.offset[u])), "offset write");
      check(!model.apb_write(part_address(u / 4, 4 * (u % 4) + 2), {8'b0, code}), "code write");
      check(!model.apb_write(part_address(u / 4, 4 * (u % 4)), 32'h000A_0901), "control write");
    end
    for (int s = 0; s < 15; s++)
      for (int p = 0; p < 4; p++)
        check(!model.apb_write(part_address(p, 'h40 + s), {26'b0, tx.pilot_bits[p][s]}), "pilot write");

    for (longint n = 0; n < 2 * SAMPLES_PER_FRAME; n++)
      stream.push_back(tx.sample(n));

    // the bracket times the model alone
    read_count = '{default: 0};
    $system("date +'model start %s.%N'");
    foreach (stream[n]) begin
      model.sample(stream[n]);
      for (int u = 0; u < USERS; u++)
        if (model.frames[u].size() > read_count[u]) begin
          read_frame(model, u);
          read_count[u]++;
        end
    end
    $system("date +'model end %s.%N'");
    check(model.dropped_q.size() == 0 && model.unsure_q.size() == 0, "no frame dropped");

    decoded = '{default: 0};
    while (model.tfci_q.size() > 0) begin
      tfci = model.tfci_q.pop_front();
      check(tfci.word == tx.tfci_word(tfci.user, decoded[tfci.user]), $sformatf("TFCI of user %0d", tfci.user));
      decoded[tfci.user]++;
    end
    signal_total = 0;
    interf_total = 0;
    foreach (model.sir_q[i]) begin
      signal_total += model.sir_q[i].signal;
      interf_total += model.sir_q[i].interf;
    end
    errors = 0;
    for (int u = 0; u < USERS; u++) begin
      // a frame's TFCI completes in the round of its chip 14 * 2560 + 2047
      words = 0;
      while (254 + tx.offset[u] + words * CHIPS_PER_FRAME + 14 * CHIPS_PER_SLOT + 2047 < 2 * CHIPS_PER_FRAME)
        words++;
      check(decoded[u] == words, $sformatf("user %0d decoded %0d TFCI words", u, decoded[u]));
      check(model.frames[u].size() == 1, $sformatf("user %0d has %0d frames", u, model.frames[u].size()));
      if (model.frames[u].size() > 0) begin
        frame = model.frames[u].pop_front();
        errors += data_errors(frame, tx, 0, 0, 383);
      end
    end

    // the other 47 paths act as noise of 47 * (5^2 + 4^2) per despread pilot
    ratio = real'(signal_total) / real'(interf_total);
    expected = 6.0 * 64.0 * 64.0 / (47.0 * 41.0) + 1.0;
    check(ratio > 0.75 * expected && ratio < 1.25 * expected, "S/I out of range");
    $display("sixteen users: %0d TPC words, S/I %.2f, expected %.2f, %0d of %0d data values wrong",
             model.tpc_q.size(), ratio, expected, errors, USERS * VALUES_PER_FRAME);
  endtask

  // OVERRUN
  // One user whose first frame is read out only after the second frame's slot-1 check, so the second frame
  // is dropped. The third frame starts on the regions that the second gave back and is kept. Its readout has
  // 8 beats to go for the region that the fourth frame checks, too near to predict. With read_early the
  // first frame is read in time, which the checks must catch.
  task automatic run_overrun(bit read_early);
    rake_model model;
    transmitter tx;
    frame_t frame;
    tfci_t tfci;
    region_check_t unsure;
    int user;
    int part;
    int local_user;
    longint start;
    longint samples;
    bit [31:0] status;

    model = new();
    tx = new();
    user = 9;
    part = user / 4;
    local_user = user % 4;
    tx.load_code(user, 24'h51_7A03);
    tx.offset[user] = 1000;
    tx.beta_data[user] = 40;
    tx.beta_control[user] = 30;
    tx.noise_sigma = 0.0;
    tx.paths.push_back('{user: user, delay: 12, gain: 1, rotation: '{2, 3}});
    for (int s = 0; s < 15; s++)
      for (int p = 0; p < 4; p++)
        tx.pilot_bits[p][s] = 6'(transmitter::mix(32'(s + 300)));
    for (int s = 0; s < 15; s++)
      check(!model.apb_write(part_address(part, 'h40 + s), {26'b0, tx.pilot_bits[part][s]}), "pilot write");
    check(!model.apb_write(part_address(part, 4 * local_user + 1), 32'd1000), "offset write");
    check(!model.apb_write(part_address(part, 4 * local_user + 2), 32'h0051_7A03), "code write");
    check(!model.apb_write(part_address(part, 4 * local_user), 32'h000D_0D01), "control write");
    check(!model.apb_write(part_address(part, 'h20), {15'b0, 9'd12, 5'b0, 2'(local_user), 1'b1}), "finger write");

    // sample of user chip c
    start = 2 * (254 + 1000);
    samples = start + 2 * (3 * CHIPS_PER_FRAME + 2 * CHIPS_PER_SLOT + 100);
    for (longint n = 0; n < samples; n++) begin
      model.sample(tx.sample(n));

      if (n == start + 2 * (CHIPS_PER_FRAME + 100) && read_early)
        read_frame(model, user);
      if (n == start + 2 * (CHIPS_PER_FRAME + 2 * CHIPS_PER_SLOT)) begin
        status = model.apb_read(part_address(part, 4 * local_user + 3));
        check(status[0] == 1, "OVERRUN after the slot-1 check of the second frame");
        check(!model.apb_write(part_address(part, 4 * local_user + 3), 32'h1), "OVERRUN clear");
        status = model.apb_read(part_address(part, 4 * local_user + 3));
        check(status == 32'h2, "OVERRUN cleared");
      end
      if (n == start + 2 * (CHIPS_PER_FRAME + 5 * CHIPS_PER_SLOT) && !read_early)
        read_frame(model, user);
      if (n == start + 2 * (2 * CHIPS_PER_FRAME - 100))
        check(model.apb_read(12'h080 + 12'(4 * user)) == {15'b0, 1'b1, 6'b0, tx.tfci_word(user, 0)},
              "TFCI_LAST keeps the first frame's word");
      if (n == start + 2 * (3 * CHIPS_PER_FRAME + 100))
        repeat (120)
          model.take_beat(user);
    end

    // frames 0 and 2 kept, 1 and 3 dropped
    check(model.frames[user].size() == 2, $sformatf("%0d frames kept", model.frames[user].size()));
    for (int f = 0; f < 4 && model.frames[user].size() > 0; f += 2) begin
      frame = model.frames[user].pop_front();
      check(frame.frame_no == f, $sformatf("frame number %0d, expected %0d", frame.frame_no, f));
      check(data_errors(frame, tx, f, 0, (f == 0) ? 383 : 0) == 0, $sformatf("frame %0d data", f));
    end
    check(model.tfci_q.size() == 2, $sformatf("%0d TFCI words", model.tfci_q.size()));
    for (int f = 0; f < 4 && model.tfci_q.size() > 0; f += 2) begin
      tfci = model.tfci_q.pop_front();
      check(tfci.frame_no == f && tfci.word == tx.tfci_word(user, f), $sformatf("TFCI word of frame %0d", f));
    end
    check(model.dropped_q.size() == 1, $sformatf("%0d TFCI words held back", model.dropped_q.size()));
    if (model.dropped_q.size() > 0) begin
      tfci = model.dropped_q.pop_front();
      check(tfci.frame_no == 1 && tfci.word == tx.tfci_word(user, 1), "TFCI word held back for frame 1");
    end
    check(model.apb_read(12'h080 + 12'(4 * user)) == {15'b0, 1'b1, 6'b0, tx.tfci_word(user, 2)}, "TFCI_LAST");

    // the fourth frame's slot-1 check
    check(model.unsure_q.size() == 1, $sformatf("%0d unsure checks", model.unsure_q.size()));
    if (model.unsure_q.size() > 0) begin
      unsure = model.unsure_q.pop_front();
      check(unsure.user == user && unsure.frame_no == 3 && unsure.slot == 1, "unsure check of frame 3, slot 1");
    end
    check(model.overrun[user] && !model.frame_pending(user, 3) && model.frame_pending(user, 2), "frame 3 dropped");
    $display("overrun, read early %0d: %0d samples", read_early, samples);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "single";
    case (name)
      "single": run_single(0, $test$plusargs("wrong_code"));
      "noisy": run_single(1, $test$plusargs("wrong_code"));
      "load": run_load();
      "overrun": run_overrun($test$plusargs("read_early"));
      default: check(0, {"unknown case ", name});
    endcase
    if (failures > 0)
      $fatal(1, "%s: %0d checks failed", name, failures);
    $display("%s: passed", name);
    $finish;
  end

endmodule
