// Peak slice, interpolated range and the pixel result stream
//
// Each block of detections is reduced to its strongest detected slice, which
// replaces the running peak of the pixel only when its sum is strictly larger,
// so equal sums keep the lower slice. Every candidate carries its neighbours'
// sums; the upper neighbour of a block's top lane arrives with the next block.
// The fraction 256 C_n / (C_p + C_n) comes from a long division that retires
// 8 / STEPS quotient bits a cycle, so it keeps pace with one pixel every STEPS
// cycles. Words wait in a FIFO that voxel_in never overruns, because it starts
// a pixel only with a credit.
module peak_pick
  import hcfar_pkg::*;
#(
  parameter int PIX_CREDITS = 9,
  localparam int STEP_W = $clog2(SLICES / LANES)
) (
  input  logic clk,
  // the assertion's disable iff reads the reset on the clock as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_en,

  // detections from range_cfar
  input  logic det_valid,
  input  logic [STEP_W-1:0] det_block,
  input  logic [LANES-1:0] det_hit,
  input  logic [LANES-1:0][SUM_W-1:0] det_sum,
  input  logic det_emit,
  input  logic det_first,
  input  logic det_last,
  input  logic det_frame_error,

  // pixel result stream
  output logic pix_valid,
  input  logic pix_ready,
  output logic [RANGE_WORD_W-1:0] pix_word,
  output logic [X_W-1:0] pix_x,
  output logic [ROW_W-1:0] pix_row,
  output logic pix_first,
  output logic pix_last,
  output logic pix_frame_error,

  // credit back to voxel_in
  output logic pix_credit
);

  localparam int STEPS = SLICES / LANES;
  localparam int FRACTION_W = 8;
  localparam int BITS_PER_CYCLE = FRACTION_W / STEPS;
  localparam int DEN_W = SUM_W + 1;
  localparam int REM_W = SUM_W + 2;
  localparam int FIFO_W = RANGE_WORD_W + 3;
  localparam int PTR_W = $clog2(PIX_CREDITS);
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(STEPS - 1);

  typedef struct packed {
    logic hit;
    logic [SUM_W-1:0] peak;
    logic [SLICE_W-1:0] slice;
    logic [SUM_W-1:0] below;
    logic [SUM_W-1:0] above;
  } candidate_t;

  // reduction
  candidate_t [LANES-1:0] lane_cand;
  candidate_t [1:0] half_best;
  logic [SUM_W-1:0] block_top;
  logic k1_valid;
  logic [STEP_W-1:0] k1_block;
  logic [3:0] k1_tag;
  candidate_t [1:0] k1_cand;
  logic [SUM_W-1:0] k1_bottom;
  candidate_t block_best;
  candidate_t running;
  candidate_t running_next;
  logic running_pending;
  logic running_pending_next;

  // interpolation
  logic fin_valid;
  logic [3:0] fin_tag;
  candidate_t fin;
  logic prep_valid;
  logic [3:0] prep_tag;
  logic prep_up;
  logic prep_down;
  logic prep_hit;
  logic [SUM_W-1:0] prep_peak;
  logic [SLICE_W-1:0] prep_slice;
  logic [SUM_W-1:0] prep_num;
  logic div_busy;
  logic [$clog2(STEPS)-1:0] div_count;
  logic [REM_W-1:0] div_rem;
  logic [DEN_W-1:0] div_den;
  logic [DEN_W+1:0] div_den3;
  logic [FRACTION_W-1:0] div_quot;
  logic [REM_W-1:0] rem_next;
  logic [FRACTION_W-1:0] quot_next;
  logic div_up;
  logic div_down;
  logic div_hit;
  logic [SUM_W-1:0] div_peak;
  logic [SLICE_W-1:0] div_slice;
  logic [3:0] div_tag;
  logic res_valid;
  logic [FRACTION_W-1:0] res_quot;
  logic res_up;
  logic res_down;
  logic res_hit;
  logic [SUM_W-1:0] res_peak;
  logic [SLICE_W-1:0] res_slice;
  logic [3:0] res_tag;
  logic [RANGE_W-1:0] res_range;

  // output FIFO
  logic [PIX_CREDITS-1:0][FIFO_W-1:0] fifo;
  logic [PTR_W-1:0] fifo_wr;
  logic [PTR_W-1:0] fifo_rd;
  logic [PTR_W:0] fifo_count;
  logic fifo_push;
  logic fifo_pop;
  logic [FIFO_W-1:0] fifo_in;
  logic [FIFO_W-1:0] fifo_head;
  logic head_first;
  logic [X_W-1:0] next_x;
  logic [ROW_W-1:0] next_row;

  function automatic logic stronger(logic [SUM_W:0] upper, logic [SUM_W:0] lower);
    return upper > lower;
  endfunction

  // unit clock gate
  // Every stage's valid is in the enable, and pix_valid covers the FIFO's
  // pops and the head position.
  logic clock_en;
  logic peak_clk;

  assign clock_en = |{det_valid, k1_valid, fin_valid, prep_valid, div_busy, res_valid, pix_valid};

  clock_gate u_peak_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (peak_clk)
  );

  // lane candidates
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_cand[i].hit = det_hit[i];
      lane_cand[i].peak = det_sum[i];
      lane_cand[i].slice = SLICE_W'(LANES * int'(det_block) + i);
      if (i > 0)
        lane_cand[i].below = det_sum[(i > 0) ? i - 1 : 0];
      else
        lane_cand[i].below = (det_block == '0) ? '0 : block_top;
      lane_cand[i].above = (i < LANES - 1) ? det_sum[(i < LANES - 1) ? i + 1 : 0] : '0;
    end
  end

  // The block reduces pairwise to two candidates, its lower and its upper
  // half. On equal keys the lower slice wins at every level. The top lane's
  // upper neighbour is filled in from the next block.
  always_comb begin
    candidate_t [LANES-1:0] level;
    level = lane_cand;
    for (int width = LANES; width > 2; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        if (stronger({level[2 * i + 1].hit, level[2 * i + 1].peak}, {level[2 * i].hit, level[2 * i].peak}))
          level[i] = level[2 * i + 1];
        else
          level[i] = level[2 * i];
      end
    end
    half_best = level[1:0];
  end

  // last sum of the previous block, the lower neighbour of lane 0
  always_ff @(posedge peak_clk) begin
    if (det_valid)
      block_top <= det_sum[LANES-1];
  end

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n)
      k1_valid <= 1'b0;
    else
      k1_valid <= det_valid;
  end

  always_ff @(posedge peak_clk) begin
    k1_block <= det_block;
    k1_tag <= {det_emit, det_first, det_last, det_frame_error};
    k1_cand <= half_best;
    k1_bottom <= det_sum[0];
  end

  // merge into the running peak of the pixel
  // The three compares run side by side, so the loop through running is one
  // compare and two multiplexers deep.
  always_comb begin
    logic upper_wins;
    logic upper_beats_running;
    logic lower_beats_running;
    upper_wins = stronger({k1_cand[1].hit, k1_cand[1].peak}, {k1_cand[0].hit, k1_cand[0].peak});
    upper_beats_running = stronger({k1_cand[1].hit, k1_cand[1].peak}, {running.hit, running.peak});
    lower_beats_running = stronger({k1_cand[0].hit, k1_cand[0].peak}, {running.hit, running.peak});
    block_best = upper_wins ? k1_cand[1] : k1_cand[0];
    running_next = running;
    running_pending_next = 1'b0;
    if (running_pending)
      running_next.above = k1_bottom;
    if ((k1_block == '0) || (upper_wins ? upper_beats_running : lower_beats_running)) begin
      running_next = block_best;
      running_pending_next = (block_best.slice == SLICE_W'(LANES * int'(k1_block) + LANES - 1))
                             && (k1_block != LAST_STEP);
    end
  end

  always_ff @(posedge peak_clk) begin
    if (k1_valid) begin
      running <= running_next;
      running_pending <= running_pending_next;
    end
  end

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n)
      fin_valid <= 1'b0;
    else
      fin_valid <= k1_valid && (k1_block == LAST_STEP);
  end

  always_ff @(posedge peak_clk) begin
    if (k1_valid && (k1_block == LAST_STEP)) begin
      fin <= running_next;
      fin_tag <= k1_tag;
    end
  end

  // division
  // With C_p at least 1 the numerator is below the divisor, so the remainder
  // stays below the divisor and each step retires one digit. Two bits a cycle
  // compare against D, 2D and 3D side by side instead of in series.
  always_comb begin
    logic [REM_W+1:0] scaled;
    logic [REM_W+1:0] less_1;
    logic [REM_W+1:0] less_2;
    logic [REM_W+1:0] less_3;
    rem_next = div_rem;
    quot_next = div_quot;
    scaled = '0;
    less_1 = '0;
    less_2 = '0;
    less_3 = '0;
    if (BITS_PER_CYCLE == 2) begin
      scaled = {div_rem, 2'b00};
      less_1 = scaled - (REM_W + 2)'(div_den);
      less_2 = scaled - (REM_W + 2)'({div_den, 1'b0});
      less_3 = scaled - (REM_W + 2)'(div_den3);
      quot_next = {div_quot[FRACTION_W-3:0], 2'b00};
      if (!less_3[REM_W+1]) begin
        rem_next = REM_W'(less_3);
        quot_next[1:0] = 2'd3;
      end else if (!less_2[REM_W+1]) begin
        rem_next = REM_W'(less_2);
        quot_next[1:0] = 2'd2;
      end else if (!less_1[REM_W+1]) begin
        rem_next = REM_W'(less_1);
        quot_next[1:0] = 2'd1;
      end else begin
        rem_next = REM_W'(scaled);
      end
    end else begin
      scaled = {2'b00, div_rem[REM_W-2:0], 1'b0};
      less_1 = scaled - (REM_W + 2)'(div_den);
      quot_next = {div_quot[FRACTION_W-2:0], !less_1[REM_W+1]};
      rem_next = less_1[REM_W+1] ? REM_W'(scaled) : REM_W'(less_1);
    end
  end

  // numerator and divisor
  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n)
      prep_valid <= 1'b0;
    else
      prep_valid <= fin_valid;
  end

  always_ff @(posedge peak_clk) begin
    if (fin_valid) begin
      prep_up <= fin.above > fin.below;
      prep_down <= fin.below > fin.above;
      prep_num <= (fin.above > fin.below) ? fin.above : fin.below;
      prep_hit <= fin.hit;
      prep_peak <= fin.peak;
      prep_slice <= fin.slice;
      prep_tag <= fin_tag;
    end
  end

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_count <= '0;
      res_valid <= 1'b0;
    end else begin
      res_valid <= div_busy && (div_count == LAST_STEP);
      if (prep_valid) begin
        div_busy <= 1'b1;
        div_count <= '0;
      end else if (div_busy) begin
        div_busy <= (div_count != LAST_STEP);
        div_count <= div_count + 1'b1;
      end
    end
  end

  always_ff @(posedge peak_clk) begin
    if (prep_valid) begin
      div_up <= prep_up;
      div_down <= prep_down;
      div_rem <= REM_W'(prep_num);
      div_den <= DEN_W'(prep_peak) + DEN_W'(prep_num);
      div_den3 <= (DEN_W + 2)'(prep_peak) + (DEN_W + 2)'({prep_peak, 1'b0})
                  + (DEN_W + 2)'(prep_num) + (DEN_W + 2)'({prep_num, 1'b0});
      div_quot <= '0;
      div_hit <= prep_hit;
      div_peak <= prep_peak;
      div_slice <= prep_slice;
      div_tag <= prep_tag;
    end else if (div_busy) begin
      div_rem <= rem_next;
      div_quot <= quot_next;
    end
    if (div_busy && (div_count == LAST_STEP)) begin
      res_quot <= quot_next;
      res_up <= div_up;
      res_down <= div_down;
      res_hit <= div_hit;
      res_peak <= div_peak;
      res_slice <= div_slice;
      res_tag <= div_tag;
    end
  end

  // range word
  always_comb begin
    res_range = {res_slice, 8'd0};
    if (res_up)
      res_range = {res_slice, 8'd0} + RANGE_W'(res_quot);
    else if (res_down)
      res_range = {res_slice, 8'd0} - RANGE_W'(res_quot);
  end

  assign fifo_push = res_valid && res_tag[3];
  assign fifo_in = res_hit ? {1'b1, 2'b00, res_range, res_peak, res_tag[2:0]} : {32'd0, res_tag[2:0]};

  // output FIFO
  assign pix_valid = (fifo_count != '0);
  assign fifo_pop = pix_valid && pix_ready;
  assign pix_credit = fifo_pop;

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_wr <= (fifo_wr == PTR_W'(PIX_CREDITS - 1)) ? '0 : fifo_wr + 1'b1;
      if (fifo_pop)
        fifo_rd <= (fifo_rd == PTR_W'(PIX_CREDITS - 1)) ? '0 : fifo_rd + 1'b1;
      fifo_count <= fifo_count + (PTR_W + 1)'(fifo_push) - (PTR_W + 1)'(fifo_pop);
    end
  end

  // The pointers are wider than the nine entries, so both sides select by
  // compare rather than by index to avoid a read past the end.
  always_ff @(posedge peak_clk) begin
    for (int i = 0; i < PIX_CREDITS; i++) begin
      if (fifo_push && (fifo_wr == PTR_W'(i)))
        fifo[i] <= fifo_in;
    end
  end

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < PIX_CREDITS; i++) begin
      if (fifo_rd == PTR_W'(i))
        fifo_head = fifo[i];
    end
  end

  fifo_pointers_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    (fifo_wr < PTR_W'(PIX_CREDITS)) && (fifo_rd < PTR_W'(PIX_CREDITS)));

  assign {pix_word, head_first, pix_last, pix_frame_error} = fifo_head;
  assign pix_first = head_first;

  // position of the head word
  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x <= '0;
      next_row <= '0;
    end else if (fifo_pop) begin
      next_x <= pix_x + 1'b1;
      if (pix_x == X_W'(PIXELS - 1))
        next_row <= pix_row + 1'b1;
      else
        next_row <= pix_row;
    end
  end

  assign pix_x = head_first ? '0 : next_x;
  assign pix_row = head_first ? '0 : next_row;

endmodule
