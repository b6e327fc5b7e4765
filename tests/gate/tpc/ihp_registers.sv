// Flops, latches and clock gates of the IHP cell library as Verilator-safe registers.

module sg13g2_dfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

module sg13g2_sdfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE,
  input  logic RESET_B
);

  logic data;

  assign data = SCE ? SCD : D;

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= data;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_sdfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE,
  input  logic RESET_B
);

  logic data;

  assign data = SCE ? SCD : D;

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= data;
    end
  end

endmodule

module sg13g2_dfrbp_2 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dfrbpq_2 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

module sg13g2_sdfrbp_2 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE,
  input  logic RESET_B
);

  logic data;

  assign data = SCE ? SCD : D;

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= data;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_sdfrbpq_2 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE,
  input  logic RESET_B
);

  logic data;

  assign data = SCE ? SCD : D;

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= data;
    end
  end

endmodule

module sg13g2_sdfbbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE,
  input  logic RESET_B,
  input  logic SET_B
);

  logic data;

  assign data = SCE ? SCD : D;

  always_ff @(posedge CLK or negedge SET_B or negedge RESET_B) begin
    if (!SET_B) begin
      Q <= 1'b1;
    end else if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= data;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dlhq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE
);

  always_latch begin
    if (GATE) begin
      Q = D;
    end
  end

endmodule

module sg13g2_dlhr_1 (
  output logic Q,
  output logic Q_N,
  input  logic D,
  input  logic GATE,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (GATE) begin
      Q = D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dlhrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (GATE) begin
      Q = D;
    end
  end

endmodule

module sg13g2_dllr_1 (
  output logic Q,
  output logic Q_N,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule

module sg13g2_lgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
