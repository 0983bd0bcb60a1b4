// Assumes that a clock input toggles at every step of a multiclock proof
module clock_toggles (
  input clk
);

  (* gclk *) wire step;
  reg last;

  always @(posedge step) last <= clk;

  always @* assume (clk != last);

endmodule
