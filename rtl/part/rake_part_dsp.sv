// Signal processing of a partition: sample buffer, fingers, estimates, combining and SIR.
module rake_part_dsp
  import rake_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // SAMPLES
  input  logic                                  samp_valid,
  input  logic                                  samp_frame,
  input  logic [31:0]                           samp_data,

  // USER CONFIGURATION
  input  logic [USERS_PER_PART-1:0]             user_enable,
  input  logic [USERS_PER_PART-1:0][4:0]        data_shift,
  input  logic [USERS_PER_PART-1:0][4:0]        tfci_shift,
  input  logic [USERS_PER_PART-1:0][15:0]       user_offset,
  input  logic [USERS_PER_PART-1:0][23:0]       user_code,

  // FINGER CONFIGURATION
  input  logic [FINGERS-1:0]                    finger_enable,
  input  logic [FINGERS-1:0][1:0]               finger_user,
  input  logic [FINGERS-1:0][8:0]               finger_delay,
  input  logic [SLOTS_PER_FRAME-1:0][5:0]       pilot,

  // STATUS
  output logic [USERS_PER_PART-1:0]             user_active,
  output logic [FINGERS-1:0]                    finger_active,
  output logic [FINGERS-1:0][1:0]               finger_act_user,
  output logic [FINGERS-1:0][8:0]               finger_act_delay,
  output logic [FINGERS-1:0]                    finger_est_valid,

  // SOFT VALUES
  output logic                                  soft_valid,
  output logic [1:0]                            soft_user,
  output logic [SOFT_W-1:0]                     soft_data,
  output logic                                  soft_first,

  // SIR STATISTICS
  output logic                                  sir_valid,
  output logic [1:0]                            sir_user,
  output logic [SIR_W-1:0]                      sir_signal,
  output logic [SIR_W-1:0]                      sir_interf,

  // TFCI SOFT VALUES
  output logic                                  tfs_valid,
  output logic [1:0]                            tfs_user,
  output logic [4:0]                            tfs_index,
  output logic [SOFT_W-1:0]                     tfs_data
);

  // SAMPLE BUFFER
  logic        sample_clk;
  logic        round_start;
  logic [15:0] lag_chip;
  logic        read_en;
  logic [8:0]  read_addr;
  logic [31:0] read_data;

  rake_samp_ctrl u_samp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .samp_valid  (samp_valid),
    .samp_frame  (samp_frame),
    .samp_data   (samp_data),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .sample_clk  (sample_clk),
    .round_start (round_start),
    .lag_chip    (lag_chip)
  );

  // USER TIMING
  logic [USERS_PER_PART-1:0]      frame_start;
  logic [USERS_PER_PART-1:0]      slot_start;
  logic [USERS_PER_PART-1:0][3:0] round_slot;
  logic [USERS_PER_PART-1:0][3:0] round_symbol;
  logic [USERS_PER_PART-1:0]      chip_odd;
  logic [USERS_PER_PART-1:0]      frame_first;
  logic [USERS_PER_PART-1:0]      sf4_first;
  logic [USERS_PER_PART-1:0]      sf4_negative;
  logic [USERS_PER_PART-1:0]      sf4_last;
  logic [USERS_PER_PART-1:0]      sf256_first;
  logic [USERS_PER_PART-1:0]      sf256_last;
  logic [USERS_PER_PART-1:0]      first_symbol;

  rake_user_timing u_timing (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_clk   (sample_clk),
    .round_start  (round_start),
    .lag_chip     (lag_chip),
    .user_enable  (user_enable),
    .user_offset  (user_offset),
    .frame_start  (frame_start),
    .slot_start   (slot_start),
    .user_active  (user_active),
    .round_slot   (round_slot),
    .round_symbol (round_symbol),
    .chip_odd     (chip_odd),
    .frame_first  (frame_first),
    .sf4_first    (sf4_first),
    .sf4_negative (sf4_negative),
    .sf4_last     (sf4_last),
    .sf256_first  (sf256_first),
    .sf256_last   (sf256_last),
    .first_symbol (first_symbol)
  );

  // FINGERS
  logic [FINGERS-1:0] estimate_clear;
  logic [FINGERS-1:0] code_step;
  logic               code_load;
  logic               code_chip_odd;
  logic [23:0]        code_number;
  logic [FINGERS-1:0] c1_negative;
  logic [FINGERS-1:0] w_negative;

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    rake_finger u_finger (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .sample_clk     (sample_clk),
      .round_start    (round_start),
      .frame_start    (frame_start),
      .slot_start     (slot_start),
      .cfg_enable     (finger_enable[f]),
      .cfg_user       (finger_user[f]),
      .cfg_delay      (finger_delay[f]),
      .active         (finger_active[f]),
      .act_user       (finger_act_user[f]),
      .act_delay      (finger_act_delay[f]),
      .estimate_clear (estimate_clear[f]),
      .code_step      (code_step[f]),
      .code_load      (code_load),
      .code_chip_odd  (code_chip_odd),
      .code_number    (code_number),
      .c1_negative    (c1_negative[f]),
      .w_negative     (w_negative[f])
    );
  end

  // DATAPATH CLOCKS
  // The despreader and the estimator share one gated clock, and the combiner
  // and the SIR unit another, each on while either of its units is busy.
  logic despread_busy;
  logic estimate_busy;
  logic combine_busy;
  logic sir_busy;
  logic despread_clk;
  logic combine_clk;

  rake_clock_gate u_despread_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (despread_busy | estimate_busy),
    .test_en (scan_en),
    .gclk    (despread_clk)
  );

  rake_clock_gate u_combine_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (combine_busy | sir_busy),
    .test_en (scan_en),
    .gclk    (combine_clk)
  );

  // DESPREADER
  logic                           chip_visit;
  logic                           chip_valid;
  logic [FINGER_BITS-1:0]         chip_finger;
  logic [1:0]                     chip_user;
  logic [3:0][SF256_W-1:0]        dpcch;
  logic [3:0][SF4_W-1:0]          dpdch;

  rake_despreader u_despreader (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .despread_clk     (despread_clk),
    .busy             (despread_busy),
    .round_start      (round_start),
    .round_base       (lag_chip[7:0]),
    .finger_active    (finger_active),
    .finger_act_user  (finger_act_user),
    .finger_act_delay (finger_act_delay),
    .chip_odd         (chip_odd),
    .frame_first      (frame_first),
    .sf4_first        (sf4_first),
    .sf4_negative     (sf4_negative),
    .sf256_first      (sf256_first),
    .user_code        (user_code),
    .code_step        (code_step),
    .code_load        (code_load),
    .code_chip_odd    (code_chip_odd),
    .code_number      (code_number),
    .c1_negative      (c1_negative),
    .w_negative       (w_negative),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .chip_visit       (chip_visit),
    .chip_valid       (chip_valid),
    .chip_finger      (chip_finger),
    .chip_user        (chip_user),
    .dpcch            (dpcch),
    .dpdch            (dpdch)
  );

  // CHANNEL ESTIMATION
  logic                           symbol_visit;
  logic                           symbol_valid;
  logic [FINGER_BITS-1:0]         symbol_finger;
  logic [1:0]                     symbol_user;
  logic                           symbol_sf4_last;
  logic                           symbol_tfci;
  logic                           symbol_update;
  logic                           symbol_interference;
  logic                           symbol_interference_start;
  logic [3:0][EST_W-1:0]          estimate;
  logic [3:0][SF4_W-1:0]          data;
  logic [3:0][PILOT_W-1:0]        control;
  logic [3:0][10:0]               difference;

  rake_chest u_chest (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .despread_clk              (despread_clk),
    .busy                      (estimate_busy),
    .estimate_clear            (estimate_clear),
    .estimate_valid            (finger_est_valid),
    .sf4_last                  (sf4_last),
    .sf256_last                (sf256_last),
    .round_slot                (round_slot),
    .round_symbol              (round_symbol),
    .pilot                     (pilot),
    .chip_visit                (chip_visit),
    .chip_valid                (chip_valid),
    .chip_finger               (chip_finger),
    .chip_user                 (chip_user),
    .dpcch                     (dpcch),
    .dpdch                     (dpdch),
    .symbol_visit              (symbol_visit),
    .symbol_valid              (symbol_valid),
    .symbol_finger             (symbol_finger),
    .symbol_user               (symbol_user),
    .symbol_sf4_last           (symbol_sf4_last),
    .symbol_tfci               (symbol_tfci),
    .symbol_update             (symbol_update),
    .symbol_interference       (symbol_interference),
    .symbol_interference_start (symbol_interference_start),
    .estimate                  (estimate),
    .data                      (data),
    .control                   (control),
    .difference                (difference)
  );

  // COMBINER
  logic [3:0][EST_W+PILOT_W-1:0] control_product;

  rake_combiner u_combiner (
    .clk             (clk),
    .rst_n           (rst_n),
    .combine_clk     (combine_clk),
    .busy            (combine_busy),
    .user_active     (user_active),
    .sf4_last        (sf4_last),
    .sf256_last      (sf256_last),
    .first_symbol    (first_symbol),
    .round_slot      (round_slot),
    .round_symbol    (round_symbol),
    .data_shift      (data_shift),
    .tfci_shift      (tfci_shift),
    .symbol_visit    (symbol_visit),
    .symbol_valid    (symbol_valid),
    .symbol_finger   (symbol_finger),
    .symbol_user     (symbol_user),
    .symbol_sf4_last (symbol_sf4_last),
    .symbol_tfci     (symbol_tfci),
    .symbol_update   (symbol_update),
    .estimate        (estimate),
    .data            (data),
    .control         (control),
    .control_product (control_product),
    .soft_valid      (soft_valid),
    .soft_user       (soft_user),
    .soft_data       (soft_data),
    .soft_first      (soft_first),
    .tfs_valid       (tfs_valid),
    .tfs_user        (tfs_user),
    .tfs_index       (tfs_index),
    .tfs_data        (tfs_data)
  );

  // SIR
  rake_sir u_sir (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .combine_clk               (combine_clk),
    .busy                      (sir_busy),
    .user_active               (user_active),
    .sf256_last                (sf256_last),
    .round_symbol              (round_symbol),
    .finger_active             (finger_active),
    .finger_act_user           (finger_act_user),
    .symbol_visit              (symbol_visit),
    .symbol_valid              (symbol_valid),
    .symbol_finger             (symbol_finger),
    .symbol_user               (symbol_user),
    .symbol_update             (symbol_update),
    .symbol_interference       (symbol_interference),
    .symbol_interference_start (symbol_interference_start),
    .difference                (difference),
    .control_product           (control_product),
    .sir_valid                 (sir_valid),
    .sir_user                  (sir_user),
    .sir_signal                (sir_signal),
    .sir_interf                (sir_interf)
  );

endmodule
