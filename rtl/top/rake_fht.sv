// 32-point fast Hadamard transform, one constant-geometry stage a cycle.
module rake_fht (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   load,
  input  logic [31:0][6:0]       load_value,
  input  logic                   stage,

  input  logic [3:0]             pair,
  output logic signed [10:0]     pair_even,
  output logic signed [10:0]     pair_odd
);

  logic signed [10:0] value [32];
  logic signed [10:0] stage_value [32];
  logic               fht_clk;

  // BUTTERFLIES
  // Every stage adds and subtracts neighbours and writes the sums to the
  // lower half, so after five stages the outputs are in natural order.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      stage_value[index] = value[2 * index] + value[2 * index + 1];
      stage_value[index + 16] = value[2 * index] - value[2 * index + 1];
    end
  end

  // REGISTERS
  rake_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (load || stage),
    .test_en (scan_en),
    .gclk    (fht_clk)
  );

  always_ff @(posedge fht_clk) begin
    for (int index = 0; index < 32; index++) begin
      if (load) begin
        value[index] <= {{4{load_value[index][6]}}, load_value[index]};
      end else begin
        value[index] <= stage_value[index];
      end
    end
  end

  // READOUT
  assign pair_even = value[{pair, 1'b0}];
  assign pair_odd = value[{pair, 1'b1}];

endmodule
