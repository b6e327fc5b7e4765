// Finger schedule, sample reads, descrambling and the chip accumulators.
module rake_despreader
  import rake_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // GATED CLOCK
  input  logic                                  despread_clk,
  output logic                                  busy,

  // ROUND
  input  logic                                  round_start,
  input  logic [7:0]                            round_base,

  // FINGERS
  input  logic [FINGERS-1:0]                    finger_active,
  input  logic [FINGERS-1:0][1:0]               finger_act_user,
  input  logic [FINGERS-1:0][8:0]               finger_act_delay,

  // USER POSITION
  input  logic [USERS_PER_PART-1:0]             chip_odd,
  input  logic [USERS_PER_PART-1:0]             frame_first,
  input  logic [USERS_PER_PART-1:0]             sf4_first,
  input  logic [USERS_PER_PART-1:0]             sf4_negative,
  input  logic [USERS_PER_PART-1:0]             sf256_first,
  input  logic [USERS_PER_PART-1:0][23:0]       user_code,

  // CODE GENERATORS
  output logic [FINGERS-1:0]                    code_step,
  output logic                                  code_load,
  output logic                                  code_chip_odd,
  output logic [23:0]                           code_number,
  input  logic [FINGERS-1:0]                    c1_negative,
  input  logic [FINGERS-1:0]                    w_negative,

  // SAMPLE BUFFER
  output logic                                  read_en,
  output logic [8:0]                            read_addr,
  input  logic [31:0]                           read_data,

  // ACCUMULATORS AT THE DESPREAD EDGE
  output logic                                  chip_visit,
  output logic                                  chip_valid,
  output logic [FINGER_BITS-1:0]                chip_finger,
  output logic [1:0]                            chip_user,
  output logic [3:0][SF256_W-1:0]               dpcch,
  output logic [3:0][SF4_W-1:0]                 dpdch
);

  localparam logic [FINGER_BITS-1:0] LAST_FINGER = FINGER_BITS'(FINGERS - 1);

  // Adds c1 * (first +/- second) to an accumulator, where second_negative is
  // the sign that w gives the second sample. The chip enters as two
  // sign-flipped sample terms and a carry of 0 to 2, so the descrambler has no
  // carry chain of its own. Only c1 = -1 on -256 overflows 9 bits, and sat9
  // makes that 255, which is a carry of 1.
  function automatic logic [SF256_W-1:0] add_chip(
    input logic [SF256_W-1:0] base,
    input logic [7:0]         first,
    input logic [7:0]         second,
    input logic               second_negative,
    input logic               c1_is_negative,
    input logic               negative
  );
    logic               second_flip;
    logic               clip;
    logic [SF256_W-1:0] first_term;
    logic [SF256_W-1:0] second_term;
    logic [1:0]         carry;
    second_flip = negative ^ second_negative;
    clip = c1_is_negative & ~second_negative & (first == 8'h80) & (second == 8'h80);
    first_term = SF256_W'(signed'(first ^ {8{negative}}));
    second_term = SF256_W'(signed'(second ^ {8{second_flip}}));
    carry = clip ? 2'd1 : 2'(negative) + 2'(second_flip);
    return base + first_term + second_term + SF256_W'(carry);
  endfunction

  // SCHEDULE
  logic                   issue;
  logic                   issue_valid;
  logic [FINGER_BITS-1:0] issue_finger;
  logic [7:0]             base;

  assign issue_valid = issue & finger_active[issue_finger];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end else begin
      issue <= round_start | (issue & (issue_finger != LAST_FINGER));
    end
  end

  always_ff @(posedge despread_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_finger <= '0;
    end else if (round_start | issue) begin
      issue_finger <= round_start ? '0 : issue_finger + 1'b1;
    end
  end

  always_ff @(posedge despread_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (round_start) begin
      base <= round_base;
    end
  end

  // STAGE CONTROL
  logic                   s0_visit;
  logic                   s0_valid;
  logic [FINGER_BITS-1:0] s0_finger;
  logic [1:0]             s0_user;
  logic                   s1_visit;
  logic                   s1_valid;
  logic [FINGER_BITS-1:0] s1_finger;
  logic [1:0]             s1_user;
  logic                   s2_visit;
  logic                   s2_valid;
  logic [FINGER_BITS-1:0] s2_finger;
  logic [1:0]             s2_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_visit <= 1'b0;
      s0_valid <= 1'b0;
      s0_finger <= '0;
      s0_user <= '0;
      s1_visit <= 1'b0;
      s1_valid <= 1'b0;
      s1_finger <= '0;
      s1_user <= '0;
      s2_visit <= 1'b0;
      s2_valid <= 1'b0;
      s2_finger <= '0;
      s2_user <= '0;
      chip_visit <= 1'b0;
      chip_valid <= 1'b0;
      chip_finger <= '0;
      chip_user <= '0;
    end else begin
      s0_visit <= issue;
      s0_valid <= issue_valid;
      s0_finger <= issue_finger;
      s0_user <= finger_act_user[issue_finger];
      s1_visit <= s0_visit;
      s1_valid <= s0_valid;
      s1_finger <= s0_finger;
      s1_user <= s0_user;
      s2_visit <= s1_visit;
      s2_valid <= s1_valid;
      s2_finger <= s1_finger;
      s2_user <= s1_user;
      chip_visit <= s2_visit;
      chip_valid <= s2_valid;
      chip_finger <= s2_finger;
      chip_user <= s2_user;
    end
  end

  // CLOCK REQUEST
  assign busy = round_start | issue | s1_valid | s2_valid;

  // READ ADDRESS
  always_ff @(posedge despread_clk) begin
    if (issue_valid) begin
      read_addr <= {base, 1'b0} + finger_act_delay[issue_finger];
    end
  end

  assign read_en = s0_valid;

  // CODE STEP
  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      code_step[f] = s1_valid && (s1_finger == FINGER_BITS'(f));
    end
  end

  assign code_load = frame_first[s1_user];
  assign code_chip_odd = chip_odd[s1_user];
  assign code_number = user_code[s1_user];

  // ACCUMULATOR RING
  // The accumulators of all fingers form a ring that shifts once per finger
  // visit, with the tail taking the despread result. Finger f is read two
  // visits before its own write-back, so at its read it sits at position
  // min(f, 2), and after F shifts every finger is back at its own index.
  localparam int ENTRY_W = 4 * (SF4_W + SF256_W);

  logic [ENTRY_W-1:0] ring [FINGERS];
  logic [ENTRY_W-1:0] ring_read;
  logic               ring_clk;

  always_comb begin
    if (s1_finger == FINGER_BITS'(0)) begin
      ring_read = ring[0];
    end else if (s1_finger == FINGER_BITS'(1)) begin
      ring_read = ring[1];
    end else begin
      ring_read = ring[2];
    end
  end

  rake_clock_gate u_ring_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (chip_visit),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int position = 0; position < FINGERS - 1; position++) begin
      ring[position] <= ring[position + 1];
    end
    ring[FINGERS-1] <= {dpdch, dpcch};
  end

  // SAMPLE AND ACCUMULATOR READ
  logic [31:0]        sample;
  logic               s2_c1_negative;
  logic               s2_w_negative;
  logic               s2_sf4_negative;
  logic [SF256_W-1:0] dpcch_base [4];
  logic [SF4_W-1:0]   dpdch_base [4];

  // The buffer output is 7.3 ns late at the slow corner, so it is registered with no logic ahead.
  // The stage loads in every cycle of its clock and is read only behind s2_valid.
  always_ff @(posedge despread_clk) begin
    sample <= read_data;
    s2_c1_negative <= c1_negative[s1_finger];
    s2_w_negative <= w_negative[s1_finger];
    s2_sf4_negative <= sf4_negative[s1_user];
    for (int lane = 0; lane < 4; lane++) begin
      dpcch_base[lane] <= sf256_first[s1_user] ? '0 : ring_read[SF256_W*lane +: SF256_W];
      dpdch_base[lane] <= sf4_first[s1_user] ? '0 : ring_read[4*SF256_W + SF4_W*lane +: SF4_W];
    end
  end

  // DESPREAD
  // Lanes are ant0 I, ant0 Q, ant1 I, ant1 Q as in the sample word. An I lane
  // takes yI + w yQ and a Q lane yQ - w yI.
  logic [7:0] lane_first [4];
  logic [7:0] lane_second [4];
  logic       lane_second_negative [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_first[lane] = sample[8*lane +: 8];
      lane_second[lane] = sample[8*(lane ^ 1) +: 8];
      lane_second_negative[lane] = (lane % 2 == 1) ? ~s2_w_negative : s2_w_negative;
    end
  end

  always_ff @(posedge despread_clk) begin
    if (s2_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        dpcch[lane] <= add_chip(dpcch_base[lane], lane_first[lane], lane_second[lane],
                                lane_second_negative[lane], s2_c1_negative, s2_c1_negative);
        dpdch[lane] <= SF4_W'(add_chip(SF256_W'(signed'(dpdch_base[lane])), lane_first[lane], lane_second[lane],
                                       lane_second_negative[lane], s2_c1_negative, s2_c1_negative ^ s2_sf4_negative));
      end
    end
  end

endmodule
