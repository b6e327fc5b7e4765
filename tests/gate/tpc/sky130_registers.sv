// Flops and clock gates of the sky130 hd library as Verilator-safe registers.

module sky130_fd_sc_hd__dfxtp_1 (
  output logic Q,
  input  logic CLK,
  input  logic D
);

  always_ff @(posedge CLK) begin
    Q <= D;
  end

endmodule

module sky130_fd_sc_hd__dfrtp_1 (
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

module sky130_fd_sc_hd__dfstp_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SET_B
);

  always_ff @(posedge CLK or negedge SET_B) begin
    if (!SET_B) begin
      Q <= 1'b1;
    end else begin
      Q <= D;
    end
  end

endmodule

module sky130_fd_sc_hd__sdfxtp_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE
);

  logic data;

  assign data = SCE ? SCD : D;

  always_ff @(posedge CLK) begin
    Q <= data;
  end

endmodule

module sky130_fd_sc_hd__sdfrtp_1 (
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

module sky130_fd_sc_hd__dlclkp_1 (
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

module sky130_fd_sc_hd__sdlclkp_1 (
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

module sky130_fd_sc_hd__dfxtp_2 (
  output logic Q,
  input  logic CLK,
  input  logic D
);

  always_ff @(posedge CLK) begin
    Q <= D;
  end

endmodule

module sky130_fd_sc_hd__dfrtp_2 (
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

module sky130_fd_sc_hd__dfstp_2 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SET_B
);

  always_ff @(posedge CLK or negedge SET_B) begin
    if (!SET_B) begin
      Q <= 1'b1;
    end else begin
      Q <= D;
    end
  end

endmodule

module sky130_fd_sc_hd__sdfxtp_2 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE
);

  logic data;

  assign data = SCE ? SCD : D;

  always_ff @(posedge CLK) begin
    Q <= data;
  end

endmodule

module sky130_fd_sc_hd__sdfrtp_2 (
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

module sky130_fd_sc_hd__dlclkp_2 (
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

module sky130_fd_sc_hd__sdlclkp_2 (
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

module sky130_fd_sc_hd__dfxtp_4 (
  output logic Q,
  input  logic CLK,
  input  logic D
);

  always_ff @(posedge CLK) begin
    Q <= D;
  end

endmodule

module sky130_fd_sc_hd__dfrtp_4 (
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

module sky130_fd_sc_hd__dfstp_4 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SET_B
);

  always_ff @(posedge CLK or negedge SET_B) begin
    if (!SET_B) begin
      Q <= 1'b1;
    end else begin
      Q <= D;
    end
  end

endmodule

module sky130_fd_sc_hd__sdfxtp_4 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE
);

  logic data;

  assign data = SCE ? SCD : D;

  always_ff @(posedge CLK) begin
    Q <= data;
  end

endmodule

module sky130_fd_sc_hd__sdfrtp_4 (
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

module sky130_fd_sc_hd__dlclkp_4 (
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

module sky130_fd_sc_hd__sdlclkp_4 (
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

module sky130_fd_sc_hd__edfxtp_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic DE
);

  always_ff @(posedge CLK) begin
    if (DE) begin
      Q <= D;
    end
  end

endmodule
