// Symbol buffer writer: packs soft values into words and keeps the regions and frames of every user.
module rake_sym_writer
  import rake_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // SOFT VALUES
  input  logic                                  soft_valid,
  input  logic [1:0]                            soft_user,
  input  logic [SOFT_W-1:0]                     soft_data,
  input  logic                                  soft_first,

  // TFCI VALUES
  input  logic                                  tfs_valid,
  input  logic [1:0]                            tfs_user,
  input  logic [4:0]                            tfs_index,

  // FRAME RELEASE
  input  logic                                  rel_valid,
  input  logic [1:0]                            rel_user,

  // BUFFER WRITE
  output logic [USERS_PER_PART-1:0]             write_en,
  output logic [9:0]                            write_addr,
  output logic [63:0]                           write_data,

  // REGION FREED BY THE READOUT
  input  logic                                  free_valid,
  input  logic [1:0]                            free_user,
  input  logic [3:0]                            free_region,

  // READY FRAMES
  output logic [USERS_PER_PART-1:0]             frame_ready,
  output logic [USERS_PER_PART-1:0][3:0]        frame_region,
  input  logic [USERS_PER_PART-1:0]             frame_take,

  output logic [USERS_PER_PART-1:0]             frame_writing,
  output logic [USERS_PER_PART-1:0]             overrun_set
);

  localparam int REGIONS = 16;
  localparam int RECORDS = 4;
  localparam int PACK_W = 9 * SOFT_W;
  localparam logic [4:0] LAST_TFCI = 5'(2 * SLOTS_PER_FRAME - 1);

  // INPUT REGISTER
  logic [USERS_PER_PART-1:0] value_hit;
  logic [1:0]                value_user;
  logic [SOFT_W-1:0]         value_data;
  logic                      value_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_hit <= '0;
      value_first <= 1'b0;
    end else begin
      for (int u = 0; u < USERS_PER_PART; u++) begin
        value_hit[u] <= soft_valid & (soft_user == 2'(u));
      end
      value_first <= soft_first;
    end
  end

  always_ff @(posedge clk) begin
    value_user <= soft_user;
    value_data <= soft_data;
  end

  // PER-USER STATE
  logic [PACK_W-1:0]         pack [USERS_PER_PART];
  logic [3:0]                write_region [USERS_PER_PART];
  logic [5:0]                write_word [USERS_PER_PART];
  logic [USERS_PER_PART-1:0] user_write;

  for (genvar u = 0; u < USERS_PER_PART; u++) begin : g_user
    logic               hit;
    logic               state_clk;
    logic               writing;
    logic [3:0]         value_count;
    logic [5:0]         word;
    logic [3:0]         slot;
    logic [3:0]         region;
    logic [3:0]         frame_start;
    logic [REGIONS-1:0] held;
    logic [2:0]         started;
    logic [2:0]         credit;
    logic [2:0]         head;
    logic [RECORDS-1:0] record_dropped;
    logic [RECORDS-1:0] record_complete;
    logic [RECORDS-1:0] record_announced;
    logic [3:0]         record_region [RECORDS];

    assign hit = value_hit[u];

    // Frame start
    logic       starting;
    logic       cut_short;
    logic       records_full;
    logic       refused;
    logic       opening;
    logic [3:0] start_region;

    assign starting = hit & value_first;
    assign cut_short = starting & writing;
    assign records_full = (3'(started - head) == 3'(RECORDS));
    assign refused = starting & records_full;
    assign opening = starting & ~records_full;
    assign start_region = writing ? frame_start : region;

    // Word completion and the region check before word 0
    // A frame start never completes a word, so the check works on the registered counters
    logic word_end;
    logic overrun;
    logic slot_end;
    logic frame_end;

    assign word_end = hit & writing & ~value_first & (value_count == 4'd9);
    assign overrun = word_end & (word == 6'd0) & held[region];
    assign user_write[u] = word_end & ~overrun;
    assign slot_end = user_write[u] & (word == 6'd63);
    assign frame_end = slot_end & (slot == 4'(SLOTS_PER_FRAME - 1));

    assign write_region[u] = region;
    assign write_word[u] = word;
    assign frame_writing[u] = writing;

    // A frame that overruns or is cut short by the next frame start gives back its regions
    logic       drop;
    logic [4:0] written_slots;

    assign drop = overrun | cut_short;
    assign written_slots = 5'(slot) + 5'(word != 6'd0);
    assign overrun_set[u] = drop | refused;

    // Writer state and frame records, clocked only on this user's values
    rake_clock_gate u_state_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (hit),
      .test_en (scan_en),
      .gclk    (state_clk)
    );

    logic [PACK_W-1:0] pack_q;

    always_ff @(posedge state_clk) begin
      pack_q <= {value_data, pack_q[PACK_W-1:SOFT_W]};
    end

    assign pack[u] = pack_q;

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        writing <= 1'b0;
        value_count <= '0;
        word <= '0;
        slot <= '0;
        region <= '0;
        frame_start <= '0;
      end else if (starting) begin
        writing <= ~records_full;
        value_count <= 4'd1;
        word <= '0;
        slot <= '0;
        region <= start_region;
        frame_start <= start_region;
      end else if (writing) begin
        writing <= ~overrun & ~frame_end;
        value_count <= (value_count == 4'd9) ? 4'd0 : value_count + 4'd1;
        word <= word + 6'(value_count == 4'd9);
        slot <= slot + 4'(slot_end);
        region <= overrun ? frame_start : region + 4'(slot_end);
      end
    end

    // Held regions
    // The regions a dropped frame gives back run from frame_start, so a rotated thermometer marks them
    logic [REGIONS-1:0]   span;
    logic [2*REGIONS-1:0] span_rotated;
    logic [REGIONS-1:0]   set_mask;
    logic [REGIONS-1:0]   return_mask;
    logic [REGIONS-1:0]   free_mask;

    assign span_rotated = {span, span} << frame_start;
    assign return_mask = drop ? span_rotated[2*REGIONS-1:REGIONS] : '0;

    for (genvar i = 0; i < REGIONS; i++) begin : g_region
      assign span[i] = (5'(i) < written_slots);
      assign set_mask[i] = user_write[u] & (word == 6'd0) & (region == i);
      assign free_mask[i] = free_valid & (free_user == u) & (free_region == i);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= (held | set_mask) & ~return_mask & ~free_mask;
      end
    end

    // Frame records, in start order
    // The top sends a TFCI word and a release only for a frame that is still
    // writing when its value 29 passes, so releases count as credits for the
    // announced records. A record dropped before its value 29 leaves without one.
    logic [1:0] current;
    logic [1:0] oldest;
    logic       announce;
    logic       release_hit;
    logic       head_open;
    logic       head_credit;
    logic       discard_silent;
    logic       discard_released;
    logic       advance;
    logic       consume;

    assign current = 2'(started - 3'd1);
    assign oldest = head[1:0];
    assign announce = tfs_valid & (tfs_user == u) & (tfs_index == LAST_TFCI) & writing;
    assign release_hit = rel_valid & (rel_user == u) & (credit != 3'(RECORDS));
    assign head_open = (head != started);
    assign head_credit = (credit != 3'd0);
    assign discard_silent = head_open & record_dropped[oldest] & ~record_announced[oldest];
    assign discard_released = head_open & record_dropped[oldest] & record_announced[oldest] & head_credit;
    assign advance = discard_silent | discard_released | frame_take[u];
    assign consume = discard_released | frame_take[u];
    assign frame_ready[u] = head_open & record_complete[oldest] & ~record_dropped[oldest] & head_credit;
    assign frame_region[u] = record_region[oldest];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        started <= '0;
        credit <= '0;
        head <= '0;
      end else begin
        started <= started + 3'(opening);
        credit <= credit + 3'(release_hit) - 3'(consume);
        head <= head + 3'(advance);
      end
    end

    for (genvar k = 0; k < RECORDS; k++) begin : g_record
      logic opened;

      assign opened = opening & (started[1:0] == k);

      always_ff @(posedge state_clk) begin
        if (opened) begin
          record_region[k] <= start_region;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          record_dropped[k] <= 1'b0;
          record_complete[k] <= 1'b0;
          record_announced[k] <= 1'b0;
        end else if (opened) begin
          record_dropped[k] <= 1'b0;
          record_complete[k] <= 1'b0;
          record_announced[k] <= 1'b0;
        end else if (current == k) begin
          record_dropped[k] <= record_dropped[k] | drop;
          record_complete[k] <= record_complete[k] | frame_end;
          record_announced[k] <= record_announced[k] | announce;
        end
      end
    end
  end

  // WRITE REGISTER
  // Address and data load every cycle, because the buffers look at them only with write_en
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
    end else begin
      write_en <= user_write;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {write_region[value_user], write_word[value_user]};
    write_data <= {4'b0000, value_data, pack[value_user]};
  end

endmodule
