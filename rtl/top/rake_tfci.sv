// TFCI store and serial (32,10) decoder for all users.
module rake_tfci
  import rake_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // SOFT VALUES FROM THE BANDS
  input  logic [PARTS-1:0]              tfs_valid,
  input  logic [PARTS-1:0][1:0]         tfs_user,
  input  logic [PARTS-1:0][4:0]         tfs_index,
  input  logic [PARTS-1:0][SOFT_W-1:0]  tfs_data,
  input  logic [PARTS-1:0]              tfs_drop,

  // DECODED WORDS
  output logic                          done,
  output logic [3:0]                    done_user,
  output logic [9:0]                    done_data,

  // TFCI PORT
  output logic                          tfci_valid,
  output logic [3:0]                    tfci_user,
  output logic [9:0]                    tfci_data,

  // FRAME RELEASE
  output logic                          rel_valid,
  output logic [3:0]                    rel_user
);

  localparam int VALUES = 30;
  localparam logic [4:0] LAST_INDEX = 5'(VALUES - 1);
  localparam logic [4:0] FIRST_SCAN = 5'd6;
  localparam logic [4:0] LAST_SCAN = 5'd21;

  // Mask columns M(i,6) M(i,7) M(i,8) M(i,9), left to right, for the 30 sent
  // bits. Rows 30 and 31 belong to the punctured bits and are not needed.
  localparam logic [3:0] MASK_ROW [VALUES] = '{
    4'b0000, 4'b1000, 4'b0001, 4'b1011, 4'b0001, 4'b0010, 4'b0100, 4'b0110,
    4'b1110, 4'b1011, 4'b0011, 4'b0110, 4'b0101, 4'b1001, 4'b1111, 4'b1100,
    4'b1101, 4'b1010, 4'b0111, 4'b0101, 4'b0011, 4'b0111, 4'b0100, 4'b1101,
    4'b1010, 4'b1001, 4'b0010, 4'b1100, 4'b1110, 4'b1111
  };

  typedef enum logic [2:0] {
    IDLE,
    GATHER,
    RUN,
    DRAIN,
    REPORT
  } state_t;

  logic [PARTS-1:0]         input_valid;
  logic [1:0]               input_user [PARTS];
  logic [4:0]               input_index [PARTS];
  logic [SOFT_W-1:0]        input_data [PARTS];
  logic [PARTS-1:0]         input_drop;

  logic [SOFT_W-1:0]        store_head_user [USERS];
  logic [USERS-1:0]         frame_dropped;
  logic [PARTS-1:0]         complete;
  logic                     queue_empty;
  logic [3:0]               queue_head;
  logic                     queue_clk;

  state_t                   state;
  logic                     start;
  logic [3:0]               decode_user;
  logic                     decoder_clk;
  logic [4:0]               step;
  logic [3:0]               hypothesis;
  logic                     gather;
  logic [SOFT_W-1:0]        store_head;
  logic [SOFT_W-1:0]        snapshot [VALUES];

  logic [32*7-1:0]          load_value;
  logic                     fht_load;
  logic                     fht_stage;
  logic                     scan;
  logic signed [10:0]       pair_even;
  logic signed [10:0]       pair_odd;

  logic                     candidate_valid;
  logic [3:0]               candidate_pair;
  logic [3:0]               candidate_hypothesis;
  logic [9:0]               even_magnitude;
  logic [9:0]               odd_magnitude;
  logic                     even_negative;
  logic                     odd_negative;

  logic                     even_wins;
  logic                     take_odd;
  logic                     take_even;
  logic [9:0]               best_magnitude;
  logic                     best_negative;
  logic [4:0]               best_position;
  logic [3:0]               best_hypothesis;
  logic                     best_load;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= tfs_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      input_user[part] <= tfs_user[part];
      input_index[part] <= tfs_index[part];
      input_data[part] <= tfs_data[part];
      input_drop[part] <= tfs_drop[part];
    end
  end

  // SOFT VALUE STORE
  // Each user has a shift register of 30 values. A decode rotates it once
  // around, so the oldest value (index 0) comes out first and the store is
  // left as it was. A write wins over the rotation, which is safe because
  // the next frame's first value arrives about a slot after the last one.
  for (genvar user = 0; user < USERS; user++) begin : g_store
    localparam int PART = user / USERS_PER_PART;
    localparam logic [1:0] LOCAL = 2'(user % USERS_PER_PART);

    logic              write;
    logic              rotate;
    logic              store_clk;
    logic [SOFT_W-1:0] values [VALUES];
    logic              dropped;

    assign write = input_valid[PART] && input_user[PART] == LOCAL;
    assign rotate = gather && decode_user == 4'(user);

    rake_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (write || rotate),
      .test_en (scan_en),
      .gclk    (store_clk)
    );

    always_ff @(posedge store_clk) begin
      values[0] <= write ? input_data[PART] : values[VALUES-1];
      for (int index = 1; index < VALUES; index++) begin
        values[index] <= values[index-1];
      end
    end

    assign store_head_user[user] = values[VALUES-1];

    // The flag of value 29 tells whether the partition will read the frame out
    always_ff @(posedge store_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped <= 1'b0;
      end else if (write && input_index[PART] == LAST_INDEX) begin
        dropped <= input_drop[PART];
      end
    end

    assign frame_dropped[user] = dropped;
  end

  // DECODE QUEUE
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      complete[part] = input_valid[part] && input_index[part] == LAST_INDEX;
    end
  end

  rake_clock_gate u_gate_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (complete != '0),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  rake_queue #(
    .WIDTH   (4),
    .INDEX_W (4),
    .SOURCES (PARTS)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .entry_clk (queue_clk),
    .push      (complete),
    .push_data ({2'd3, input_user[3], 2'd2, input_user[2], 2'd1, input_user[1], 2'd0, input_user[0]}),
    .pop       (start),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  // DECODER CONTROL
  // Per hypothesis: step 0 loads the transform, steps 1 to 5 run its stages
  // and steps 6 to 21 read the outputs two at a time.
  assign start = state == IDLE && !queue_empty;
  assign gather = state == GATHER;
  assign fht_load = state == RUN && step == 5'd0;
  assign fht_stage = state == RUN && step != 5'd0 && step < FIRST_SCAN;
  assign scan = state == RUN && step >= FIRST_SCAN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      hypothesis <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          step <= '0;
          hypothesis <= '0;
          if (start) begin
            state <= GATHER;
          end
        end
        GATHER: begin
          if (step == LAST_INDEX) begin
            step <= '0;
            state <= RUN;
          end else begin
            step <= step + 1'b1;
          end
        end
        RUN: begin
          if (step != LAST_SCAN) begin
            step <= step + 1'b1;
          end else if (hypothesis != 4'hF) begin
            step <= '0;
            hypothesis <= hypothesis + 1'b1;
          end else begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= REPORT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DECODER CLOCK
  rake_clock_gate u_gate_decoder (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (start || gather || scan || best_load || done),
    .test_en (scan_en),
    .gclk    (decoder_clk)
  );

  always_ff @(posedge decoder_clk) begin
    if (start) begin
      decode_user <= queue_head;
    end
  end

  // SNAPSHOT OF THE FRAME
  assign store_head = store_head_user[decode_user];

  always_ff @(posedge decoder_clk) begin
    if (gather) begin
      snapshot[VALUES-1] <= store_head;
      for (int index = 0; index < VALUES - 1; index++) begin
        snapshot[index] <= snapshot[index+1];
      end
    end
  end

  // MASK REMOVAL AND WALSH POSITIONS
  // Value i goes to position i + 1 below 15 and i + 2 from 15 on. Positions
  // 0 and 16 stay zero for the punctured bits.
  always_comb begin
    load_value = '0;
    for (int index = 0; index < VALUES; index++) begin
      logic [3:0] mask;
      logic       flip;
      int         position;

      mask = {MASK_ROW[index][0], MASK_ROW[index][1], MASK_ROW[index][2], MASK_ROW[index][3]};
      flip = ^(mask & hypothesis);
      position = index < 15 ? index + 1 : index + 2;
      if (flip) begin
        load_value[7*position +: 7] = -{snapshot[index][SOFT_W-1], snapshot[index]};
      end else begin
        load_value[7*position +: 7] = {snapshot[index][SOFT_W-1], snapshot[index]};
      end
    end
  end

  // TRANSFORM
  rake_fht u_fht (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (fht_load),
    .load_value (load_value),
    .stage      (fht_stage),
    .pair       (4'(step - FIRST_SCAN)),
    .pair_even  (pair_even),
    .pair_odd   (pair_odd)
  );

  // CANDIDATES
  // They load on every decoder clock, because only the cycle after a scan step reads them
  always_ff @(posedge decoder_clk) begin
    candidate_pair <= 4'(step - FIRST_SCAN);
    candidate_hypothesis <= hypothesis;
    even_negative <= pair_even < 0;
    odd_negative <= pair_odd < 0;
    even_magnitude <= 10'(pair_even < 0 ? -pair_even : pair_even);
    odd_magnitude <= 10'(pair_odd < 0 ? -pair_odd : pair_odd);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= scan;
    end
  end

  // LARGEST MAGNITUDE
  // A later candidate must be strictly larger, so ties keep the first in
  // hypothesis and then position order.
  assign even_wins = even_magnitude > best_magnitude;
  assign take_odd = even_wins ? odd_magnitude > even_magnitude : odd_magnitude > best_magnitude;
  assign take_even = even_wins && !take_odd;
  assign best_load = start || (candidate_valid && (take_even || take_odd));

  always_ff @(posedge decoder_clk) begin
    if (start) begin
      best_magnitude <= '0;
      best_negative <= 1'b0;
      best_position <= '0;
      best_hypothesis <= '0;
    end else if (candidate_valid && take_odd) begin
      best_magnitude <= odd_magnitude;
      best_negative <= odd_negative;
      best_position <= {candidate_pair, 1'b1};
      best_hypothesis <= candidate_hypothesis;
    end else if (candidate_valid && take_even) begin
      best_magnitude <= even_magnitude;
      best_negative <= even_negative;
      best_position <= {candidate_pair, 1'b0};
      best_hypothesis <= candidate_hypothesis;
    end
  end

  // RESULT
  // A dropped frame is decoded as usual but gets no word, no release and no TFCI_LAST update
  assign done = state == REPORT && !frame_dropped[decode_user];
  assign done_user = decode_user;
  assign done_data = {best_hypothesis, best_negative, best_position};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tfci_valid <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      tfci_valid <= done;
      rel_valid <= done;
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (done) begin
      tfci_user <= done_user;
      tfci_data <= done_data;
      rel_user <= done_user;
    end
  end

endmodule
