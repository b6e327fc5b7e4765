// Round-robin merge of the partition symbol streams onto the AXI4-Stream port.
module rake_merger
  import rake_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // STREAMS FROM THE BANDS
  input  logic [PARTS-1:0]        in_valid,
  output logic [PARTS-1:0]        in_ready,
  input  logic [PARTS-1:0][32:0]  in_beat,     // {last, user, data}

  // AXI4-STREAM PORT
  output logic                    sym_tvalid,
  input  logic                    sym_tready,
  output logic [31:0]             sym_tdata,
  output logic                    sym_tlast,
  output logic [3:0]              sym_tid
);

  logic [PARTS-1:0]       slice_valid;
  logic [PARTS-1:0]       grant;
  logic [32:0]            slice_beat [PARTS];
  logic [1:0]             last_served;
  logic                   found;
  logic [1:0]             pick;
  logic                   merge_valid;
  logic                   merge_ready;
  logic [34:0]            merge_beat;
  logic [34:0]            port_beat;
  logic [PARTS-1:0]       slice_load;
  logic                   port_load;
  logic                   data_clk;

  // SLICE DATA CLOCK
  rake_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (slice_load != '0 || port_load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  // INPUT SLICES
  for (genvar part = 0; part < PARTS; part++) begin : g_slice
    rake_skid #(
      .WIDTH (33)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .data_clk  (data_clk),
      .data_load (slice_load[part]),
      .in_valid  (in_valid[part]),
      .in_ready  (in_ready[part]),
      .in_data   (in_beat[part]),
      .out_valid (slice_valid[part]),
      .out_ready (grant[part]),
      .out_data  (slice_beat[part])
    );
  end

  // ROUND ROBIN
  always_comb begin
    found = 1'b0;
    pick = last_served;
    for (int offset = 1; offset <= PARTS; offset++) begin
      if (!found && slice_valid[2'(last_served + offset)]) begin
        found = 1'b1;
        pick = 2'(last_served + offset);
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[pick] = found && merge_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_served <= 2'd3;
    end else if (found && merge_ready) begin
      last_served <= pick;
    end
  end

  assign merge_valid = found;
  assign merge_beat = {slice_beat[pick][32], pick, slice_beat[pick][31:0]};

  // PORT REGISTERS
  // The output slice holds the beat on the pins. sym_tready only steers its
  // load enables, because a ready taken through a register could not keep
  // the AXI4-Stream rules at one beat a cycle.
  rake_skid #(
    .WIDTH (35)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_clk  (data_clk),
    .data_load (port_load),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   (merge_beat),
    .out_valid (sym_tvalid),
    .out_ready (sym_tready),
    .out_data  (port_beat)
  );

  assign sym_tlast = port_beat[34];
  assign sym_tid = port_beat[33:30];
  assign sym_tdata = {2'b00, port_beat[29:0]};

endmodule
