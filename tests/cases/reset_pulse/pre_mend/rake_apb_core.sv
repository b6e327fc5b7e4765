// Core side of the APB handshake, global registers and register bus master.
module rake_apb_core
  import rake_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                link_rst_n,
  input  logic                                link_clear,
  input  logic                                scan_en,

  // HANDSHAKE
  input  logic                                link_req,
  input  logic                                link_write,
  input  logic [9:0]                          link_addr,
  input  logic [31:0]                         link_wdata,
  output logic                                link_ack,
  output logic [31:0]                         link_rdata,
  output logic                                link_err,

  // PARTITION REGISTER BUS
  output logic [PARTS-1:0]                    cfg_issue,
  output logic                                cfg_write,
  output logic [6:0]                          cfg_addr,
  output logic [31:0]                         cfg_wdata,
  input  logic [PARTS-1:0]                    cfg_ack,
  input  logic [1:0][31:0]                    side_rdata,  // west and east pairs, joined in their bands
  input  logic [1:0]                          side_err,

  // GLOBAL REGISTERS
  output logic                                target_write,
  output logic [3:0]                          target_user,
  output logic [TARGET_W-1:0]                 target_wdata,
  input  logic [TARGET_W-1:0]                 target_rdata,
  input  logic                                tfci_done,
  input  logic [3:0]                          tfci_done_user,
  input  logic [9:0]                          tfci_done_data
);

  localparam logic [31:0] ID_VALUE = 32'h5241_4B45;
  localparam logic [31:0] INFO_VALUE = {19'd0, 5'(FINGERS), 4'd0, 4'(PATHS_PER_USER)};

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    DECODE,
    WAIT,
    ANSWER
  } state_t;

  state_t                 state;
  logic                   req_seen;
  logic                   start;
  logic                   transfer_clk;
  logic                   request_write;
  logic [9:0]             request_addr;
  logic [31:0]            request_wdata;
  logic [2:0]             space;
  logic [6:0]             word;
  logic                   top_space;
  logic                   part_space;
  logic [PARTS-1:0]       part_select;
  logic [PARTS-1:0]       pending;
  logic [PARTS-1:0]       pending_next;
  logic [31:0]            response_rdata;
  logic                   response_err;
  logic                   response_load;
  logic [31:0]            top_rdata;
  logic                   scratch_write;
  logic                   global_clk;
  logic [31:0]            scratch;
  logic                   last_clk;
  logic [9:0]             tfci_last_data [USERS];
  logic                   tfci_done_q;
  logic [3:0]             tfci_done_user_q;
  logic [9:0]             tfci_done_data_q;
  logic                   tfci_last_valid [USERS];

  // REQUEST SYNCHRONISER
  // Resets high, so after a reset of this side the request must be seen low
  // before a transfer is taken.
  rake_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (link_req),
    .q     (req_seen)
  );

  assign start = state == IDLE && req_seen;

  // TRANSFER CLOCK
  rake_clock_gate u_gate_transfer (
    .clk     (clk),
    .rst_n   (link_rst_n),
    .en      (start || response_load),
    .test_en (scan_en),
    .gclk    (transfer_clk)
  );

  // REQUEST CAPTURE
  always_ff @(posedge transfer_clk) begin
    if (start) begin
      request_write <= link_write;
      request_addr <= link_addr;
      request_wdata <= link_wdata;
    end
  end

  // ADDRESS DECODE
  assign space = request_addr[9:7];
  assign word = request_addr[6:0];
  assign top_space = space == 3'b000;
  assign part_space = space == 3'b001 || space[2];

  always_comb begin
    if (space == 3'b001 && request_write) begin
      part_select = '1;
    end else if (space == 3'b001) begin
      part_select = 4'b0001;
    end else begin
      part_select = 4'b0001 << space[1:0];
    end
  end

  // TRANSFER CONTROL
  assign pending_next = pending & ~cfg_ack;

  // rst_n clears the handshake at once, with every other core register. presetn clears it at a
  // clk edge through link_clear, so the registers that decode its state see the clear only there.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state <= ARM;
      link_ack <= 1'b0;
      cfg_issue <= '0;
      pending <= '0;
    end else if (link_clear) begin
      state <= ARM;
      link_ack <= 1'b0;
      cfg_issue <= '0;
      pending <= '0;
    end else begin
      cfg_issue <= '0;

      unique case (state)
        ARM: begin
          if (!req_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (part_space) begin
            cfg_issue <= part_select;
            pending <= part_select;
            state <= WAIT;
          end else begin
            link_ack <= 1'b1;
            state <= ANSWER;
          end
        end
        WAIT: begin
          pending <= pending_next;
          if (pending_next == '0) begin
            link_ack <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!req_seen) begin
            link_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign link_err = response_err;

  assign cfg_write = request_write;
  assign cfg_addr = word;
  assign cfg_wdata = request_wdata;

  // RESPONSE
  // Partitions drive zero outside their acknowledge, so the responses are
  // simply ORed into the word, a pair in each side band and the pairs here. Data and error have no reset and load only
  // here, so a reset after link_ack rose cannot change the answer that the
  // APB side is about to take.
  assign response_load = state == DECODE || (state == WAIT && cfg_ack != '0);

  always_ff @(posedge transfer_clk) begin
    if (state == DECODE) begin
      response_rdata <= top_rdata;
      response_err <= 1'b0;
    end else if (response_load) begin
      response_rdata <= response_rdata | side_rdata[0] | side_rdata[1];
      response_err <= response_err | (side_err != '0);
    end
  end

  assign link_rdata = response_rdata;

  // TOP REGISTER READ
  always_comb begin
    top_rdata = '0;
    if (top_space && !request_write) begin
      if (word == 7'h00) begin
        top_rdata = ID_VALUE;
      end else if (word == 7'h01) begin
        top_rdata = scratch;
      end else if (word == 7'h02) begin
        top_rdata = INFO_VALUE;
      end else if (word[6:4] == 3'b001) begin
        top_rdata[TARGET_W-1:0] = target_rdata;
      end else if (word[6:4] == 3'b010) begin
        top_rdata[9:0] = tfci_last_data[word[3:0]];
        top_rdata[16] = tfci_last_valid[word[3:0]];
      end
    end
  end

  // SCRATCH
  assign scratch_write = state == DECODE && top_space && request_write && word == 7'h01;

  rake_clock_gate u_gate_global (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (scratch_write),
    .test_en (scan_en),
    .gclk    (global_clk)
  );

  always_ff @(posedge global_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= request_wdata;
    end
  end

  // SIR TARGETS
  // The registers sit in the TPC unit. A read takes the addressed target back through the same user field.
  assign target_write = state == DECODE && top_space && request_write && word[6:4] == 3'b001;
  assign target_user = word[3:0];
  assign target_wdata = request_wdata[TARGET_W-1:0];

  // LAST TFCI WORDS
  // The decoder sits in the north band, about 3 mm of wire away, so its result
  // is registered once before the per-user decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tfci_done_q <= 1'b0;
      tfci_done_user_q <= '0;
      tfci_done_data_q <= '0;
    end else begin
      tfci_done_q <= tfci_done;
      tfci_done_user_q <= tfci_done_user;
      tfci_done_data_q <= tfci_done_data;
    end
  end

  rake_clock_gate u_gate_last (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (tfci_done_q),
    .test_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < USERS; user++) begin
        tfci_last_data[user] <= '0;
        tfci_last_valid[user] <= 1'b0;
      end
    end else begin
      for (int user = 0; user < USERS; user++) begin
        if (tfci_done_q && tfci_done_user_q == 4'(user)) begin
          tfci_last_data[user] <= tfci_done_data_q;
          tfci_last_valid[user] <= 1'b1;
        end
      end
    end
  end

endmodule
