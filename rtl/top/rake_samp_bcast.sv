// Sample input register, reference sample counter and broadcast register.
module rake_samp_bcast
  import rake_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        samp_valid,
  input  logic [31:0] samp_data,

  output logic        bcast_valid,
  output logic        bcast_frame,
  output logic [31:0] bcast_data
);

  localparam logic [16:0] LAST_SAMPLE = 17'(SAMPLES_PER_FRAME - 1);

  logic        input_valid;
  logic [31:0] input_data;
  logic [16:0] sample_count;
  logic        sample_clk;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= samp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= samp_data;
  end

  // SAMPLE CLOCK
  rake_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (input_valid),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  // REFERENCE COUNTER
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (sample_count == LAST_SAMPLE) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 1'b1;
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_frame <= 1'b0;
    end else begin
      bcast_valid <= input_valid;
      bcast_frame <= input_valid && sample_count == '0;
    end
  end

  always_ff @(posedge sample_clk) begin
    bcast_data <= input_data;
  end

endmodule
