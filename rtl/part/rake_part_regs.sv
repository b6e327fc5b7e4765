// Partition registers on the cfg_ bus.
module rake_part_regs
  import rake_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // REQUEST
  input  logic                                  req,
  input  logic                                  write,
  input  logic [6:0]                            addr,
  input  logic [31:0]                           wdata,

  // RESPONSE
  output logic                                  ack,
  output logic [31:0]                           rdata,
  output logic                                  err,

  // USER CONFIGURATION
  output logic [USERS_PER_PART-1:0]             user_enable,
  output logic [USERS_PER_PART-1:0][4:0]        data_shift,
  output logic [USERS_PER_PART-1:0][4:0]        tfci_shift,
  output logic [USERS_PER_PART-1:0][15:0]       user_offset,
  output logic [USERS_PER_PART-1:0][23:0]       user_code,

  // FINGER CONFIGURATION
  output logic [FINGERS-1:0]                    finger_enable,
  output logic [FINGERS-1:0][1:0]               finger_user,
  output logic [FINGERS-1:0][8:0]               finger_delay,
  output logic [SLOTS_PER_FRAME-1:0][5:0]       pilot,

  // STATUS
  input  logic [USERS_PER_PART-1:0]             user_active,
  input  logic [USERS_PER_PART-1:0]             overrun_set,
  input  logic [FINGERS-1:0]                    finger_active,
  input  logic [FINGERS-1:0][1:0]               finger_act_user,
  input  logic [FINGERS-1:0][8:0]               finger_act_delay,
  input  logic [FINGERS-1:0]                    finger_est_valid
);

  localparam logic [15:0] MAX_OFFSET = 16'(CHIPS_PER_FRAME - 1);

  // DECODE
  logic       write_access;
  logic       user_space;
  logic [1:0] user_index;
  logic [1:0] user_field;
  logic [3:0] item_index;
  logic       timing_locked;

  assign write_access = req & write;
  assign user_space = (addr[6:4] == 3'b000);
  assign user_index = addr[3:2];
  assign user_field = addr[1:0];
  assign item_index = addr[3:0];
  assign timing_locked = user_enable[user_index] | user_active[user_index];

  // U_OFFSET and U_CODE set the frame timing, so they are frozen while the user is enabled or active
  logic refused;

  assign refused = write_access & user_space & (user_field == 2'd1 || user_field == 2'd2) & timing_locked;

  // SATURATED FIELDS
  logic [15:0] offset_value;
  logic [8:0]  delay_value;

  assign offset_value = (wdata[15:0] > MAX_OFFSET) ? MAX_OFFSET : wdata[15:0];
  assign delay_value = (wdata[16:8] > 9'(MAX_DELAY)) ? 9'(MAX_DELAY) : wdata[16:8];

  // USER REGISTERS
  logic [USERS_PER_PART-1:0] ctrl_write;
  logic [USERS_PER_PART-1:0] offset_write;
  logic [USERS_PER_PART-1:0] code_write;
  logic [USERS_PER_PART-1:0] overrun_clear;
  logic [USERS_PER_PART-1:0] overrun;
  logic                      user_clk;

  for (genvar l = 0; l < USERS_PER_PART; l++) begin : g_user
    logic user_hit;

    assign user_hit = write_access & user_space & (user_index == l);
    assign ctrl_write[l] = user_hit & (user_field == 2'd0);
    assign offset_write[l] = user_hit & (user_field == 2'd1) & ~refused;
    assign code_write[l] = user_hit & (user_field == 2'd2) & ~refused;
    assign overrun_clear[l] = user_hit & (user_field == 2'd3) & wdata[0];
  end

  rake_clock_gate u_user_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (|{ctrl_write, offset_write, code_write}),
    .test_en (scan_en),
    .gclk    (user_clk)
  );

  always_ff @(posedge user_clk or negedge rst_n) begin
    if (!rst_n) begin
      user_enable <= '0;
      data_shift <= '0;
      tfci_shift <= '0;
      user_offset <= '0;
      user_code <= '0;
    end else begin
      for (int l = 0; l < USERS_PER_PART; l++) begin
        if (ctrl_write[l]) begin
          user_enable[l] <= wdata[0];
          data_shift[l] <= wdata[12:8];
          tfci_shift[l] <= wdata[20:16];
        end
        if (offset_write[l]) begin
          user_offset[l] <= offset_value;
        end
        if (code_write[l]) begin
          user_code[l] <= wdata[23:0];
        end
      end
    end
  end

  // A set in the same cycle as a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= '0;
    end else begin
      overrun <= overrun_set | (overrun & ~overrun_clear);
    end
  end

  // FINGER REGISTERS
  logic [FINGERS-1:0] finger_write;
  logic               finger_clk;

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    assign finger_write[f] = write_access & (addr[6:4] == 3'b010) & (item_index == f);
  end

  rake_clock_gate u_finger_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (|finger_write),
    .test_en (scan_en),
    .gclk    (finger_clk)
  );

  always_ff @(posedge finger_clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_enable <= '0;
      finger_user <= '0;
      finger_delay <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        if (finger_write[f]) begin
          finger_enable[f] <= wdata[0];
          finger_user[f] <= wdata[2:1];
          finger_delay[f] <= delay_value;
        end
      end
    end
  end

  // PILOT REGISTERS
  logic [SLOTS_PER_FRAME-1:0] pilot_write;
  logic                       pilot_clk;

  for (genvar s = 0; s < SLOTS_PER_FRAME; s++) begin : g_pilot
    assign pilot_write[s] = write_access & (addr[6:4] == 3'b100) & (item_index == s);
  end

  rake_clock_gate u_pilot_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (|pilot_write),
    .test_en (scan_en),
    .gclk    (pilot_clk)
  );

  always_ff @(posedge pilot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot <= '0;
    end else begin
      for (int s = 0; s < SLOTS_PER_FRAME; s++) begin
        if (pilot_write[s]) begin
          pilot[s] <= wdata[5:0];
        end
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;

    case (addr[6:4])
      3'b000: begin
        case (user_field)
          2'd0: begin
            read_value[0] = user_enable[user_index];
            read_value[12:8] = data_shift[user_index];
            read_value[20:16] = tfci_shift[user_index];
          end
          2'd1: read_value[15:0] = user_offset[user_index];
          2'd2: read_value[23:0] = user_code[user_index];
          default: begin
            read_value[0] = overrun[user_index];
            read_value[1] = user_active[user_index];
          end
        endcase
      end

      3'b010: begin
        if ({1'b0, item_index} < 5'(FINGERS)) begin
          read_value[0] = finger_enable[item_index];
          read_value[2:1] = finger_user[item_index];
          read_value[16:8] = finger_delay[item_index];
        end
      end

      3'b011: begin
        if ({1'b0, item_index} < 5'(FINGERS)) begin
          read_value[0] = finger_active[item_index];
          read_value[2:1] = finger_act_user[item_index];
          read_value[16:8] = finger_act_delay[item_index];
          read_value[24] = finger_est_valid[item_index];
        end
      end

      3'b100: begin
        if (item_index < 4'(SLOTS_PER_FRAME)) begin
          read_value[5:0] = pilot[item_index];
        end
      end

      3'b111: begin
        if (item_index == 4'hF) begin
          read_value[3:0] = 4'(PATHS_PER_USER);
          read_value[12:8] = 5'(FINGERS);
        end
      end

      default: read_value = '0;
    endcase
  end

  // RESPONSE
  assign ack = req;
  assign err = refused;
  assign rdata = (req & ~write) ? read_value : '0;

endmodule
