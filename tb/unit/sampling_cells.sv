// Kit sequential cells whose clock edge just after the bench's marker takes either the old or the new input
`timescale 1ns / 1ps

// The bench fires mark just before it changes an asynchronous input. Every
// cell of the strip notes its data input then, and at a clock edge less than
// width_ns after the mark it takes that value or the present one, drawn on
// its own. Cells inside DET keep the Liberty function, because DET runs from
// its RTL here and only the strip's cells are under test.
package sampling_window;

  event mark;
  realtime mark_ns = -1.0e9;
  realtime width_ns = 0.1;
  int unsigned state = 32'h2545_f491;
  int picks = 0;
  int early_picks = 0;

  function automatic void seed(input int unsigned value);
    state = value ^ 32'h2545_f491;
    if (state == 0)
      state = 32'h2545_f491;
  endfunction

  // xorshift32, so that a seed gives the same draws in every simulator
  function automatic bit draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  function automatic bit watched(input string path);
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 6) == ".u_det.")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit open(input realtime now_ns);
    return now_ns >= mark_ns && now_ns - mark_ns < width_ns;
  endfunction

  function automatic logic pick(input string path, input realtime now_ns, input logic early, input logic now);
    logic taken;
    if (early === now)
      return now;
    taken = draw() ? early : now;
    picks++;
    if (taken === early)
      early_picks++;
    $display("PICK %0.3f ns %s: %b before the mark, %b now, took %s", now_ns, path, early, now,
             taken === early ? "before" : "now");
    return taken;
  endfunction

endpackage

// Flop with asynchronous clear: Q = D at the rising edge, 0 while RESET_B is low
module sampling_flop (
  output logic q,
  input  logic clk,
  input  logic d,
  input  logic reset_n
);

  string path;
  bit    watched;
  logic  early;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 8);
    watched = sampling_window::watched(path);
  end

  always @(sampling_window::mark)
    early = d;

  always @(posedge clk or negedge reset_n) begin
    if (reset_n === 1'b0)
      q <= 1'b0;
    else if (reset_n !== 1'b1)
      q <= (q === 1'b0) ? 1'b0 : 1'bx;
    else if (watched && sampling_window::open($realtime))
      q <= sampling_window::pick(path, $realtime, early, d);
    else
      q <= d;
  end

endmodule

module sg13g2_dfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  sampling_flop u_core (.q(Q), .clk(CLK), .d(D), .reset_n(RESET_B));

  assign Q_N = ~Q;

endmodule

module sg13g2_dfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  sampling_flop u_core (.q(Q), .clk(CLK), .d(D), .reset_n(RESET_B));

endmodule

// Latch-based clock gate: the latch follows GATE or SCE while CLK is low and
// holds at the rising edge, and GCLK is CLK and the latch
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  string path;
  bit    watched;
  logic  early;
  logic  enable;

  initial begin
    path = $sformatf("%m");
    watched = sampling_window::watched(path);
  end

  always @(sampling_window::mark)
    early = GATE | SCE;

  // GCLK is set here alone, so that the latch's choice at the edge never
  // shows as a zero-width pulse on the gated clock
  always @(CLK) begin
    if (CLK === 1'b1) begin
      if (watched && sampling_window::open($realtime))
        enable = sampling_window::pick({path, " enable"}, $realtime, early, GATE | SCE);
      GCLK = enable;
    end else if (CLK === 1'b0) begin
      enable = GATE | SCE;
      GCLK = 1'b0;
    end else begin
      GCLK = (enable === 1'b0) ? 1'b0 : 1'bx;
    end
  end

  always @(GATE or SCE)
    if (CLK === 1'b0)
      enable = GATE | SCE;

endmodule
