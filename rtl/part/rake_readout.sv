// Symbol readout: reads ready frames from the buffers and sends them as beats on sym_.
module rake_readout
  import rake_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // READY FRAMES
  input  logic [USERS_PER_PART-1:0]             frame_ready,
  input  logic [USERS_PER_PART-1:0][3:0]        frame_region,
  output logic [USERS_PER_PART-1:0]             frame_take,

  // BUFFER READ
  input  logic [USERS_PER_PART-1:0]             write_en,
  output logic [USERS_PER_PART-1:0]             read_en,
  output logic [9:0]                            read_addr,
  output logic                                  capture_clk,
  input  logic [USERS_PER_PART-1:0][63:0]       read_data,

  // REGION FREE
  output logic                                  free_valid,
  output logic [1:0]                            free_user,
  output logic [3:0]                            free_region,

  // SOFT SYMBOLS
  output logic                                  sym_valid,
  input  logic                                  sym_ready,
  output logic [29:0]                           sym_data,
  output logic                                  sym_last,
  output logic [1:0]                            sym_user
);

  localparam int FIFO_WORDS = 4;
  localparam int WORD_W = 10 * SOFT_W;

  // READY ORDER
  // earlier[i][j] with i < j is set when user i became ready before user j
  logic [USERS_PER_PART-1:0] pending;
  logic [USERS_PER_PART-1:0] arriving;
  logic [USERS_PER_PART-1:0] earlier [USERS_PER_PART];
  logic [USERS_PER_PART-1:0] first_in_line;
  logic                      start;

  assign arriving = frame_ready & ~pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < USERS_PER_PART; i++) begin
        earlier[i] <= '0;
      end
    end else begin
      for (int i = 0; i < USERS_PER_PART; i++) begin
        for (int j = 0; j < USERS_PER_PART; j++) begin
          if (j > i && arriving[j]) begin
            earlier[i][j] <= 1'b1;
          end else if (j > i && arriving[i]) begin
            earlier[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < USERS_PER_PART; i++) begin
      first_in_line[i] = pending[i];
      for (int j = 0; j < USERS_PER_PART; j++) begin
        if (j < i && pending[j] && earlier[j][i]) begin
          first_in_line[i] = 1'b0;
        end
        if (j > i && pending[j] && !earlier[i][j]) begin
          first_in_line[i] = 1'b0;
        end
      end
    end
  end

  assign frame_take = start ? first_in_line : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= frame_ready & ~frame_take;
    end
  end

  // FRAME BEING READ
  logic       active;
  logic [1:0] user;
  logic [3:0] region;
  logic [5:0] word;
  logic [3:0] slot;
  logic [1:0] chosen;
  logic       issue;
  logic       last_word;

  always_comb begin
    chosen = '0;
    for (int u = 0; u < USERS_PER_PART; u++) begin
      if (first_in_line[u]) begin
        chosen = 2'(u);
      end
    end
  end

  assign start = ~active & (|pending);
  assign last_word = (slot == 4'(SLOTS_PER_FRAME - 1)) & (word == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      user <= '0;
      region <= '0;
      word <= '0;
      slot <= '0;
    end else if (start) begin
      active <= 1'b1;
      user <= chosen;
      region <= frame_region[chosen];
      word <= '0;
      slot <= '0;
    end else if (issue) begin
      active <= ~last_word;
      word <= word + 6'd1;
      if (word == 6'd63) begin
        region <= region + 4'd1;
        slot <= slot + 4'd1;
      end
    end
  end

  // READ REQUEST
  // reserved counts reads issued and not yet popped from the FIFO, so every read has a place to land
  logic       request;
  logic [1:0] request_user;
  logic       request_last;
  logic       read_done;
  logic [2:0] reserved;
  logic       pop;
  logic       readout_clk;

  assign read_done = request & ~write_en[request_user];
  assign issue = active & (~request | read_done) & (reserved < 3'(FIFO_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reserved <= '0;
    end else begin
      request <= issue | (request & ~read_done);
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  always_ff @(posedge readout_clk) begin
    if (issue) begin
      request_user <= user;
      request_last <= last_word;
      read_addr <= {region, word};
    end
  end

  for (genvar u = 0; u < USERS_PER_PART; u++) begin : g_read
    assign read_en[u] = request & (request_user == u);
  end

  // A region is free once its word 63 has been read
  assign free_valid = read_done & (read_addr[5:0] == 6'd63);
  assign free_user = request_user;
  assign free_region = read_addr[9:6];

  // READ DATA PIPELINE
  // Stage 1 has the memory output, stage 2 the buffer's read register
  logic       stage1_valid;
  logic [1:0] stage1_user;
  logic       stage1_last;
  logic       stage2_valid;
  logic [1:0] stage2_user;
  logic       stage2_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_done;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_user <= request_user;
    stage1_last <= request_last;
    stage2_user <= stage1_user;
    stage2_last <= stage1_last;
  end

  // The buffers' read registers run on the readout clock, which is on in every stage 1 cycle
  assign capture_clk = readout_clk;

  // WORD FIFO
  logic [WORD_W-1:0] fifo_data [FIFO_WORDS];
  logic [1:0]        fifo_user [FIFO_WORDS];
  logic              fifo_last [FIFO_WORDS];
  logic [1:0]        write_ptr;
  logic [1:0]        read_ptr;
  logic [2:0]        fill;
  logic              half;
  logic              push;
  logic [63:0]       arrived_word;

  assign arrived_word = read_data[stage2_user];

  always_ff @(posedge readout_clk) begin
    for (int k = 0; k < FIFO_WORDS; k++) begin
      if (stage2_valid & (write_ptr == 2'(k))) begin
        fifo_data[k] <= arrived_word[WORD_W-1:0];
        fifo_user[k] <= stage2_user;
        fifo_last[k] <= stage2_last;
      end
    end
  end

  assign pop = push & half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      half <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(stage2_valid);
      read_ptr <= read_ptr + 2'(pop);
      fill <= fill + 3'(stage2_valid) - 3'(pop);
      half <= half ^ push;
    end
  end

  // BEATS
  // Values 0 to 4 of a word go first, values 5 to 9 second
  logic [29:0] beat_data;
  logic        beat_last;
  logic [1:0]  beat_user;

  assign beat_data = half ? fifo_data[read_ptr][59:30] : fifo_data[read_ptr][29:0];
  assign beat_last = half & fifo_last[read_ptr];
  assign beat_user = fifo_user[read_ptr];

  // SKID AND PORT REGISTER
  // The handshake needs sym_ready in its own cycle, so it reaches only the port register and skid
  // enables. Everything ahead of the skid works from registered state.
  logic        skid_valid;
  logic [29:0] skid_data;
  logic        skid_last;
  logic [1:0]  skid_user;
  logic        port_load;
  logic        port_fill;
  logic        skid_fill;

  assign push = (fill != 3'd0) & ~skid_valid;
  assign port_load = ~sym_valid | sym_ready;
  assign port_fill = port_load & (skid_valid | push);
  assign skid_fill = push & ~port_load;

  // READOUT CLOCK
  rake_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (issue | stage1_valid | stage2_valid | skid_fill | port_fill),
    .test_en (scan_en),
    .gclk    (readout_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      sym_valid <= ~port_load | skid_valid | push;
      skid_valid <= ~port_load & (skid_valid | push);
    end
  end

  always_ff @(posedge readout_clk) begin
    if (skid_fill) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
      skid_user <= beat_user;
    end
  end

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data <= '0;
      sym_last <= 1'b0;
      sym_user <= '0;
    end else if (port_fill & skid_valid) begin
      sym_data <= skid_data;
      sym_last <= skid_last;
      sym_user <= skid_user;
    end else if (port_fill) begin
      sym_data <= beat_data;
      sym_last <= beat_last;
      sym_user <= beat_user;
    end
  end

endmodule
