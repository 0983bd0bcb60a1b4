// Clock gate held open by its test enable, for the proofs of gated units
// Each harness ties the unit's scan_en high, where the kit's gate passes clk
// unchanged; a latch on a clock is not a model that these proofs can take.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
