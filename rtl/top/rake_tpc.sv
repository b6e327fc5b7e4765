// TPC decisions: SIR words of all partitions against the user targets.
module rake_tpc
  import rake_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // SIR WORDS FROM THE BANDS
  input  logic [PARTS-1:0]                sir_valid,
  input  logic [PARTS-1:0][1:0]           sir_user,
  input  logic [PARTS-1:0][SIR_W-1:0]     sir_signal,
  input  logic [PARTS-1:0][SIR_W-1:0]     sir_interf,

  // SIR TARGET REGISTERS
  input  logic                            target_write,
  input  logic [3:0]                      target_user,
  input  logic [TARGET_W-1:0]             target_wdata,
  output logic [TARGET_W-1:0]             target_rdata,

  // TPC PORT
  output logic                            tpc_valid,
  output logic [3:0]                      tpc_user,
  output logic                            tpc_bit
);

  localparam int WORD_W = 2 + 2 * SIR_W;
  localparam int HALF_W = SIR_W / 2;
  localparam int PRODUCT_W = TARGET_W + SIR_W;

  logic                   order_empty;
  logic [1:0]             order_head;
  logic                   bypass;
  logic [1:0]             bypass_part;
  logic [PARTS-1:0]       enqueue;
  logic                   take;
  logic [1:0]             take_part;
  logic [WORD_W-1:0]      take_word;
  logic [3:0]             take_user;
  logic [WORD_W-1:0]      queue_head [PARTS];
  logic [TARGET_W-1:0]    arrival_target [PARTS];
  logic [TARGET_W-1:0]    waiting_target [PARTS];
  logic [TARGET_W-1:0]    take_target;
  logic                   queue_clk;
  logic                   pipeline_clk;
  logic                   target_clk;
  logic [TARGET_W-1:0]    sir_target [USERS];

  logic                   input_valid;
  logic [3:0]             input_user;
  logic [SIR_W-1:0]       input_signal;
  logic [SIR_W-1:0]       input_interf;
  logic [TARGET_W-1:0]    input_target;

  logic                   partial_valid;
  logic [3:0]             partial_user;
  logic [SIR_W-1:0]       partial_signal;
  logic [TARGET_W+HALF_W-1:0] partial_low;
  logic [TARGET_W+HALF_W-1:0] partial_high;

  logic                   product_valid;
  logic [3:0]             product_user;
  logic [SIR_W-1:0]       product_signal;
  logic [PRODUCT_W-1:0]   product;

  logic                   decision_valid;
  logic [3:0]             decision_user;
  logic                   decision_up;

  logic [PARTS-1:0]       arrival_valid;
  logic [PARTS-1:0][1:0]  arrival_user;
  logic [PARTS-1:0][SIR_W-1:0] arrival_signal;
  logic [PARTS-1:0][SIR_W-1:0] arrival_interf;
  logic                   target_write_q;
  logic [3:0]             target_user_q;
  logic [TARGET_W-1:0]    target_wdata_q;

  // ARRIVAL REGISTERS
  // The SIR words come from the side bands and the target writes from the south band, each over
  // 2 mm of wire, so both are registered here before any logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= '0;
      target_write_q <= 1'b0;
    end else begin
      arrival_valid <= sir_valid;
      target_write_q <= target_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (sir_valid[part]) begin
        arrival_user[part] <= sir_user[part];
        arrival_signal[part] <= sir_signal[part];
        arrival_interf[part] <= sir_interf[part];
      end
    end
    if (target_write) begin
      target_user_q <= target_user;
      target_wdata_q <= target_wdata;
    end
  end

  // SIR TARGETS
  // The targets sit beside the decision pipeline, so that only the register bus crosses the die.
  rake_clock_gate u_gate_target (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (target_write_q),
    .test_en (scan_en),
    .gclk    (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < USERS; user++) begin
        sir_target[user] <= '0;
      end
    end else begin
      for (int user = 0; user < USERS; user++) begin
        if (target_write_q && target_user_q == 4'(user)) begin
          sir_target[user] <= target_wdata_q;
        end
      end
    end
  end

  assign target_rdata = sir_target[target_user];

  // ARRIVAL ORDER
  // Words that cannot go straight to the input register wait in their
  // partition queue, and the order queue remembers which partition goes next.
  always_comb begin
    bypass_part = 2'd0;
    for (int part = PARTS - 1; part >= 0; part--) begin
      if (arrival_valid[part]) begin
        bypass_part = 2'(part);
      end
    end
  end

  assign bypass = order_empty && arrival_valid != '0;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      enqueue[part] = arrival_valid[part] && !(bypass && bypass_part == 2'(part));
    end
  end

  // Entry clock of all five queues
  rake_clock_gate u_gate_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (enqueue != '0),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  rake_queue #(
    .WIDTH   (2),
    .INDEX_W (4),
    .SOURCES (PARTS)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .entry_clk (queue_clk),
    .push      (enqueue),
    .push_data ({2'd3, 2'd2, 2'd1, 2'd0}),
    .pop       (!order_empty),
    .empty     (order_empty),
    .head      (order_head)
  );

  // PARTITION QUEUES
  for (genvar part = 0; part < PARTS; part++) begin : g_queue
    logic              pop;
    logic [WORD_W-1:0] head;

    assign pop = !order_empty && order_head == 2'(part);

    rake_queue #(
      .WIDTH   (WORD_W),
      .INDEX_W (2),
      .SOURCES (1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .entry_clk (queue_clk),
      .push      (enqueue[part]),
      .push_data ({arrival_user[part], arrival_signal[part], arrival_interf[part]}),
      .pop       (pop),
      .empty     (),
      .head      (head)
    );

    assign queue_head[part] = head;
  end

  // TARGET LOOKUP
  // Each partition looks up the targets of its arriving and waiting words
  // in parallel with the arbitration, which keeps the lookup off the
  // selection path.
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      arrival_target[part] = sir_target[{2'(part), arrival_user[part]}];
      waiting_target[part] = sir_target[{2'(part), queue_head[part][WORD_W-1 -: 2]}];
    end
  end

  // SELECTION
  assign take = !order_empty || bypass;
  assign take_target = order_empty ? arrival_target[bypass_part] : waiting_target[order_head];
  assign take_part = order_empty ? bypass_part : order_head;
  assign take_word = order_empty ? {arrival_user[bypass_part], arrival_signal[bypass_part], arrival_interf[bypass_part]} : queue_head[order_head];
  assign take_user = {take_part, take_word[WORD_W-1 -: 2]};

  // PIPELINE CLOCK
  // The stage registers load on every edge of this clock and need no enables, because each stage
  // is read only in the cycle after its valid. Only the port registers hold their value.
  rake_clock_gate u_gate_pipeline (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (take || input_valid || partial_valid || product_valid || decision_valid),
    .test_en (scan_en),
    .gclk    (pipeline_clk)
  );

  // INPUT REGISTER
  always_ff @(posedge pipeline_clk) begin
    input_user <= take_user;
    input_signal <= take_word[2*SIR_W-1 -: SIR_W];
    input_interf <= take_word[SIR_W-1:0];
    input_target <= take_target;
  end

  // TARGET TIMES INTERFERENCE, HALVES
  always_ff @(posedge pipeline_clk) begin
    partial_user <= input_user;
    partial_signal <= input_signal;
    partial_low <= input_target * input_interf[HALF_W-1:0];
    partial_high <= input_target * input_interf[SIR_W-1:HALF_W];
  end

  // TARGET TIMES INTERFERENCE, SUM
  always_ff @(posedge pipeline_clk) begin
    product_user <= partial_user;
    product_signal <= partial_signal;
    product <= {{HALF_W{1'b0}}, partial_low} + {partial_high, {HALF_W{1'b0}}};
  end

  // COMPARE
  always_ff @(posedge pipeline_clk) begin
    decision_user <= product_user;
    decision_up <= {8'd0, product_signal, 8'd0} < product;
  end

  // TPC PORT REGISTERS
  always_ff @(posedge pipeline_clk) begin
    if (decision_valid) begin
      tpc_user <= decision_user;
      tpc_bit <= decision_up;
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      decision_valid <= 1'b0;
      tpc_valid <= 1'b0;
    end else begin
      input_valid <= take;
      partial_valid <= input_valid;
      product_valid <= partial_valid;
      decision_valid <= product_valid;
      tpc_valid <= decision_valid;
    end
  end

endmodule
