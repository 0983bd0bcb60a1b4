// One synchronizing stage on the kit's reset flop, for a signal that is
// already on the clock but for one asynchronous edge (a reset synchronizer's
// output, cleared at once by its reset). Its logic reads only this flop's
// output, so every register behind it sees that edge at the same clock edge.
module sync_1ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_dfrbp_1 u_stage (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (q),
    .Q_N     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
