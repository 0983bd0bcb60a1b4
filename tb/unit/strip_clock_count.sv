// Strip clock edges while DET is off and the APB is idle, bound into hcfar
`timescale 1ns / 1ps

module strip_clock_count #(
  parameter realtime MIN_NS = 2000.0
) (
  input logic pclk,
  input logic psel,
  input logic clamp_en,
  input logic test_mode,
  input logic answer_clk,
  input logic config_clk,
  input logic control_clk,
  input logic result_clk
);

  logic    quiet = 1'b0;
  realtime quiet_from;
  int      pclk_edges;
  int      answer_edges;
  int      config_edges;
  int      control_edges;
  int      result_edges;

  // every edge of the run
  int      run_edges[5] = '{0, 0, 0, 0, 0};

  // every edge with DET off, APB accesses included
  logic    off = 1'b0;
  int      off_pclk_edges = 0;
  int      off_answer_edges = 0;
  int      off_config_edges = 0;
  int      off_control_edges = 0;
  int      off_result_edges = 0;

  task automatic report(input realtime to_ns);
    if (to_ns - quiet_from >= MIN_NS) begin
      $display("STRIP QUIET from %0.1f ns to %0.1f ns: pclk %0d, answer %0d, config %0d, control %0d, result %0d",
               quiet_from, to_ns, pclk_edges, answer_edges, config_edges, control_edges, result_edges);
    end
  endtask

  // quiet: clamps closed outside test mode, no APB select
  always @(posedge pclk) begin
    if (!clamp_en && !test_mode && !psel) begin
      if (!quiet) begin
        quiet_from = $realtime;
        pclk_edges = 0;
        answer_edges = 0;
        config_edges = 0;
        control_edges = 0;
        result_edges = 0;
      end
      quiet = 1'b1;
      pclk_edges++;
    end else if (quiet) begin
      quiet = 1'b0;
      report($realtime);
    end
  end

  always @(posedge pclk) begin
    off = !clamp_en && !test_mode;
    if (off) off_pclk_edges++;
    run_edges[0]++;
  end

  always @(posedge answer_clk) begin
    if (quiet) answer_edges++;
    if (off) off_answer_edges++;
    run_edges[1]++;
  end

  always @(posedge config_clk) begin
    if (quiet) config_edges++;
    if (off) off_config_edges++;
    run_edges[2]++;
  end

  always @(posedge control_clk) begin
    if (quiet) control_edges++;
    if (off) off_control_edges++;
    run_edges[3]++;
  end

  always @(posedge result_clk) begin
    if (quiet) result_edges++;
    if (off) off_result_edges++;
    run_edges[4]++;
  end

  final begin
    if (quiet) begin
      report($realtime);
    end
    $display("STRIP RUN pclk %0d, answer %0d, config %0d, control %0d, result %0d",
             run_edges[0], run_edges[1], run_edges[2], run_edges[3], run_edges[4]);
    $display("STRIP OFF pclk %0d, answer %0d, config %0d, control %0d, result %0d",
             off_pclk_edges, off_answer_edges, off_config_edges, off_control_edges, off_result_edges);
  end

endmodule
