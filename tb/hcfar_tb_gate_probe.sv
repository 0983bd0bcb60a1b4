// Clock-gate probe of the labeler, statistics and object output, bound into hcfar_det
// Not part of any sign-off bench. Each gate's open cycles are counted over the
// run and over the cycles in which det_ctrl sees DET quiet (every unit idle for
// IDLE_HOLD cycles), and printed at the end as GATE lines. A labeler pipeline
// still running while lab_idle is high is reported as a QUIET line.
/* verilator lint_off BLKSEQ */
module hcfar_tb_gate_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       quiet,
  input logic       labeler_en,
  input logic       row_en,
  input logic       stats_en,
  input logic       buffer_en,
  input logic       lab_idle,
  input logic [7:0] pipeline_busy
);

  localparam int GATES = 4;

  string  names [GATES] = '{"u_labeler.u_unit_gate", "u_labeler.u_row_gate",
                            "u_object_stats.u_unit_gate", "u_object_out.u_buffer_gate"};
  string  pipelines [8] = '{"ls_men", "reader", "ls_read", "issue_found", "pa_tag",
                            "pb_wen/pend_valid", "set_valid", "retire_busy"};
  longint cycles = 0;
  longint quiet_cycles = 0;
  longint open_cycles [GATES] = '{default: 0};
  longint open_quiet [GATES] = '{default: 0};
  longint quiet_reports = 0;
  logic [GATES-1:0] open;

  assign open = {buffer_en, stats_en, row_en, labeler_en};

  always @(posedge clk) begin
    if (rst_n) begin
      cycles = cycles + 1;
      if (quiet) begin
        quiet_cycles = quiet_cycles + 1;
      end
      for (int g = 0; g < GATES; g++) begin
        if (open[g]) begin
          open_cycles[g] = open_cycles[g] + 1;
          if (quiet) begin
            open_quiet[g] = open_quiet[g] + 1;
          end
        end
      end
      if (lab_idle && pipeline_busy != '0 && quiet_reports < 20) begin
        quiet_reports = quiet_reports + 1;
        for (int p = 0; p < 8; p++) begin
          if (pipeline_busy[p]) begin
            $display("QUIET %t lab_idle with %s", $time, pipelines[p]);
          end
        end
      end
    end
  end

  final begin
    for (int g = 0; g < GATES; g++) begin
      $display("GATE %s open %0d of %0d cycles (%.2f%%), open %0d of %0d quiet cycles",
               names[g], open_cycles[g], cycles,
               cycles == 0 ? 0.0 : 100.0 * real'(open_cycles[g]) / real'(cycles),
               open_quiet[g], quiet_cycles);
    end
  end

endmodule

bind hcfar_det hcfar_tb_gate_probe gate_probe (
  .clk           (aclk),
  .rst_n         (rst_n),
  .quiet         (u_ctrl.quiet),
  .labeler_en    (u_labeler.u_unit_gate.en),
  .row_en        (u_labeler.u_row_gate.en),
  .stats_en      (u_object_stats.u_unit_gate.en),
  .buffer_en     (u_object_out.u_buffer_gate.en),
  .lab_idle      (u_labeler.lab_idle),
  .pipeline_busy ({u_labeler.retire_busy, u_labeler.set_valid,
                   u_labeler.pb_wen || u_labeler.pend_valid,
                   u_labeler.pa_tag0.valid || u_labeler.pa_tag1.valid || u_labeler.pa_tag2.valid,
                   u_labeler.issue_found, u_labeler.ls_read != 3'd0,
                   u_labeler.reader_read || u_labeler.reader_dummy, u_labeler.ls_men})
);
