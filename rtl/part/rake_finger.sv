// One finger: active copies of its fields, the finger rules and its code generator.
module rake_finger
  import rake_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // ROUND
  input  logic                      sample_clk,
  input  logic                      round_start,
  input  logic [USERS_PER_PART-1:0] frame_start,
  input  logic [USERS_PER_PART-1:0] slot_start,

  // CONFIGURED FIELDS
  input  logic                      cfg_enable,
  input  logic [1:0]                cfg_user,
  input  logic [8:0]                cfg_delay,

  // ACTIVE FIELDS
  output logic                      active,
  output logic [1:0]                act_user,
  output logic [8:0]                act_delay,
  output logic                      estimate_clear,

  // CODE
  input  logic                      code_step,
  input  logic                      code_load,
  input  logic                      code_chip_odd,
  input  logic [23:0]               code_number,
  output logic                      c1_negative,
  output logic                      w_negative
);

  // FINGER RULES
  logic frame_rule;
  logic slot_rule;
  logic fields_change;
  logic delay_change;

  assign frame_rule = frame_start[cfg_user];
  assign slot_rule = ~frame_rule & active & slot_start[act_user];
  assign fields_change = {cfg_enable, cfg_user, cfg_delay} != {active, act_user, act_delay};
  assign delay_change = cfg_delay != act_delay;
  assign estimate_clear = round_start & ((frame_rule & fields_change) | (slot_rule & delay_change));

  // ACTIVE COPIES
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      act_user <= '0;
    end else if (round_start & frame_rule) begin
      active <= cfg_enable;
      act_user <= cfg_user;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_delay <= '0;
    end else if (round_start & (frame_rule | slot_rule)) begin
      act_delay <= cfg_delay;
    end
  end

  // CODE GENERATOR
  rake_code_gen u_code (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .step        (code_step),
    .load        (code_load),
    .chip_odd    (code_chip_odd),
    .code_number (code_number),
    .c1_negative (c1_negative),
    .w_negative  (w_negative)
  );

endmodule
