package rake_tb_pkg;
  import rake_pkg::*;

  // REGISTER MAP
  // The radio channel keeps three paths whatever PATHS_PER_USER is, so fingers may cover fewer
  localparam int CHANNEL_PATHS = 3;
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_SCRATCH = 12'h004;
  localparam bit [11:0] ADDR_INFO = 12'h008;
  localparam bit [31:0] ID_VALUE = 32'h5241_4B45;
  localparam bit [31:0] INFO_VALUE = 32'(PATHS_PER_USER) | (32'(FINGERS) << 8);

  localparam int WORD_U_CTRL = 0;
  localparam int WORD_U_OFFSET = 1;
  localparam int WORD_U_CODE = 2;
  localparam int WORD_U_STATUS = 3;
  localparam int WORD_F_CTRL = 'h20;
  localparam int WORD_F_STATUS = 'h30;
  localparam int WORD_PILOT = 'h40;
  localparam int WORD_P_INFO = 'h7F;

  function automatic bit [11:0] sir_target_addr(int user);
    return 12'h040 + 12'(4 * user);
  endfunction

  function automatic bit [11:0] tfci_last_addr(int user);
    return 12'h080 + 12'(4 * user);
  endfunction

  function automatic bit [11:0] part_addr(int part, int word);
    return {1'b1, 2'(part), 7'(word), 2'b00};
  endfunction

  function automatic bit [11:0] broadcast_addr(int word);
    return {3'b001, 7'(word), 2'b00};
  endfunction

  function automatic bit [11:0] user_addr(int user, int word);
    return part_addr(user / USERS_PER_PART, 4 * (user % USERS_PER_PART) + word);
  endfunction

  // U_STATUS reads ignore OVERRUN in bit 0, which the model sets some cycles ahead of the design.
  function automatic bit [31:0] read_mask(bit [11:0] addr);
    bit partition_space = addr[11] || (addr[11:9] == 3'b001);
    bit status_word = (addr[8:2] < 7'h10) && (addr[3:2] == 2'd3);
    return (partition_space && status_word) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
  endfunction

  // PILOT PATTERN
  // TS 25.211 table 3, six pilot bits, written as bit #0 to bit #5 of each slot.
  localparam string PILOT_ROWS [SLOTS_PER_FRAME] = '{
    "111110", "100110", "101101", "100100", "110101",
    "111110", "111100", "110100", "101110", "111111",
    "101101", "110111", "110100", "100111", "100111"
  };

  function automatic bit [5:0] pilot_word(int slot);
    bit [5:0] word = 0;
    for (int k = 0; k < 6; k++)
      word[k] = (PILOT_ROWS[slot][k] == "1");
    return word;
  endfunction

  // TFCI CODE
  localparam string TFCI_MASK_ROWS [32] = '{
    "0000", "1000", "0001", "1011", "0001", "0010", "0100", "0110",
    "1110", "1011", "0011", "0110", "0101", "1001", "1111", "1100",
    "1101", "1010", "0111", "0101", "0011", "0111", "0100", "1101",
    "1010", "1001", "0010", "1100", "1110", "1111", "0000", "1000"
  };

  function automatic int walsh_position(int i);
    if (i < 15)
      return i + 1;
    if (i < 30)
      return i + 2;
    return (i == 30) ? 0 : 16;
  endfunction

  function automatic bit [29:0] tfci_encode(bit [9:0] word);
    bit [29:0] bits = 0;
    for (int i = 0; i < 30; i++) begin
      bit [4:0] position;
      bit value = word[5];
      position = 5'(walsh_position(i));
      for (int n = 0; n < 5; n++)
        value ^= word[n] & position[n];
      for (int n = 6; n < 10; n++)
        value ^= word[n] & (TFCI_MASK_ROWS[i][n - 6] == "1");
      bits[i] = value;
    end
    return bits;
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned mix32(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D ^ d * 32'h27D4_EB2F;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h;
  endfunction

  class rake_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function real uniform();
      return real'(next() >> 8) / 16777216.0;
    endfunction
  endclass

  function automatic longint floor_div(longint value, longint divisor);
    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  // TRANSMITTER
  // Every enabled user sends DPDCH with C(4,1) on I and DPCCH slot format 0 on Q, scrambled
  // by its long code and received over its paths on both antennas.
  class rake_tx;
    localparam real PI = 3.14159265358979;
    localparam int ONE = 1 << 16;                    // unit of the fixed-point received values
    localparam int CHIP_WINDOW = 512;                // chips kept per user, more than the delay spread

    bit        on[USERS];
    int        offset[USERS];
    int        path_count[USERS];
    int        delay[USERS][CHANNEL_PATHS];
    real       gain_re[USERS][CHANNEL_PATHS][2];
    real       gain_im[USERS][CHANNEL_PATHS][2];
    bit        code_c1[USERS][CHIPS_PER_FRAME];      // 1 means c1 = -1
    bit        code_w[USERS][CHIPS_PER_FRAME];       // 1 means w = -1
    bit [5:0]  pilot[SLOTS_PER_FRAME];
    real       noise_sigma;
    int        noise_scale;
    int        epoch;                                // data differ after every restart
    longint    saturated;
    longint    sent;

    bit [29:0] tfci_bits[USERS];
    longint    tfci_frame[USERS];

    // CHIP CACHE
    // A scrambled chip is one of the four points 2, -2, 2j and -2j. Each path sees every chip in two
    // samples and the paths of a user see the same chips, so a chip is formed once and kept by number.
    longint    chip_number[USERS][CHIP_WINDOW];
    bit [1:0]  chip_point[USERS][CHIP_WINDOW];
    int        received_re[USERS][CHANNEL_PATHS][2][4];
    int        received_im[USERS][CHANNEL_PATHS][2][4];

    rake_random noise_random;

    function new(int unsigned seed);
      noise_random = new(seed ^ 32'h5A5A_0F0F);
      noise_sigma = 4.0;
      noise_scale = int'(noise_sigma * 1.7320508 * ONE);
      for (int s = 0; s < SLOTS_PER_FRAME; s++)
        pilot[s] = pilot_word(s);
      for (int u = 0; u < USERS; u++) begin
        on[u] = 0;
        forget_chips(u);
      end
      epoch = 0;
    endfunction

    // Long code of TS 25.213, section 4.3.2.2, one frame from the frame boundary
    function void load_code(int user, bit [23:0] number);
      bit [24:0] x = {1'b1, number};
      bit [24:0] y = '1;
      bit z2_even = 0;
      for (int c = 0; c < CHIPS_PER_FRAME; c++) begin
        bit z1 = x[0] ^ y[0];
        bit z2 = (^(x & X_MASK)) ^ (^(y & Y_MASK));
        if (c % 2 == 0)
          z2_even = z2;
        code_c1[user][c] = z1;
        code_w[user][c] = z2_even ^ c[0];
        x = {x[3] ^ x[0], x[24:1]};
        y = {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]};
      end
    endfunction

    function void forget_chips(int user);
      for (int i = 0; i < CHIP_WINDOW; i++)
        chip_number[user][i] = -(longint'(1) << 62);
    endfunction

    // Path p of the user is received with delay[p] half chips and a gain of about magnitude.
    function void add_user(int user, int frame_offset, bit [23:0] number, int paths, int delays[CHANNEL_PATHS],
                           real magnitude, rake_random random);
      on[user] = 1;
      offset[user] = frame_offset;
      path_count[user] = paths;
      load_code(user, number);
      forget_chips(user);
      tfci_frame[user] = -1000;
      for (int p = 0; p < paths; p++) begin
        delay[user][p] = delays[p];
        for (int a = 0; a < 2; a++) begin
          real size;
          real phase;
          int re;
          int im;
          size = magnitude * (0.7 + 0.6 * random.uniform());
          phase = 2.0 * PI * random.uniform();
          gain_re[user][p][a] = size * $cos(phase);
          gain_im[user][p][a] = size * $sin(phase);

          // gain times 2, -2, 2j and -2j
          re = int'(2.0 * ONE * gain_re[user][p][a]);
          im = int'(2.0 * ONE * gain_im[user][p][a]);
          received_re[user][p][a] = '{re, -re, -im, im};
          received_im[user][p][a] = '{im, -im, re, -re};
        end
      end
    endfunction

    // A copy that draws its noise from its own copy of the stream, so that the samples sent stay the same
    function rake_tx twin();
      rake_tx copy;
      copy = new this;
      copy.noise_random = new noise_random;
      return copy;
    endfunction

    function void clear_users();
      for (int u = 0; u < USERS; u++)
        on[u] = 0;
    endfunction

    function void restart();
      epoch++;
      for (int u = 0; u < USERS; u++)
        forget_chips(u);
    endfunction

    function bit [9:0] tfci_word(int user, longint frame);
      return 10'(mix32(user, epoch, 32'(frame), 1));
    endfunction

    function bit data_bit(int user, longint frame, int symbol);
      return mix32(user, epoch, 32'(frame), 32'h100 + symbol) & 1;
    endfunction

    function bit tpc_bit(int user, longint frame, int index);
      return mix32(user, epoch, 32'(frame), 2 + index) & 1;
    endfunction

    // Frame of the user that holds reference chip r
    function longint frame_of_chip(int user, longint reference_chip);
      return floor_div(reference_chip - ROUND_LAG_CHIPS - offset[user], CHIPS_PER_FRAME);
    endfunction

    // Scrambled chip of the user's own chip count since its first frame boundary, as a point index of the cache
    function bit [1:0] form_chip(int user, longint user_chip);
      longint frame;
      int c;
      int slot;
      int j;
      int symbol;
      int data_i;
      int control_q;
      bit control_bit;
      int w;
      int chip_re;
      int chip_im;

      frame = floor_div(user_chip, CHIPS_PER_FRAME);
      c = int'(user_chip - frame * CHIPS_PER_FRAME);
      slot = c / CHIPS_PER_SLOT;
      j = c % CHIPS_PER_SLOT;
      symbol = j / 256;
      data_i = data_bit(user, frame, c / 4) ? -1 : 1;
      if ((j % 4) >= 2)
        data_i = -data_i;

      if (symbol < 6) begin
        control_bit = pilot[slot][symbol];
      end else if (symbol < 8) begin
        if (tfci_frame[user] != frame) begin
          tfci_bits[user] = tfci_encode(tfci_word(user, frame));
          tfci_frame[user] = frame;
        end
        control_bit = tfci_bits[user][2 * slot + symbol - 6];
      end else begin
        control_bit = tpc_bit(user, frame, 2 * slot + symbol - 8);
      end
      control_q = control_bit ? -1 : 1;

      // (I + jQ) c1 (1 + j w)
      w = code_w[user][c] ? -1 : 1;
      chip_re = data_i - w * control_q;
      chip_im = control_q + w * data_i;
      if (code_c1[user][c]) begin
        chip_re = -chip_re;
        chip_im = -chip_im;
      end

      if (chip_re != 0)
        return (chip_re > 0) ? 2'd0 : 2'd1;
      return (chip_im > 0) ? 2'd2 : 2'd3;
    endfunction

    function bit [1:0] chip(int user, longint user_chip);
      int entry = int'(user_chip & (CHIP_WINDOW - 1));
      if (chip_number[user][entry] != user_chip) begin
        chip_number[user][entry] = user_chip;
        chip_point[user][entry] = form_chip(user, user_chip);
      end
      return chip_point[user][entry];
    endfunction

    // Irwin-Hall sum of four uniforms, scaled to noise_sigma
    function int noise();
      longint sum = 0;
      for (int i = 0; i < 4; i++)
        sum += longint'(noise_random.next() >> 8);
      return int'(((sum - (longint'(1) << 25)) * noise_scale) >>> 24);
    endfunction

    function bit [7:0] quantise(int value);
      int level = (value + ONE / 2) >>> 16;
      sent++;
      if (level > 127 || level < -128)
        saturated++;
      if (level > 127)
        level = 127;
      if (level < -128)
        level = -128;
      return 8'(level);
    endfunction

    // Reference sample s carries chip c of a path with delay d when s is 2(c + offset) + d or one more.
    function bit [31:0] sample(longint index);
      int antenna_re[2] = '{0, 0};
      int antenna_im[2] = '{0, 0};
      for (int u = 0; u < USERS; u++) begin
        if (!on[u])
          continue;
        for (int p = 0; p < path_count[u]; p++) begin
          bit [1:0] point;
          point = chip(u, ((index - delay[u][p]) >>> 1) - offset[u]);
          for (int a = 0; a < 2; a++) begin
            antenna_re[a] += received_re[u][p][a][point];
            antenna_im[a] += received_im[u][p][a][point];
          end
        end
      end
      return {quantise(antenna_im[1] + noise()), quantise(antenna_re[1] + noise()),
              quantise(antenna_im[0] + noise()), quantise(antenna_re[0] + noise())};
    endfunction
  endclass

endpackage
