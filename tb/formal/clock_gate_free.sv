// Clock gate as a plain wire for the proofs, since the prover takes one clock
module clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic en,
  input  logic test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gclk
);

  assign gclk = clk;

endmodule
