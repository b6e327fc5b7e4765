// Symbol buffer memory on four sky130 macros, two deep and two wide.
module rake_sram_sp1024x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [31:0] rdata_bank [2][2];
  logic        bank_q;

  // The bank register loads in every cycle, so it needs no clock gate. Read data is taken only in
  // the cycle after its read, when the register still holds that read's bank.
  always_ff @(posedge clk) begin
    bank_q <= addr[9];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      sky130_sram_2kbyte_1rw1r_32x512_8 u_mem (
        .clk0   (clk),
        .csb0   (~(en && addr[9] == bank)),
        .web0   (~we),
        .wmask0 (4'hf),
        .addr0  (addr[8:0]),
        .din0   (wdata[32*half +: 32]),
        .dout0  (rdata_bank[bank][half]),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
      );
    end
  end

  assign rdata = {rdata_bank[bank_q][1], rdata_bank[bank_q][0]};

endmodule
