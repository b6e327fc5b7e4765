// Long scrambling code generator of one finger (TS 25.213, section 4.3.2.2).
module rake_code_gen
  import rake_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // STEP
  input  logic        step,
  input  logic        load,          // chip 0 of a frame, start from the code number
  input  logic        chip_odd,
  input  logic [23:0] code_number,

  // CODE OF THE CURRENT CHIP
  output logic        c1_negative,
  output logic        w_negative
);

  // CURRENT STATE
  logic [24:0] x_state;
  logic [24:0] y_state;
  logic        z2_previous;
  logic [24:0] x_now;
  logic [24:0] y_now;
  logic        z1;
  logic        z2;

  assign x_now = load ? {1'b1, code_number} : x_state;
  assign y_now = load ? '1 : y_state;
  assign z1 = x_now[0] ^ y_now[0];
  assign z2 = (^(x_now & X_MASK)) ^ (^(y_now & Y_MASK));

  // An odd chip takes its w from the second code bit of the even chip before it, negated
  assign c1_negative = z1;
  assign w_negative = chip_odd ? ~z2_previous : z2;

  // ADVANCE
  logic step_clk;

  rake_clock_gate u_step_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (step),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    x_state <= {x_now[3] ^ x_now[0], x_now[24:1]};
    y_state <= {y_now[3] ^ y_now[2] ^ y_now[1] ^ y_now[0], y_now[24:1]};
    z2_previous <= z2;
  end

endmodule
