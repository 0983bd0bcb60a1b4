// peak_pick against a mutated copy of itself: every output equal in every
// cycle, for any detections and any resets after the first cycle, from a
// start of zeros. Each window sum is held to its low two bits to keep the
// divider small; the mutant changes when a register loads, never a value.
import hcfar_pkg::*;

module peak_res_down (
  input logic                        clk,
  input logic                        reset,
  input logic                        det_valid,
  input logic [1:0]                  det_block,
  input logic [LANES-1:0]            det_hit,
  input logic [LANES-1:0][1:0]       det_sum_low,
  input logic                        det_emit,
  input logic                        det_first,
  input logic                        det_last,
  input logic                        det_frame_error,
  input logic                        pix_ready
);

  localparam int OUT_W = 1 + RANGE_WORD_W + X_W + ROW_W + 4;

  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign rst_n = started && !reset;

  logic [LANES-1:0][SUM_W-1:0] det_sum;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      det_sum[i] = SUM_W'(det_sum_low[i]);
  end

  logic [OUT_W-1:0] reference;
  logic [OUT_W-1:0] mutant;

  peak_pick u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b1),
    .det_valid       (det_valid),
    .det_block       (det_block),
    .det_hit         (det_hit),
    .det_sum         (det_sum),
    .det_emit        (det_emit),
    .det_first       (det_first),
    .det_last        (det_last),
    .det_frame_error (det_frame_error),
    .pix_valid       (reference[0]),
    .pix_ready       (pix_ready),
    .pix_word        (reference[1 +: RANGE_WORD_W]),
    .pix_x           (reference[1 + RANGE_WORD_W +: X_W]),
    .pix_row         (reference[1 + RANGE_WORD_W + X_W +: ROW_W]),
    .pix_first       (reference[OUT_W - 4]),
    .pix_last        (reference[OUT_W - 3]),
    .pix_frame_error (reference[OUT_W - 2]),
    .pix_credit      (reference[OUT_W - 1])
  );

  peak_pick_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b1),
    .det_valid       (det_valid),
    .det_block       (det_block),
    .det_hit         (det_hit),
    .det_sum         (det_sum),
    .det_emit        (det_emit),
    .det_first       (det_first),
    .det_last        (det_last),
    .det_frame_error (det_frame_error),
    .pix_valid       (mutant[0]),
    .pix_ready       (pix_ready),
    .pix_word        (mutant[1 +: RANGE_WORD_W]),
    .pix_x           (mutant[1 + RANGE_WORD_W +: X_W]),
    .pix_row         (mutant[1 + RANGE_WORD_W + X_W +: ROW_W]),
    .pix_first       (mutant[OUT_W - 4]),
    .pix_last        (mutant[OUT_W - 3]),
    .pix_frame_error (mutant[OUT_W - 2]),
    .pix_credit      (mutant[OUT_W - 1])
  );

  always_ff @(posedge clk) begin
    if (started)
      outputs_equal: assert (reference == mutant);
  end

endmodule
