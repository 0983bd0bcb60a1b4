// Wake-up of DET's unit clock gates after idle, bound into hcfar_det beside the idle bench
//
// After a stretch of at least QUIET cycles with every unit gate closed, the first beat taken
// starts a count, and each gate's first open cycle is printed against it. With the per-gate
// flop counts this gives how DET's clock load comes back when a stack starts.
module hcfar_idle_wake #(
  parameter int GATES = 9,
  parameter int QUIET = 1000
) (
  input logic             clk,
  input logic             beat_taken,
  input logic [GATES-1:0] gate_en
);

  string names [GATES] = '{"tile 0", "tile 1", "tile 2", "tile 3", "range_cfar", "peak_pick", "labeler",
                           "object_stats", "object_out buffer"};

  int quiet_cycles;
  bit armed;
  bit counting;
  int since_beat;
  bit [GATES-1:0] seen;

  always @(posedge clk) begin
    if (gate_en != '0 && !counting) begin
      if (quiet_cycles >= QUIET && beat_taken)
        counting = 1'b1;
      quiet_cycles = 0;
    end else if (!counting) begin
      quiet_cycles++;
      if (quiet_cycles >= QUIET && beat_taken)
        counting = 1'b1;
    end
    if (counting) begin
      for (int g = 0; g < GATES; g++) begin
        if (gate_en[g] && !seen[g]) begin
          seen[g] = 1'b1;
          $display("WAKE %-18s opens %0d cycles after the first beat (%0.0f ns)", names[g], since_beat, $realtime);
        end
      end
      since_beat++;
      if (seen == '1 || since_beat > 20000) begin
        if (seen != '1)
          $display("WAKE %0d gates still closed 20000 cycles after the first beat", GATES - $countones(seen));
        counting = 1'b0;
        seen = '0;
        since_beat = 0;
        quiet_cycles = 0;
      end
    end
  end

endmodule

bind hcfar_det hcfar_idle_wake u_idle_wake (
  .clk        (aclk),
  .beat_taken (s_axis_tvalid && s_axis_tready),
  .gate_en    ({u_object_out.u_buffer_gate.en, u_object_stats.u_unit_gate.en, u_labeler.u_unit_gate.en,
                u_peak_pick.u_peak_gate.en, u_range_cfar.u_cfar_gate.en, g_tile[3].u_tile.u_tile_gate.en,
                g_tile[2].u_tile.u_tile_gate.en, g_tile[1].u_tile.u_tile_gate.en, g_tile[0].u_tile.u_tile_gate.en})
);
