// Partition stand-in for the top testbench, driven through its register bus.
module rake_part
  import rake_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // SAMPLE BROADCAST
  input  logic                  samp_valid,
  input  logic                  samp_frame,
  input  logic [31:0]           samp_data,

  // SOFT SYMBOLS
  output logic                  sym_valid,
  input  logic                  sym_ready,
  output logic [29:0]           sym_data,
  output logic                  sym_last,
  output logic [1:0]            sym_user,

  // SIR STATISTICS
  output logic                  sir_valid,
  output logic [1:0]            sir_user,
  output logic [SIR_W-1:0]      sir_signal,
  output logic [SIR_W-1:0]      sir_interf,

  // TFCI SOFT VALUES
  output logic                  tfs_valid,
  output logic [1:0]            tfs_user,
  output logic [4:0]            tfs_index,
  output logic [SOFT_W-1:0]     tfs_data,
  output logic                  tfs_drop,

  // FRAME RELEASE
  input  logic                  rel_valid,
  input  logic [1:0]            rel_user,

  // REGISTER BUS
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [6:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_err,

  // SCAN
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // Register words with a side effect on write:
  //   0x60 tag added to TFCI words and symbol data
  //   0x70 SIR word for user [1:0], or users 0 to 3 on consecutive cycles
  //        with [8]; S from 0x71 (plus the user), I from 0x72
  //   0x74 TFCI frame of user [1:0] for word [13:4] plus the tag, one value
  //        every [19:16] + 1 cycles, all values zero with [20], the drop
  //        flag on value 29 with [21] and on values 0 to 28 with [22]
  //   0x78 [15:4] symbol beats of user [1:0]
  //   0x7C reads {last released user, release count}
  //   0x7E is refused, 0x7F reads P_INFO

  localparam logic [3:0] MASK_ROW [32] = '{
    4'b0000, 4'b1000, 4'b0001, 4'b1011, 4'b0001, 4'b0010, 4'b0100, 4'b0110,
    4'b1110, 4'b1011, 4'b0011, 4'b0110, 4'b0101, 4'b1001, 4'b1111, 4'b1100,
    4'b1101, 4'b1010, 4'b0111, 4'b0101, 4'b0011, 4'b0111, 4'b0100, 4'b1101,
    4'b1010, 4'b1001, 4'b0010, 4'b1100, 4'b1110, 4'b1111, 4'b0000, 4'b1000
  };

  logic [31:0] regs [128];
  logic        access;
  logic        access_write;
  logic [6:0]  access_addr;
  logic [31:0] access_wdata;

  logic [2:0]  sir_left;
  logic [1:0]  sir_next;

  logic [4:0]  tfs_left;
  logic [4:0]  tfs_next;
  logic [3:0]  tfs_gap;
  logic [3:0]  tfs_wait;
  logic [9:0]  tfs_word;
  logic        tfs_zero;
  logic        tfs_drop_last;
  logic        tfs_drop_early;
  logic [1:0]  tfs_owner;

  logic [11:0] sym_left;
  logic [23:0] sym_count;
  logic [1:0]  sym_owner;

  logic [7:0]  rel_count;
  logic [1:0]  rel_last;

  assign scan_out = scan_in;

  function automatic logic [5:0] soft_value(input logic [9:0] word, input int index, input logic zero);
    int position;
    logic code_bit;
    int magnitude;
    position = index < 15 ? index + 1 : index + 2;
    code_bit = ^(5'(position) & word[4:0]) ^ word[5] ^ ^({MASK_ROW[index][0], MASK_ROW[index][1], MASK_ROW[index][2], MASK_ROW[index][3]} & word[9:6]);
    magnitude = 4 + (index * 7) % 23;
    // three weak values of the wrong sign
    if (index == 3 || index == 11 || index == 22) begin
      code_bit = !code_bit;
      magnitude = 2;
    end
    if (zero) begin
      return 6'd0;
    end
    return code_bit ? 6'(-magnitude) : 6'(magnitude);
  endfunction

  // REGISTER BUS, ACKNOWLEDGE TWO CYCLES AFTER THE REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      cfg_err <= 1'b0;
      for (int index = 0; index < 128; index++) begin
        regs[index] <= '0;
      end
    end else begin
      access <= cfg_req;
      if (cfg_req) begin
        access_write <= cfg_write;
        access_addr <= cfg_addr;
        access_wdata <= cfg_wdata;
      end
      cfg_ack <= access;
      cfg_rdata <= '0;
      cfg_err <= 1'b0;
      if (access) begin
        if (access_addr == 7'h7E) begin
          cfg_err <= 1'b1;
        end else if (access_write && access_addr != 7'h7F) begin
          regs[access_addr] <= access_wdata;
        end else if (!access_write && access_addr == 7'h7F) begin
          cfg_rdata <= {19'd0, 5'(FINGERS), 4'd0, 4'(PATHS_PER_USER)};
        end else if (!access_write && access_addr == 7'h7C) begin
          cfg_rdata <= {22'd0, rel_last, rel_count};
        end else if (!access_write) begin
          cfg_rdata <= regs[access_addr];
        end
      end
    end
  end

  // SIR WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sir_valid <= 1'b0;
      sir_left <= '0;
      sir_next <= '0;
    end else begin
      sir_valid <= 1'b0;
      if (access && access_write && access_addr == 7'h70) begin
        sir_left <= access_wdata[8] ? 3'd4 : 3'd1;
        sir_next <= access_wdata[8] ? 2'd0 : access_wdata[1:0];
      end else if (sir_left != 0) begin
        sir_valid <= 1'b1;
        sir_user <= sir_next;
        sir_signal <= regs[7'h71][SIR_W-1:0] + SIR_W'(sir_next);
        sir_interf <= regs[7'h72][SIR_W-1:0];
        sir_next <= sir_next + 1'b1;
        sir_left <= sir_left - 1'b1;
      end
    end
  end

  // TFCI FRAMES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tfs_valid <= 1'b0;
      tfs_left <= '0;
    end else begin
      tfs_valid <= 1'b0;
      if (access && access_write && access_addr == 7'h74) begin
        tfs_left <= 5'd30;
        tfs_next <= '0;
        tfs_owner <= access_wdata[1:0];
        tfs_word <= access_wdata[13:4] + 10'(regs[7'h60]);
        tfs_gap <= access_wdata[19:16];
        tfs_wait <= '0;
        tfs_zero <= access_wdata[20];
        tfs_drop_last <= access_wdata[21];
        tfs_drop_early <= access_wdata[22];
      end else if (tfs_left != 0 && tfs_wait != 0) begin
        tfs_wait <= tfs_wait - 1'b1;
      end else if (tfs_left != 0) begin
        tfs_valid <= 1'b1;
        tfs_user <= tfs_owner;
        tfs_index <= tfs_next;
        tfs_data <= soft_value(tfs_word, int'(tfs_next), tfs_zero);
        tfs_drop <= (tfs_next == 5'd29) ? tfs_drop_last : tfs_drop_early;
        tfs_next <= tfs_next + 1'b1;
        tfs_left <= tfs_left - 1'b1;
        tfs_wait <= tfs_gap;
      end
    end
  end

  // SYMBOL BEATS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_left <= '0;
      sym_count <= '0;
    end else begin
      if (access && access_write && access_addr == 7'h78) begin
        sym_left <= access_wdata[15:4];
        sym_owner <= access_wdata[1:0];
        sym_count <= '0;
        if (sym_ready) begin
          sym_valid <= 1'b0;
        end
      end else if (!sym_valid || sym_ready) begin
        sym_valid <= sym_left != 0;
        sym_user <= sym_owner;
        sym_data <= {regs[7'h60][3:0], sym_owner, sym_count};
        sym_last <= sym_left == 12'd1;
        if (sym_left != 0) begin
          sym_left <= sym_left - 1'b1;
          sym_count <= sym_count + 1'b1;
        end
      end
    end
  end

  // RELEASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_count <= '0;
      rel_last <= '0;
    end else if (rel_valid) begin
      rel_count <= rel_count + 1'b1;
      rel_last <= rel_user;
    end
  end

endmodule
