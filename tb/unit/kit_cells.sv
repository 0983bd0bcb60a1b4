// Functional models of the kit cells that the RTL instantiates, for two-state runs in Verilator
//
// The kit's own flop models also follow a timing-check notifier, which keeps
// a random value in a two-state run, so a synchronizer built from them never
// leaves reset there. These follow the cells' Liberty functions.
`timescale 1ns / 1ps

module sg13g2_and2_1 (output logic X, input logic A, input logic B);
  assign X = A & B;
endmodule

module sg13g2_buf_4 (output logic X, input logic A);
  assign X = A;
endmodule

module sg13g2_mux2_1 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dfrbp_1 (output logic Q, output logic Q_N, input logic CLK, input logic D, input logic RESET_B);
  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
  end

  assign Q_N = !Q;
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
