// Open share of the front half's clock gates, bound into hcfar_det
//
// A gate counts as open in a cycle when its enable or its test enable is high
// before the rising edge, which is what its latch holds. DET counts as idle
// when it is out of reset, its datapath, range output and labeler are empty
// and no beat is offered, and idle stretches shorter than IDLE_MIN cycles are
// not counted. Every gated clock must pulse exactly on the cycles its gate is
// open, so a gate that stays open while its enable is low fails the run.
module hcfar_gate_probe #(
  parameter int GATES = 6,
  parameter int IDLE_MIN = 32
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic run,
  input logic idle_now,
  input logic beat_taken,
  input logic word_sent,
  input logic [GATES-1:0] gate_en,
  input logic [GATES-1:0] gate_clk
);

  string names [GATES] = '{"g_tile[0].u_tile.u_tile_gate",
                           "g_tile[1].u_tile.u_tile_gate", "g_tile[2].u_tile.u_tile_gate",
                           "g_tile[3].u_tile.u_tile_gate", "u_range_cfar.u_cfar_gate",
                           "u_peak_pick.u_peak_gate"};

  longint active_cycles;
  longint window_cycles;
  longint open_active [GATES];
  longint open_window [GATES];

  // idle stretches, split by the run flag
  longint idle_cycles [2];
  longint idle_open [2][GATES];
  int idle_stretches [2];
  longint idle_any [2];
  int idle_longest [2];
  int stretch_length;
  bit stretch_run;
  longint stretch_open [GATES];

  // workload window from the first beat to the last range word
  bit window_started;
  longint window_pending;
  longint pending_open [GATES];

  logic [GATES-1:0] open_now;

  assign open_now = gate_en | {GATES{scan_en}};

  // gated clock pulses against the latched enable
  for (genvar g = 0; g < GATES; g++) begin : g_check
    longint pulses;
    longint expected;

    initial begin
      pulses = 0;
      expected = 0;
    end

    always @(posedge gate_clk[g])
      pulses += 1;

    always @(posedge clk)
      if (open_now[g])
        expected += 1;

    always @(negedge clk) begin
      if (rst_n && pulses != expected)
        $error("%s: %0d clock pulses where the enable allowed %0d", names[g], pulses, expected);
      expected = pulses;
    end
  end

  initial begin
    active_cycles = 0;
    window_cycles = 0;
    window_pending = 0;
    window_started = 0;
    stretch_length = 0;
    stretch_run = 0;
    for (int r = 0; r < 2; r++) begin
      idle_cycles[r] = 0;
      idle_stretches[r] = 0;
      idle_any[r] = 0;
      idle_longest[r] = 0;
      for (int g = 0; g < GATES; g++)
        idle_open[r][g] = 0;
    end
    for (int g = 0; g < GATES; g++) begin
      open_active[g] = 0;
      open_window[g] = 0;
      pending_open[g] = 0;
      stretch_open[g] = 0;
    end
  end

  // Close a stretch of idle cycles, keeping it only if it is long enough.
  task automatic end_stretch();
    idle_any[stretch_run] += stretch_length;
    if (stretch_length > idle_longest[stretch_run])
      idle_longest[stretch_run] = stretch_length;
    if (stretch_length >= IDLE_MIN) begin
      idle_stretches[stretch_run] += 1;
      idle_cycles[stretch_run] += stretch_length;
      for (int g = 0; g < GATES; g++)
        idle_open[stretch_run][g] += stretch_open[g];
    end
    stretch_length = 0;
    for (int g = 0; g < GATES; g++)
      stretch_open[g] = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      active_cycles += 1;
      for (int g = 0; g < GATES; g++)
        if (open_now[g])
          open_active[g] += 1;

      // workload window
      if (beat_taken)
        window_started = 1;
      if (window_started) begin
        window_pending += 1;
        for (int g = 0; g < GATES; g++)
          if (open_now[g])
            pending_open[g] += 1;
        if (word_sent) begin
          window_cycles += window_pending;
          window_pending = 0;
          for (int g = 0; g < GATES; g++) begin
            open_window[g] += pending_open[g];
            pending_open[g] = 0;
          end
        end
      end

      // idle stretches
      if (idle_now && (stretch_length == 0 || stretch_run == run)) begin
        stretch_run = run;
        stretch_length += 1;
        for (int g = 0; g < GATES; g++)
          if (open_now[g])
            stretch_open[g] += 1;
      end else begin
        end_stretch();
      end
    end else begin
      end_stretch();
    end
  end

  final begin
    end_stretch();
    $display("GATES active %0d cycles, stack window %0d cycles", active_cycles, window_cycles);
    for (int g = 0; g < GATES; g++)
      $display("GATE %-30s open %0d of %0d active (%.2f%%), %0d of %0d in the window (%.2f%%)",
               names[g], open_active[g], active_cycles,
               100.0 * real'(open_active[g]) / real'((active_cycles > 0) ? active_cycles : 1),
               open_window[g], window_cycles,
               100.0 * real'(open_window[g]) / real'((window_cycles > 0) ? window_cycles : 1));
    for (int r = 1; r >= 0; r--) begin
      $display("IDLE run=%0d: %0d stretches of at least %0d cycles, %0d cycles (%0d idle cycles in all, longest stretch %0d)",
               r, idle_stretches[r], IDLE_MIN, idle_cycles[r], idle_any[r], idle_longest[r]);
      for (int g = 0; g < GATES; g++)
        $display("IDLE run=%0d %-30s open %0d cycles", r, names[g], idle_open[r][g]);
    end
  end

endmodule

bind hcfar_det hcfar_gate_probe u_gate_probe (
  .clk        (aclk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .run        (run),
  .idle_now   (datapath_idle && range_idle && labeler_idle && !s_axis_tvalid),
  .beat_taken (s_axis_tvalid && s_axis_tready),
  .word_sent  (m_range_tvalid && m_range_tready),
  .gate_en    ({u_peak_pick.clock_en, u_range_cfar.clock_en, g_tile[3].u_tile.clock_en,
                g_tile[2].u_tile.clock_en, g_tile[1].u_tile.clock_en, g_tile[0].u_tile.clock_en}),
  .gate_clk   ({u_peak_pick.peak_clk, u_range_cfar.cfar_clk, g_tile[3].u_tile.tile_clk,
                g_tile[2].u_tile.tile_clk, g_tile[1].u_tile.tile_clk, g_tile[0].u_tile.tile_clk})
);
