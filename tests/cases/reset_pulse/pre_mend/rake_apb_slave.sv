// APB3 slave on pclk that hands one access at a time to the core clock.
module rake_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE
  output logic        link_req,
  output logic        link_write,
  output logic [9:0]  link_addr,
  output logic [31:0] link_wdata,
  input  logic        link_ack,
  input  logic [31:0] link_rdata,
  input  logic        link_err
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   start;
  logic   refuse;
  logic   answer;
  logic   abort;
  logic   request_clk;

  // ACKNOWLEDGE SYNCHRONISER
  // Resets high, so after a reset of this side no transfer starts until the
  // core side is seen with its acknowledge low.
  rake_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (link_ack),
    .q     (ack_seen)
  );

  assign start = state == IDLE && psel && !ack_seen && core_ready;
  assign refuse = state == IDLE && psel && !ack_seen && !core_ready;
  assign answer = state == WAIT && ack_seen;
  assign abort = state == WAIT && !ack_seen && !core_ready;

  // ACCESS CONTROL
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      link_req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= refuse || answer || abort;
      pslverr <= refuse || abort || (answer && link_err);

      if (start) begin
        link_req <= 1'b1;
      end else if (answer || abort) begin
        link_req <= 1'b0;
      end

      unique case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
          end else if (refuse) begin
            state <= DONE;
          end
        end
        WAIT: begin
          if (answer || abort) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
    end else if (answer && !link_write) begin
      prdata <= link_rdata;
    end else begin
      prdata <= '0;
    end
  end

  // REQUEST REGISTERS
  rake_clock_gate u_gate_request (
    .clk     (pclk),
    .rst_n   (rst_n),
    .en      (start),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  // The gate is open during reset, so the load condition is repeated here to hold the fields.
  always_ff @(posedge request_clk) begin
    if (start) begin
      link_write <= pwrite;
      link_addr <= paddr[11:2];
      link_wdata <= pwdata;
    end
  end

endmodule
