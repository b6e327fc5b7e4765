package rake_model_pkg;

  // EXPECTATIONS
  typedef struct {
    int     user;
    bit     up;
    longint odd_sample;
    int     finger_pos;
    int     slot;
  } tpc_t;

  typedef struct {
    int       user;
    int       frame_no;
    bit [9:0] word;
    longint   odd_sample;
  } tfci_t;

  // The values are named soft_value because soft is a keyword of SystemVerilog.
  typedef struct {
    int       user;
    int       frame_no;
    bit [5:0] soft_value[9600];
  } frame_t;

  typedef struct {
    int     user;
    int     slot;
    int     signal;
    int     interf;
    longint odd_sample;
  } sir_t;

  // A writer check that came too near a region release to be predicted
  typedef struct {
    int     user;
    int     frame_no;
    int     slot;
    longint odd_sample;
  } region_check_t;

  class rake_model;

    typedef rake_model_pkg::tpc_t tpc_t;
    typedef rake_model_pkg::tfci_t tfci_t;
    typedef rake_model_pkg::frame_t frame_t;
    typedef rake_model_pkg::sir_t sir_t;
    typedef rake_model_pkg::region_check_t region_check_t;

    // SIZES
    localparam int PARTS = 4;
    localparam int USERS_PER_PART = 4;
    localparam int USERS = PARTS * USERS_PER_PART;
    localparam int PATHS = rake_pkg::PATHS_PER_USER;
    localparam int FINGERS = USERS_PER_PART * PATHS;
    localparam int ALL_FINGERS = PARTS * FINGERS;
    localparam int ANTENNAS = 2;

    // FRAME TIMING
    localparam int CHIPS_PER_SLOT = 2560;
    localparam int SLOTS = 15;
    localparam int CHIPS_PER_FRAME = CHIPS_PER_SLOT * SLOTS;
    localparam int SAMPLES_PER_FRAME = 2 * CHIPS_PER_FRAME;
    localparam int LAG = 254;
    localparam int BUFFER_WORDS = 512;
    localparam int READ_BACK = 508;
    localparam int MAX_DELAY = 509;
    localparam int MAX_OFFSET = CHIPS_PER_FRAME - 1;
    localparam int PILOT_END = 1535;
    localparam int VALUES_PER_SLOT = CHIPS_PER_SLOT / 4;
    localparam int TFCI_VALUES = 2 * SLOTS;
    localparam int SIR_MAX = (1 << 24) - 1;

    // SYMBOL BUFFER
    localparam int REGIONS = 16;
    localparam int BEATS_PER_SLOT = 128;
    localparam int BEATS_PER_FRAME = SLOTS * BEATS_PER_SLOT;
    localparam int CHECK_CHIP = 39;                 // word 0 of a slot is written after SF4 symbol 9
    localparam int CHECK_GUARD = 64;                // beats still to go for a held region
    localparam int FREED_GUARD = 10;                // samples (5 chips) since a region was freed
    localparam longint LONG_AGO = -(longint'(1) << 40);

    // SCRAMBLING CODE TAPS
    localparam bit [24:0] X_TAPS = 25'h0040090;   // 4, 7, 18
    localparam bit [24:0] Y_TAPS = 25'h0020050;   // 4, 6, 17

    // Rows i = 0 to 31, each written M(i,6) M(i,7) M(i,8) M(i,9) from left to right.
    localparam bit [3:0] MASK_ROWS [32] = '{
      4'b0000, 4'b1000, 4'b0001, 4'b1011, 4'b0001, 4'b0010, 4'b0100, 4'b0110,
      4'b1110, 4'b1011, 4'b0011, 4'b0110, 4'b0101, 4'b1001, 4'b1111, 4'b1100,
      4'b1101, 4'b1010, 4'b0111, 4'b0101, 4'b0011, 4'b0111, 4'b0100, 4'b1101,
      4'b1010, 4'b1001, 4'b0010, 4'b1100, 4'b1110, 4'b1111, 4'b0000, 4'b1000};

    // CONSTANT REGISTERS
    localparam bit [31:0] ID_VALUE = 32'h5241_4B45;
    localparam bit [31:0] INFO_VALUE = 32'(FINGERS << 8 | PATHS);

    // EXPECTATIONS
    tpc_t   tpc_q[$];
    tfci_t  tfci_q[$];
    frame_t frames[USERS][$];
    sir_t   sir_q[$];
    tfci_t  dropped_q[$];                 // TFCI words that dropped frames must not send
    region_check_t unsure_q[$];

    // TOP REGISTERS
    bit [31:0] scratch;
    bit [15:0] sir_target[USERS];
    bit [9:0]  tfci_last[USERS];
    bit        tfci_decoded[USERS];

    // USER REGISTERS
    bit        user_enable[USERS];
    bit [4:0]  data_shift[USERS];
    bit [4:0]  tfci_shift[USERS];
    int        frame_offset[USERS];
    bit [23:0] code_number[USERS];
    bit [5:0]  pilot_bits[PARTS][SLOTS];

    // USER STATE
    bit        user_active[USERS];
    int        user_chip[USERS];
    frame_t    current_frame[USERS];
    int        frame_count[USERS];
    int        tfci_values[USERS][TFCI_VALUES];

    // SYMBOL BUFFER STATE
    int        region_frame[USERS][REGIONS];     // frame that holds the region, -1 when free
    longint    region_freed[USERS][REGIONS];     // sample_count when the readout freed it
    int        first_region[USERS];              // of the frame being written
    int        next_region[USERS];               // first region of the next frame
    bit        writing[USERS];                   // a frame is being written and has not been dropped
    bit        overrun[USERS];
    int        read_frame[USERS][$];             // kept frames not yet read out, oldest first
    int        read_first[USERS][$];
    int        read_beats[USERS];                // beats taken of the oldest

    // FINGERS, INDEX PARTITION * FINGERS + FINGER
    bit        config_enable[ALL_FINGERS];
    bit [1:0]  config_user[ALL_FINGERS];
    int        config_delay[ALL_FINGERS];
    bit        finger_active[ALL_FINGERS];
    bit [1:0]  active_user[ALL_FINGERS];
    int        active_delay[ALL_FINGERS];
    bit        estimate_valid[ALL_FINGERS];

    // CODE GENERATORS
    bit [24:0] x_state[ALL_FINGERS];
    bit [24:0] y_state[ALL_FINGERS];
    bit        pair_z2[ALL_FINGERS];   // z2 of the even chip of the pair

    // DESPREADER, PER FINGER AND ANTENNA
    int data_i[ALL_FINGERS][ANTENNAS];
    int data_q[ALL_FINGERS][ANTENNAS];
    int control_i[ALL_FINGERS][ANTENNAS];
    int control_q[ALL_FINGERS][ANTENNAS];
    int symbol_i[ALL_FINGERS][ANTENNAS];
    int symbol_q[ALL_FINGERS][ANTENNAS];
    int previous_i[ALL_FINGERS][ANTENNAS];
    int previous_q[ALL_FINGERS][ANTENNAS];
    int sum_i[ALL_FINGERS][ANTENNAS];
    int sum_q[ALL_FINGERS][ANTENNAS];
    int estimate_i[ALL_FINGERS][ANTENNAS];
    int estimate_q[ALL_FINGERS][ANTENNAS];
    int signal[ALL_FINGERS][ANTENNAS];
    int interference[ALL_FINGERS][ANTENNAS];

    // SAMPLE STREAM
    bit [31:0] buffer[BUFFER_WORDS];
    longint    sample_count;
    int        reference_sample;

    function new();
      foreach (buffer[w])
        buffer[w] = 0;
      core_reset();
    endfunction

    // The sample buffer is an SRAM, so it keeps its words through a reset.
    function void core_reset();
      tpc_q.delete();
      tfci_q.delete();
      sir_q.delete();
      dropped_q.delete();
      unsure_q.delete();
      foreach (frames[u])
        frames[u].delete();

      scratch = 0;
      for (int u = 0; u < USERS; u++) begin
        sir_target[u] = 0;
        tfci_last[u] = 0;
        tfci_decoded[u] = 0;
        user_enable[u] = 0;
        data_shift[u] = 0;
        tfci_shift[u] = 0;
        frame_offset[u] = 0;
        code_number[u] = 0;
        user_active[u] = 0;
        user_chip[u] = 0;
        frame_count[u] = 0;
        for (int i = 0; i < TFCI_VALUES; i++)
          tfci_values[u][i] = 0;
        for (int r = 0; r < REGIONS; r++) begin
          region_frame[u][r] = -1;
          region_freed[u][r] = LONG_AGO;
        end
        first_region[u] = 0;
        next_region[u] = 0;
        writing[u] = 0;
        overrun[u] = 0;
        read_frame[u].delete();
        read_first[u].delete();
        read_beats[u] = 0;
      end
      foreach (pilot_bits[p, s])
        pilot_bits[p][s] = 0;

      for (int i = 0; i < ALL_FINGERS; i++) begin
        config_enable[i] = 0;
        config_user[i] = 0;
        config_delay[i] = 0;
        finger_active[i] = 0;
        active_user[i] = 0;
        active_delay[i] = 0;
        x_state[i] = 0;
        y_state[i] = 0;
        pair_z2[i] = 0;
        for (int a = 0; a < ANTENNAS; a++) begin
          data_i[i][a] = 0;
          data_q[i][a] = 0;
          control_i[i][a] = 0;
          control_q[i][a] = 0;
          symbol_i[i][a] = 0;
          symbol_q[i][a] = 0;
          previous_i[i][a] = 0;
          previous_q[i][a] = 0;
          sum_i[i][a] = 0;
          sum_q[i][a] = 0;
          signal[i][a] = 0;
          interference[i][a] = 0;
        end
        clear_estimate(i);
      end

      sample_count = 0;
      reference_sample = 0;
    endfunction

    // ARITHMETIC
    static function int saturate(int value, int bits);
      int high;
      high = (1 << (bits - 1)) - 1;
      if (value > high)
        return high;
      if (value < -high - 1)
        return -high - 1;
      return value;
    endfunction

    static function int wrap(int value, int modulus);
      int remainder;
      remainder = value % modulus;
      return (remainder < 0) ? remainder + modulus : remainder;
    endfunction

    // SAMPLE INPUT
    function void sample(bit [31:0] data);
      buffer[reference_sample % BUFFER_WORDS] = data;
      if (reference_sample % 2 == 1)
        run_round(reference_sample / 2, sample_count);
      sample_count++;
      reference_sample = (reference_sample + 1) % SAMPLES_PER_FRAME;
    endfunction

    function void run_round(int reference_chip, longint odd_sample);
      // FRAME BOUNDARIES
      for (int u = 0; u < USERS; u++) begin
        user_chip[u] = wrap(reference_chip - LAG - frame_offset[u], CHIPS_PER_FRAME);
        if (user_chip[u] == 0) begin
          user_active[u] = user_enable[u];
          start_frame(u);
        end
      end

      // FINGER RULES
      for (int i = 0; i < ALL_FINGERS; i++)
        apply_finger_rules(i);

      // DESPREAD
      for (int i = 0; i < ALL_FINGERS; i++)
        if (finger_active[i])
          despread(i, reference_chip, user_chip[served_user(i)]);

      // USER OUTPUTS
      for (int u = 0; u < USERS; u++)
        if (user_active[u])
          form_outputs(u, odd_sample);
    endfunction

    function int served_user(int finger);
      return (finger / FINGERS) * USERS_PER_PART + int'(active_user[finger]);
    endfunction

    function bit serves(int finger, int user);
      return finger_active[finger] && served_user(finger) == user;
    endfunction

    function void clear_estimate(int finger);
      estimate_valid[finger] = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        estimate_i[finger][a] = 0;
        estimate_q[finger][a] = 0;
      end
    endfunction

    // FINGER RULES
    function void apply_finger_rules(int finger);
      int part;
      int configured;
      bit changed;

      part = finger / FINGERS;
      configured = part * USERS_PER_PART + int'(config_user[finger]);

      if (user_chip[configured] == 0) begin
        changed = finger_active[finger] != config_enable[finger]
               || active_user[finger] != config_user[finger]
               || active_delay[finger] != config_delay[finger];
        finger_active[finger] = config_enable[finger];
        active_user[finger] = config_user[finger];
        active_delay[finger] = config_delay[finger];
        x_state[finger] = {1'b1, code_number[configured]};
        y_state[finger] = '1;
        if (changed)
          clear_estimate(finger);
      end
      else if (finger_active[finger] && user_chip[served_user(finger)] % CHIPS_PER_SLOT == 0) begin
        // a finger still serving its old user restarts that user's code at its frame boundary
        if (user_chip[served_user(finger)] == 0) begin
          x_state[finger] = {1'b1, code_number[served_user(finger)]};
          y_state[finger] = '1;
        end
        if (active_delay[finger] != config_delay[finger]) begin
          active_delay[finger] = config_delay[finger];
          clear_estimate(finger);
        end
      end
    endfunction

    // DESPREADER
    function void despread(int finger, int reference_chip, int chip);
      bit [31:0] word;
      int c1;
      int w;
      int branch;
      int in_phase;
      int quadrature;
      int chip_i;
      int chip_q;

      // code chip
      if (chip % 2 == 0)
        pair_z2[finger] = ^(x_state[finger] & X_TAPS) ^ ^(y_state[finger] & Y_TAPS);
      c1 = (x_state[finger][0] ^ y_state[finger][0]) ? -1 : 1;
      w = (pair_z2[finger] ^ (chip % 2 == 1)) ? -1 : 1;

      // generator step
      x_state[finger] = {x_state[finger][3] ^ x_state[finger][0], x_state[finger][24:1]};
      y_state[finger] = {^y_state[finger][3:0], y_state[finger][24:1]};

      word = buffer[wrap(2 * reference_chip - READ_BACK + active_delay[finger], BUFFER_WORDS)];
      branch = (chip % 4 < 2) ? 1 : -1;

      for (int a = 0; a < ANTENNAS; a++) begin
        in_phase = int'($signed(word[16 * a +: 8]));
        quadrature = int'($signed(word[16 * a + 8 +: 8]));
        chip_i = saturate(c1 * (in_phase + w * quadrature), 9);
        chip_q = saturate(c1 * (quadrature - w * in_phase), 9);

        // DPDCH at SF4
        if (chip % 4 == 0) begin
          data_i[finger][a] = branch * chip_i;
          data_q[finger][a] = branch * chip_q;
        end
        else begin
          data_i[finger][a] += branch * chip_i;
          data_q[finger][a] += branch * chip_q;
        end

        // DPCCH at SF256
        if (chip % 256 == 0) begin
          control_i[finger][a] = chip_i;
          control_q[finger][a] = chip_q;
        end
        else begin
          control_i[finger][a] += chip_i;
          control_q[finger][a] += chip_q;
        end

        if (chip % 256 == 255)
          form_symbol(finger, a, chip);
      end
    endfunction

    // DPCCH SYMBOL, ESTIMATE AND SIR TERMS
    function void form_symbol(int finger, int a, int chip);
      int slot;
      int k;
      int value_i;
      int value_q;
      int difference_i;
      int difference_q;
      int term;

      slot = chip / CHIPS_PER_SLOT;
      k = (chip % CHIPS_PER_SLOT) / 256;

      symbol_i[finger][a] = saturate(control_q[finger][a] >>> 5, 12);
      symbol_q[finger][a] = saturate((-control_i[finger][a]) >>> 5, 12);
      if (k >= 6)
        return;

      // derotate pilot
      if (pilot_bits[finger / FINGERS][slot][k]) begin
        value_i = -symbol_i[finger][a];
        value_q = -symbol_q[finger][a];
      end
      else begin
        value_i = symbol_i[finger][a];
        value_q = symbol_q[finger][a];
      end

      if (k == 0) begin
        sum_i[finger][a] = value_i;
        sum_q[finger][a] = value_q;
      end
      else begin
        sum_i[finger][a] += value_i;
        sum_q[finger][a] += value_q;
      end

      // interference after pilots 1, 3, 5
      if (k % 2 == 1) begin
        difference_i = (previous_i[finger][a] - value_i) >>> 3;
        difference_q = (previous_q[finger][a] - value_q) >>> 3;
        term = difference_i * difference_i + difference_q * difference_q;
        interference[finger][a] = (k == 1) ? term : interference[finger][a] + term;
      end
      previous_i[finger][a] = value_i;
      previous_q[finger][a] = value_q;

      // estimate and signal after pilot 5
      if (k == 5) begin
        estimate_i[finger][a] = saturate(sum_i[finger][a] >>> 3, 10);
        estimate_q[finger][a] = saturate(sum_q[finger][a] >>> 3, 10);
        estimate_valid[finger] = 1;
        signal[finger][a] = estimate_i[finger][a] * estimate_i[finger][a]
                          + estimate_q[finger][a] * estimate_q[finger][a];
      end
    endfunction

    // COMBINER, SIR AND TFCI OUTPUTS
    function void form_outputs(int user, longint odd_sample);
      int chip;
      int slot;
      int slot_chip;
      int first;
      int last;
      int k;
      int index;
      int combined;
      int signal_sum;
      int interf_sum;
      tpc_t tpc;
      sir_t sir;
      tfci_t tfci;

      chip = user_chip[user];
      slot = chip / CHIPS_PER_SLOT;
      slot_chip = chip % CHIPS_PER_SLOT;
      first = (user / USERS_PER_PART) * FINGERS;

      // soft symbol
      if (chip % 4 == 3) begin
        combined = 0;
        for (int f = first; f < first + FINGERS; f++)
          if (serves(f, user))
            for (int a = 0; a < ANTENNAS; a++)
              combined += estimate_i[f][a] * data_i[f][a] + estimate_q[f][a] * data_q[f][a];
        current_frame[user].soft_value[slot * VALUES_PER_SLOT + slot_chip / 4]
          = 6'(saturate(combined >>> data_shift[user], 6));
      end

      // SIR word and TPC after the pilot field
      if (slot_chip == PILOT_END) begin
        signal_sum = 0;
        interf_sum = 0;
        last = FINGERS - 1;
        for (int f = first; f < first + FINGERS; f++)
          if (serves(f, user)) begin
            last = f - first;
            for (int a = 0; a < ANTENNAS; a++) begin
              signal_sum += signal[f][a];
              interf_sum += interference[f][a];
            end
          end
        if (signal_sum > SIR_MAX)
          signal_sum = SIR_MAX;
        if (interf_sum > SIR_MAX)
          interf_sum = SIR_MAX;

        sir.user = user;
        sir.slot = slot;
        sir.signal = signal_sum;
        sir.interf = interf_sum;
        sir.odd_sample = odd_sample;
        sir_q.push_back(sir);

        tpc.user = user;
        tpc.up = 256 * longint'(signal_sum) < longint'(sir_target[user]) * interf_sum;
        tpc.odd_sample = odd_sample;
        tpc.finger_pos = last;
        tpc.slot = slot;
        tpc_q.push_back(tpc);
      end

      // TFCI soft value from DPCCH symbols 6 and 7
      k = slot_chip / 256;
      if (chip % 256 == 255 && (k == 6 || k == 7)) begin
        combined = 0;
        for (int f = first; f < first + FINGERS; f++)
          if (serves(f, user))
            for (int a = 0; a < ANTENNAS; a++)
              combined += estimate_i[f][a] * symbol_i[f][a] + estimate_q[f][a] * symbol_q[f][a];
        index = 2 * slot + k - 6;
        tfci_values[user][index] = saturate(combined >>> tfci_shift[user], 6);

        // A dropped frame sends no word and leaves TFCI_LAST alone.
        if (index == TFCI_VALUES - 1) begin
          tfci.user = user;
          tfci.frame_no = current_frame[user].frame_no;
          tfci.word = decode_tfci(user);
          tfci.odd_sample = odd_sample;
          if (writing[user]) begin
            tfci_q.push_back(tfci);
            tfci_last[user] = tfci.word;
            tfci_decoded[user] = 1;
          end
          else begin
            dropped_q.push_back(tfci);
          end
        end
      end

      // writer check and frame end
      if (slot_chip == CHECK_CHIP && writing[user])
        check_region(user, slot, odd_sample);
      if (chip == CHIPS_PER_FRAME - 1 && writing[user]) begin
        frames[user].push_back(current_frame[user]);
        read_frame[user].push_back(current_frame[user].frame_no);
        read_first[user].push_back(first_region[user]);
      end
    endfunction

    // SYMBOL BUFFER REGIONS
    // The writer takes region first_region + s for slot s of a frame. The readout frees a region once it
    // has read its last word, which the model counts by the beats taken at the output. The model checks in
    // the round of slot chip 39 and the design some cycles later, with a few beats more read than taken, so
    // a held region with at most CHECK_GUARD beats to go is reported as unsure rather than predicted. So is
    // a region freed in the last FREED_GUARD samples, in case the design checks earlier in the slot.
    function void start_frame(int user);
      writing[user] = user_active[user];
      if (!user_active[user])
        return;
      current_frame[user].user = user;
      current_frame[user].frame_no = frame_count[user];
      frame_count[user]++;
      first_region[user] = next_region[user];
    endfunction

    function void check_region(int user, int slot, longint odd_sample);
      int region;
      int holder;
      int place;
      bit unsure;
      region_check_t check;

      region = (first_region[user] + slot) % REGIONS;
      holder = region_frame[user][region];
      unsure = 0;
      if (holder < 0) begin
        unsure = sample_count - region_freed[user][region] < FREED_GUARD;
      end
      else if (read_frame[user].size() > 0 && read_frame[user][0] == holder) begin
        place = (region - read_first[user][0] + REGIONS) % REGIONS;
        unsure = BEATS_PER_SLOT * (place + 1) - read_beats[user] <= CHECK_GUARD;
      end
      if (unsure) begin
        check.user = user;
        check.frame_no = current_frame[user].frame_no;
        check.slot = slot;
        check.odd_sample = odd_sample;
        unsure_q.push_back(check);
      end

      if (holder < 0) begin
        region_frame[user][region] = current_frame[user].frame_no;
        next_region[user] = (region + 1) % REGIONS;
        return;
      end

      // Drop the frame, give back its regions and start the next frame on the first of them.
      for (int s = 0; s < slot; s++) begin
        region_frame[user][(first_region[user] + s) % REGIONS] = -1;
        region_freed[user][(first_region[user] + s) % REGIONS] = LONG_AGO;
      end
      next_region[user] = first_region[user];
      writing[user] = 0;
      overrun[user] = 1;
    endfunction

    // One beat of the user's oldest kept frame was taken at the output.
    function void take_beat(int user);
      int region;
      if (read_frame[user].size() == 0)
        return;
      read_beats[user]++;
      if (read_beats[user] % BEATS_PER_SLOT == 0) begin
        region = (read_first[user][0] + read_beats[user] / BEATS_PER_SLOT - 1) % REGIONS;
        region_frame[user][region] = -1;
        region_freed[user][region] = sample_count;
      end
      if (read_beats[user] == BEATS_PER_FRAME) begin
        void'(read_frame[user].pop_front());
        void'(read_first[user].pop_front());
        read_beats[user] = 0;
      end
    endfunction

    // The frame is still being written, or is kept and not yet read out.
    function bit frame_pending(int user, int frame_no);
      if (writing[user] && current_frame[user].frame_no == frame_no)
        return 1;
      foreach (read_frame[user][i])
        if (read_frame[user][i] == frame_no)
          return 1;
      return 0;
    endfunction

    // TFCI DECODER
    static function bit mask_bit(int row, int hypothesis);
      bit [3:0] columns;
      bit [3:0] bits;
      columns = MASK_ROWS[row];
      bits = 4'(hypothesis);
      return (columns[3] & bits[0]) ^ (columns[2] & bits[1])
           ^ (columns[1] & bits[2]) ^ (columns[0] & bits[3]);
    endfunction

    function bit [9:0] decode_tfci(int user);
      int spectrum[32];
      int best;
      int magnitude;
      int upper;
      int lower;
      bit [9:0] word;

      best = -1;
      word = 0;
      for (int hypothesis = 0; hypothesis < 16; hypothesis++) begin
        // unmask and place, b30 and b31 at 0 and 16
        for (int j = 0; j < 32; j++)
          spectrum[j] = 0;
        for (int i = 0; i < TFCI_VALUES; i++)
          spectrum[(i < 15) ? i + 1 : i + 2] = mask_bit(i, hypothesis) ? -tfci_values[user][i]
                                                                        : tfci_values[user][i];

        // fast Hadamard transform
        for (int span = 1; span < 32; span *= 2)
          for (int base = 0; base < 32; base += 2 * span)
            for (int j = base; j < base + span; j++) begin
              upper = spectrum[j];
              lower = spectrum[j + span];
              spectrum[j] = upper + lower;
              spectrum[j + span] = upper - lower;
            end

        // largest magnitude, first one kept on a tie
        for (int position = 0; position < 32; position++) begin
          magnitude = (spectrum[position] < 0) ? -spectrum[position] : spectrum[position];
          if (magnitude > best) begin
            best = magnitude;
            word = {4'(hypothesis), spectrum[position] < 0, 5'(position)};
          end
        end
      end
      return word;
    endfunction

    // SOFT-SYMBOL BEATS
    function bit [29:0] beat(const ref frame_t f, input int b);
      bit [29:0] value;
      for (int i = 0; i < 5; i++)
        value[6 * i +: 6] = f.soft_value[5 * b + i];
      return value;
    endfunction

    // REGISTER WRITES
    function bit apb_write(bit [11:0] addr, bit [31:0] data);
      bit refused;
      case (addr[11:9])
        3'b000: begin
          top_write(int'(addr[8:2]), data);
          return 0;
        end
        3'b001: begin
          refused = 0;
          for (int p = 0; p < PARTS; p++)
            refused |= part_write(p, int'(addr[8:2]), data);
          return refused;
        end
        3'b100, 3'b101, 3'b110, 3'b111:
          return part_write(int'(addr[10:9]), int'(addr[8:2]), data);
        default:
          return 0;
      endcase
    endfunction

    function void top_write(int word, bit [31:0] data);
      if (word == 1)
        scratch = data;
      else if (word >= 16 && word < 16 + USERS)
        sir_target[word - 16] = data[15:0];
    endfunction

    // Returns 1 when the write is refused.
    function bit part_write(int part, int word, bit [31:0] data);
      int user;
      int finger;

      // user registers
      if (word < 4 * USERS_PER_PART) begin
        user = part * USERS_PER_PART + word / 4;
        case (word % 4)
          0: begin
            user_enable[user] = data[0];
            data_shift[user] = data[12:8];
            tfci_shift[user] = data[20:16];
          end
          1: begin
            if (user_enable[user] || user_active[user])
              return 1;
            frame_offset[user] = (int'(data[15:0]) > MAX_OFFSET) ? MAX_OFFSET : int'(data[15:0]);
          end
          2: begin
            if (user_enable[user] || user_active[user])
              return 1;
            code_number[user] = data[23:0];
          end
          default: begin
            if (data[0])
              overrun[user] = 0;
          end
        endcase
        return 0;
      end

      // finger registers
      if (word >= 'h20 && word < 'h20 + FINGERS) begin
        finger = part * FINGERS + word - 'h20;
        config_enable[finger] = data[0];
        config_user[finger] = data[2:1];
        config_delay[finger] = (int'(data[16:8]) > MAX_DELAY) ? MAX_DELAY : int'(data[16:8]);
        return 0;
      end

      // pilot patterns
      if (word >= 'h40 && word < 'h40 + SLOTS)
        pilot_bits[part][word - 'h40] = data[5:0];
      return 0;
    endfunction

    // REGISTER READS
    function bit [31:0] apb_read(bit [11:0] addr);
      case (addr[11:9])
        3'b000: return top_read(int'(addr[8:2]));
        3'b001: return part_read(0, int'(addr[8:2]));
        3'b100, 3'b101, 3'b110, 3'b111: return part_read(int'(addr[10:9]), int'(addr[8:2]));
        default: return 0;
      endcase
    endfunction

    function bit [31:0] top_read(int word);
      if (word == 0)
        return ID_VALUE;
      if (word == 1)
        return scratch;
      if (word == 2)
        return INFO_VALUE;
      if (word >= 16 && word < 16 + USERS)
        return {16'b0, sir_target[word - 16]};
      if (word >= 32 && word < 32 + USERS)
        return {15'b0, tfci_decoded[word - 32], 6'b0, tfci_last[word - 32]};
      return 0;
    endfunction

    // The model sets OVERRUN at its own writer check, some cycles ahead of the design, so the testbench
    // masks the bit in register reads and compares overrun directly where no check is near.
    function bit [31:0] part_read(int part, int word);
      int user;
      int finger;

      // user registers
      if (word < 4 * USERS_PER_PART) begin
        user = part * USERS_PER_PART + word / 4;
        case (word % 4)
          0: return {11'b0, tfci_shift[user], 3'b0, data_shift[user], 7'b0, user_enable[user]};
          1: return 32'(frame_offset[user]);
          2: return {8'b0, code_number[user]};
          default: return {30'b0, user_active[user], overrun[user]};
        endcase
      end

      // finger registers
      if (word >= 'h20 && word < 'h20 + FINGERS) begin
        finger = part * FINGERS + word - 'h20;
        return {15'b0, 9'(config_delay[finger]), 5'b0, config_user[finger], config_enable[finger]};
      end
      if (word >= 'h30 && word < 'h30 + FINGERS) begin
        finger = part * FINGERS + word - 'h30;
        return {7'b0, estimate_valid[finger], 7'b0, 9'(active_delay[finger]), 5'b0,
                active_user[finger], finger_active[finger]};
      end

      // pilot patterns and sizes
      if (word >= 'h40 && word < 'h40 + SLOTS)
        return {26'b0, pilot_bits[part][word - 'h40]};
      if (word == 'h7F)
        return INFO_VALUE;
      return 0;
    endfunction

  endclass

endpackage
