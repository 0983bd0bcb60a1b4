// Range CFAR over the 32 window sums of a pixel
//
// The sums of a pixel arrive block by block (LANES slices a step) and are
// kept with their running prefix sums. Once the last block is in, we sweep the
// pixel again one block a cycle while the next pixel fills the blocks already
// swept, and a short history keeps the swept prefixes that the lagging windows
// still need. Every window sum is then one difference of two prefixes, the
// mode picks the noise estimate, and the cell is detected when 256 C n > F W,
// exactly.
module range_cfar
  import hcfar_pkg::*;
#(
  localparam int STEP_W = $clog2(SLICES / LANES),
  localparam int TILE_LANES = LANES / TILES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // configuration snapshot
  input  logic [1:0] mode,
  input  logic [3:0] ref_cells,
  input  logic [2:0] guard,
  input  logic [FACTOR_W-1:0] factor,

  // window sums from the tiles (valid and step from tile 0)
  input  logic sum_valid,
  input  logic [STEP_W-1:0] sum_step,
  input  logic [TILES-1:0][TILE_LANES-1:0][SUM_W-1:0] sum_data,

  // pixel tags from voxel_in
  input  logic tag_push,
  input  logic tag_emit,
  input  logic tag_first,
  input  logic tag_last,
  input  logic tag_frame_error,

  // detections, one block of LANES slices a cycle
  output logic det_valid,
  output logic [STEP_W-1:0] det_block,
  output logic [LANES-1:0] det_hit,
  output logic [LANES-1:0][SUM_W-1:0] det_sum,
  output logic det_emit,
  output logic det_first,
  output logic det_last,
  output logic det_frame_error
);

  localparam int STEPS = SLICES / LANES;
  localparam int MAX_REF = 8;
  localparam int MAX_GUARD = 4;
  localparam int REACH = MAX_REF + MAX_GUARD;
  localparam int HISTORY_BLOCKS = (REACH + LANES) / LANES;
  localparam int HISTORY = HISTORY_BLOCKS * LANES;
  localparam int WIN_LO = REACH;
  localparam int WIN_N = LANES + 2 * REACH + 1;
  localparam int SPAN = LANES + MAX_REF;
  localparam int PREFIX_W = WSUM_W + 1;
  localparam int NREF_W = 4;
  localparam int NSUM_W = 5;
  localparam int CROSS_W = WSUM_W + NREF_W;
  localparam int PART_BITS = 7;
  localparam int PARTS = (WSUM_W + PART_BITS - 1) / PART_BITS;
  localparam int PART_W = FACTOR_W + PART_BITS;
  localparam int CN_W = SUM_W + NSUM_W;
  localparam int DIFF_W = WSUM_W + FACTOR_W + 2;
  localparam int TAG_DEPTH = 4;
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(STEPS - 1);

  // gather: input register, block prefix, then running prefix
  logic g0_valid;
  logic [STEP_W-1:0] g0_step;
  logic [LANES-1:0][SUM_W-1:0] g0_cell;
  logic g1_valid;
  logic [STEP_W-1:0] g1_step;
  logic [LANES-1:0][SUM_W-1:0] g1_cell;
  logic [LANES-1:0][PREFIX_W-1:0] g1_prefix;
  logic [PREFIX_W-1:0] carry;
  logic [PREFIX_W-1:0] carry_base;
  logic gather_done;

  // profile and sweep
  logic [SLICES-1:0][SUM_W-1:0] cells;
  logic [SLICES-1:0][PREFIX_W-1:0] prefix;
  logic [HISTORY-1:0][PREFIX_W-1:0] swept;
  logic sweep;
  logic [STEP_W-1:0] sweep_block;
  logic [WIN_N-1:0][PREFIX_W-1:0] window;

  // tag queue
  logic [TAG_DEPTH-1:0][3:0] tag_queue;
  logic [$clog2(TAG_DEPTH)-1:0] tag_wr;
  logic [$clog2(TAG_DEPTH)-1:0] tag_rd;
  logic [3:0] sweep_tag;

  // stage 1: prefix sums at the window ends
  logic s1_valid;
  logic [STEP_W-1:0] s1_block;
  logic [3:0] s1_tag;
  logic [SPAN-1:0][PREFIX_W-1:0] s1_lead;
  logic [SPAN-1:0][PREFIX_W-1:0] s1_lag;
  logic [LANES-1:0][SUM_W-1:0] s1_cell;
  logic [LANES-1:0][NREF_W-1:0] s1_n_lead;
  logic [LANES-1:0][NREF_W-1:0] s1_n_lag;

  // stage 2: window sums
  logic s2_valid;
  logic [STEP_W-1:0] s2_block;
  logic [3:0] s2_tag;
  logic [LANES-1:0][WSUM_W-1:0] s2_w_lead;
  logic [LANES-1:0][WSUM_W-1:0] s2_w_lag;
  logic [LANES-1:0][SUM_W-1:0] s2_cell;
  logic [LANES-1:0][NREF_W-1:0] s2_n_lead;
  logic [LANES-1:0][NREF_W-1:0] s2_n_lag;

  // stage 3: cross products of the side means
  logic s3_valid;
  logic [STEP_W-1:0] s3_block;
  logic [3:0] s3_tag;
  logic [LANES-1:0][CROSS_W-1:0] s3_x_lead;
  logic [LANES-1:0][CROSS_W-1:0] s3_x_lag;
  logic [LANES-1:0][WSUM_W-1:0] s3_w_lead;
  logic [LANES-1:0][WSUM_W-1:0] s3_w_lag;
  logic [LANES-1:0][NREF_W-1:0] s3_n_lead;
  logic [LANES-1:0][NREF_W-1:0] s3_n_lag;
  logic [LANES-1:0][SUM_W-1:0] s3_cell;

  // stage 4: noise estimate
  logic s4_valid;
  logic [STEP_W-1:0] s4_block;
  logic [3:0] s4_tag;
  logic [LANES-1:0][WSUM_W-1:0] s4_noise;
  logic [LANES-1:0][NSUM_W-1:0] s4_n;
  logic [LANES-1:0][SUM_W-1:0] s4_cell;

  // stage 5: products
  logic s5_valid;
  logic [STEP_W-1:0] s5_block;
  logic [3:0] s5_tag;
  logic [LANES-1:0][PARTS-1:0][PART_W-1:0] s5_fw;
  logic [LANES-1:0][CN_W-1:0] s5_cn;
  logic [LANES-1:0][SUM_W-1:0] s5_cell;

  logic is_go;
  logic is_so;

  assign is_go = (mode == MODE_GO);
  assign is_so = (mode == MODE_SO);

  // unit clock gate
  // The enable holds both inputs' valids and every stage's, so it is open on
  // each edge that loads a register. swept, which the free clock used to
  // clear between pixels, is cleared on the gather_done edge before every
  // sweep, because g1_valid holds the gate open there.
  logic clock_en;
  logic cfar_clk;

  assign clock_en = |{sum_valid, tag_push, g0_valid, g1_valid, sweep, s1_valid, s2_valid, s3_valid,
                      s4_valid, s5_valid, det_valid};

  clock_gate u_cfar_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (cfar_clk)
  );

  // gather
  // Tile t, lane h, step q carries slice LANES*q + 4*h + t. The sums come from
  // the far side of the tiles, so they are registered here before any logic.
  // The prefix of the pixel is P[k] = C[0] + ... + C[k-1], and prefix[k]
  // holds P[k+1].
  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n) begin
      g0_valid <= 1'b0;
      g1_valid <= 1'b0;
    end else begin
      g0_valid <= sum_valid;
      g1_valid <= g0_valid;
    end
  end

  always_ff @(posedge cfar_clk) begin
    g0_step <= sum_step;
    for (int j = 0; j < LANES; j++)
      g0_cell[j] <= sum_data[j % TILES][j / TILES];
  end

  always_ff @(posedge cfar_clk) begin
    logic [PREFIX_W-1:0] running;
    g1_step <= g0_step;
    g1_cell <= g0_cell;
    running = '0;
    for (int j = 0; j < LANES; j++) begin
      running = running + PREFIX_W'(g0_cell[j]);
      g1_prefix[j] <= running;
    end
  end

  assign carry_base = (g1_step == '0) ? '0 : carry;
  assign gather_done = g1_valid && (g1_step == LAST_STEP);

  always_ff @(posedge cfar_clk) begin
    if (g1_valid) begin
      carry <= carry_base + g1_prefix[LANES-1];
      for (int j = 0; j < LANES; j++) begin
        cells[LANES * int'(g1_step) + j] <= g1_cell[j];
        prefix[LANES * int'(g1_step) + j] <= carry_base + g1_prefix[j];
      end
    end
  end

  // tag queue
  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_wr <= '0;
      tag_rd <= '0;
    end else begin
      if (tag_push)
        tag_wr <= tag_wr + 1'b1;
      if (gather_done)
        tag_rd <= tag_rd + 1'b1;
    end
  end

  always_ff @(posedge cfar_clk) begin
    if (tag_push)
      tag_queue[tag_wr] <= {tag_emit, tag_first, tag_last, tag_frame_error};
    if (gather_done)
      sweep_tag <= tag_queue[tag_rd];
  end

  // sweep
  // The sweep of block c runs while the next pixel writes block c, and it
  // reads only blocks c and above, so one profile is enough.
  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= 1'b0;
      sweep_block <= '0;
    end else if (gather_done) begin
      sweep <= 1'b1;
      sweep_block <= '0;
    end else if (sweep) begin
      sweep <= (sweep_block != LAST_STEP);
      sweep_block <= sweep_block + 1'b1;
    end
  end

  // Swept blocks move into the history, which is cleared between pixels so
  // that P is zero at and below slice 0.
  always_ff @(posedge cfar_clk) begin
    if (sweep && (sweep_block != LAST_STEP)) begin
      for (int j = 0; j < HISTORY - LANES; j++)
        swept[j] <= swept[j + LANES];
      for (int j = 0; j < LANES; j++)
        swept[HISTORY - LANES + j] <= prefix[LANES * int'(sweep_block) + j];
    end else begin
      swept <= '0;
    end
  end

  // window[WIN_LO + o] is P[LANES*block + o], held at P[32] above the pixel
  always_comb begin
    window = '0;
    for (int o = -REACH; o <= 0; o++)
      window[WIN_LO + o] = swept[HISTORY - 1 + o];
    for (int o = 1; o <= LANES + REACH; o++) begin
      for (int b = 0; b < STEPS; b++) begin
        if (sweep_block == STEP_W'(b))
          window[WIN_LO + o] = prefix[(LANES * b + o <= SLICES) ? LANES * b + o - 1 : SLICES - 1];
      end
    end
  end

  // stage 1
  // s1_lead[k] is P[s+G+1+k] and s1_lag[k] is P[s-G-8+k] for lane 0 (slice s).
  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= sweep;
  end

  always_ff @(posedge cfar_clk) begin
    s1_block <= sweep_block;
    s1_tag <= sweep_tag;
    for (int k = 0; k < SPAN; k++) begin
      s1_lead[k] <= '0;
      s1_lag[k] <= '0;
      for (int g = 0; g <= MAX_GUARD; g++) begin
        if (guard == 3'(g)) begin
          s1_lead[k] <= window[WIN_LO + g + 1 + k];
          s1_lag[k] <= window[WIN_LO - g - MAX_REF + k];
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      int slice;
      int lead_room;
      int lag_room;
      slice = LANES * int'(sweep_block) + i;
      lead_room = SLICES - 1 - slice - int'(guard);
      lag_room = slice - int'(guard);
      s1_cell[i] <= cells[slice];
      if (lead_room <= 0)
        s1_n_lead[i] <= '0;
      else if (lead_room < int'(ref_cells))
        s1_n_lead[i] <= NREF_W'(lead_room);
      else
        s1_n_lead[i] <= ref_cells;
      if (lag_room <= 0)
        s1_n_lag[i] <= '0;
      else if (lag_room < int'(ref_cells))
        s1_n_lag[i] <= NREF_W'(lag_room);
      else
        s1_n_lag[i] <= ref_cells;
    end
  end

  // stage 2
  // W_lead = P[s+G+N+1] - P[s+G+1] and W_lag = P[s-G] - P[s-G-N]
  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge cfar_clk) begin
    s2_block <= s1_block;
    s2_tag <= s1_tag;
    s2_cell <= s1_cell;
    s2_n_lead <= s1_n_lead;
    s2_n_lag <= s1_n_lag;
    for (int i = 0; i < LANES; i++) begin
      logic [PREFIX_W-1:0] lead_end;
      logic [PREFIX_W-1:0] lag_start;
      lead_end = s1_lead[i];
      lag_start = s1_lag[i + MAX_REF];
      for (int n = 1; n <= MAX_REF; n++) begin
        if (ref_cells == NREF_W'(n)) begin
          lead_end = s1_lead[i + n];
          lag_start = s1_lag[i + MAX_REF - n];
        end
      end
      s2_w_lead[i] <= WSUM_W'(lead_end - s1_lead[i]);
      s2_w_lag[i] <= WSUM_W'(s1_lag[i + MAX_REF] - lag_start);
    end
  end

  // stage 3
  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge cfar_clk) begin
    s3_block <= s2_block;
    s3_tag <= s2_tag;
    s3_cell <= s2_cell;
    s3_w_lead <= s2_w_lead;
    s3_w_lag <= s2_w_lag;
    s3_n_lead <= s2_n_lead;
    s3_n_lag <= s2_n_lag;
    for (int i = 0; i < LANES; i++) begin
      s3_x_lead[i] <= CROSS_W'(s2_w_lead[i]) * CROSS_W'(s2_n_lag[i]);
      s3_x_lag[i] <= CROSS_W'(s2_w_lag[i]) * CROSS_W'(s2_n_lead[i]);
    end
  end

  // stage 4
  // GO and SO compare the means as W_lead n_lag against W_lag n_lead; a side
  // without cells is never chosen, and equal means take the leading side.
  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge cfar_clk) begin
    s4_block <= s3_block;
    s4_tag <= s3_tag;
    s4_cell <= s3_cell;
    for (int i = 0; i < LANES; i++) begin
      logic lead_side;
      if (s3_n_lag[i] == '0)
        lead_side = 1'b1;
      else if (s3_n_lead[i] == '0)
        lead_side = 1'b0;
      else if (is_so)
        lead_side = (s3_x_lead[i] <= s3_x_lag[i]);
      else
        lead_side = (s3_x_lead[i] >= s3_x_lag[i]);
      if (!is_go && !is_so) begin
        s4_noise[i] <= s3_w_lead[i] + s3_w_lag[i];
        s4_n[i] <= NSUM_W'(s3_n_lead[i]) + NSUM_W'(s3_n_lag[i]);
      end else if (lead_side) begin
        s4_noise[i] <= s3_w_lead[i];
        s4_n[i] <= NSUM_W'(s3_n_lead[i]);
      end else begin
        s4_noise[i] <= s3_w_lag[i];
        s4_n[i] <= NSUM_W'(s3_n_lag[i]);
      end
    end
  end

  // stage 5
  // F W is split in partial products of seven bits of W each to fit the cycle.
  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge cfar_clk) begin
    s5_block <= s4_block;
    s5_tag <= s4_tag;
    s5_cell <= s4_cell;
    for (int i = 0; i < LANES; i++) begin
      for (int p = 0; p < PARTS; p++) begin
        logic [PART_BITS-1:0] digit;
        digit = PART_BITS'(s4_noise[i] >> (PART_BITS * p));
        s5_fw[i][p] <= PART_W'(factor) * PART_W'(digit);
      end
      s5_cn[i] <= CN_W'(s4_cell[i]) * CN_W'(s4_n[i]);
    end
  end

  // stage 6: compare
  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n)
      det_valid <= 1'b0;
    else
      det_valid <= s5_valid;
  end

  always_ff @(posedge cfar_clk) begin
    det_block <= s5_block;
    {det_emit, det_first, det_last, det_frame_error} <= s5_tag;
    det_sum <= s5_cell;
    for (int i = 0; i < LANES; i++) begin
      logic [DIFF_W-1:0] margin;
      margin = DIFF_W'({s5_cn[i], 8'd0}) - DIFF_W'(1);
      for (int p = 0; p < PARTS; p++)
        margin = margin - (DIFF_W'(s5_fw[i][p]) << (PART_BITS * p));
      det_hit[i] <= !margin[DIFF_W-1];
    end
  end

endmodule
