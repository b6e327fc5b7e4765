// DPCCH symbols, channel estimates and pilot differences of the fingers.
module rake_chest
  import rake_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // GATED CLOCK
  input  logic                                  despread_clk,
  output logic                                  busy,

  // ESTIMATE STATE
  input  logic [FINGERS-1:0]                    estimate_clear,
  output logic [FINGERS-1:0]                    estimate_valid,

  // USER POSITION
  input  logic [USERS_PER_PART-1:0]             sf4_last,
  input  logic [USERS_PER_PART-1:0]             sf256_last,
  input  logic [USERS_PER_PART-1:0][3:0]        round_slot,
  input  logic [USERS_PER_PART-1:0][3:0]        round_symbol,
  input  logic [SLOTS_PER_FRAME-1:0][5:0]       pilot,

  // ACCUMULATORS AT THE DESPREAD EDGE
  input  logic                                  chip_visit,
  input  logic                                  chip_valid,
  input  logic [FINGER_BITS-1:0]                chip_finger,
  input  logic [1:0]                            chip_user,
  input  logic [3:0][SF256_W-1:0]               dpcch,
  input  logic [3:0][SF4_W-1:0]                 dpdch,

  // SYMBOLS TWO CYCLES LATER
  output logic                                  symbol_visit,
  output logic                                  symbol_valid,
  output logic [FINGER_BITS-1:0]                symbol_finger,
  output logic [1:0]                            symbol_user,
  output logic                                  symbol_sf4_last,
  output logic                                  symbol_tfci,
  output logic                                  symbol_update,
  output logic                                  symbol_interference,
  output logic                                  symbol_interference_start,
  output logic [3:0][EST_W-1:0]                 estimate,
  output logic [3:0][SF4_W-1:0]                 data,
  output logic [3:0][PILOT_W-1:0]               control,
  output logic [3:0][10:0]                      difference
);

  localparam int VALUE_W = PILOT_W + 1;
  localparam int DIFFERENCE_W = PILOT_W + 2;

  // -j acc cut to 12 bits: qI = accQ >>> 5 always fits, and qQ = (-accI) >>> 5
  // overflows only for accI = -65536.
  function automatic logic [PILOT_W-1:0] symbol_q(input logic [SF256_W-1:0] accumulator_i);
    logic signed [PILOT_W:0] shifted;
    shifted = (PILOT_W+1)'((-(SF256_W+1)'(signed'(accumulator_i))) >>> 5);
    return (shifted > 2047) ? 12'sd2047 : shifted[PILOT_W-1:0];
  endfunction

  function automatic logic [EST_W-1:0] saturate_estimate(input logic signed [EST_SUM_W-4:0] shifted);
    if (shifted > 511) begin
      return 10'sd511;
    end else if (shifted < -512) begin
      return -10'sd512;
    end
    return shifted[EST_W-1:0];
  endfunction

  // PILOT SIGN
  logic [3:0] user_slot;
  logic [3:0] user_symbol;
  logic [5:0] pilot_bits;
  logic       pilot_symbol;
  logic       pilot_negative;

  assign user_slot = round_slot[chip_user];
  assign user_symbol = round_symbol[chip_user];
  assign pilot_bits = pilot[user_slot];
  assign pilot_symbol = sf256_last[chip_user] && (user_symbol <= 4'd5);
  assign pilot_negative = pilot_symbol && pilot_bits[user_symbol[2:0]];

  // SYMBOL VALUE
  logic signed [VALUE_W-1:0] value [4];

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      value[2*antenna] = VALUE_W'(signed'(dpcch[2*antenna+1][SF256_W-1:5]));
      value[2*antenna+1] = VALUE_W'(signed'(symbol_q(dpcch[2*antenna])));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (pilot_negative) begin
        value[lane] = -value[lane];
      end
    end
  end

  // STAGE CONTROL
  logic                   s4_visit;
  logic                   s4_valid;
  logic [FINGER_BITS-1:0] s4_finger;
  logic [1:0]             s4_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_visit <= 1'b0;
      s4_valid <= 1'b0;
      s4_finger <= '0;
      s4_user <= '0;
      symbol_visit <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_finger <= '0;
      symbol_user <= '0;
    end else begin
      s4_visit <= chip_visit;
      s4_valid <= chip_valid;
      s4_finger <= chip_finger;
      s4_user <= chip_user;
      symbol_visit <= s4_visit;
      symbol_valid <= s4_valid;
      symbol_finger <= s4_finger;
      symbol_user <= s4_user;
    end
  end

  // CLOCK REQUEST
  assign busy = chip_valid | s4_valid;

  // FINGER STATE RING
  // Estimate sums, previous pilot values and estimates of all fingers form a
  // ring that shifts once per finger visit, with the tail taking the new
  // state. Finger f is read one visit before its write-back, so at its read it
  // sits at position min(f, 1). A cleared estimate stays in the ring and is
  // masked by its valid flag.
  localparam int ENTRY_W = 4 * (EST_SUM_W + VALUE_W + EST_W);

  logic [ENTRY_W-1:0] ring [FINGERS];
  logic [ENTRY_W-1:0] ring_read;
  logic [ENTRY_W-1:0] ring_tail;
  logic               ring_clk;

  assign ring_read = (chip_finger == '0) ? ring[0] : ring[1];

  rake_clock_gate u_ring_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (s4_visit),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int position = 0; position < FINGERS - 1; position++) begin
      ring[position] <= ring[position + 1];
    end
    ring[FINGERS-1] <= ring_tail;
  end

  // FINGER STATE READ
  logic signed [VALUE_W-1:0]   s4_value [4];
  logic signed [EST_SUM_W-1:0] s4_sum [4];
  logic signed [VALUE_W-1:0]   s4_previous [4];
  logic signed [EST_W-1:0]     s4_estimate [4];
  logic [SF4_W-1:0]            s4_data [4];
  logic                        s4_pilot;
  logic                        s4_update;
  logic                        s4_odd;
  logic                        s4_first_odd;
  logic                        s4_tfci;
  logic                        s4_sf4_last;

  // Pilot symbol 0 starts the estimate sum afresh
  always_ff @(posedge despread_clk) begin
    if (chip_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        s4_value[lane] <= value[lane];
        s4_sum[lane] <= (pilot_symbol && user_symbol == 4'd0) ? '0 : ring_read[EST_SUM_W*lane +: EST_SUM_W];
        s4_previous[lane] <= ring_read[4*EST_SUM_W + VALUE_W*lane +: VALUE_W];
        s4_estimate[lane] <= estimate_valid[chip_finger] ? ring_read[4*(EST_SUM_W+VALUE_W) + EST_W*lane +: EST_W] : '0;
        s4_data[lane] <= dpdch[lane];
      end
      s4_pilot <= pilot_symbol;
      s4_update <= pilot_symbol && (user_symbol == 4'd5);
      s4_odd <= user_symbol[0];
      s4_first_odd <= (user_symbol == 4'd1);
      s4_tfci <= sf256_last[chip_user] && (user_symbol == 4'd6 || user_symbol == 4'd7);
      s4_sf4_last <= sf4_last[chip_user];
    end
  end

  // ESTIMATE VALID
  logic [FINGERS-1:0] estimate_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= '0;
    end else begin
      estimate_valid <= ~estimate_clear & (estimate_valid | estimate_set);
    end
  end

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      estimate_set[f] = s4_valid && s4_update && (s4_finger == FINGER_BITS'(f));
    end
  end

  // ESTIMATE AND DIFFERENCE
  logic signed [EST_SUM_W-1:0]    sum_next [4];
  logic signed [EST_W-1:0]        estimate_next [4];
  logic signed [DIFFERENCE_W-1:0] difference_next [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sum_next[lane] = s4_sum[lane] + (s4_pilot ? EST_SUM_W'(s4_value[lane]) : '0);
      estimate_next[lane] = saturate_estimate(sum_next[lane][EST_SUM_W-1:3]);
      difference_next[lane] = DIFFERENCE_W'(s4_previous[lane]) - DIFFERENCE_W'(s4_value[lane]);
    end
  end

  // RING TAIL
  // The previous value is written on every pilot symbol, and only the one of an even symbol is read back
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ring_tail[EST_SUM_W*lane +: EST_SUM_W] = sum_next[lane];
      ring_tail[4*EST_SUM_W + VALUE_W*lane +: VALUE_W] = s4_pilot ? s4_value[lane] : s4_previous[lane];
      ring_tail[4*(EST_SUM_W+VALUE_W) + EST_W*lane +: EST_W] = s4_update ? estimate_next[lane] : s4_estimate[lane];
    end
  end

  // SYMBOL OUTPUT
  // The SF4 symbol that ends with pilot symbol 5 is already weighted by the new estimate.
  // The outputs load in every cycle of their clock and are read only behind symbol_valid.
  always_ff @(posedge despread_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      estimate[lane] <= s4_update ? estimate_next[lane] : s4_estimate[lane];
      data[lane] <= s4_data[lane];
      control[lane] <= s4_value[lane][PILOT_W-1:0];
      difference[lane] <= difference_next[lane][DIFFERENCE_W-1:3];
    end
    symbol_sf4_last <= s4_sf4_last;
    symbol_tfci <= s4_tfci;
    symbol_update <= s4_update;
    symbol_interference <= s4_pilot && s4_odd;
    symbol_interference_start <= s4_pilot && s4_first_odd;
  end

endmodule
