// Latch and AND model of the clock gate wrapper, for proofs that clock gated registers
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic open;

  always_latch begin
    if (!clk) open = en || test_en;
  end

  assign gclk = clk && open;

endmodule
