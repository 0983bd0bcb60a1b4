// Ports of clock_toggles for the SystemVerilog reader, which the Verilog reader's
// module then replaces
module clock_toggles (
  input logic clk
);

endmodule
