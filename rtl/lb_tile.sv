// Line-buffer tile: two stored rows of its slices and their 3x3 sums
//
// The tile keeps the slices with s mod 4 equal to its index. A 192-bit word over
// three macros holds two 96-bit row slots, and row r goes to slot r mod 2, so the
// slot it overwrites is the one holding row r-2. Each pixel reads its word once
// at step 0 and writes the incoming row after its last step. Vertical sums are
// formed from the read word and the incoming voxels, then horizontal sums from
// a two-pixel history, so the output for input pixel x is pixel x-1 (pixel 511
// of the row before when x is 0).
module lb_tile
  import hcfar_pkg::*;
#(
  localparam int STEP_W = $clog2(SLICES / LANES),
  localparam int TILE_LANES = LANES / TILES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // steps from voxel_in
  input  logic step_valid,
  input  logic [STEP_W-1:0] step_index,
  input  logic [X_W-1:0] step_x,
  input  logic step_row_odd,
  input  logic step_row_first,
  input  logic step_row_second,
  input  logic step_write,
  input  logic [TILE_LANES-1:0][VOXEL_W-1:0] step_voxels,

  // window sums to range_cfar
  output logic sum_valid,
  output logic [STEP_W-1:0] sum_step,
  output logic [TILE_LANES-1:0][SUM_W-1:0] sum_data,

  // memory test
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic [2:0] bist_fail
);

  localparam int STEPS = SLICES / LANES;
  localparam int SLOT_VOXELS = SLICES / TILES;
  localparam int SLOT_W = SLOT_VOXELS * VOXEL_W;
  localparam int WORD_W = 2 * SLOT_W;
  localparam int MACROS = 3;
  localparam int MACRO_W = 64;
  localparam int VSUM_W = VOXEL_W + 2;
  localparam int DEPTH = 4;
  localparam int HISTORY = 2 * STEPS;
  localparam logic [STEP_W-1:0] LAST_STEP = STEP_W'(STEPS - 1);

  // macro interface registers
  logic mem_en;
  logic mem_wen;
  logic mem_ren;
  logic [X_W-1:0] mem_addr;
  logic write_slot0;
  logic write_slot1;
  logic [SLOT_VOXELS-1:0][VOXEL_W-1:0] row_in;
  logic [WORD_W-1:0] word_din;
  logic [WORD_W-1:0] word_bm;
  logic [WORD_W-1:0] word_dout;

  // step pipeline
  logic [DEPTH:1] stage_valid;
  logic [STEP_W-1:0] stage_step [1:DEPTH];
  logic [DEPTH:1] stage_x0;
  logic [DEPTH:1] stage_x1;
  logic [DEPTH:1] stage_keep0;
  logic [DEPTH:1] stage_keep1;
  logic [TILE_LANES-1:0][VOXEL_W-1:0] stage_voxels [1:DEPTH];
  logic keep_old;
  logic keep_new;

  // sums
  logic [1:0][SLOT_VOXELS-1:0][VOXEL_W-1:0] stored;
  logic [TILE_LANES-1:0][VSUM_W-1:0] vsum;
  logic [TILE_LANES-1:0][VSUM_W-1:0] vsum_next;
  logic vsum_valid;
  logic [STEP_W-1:0] vsum_step;
  logic vsum_x0;
  logic vsum_x1;
  logic [HISTORY-1:0][TILE_LANES-1:0][VSUM_W-1:0] history;

  // tile clock gate
  // Every register of the tile loads only while a step is in the pipeline,
  // and each stage's valid is in the enable, so the gate closes once the last
  // sum has left. mem_en is set and cleared on edges where stage_valid[1] is
  // also set, so it needs no term of its own. The macro wrappers keep clk.
  logic clock_en;
  logic tile_clk;

  assign clock_en = |{step_valid, stage_valid, vsum_valid, sum_valid};

  clock_gate u_tile_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (tile_clk)
  );

  // macro access
  // Read at step 0 and write after the last step; the two never share a cycle
  // because a pixel has at least four steps.
  always_ff @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_en <= step_valid && ((step_index == '0) || ((step_index == LAST_STEP) && step_write));
      mem_ren <= step_valid && (step_index == '0);
      mem_wen <= step_valid && (step_index == LAST_STEP) && step_write;
    end
  end

  // Address, data and mask registers have no reset, because the macro ignores
  // them while mem_en is low, and mem_en has one.
  always_ff @(posedge tile_clk) begin
    if (step_valid) begin
      mem_addr <= step_x;
      write_slot0 <= !step_row_odd;
      write_slot1 <= step_row_odd;
      for (int l = 0; l < TILE_LANES; l++)
        row_in[int'(step_index) * TILE_LANES + l] <= step_voxels[l];
    end
  end

  assign word_din = {row_in, row_in};
  assign word_bm = {{SLOT_W{write_slot1}}, {SLOT_W{write_slot0}}};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_512x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .men(mem_en),
      .wen(mem_wen),
      .ren(mem_ren),
      .addr(mem_addr),
      .din(word_din[m * MACRO_W +: MACRO_W]),
      .bm(word_bm[m * MACRO_W +: MACRO_W]),
      .dout(word_dout[m * MACRO_W +: MACRO_W]),
      .bist_cmd(bist_cmd),
      .bist_fail(bist_fail[m])
    );
  end

  // step pipeline
  // Slot r mod 2 holds row r-2 and the other slot row r-1; rows above the
  // image read as zero.
  assign keep_old = !step_row_first && !step_row_second;
  assign keep_new = !step_row_first;

  always_ff @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DEPTH-1:1], step_valid};
  end

  always_ff @(posedge tile_clk) begin
    stage_step[1] <= step_index;
    stage_x0[1] <= (step_x == X_W'(0));
    stage_x1[1] <= (step_x == X_W'(1));
    stage_keep0[1] <= step_row_odd ? keep_new : keep_old;
    stage_keep1[1] <= step_row_odd ? keep_old : keep_new;
    stage_voxels[1] <= step_voxels;
    for (int d = 2; d <= DEPTH; d++) begin
      stage_step[d] <= stage_step[d-1];
      stage_x0[d] <= stage_x0[d-1];
      stage_x1[d] <= stage_x1[d-1];
      stage_keep0[d] <= stage_keep0[d-1];
      stage_keep1[d] <= stage_keep1[d-1];
      stage_voxels[d] <= stage_voxels[d-1];
    end
  end

  // read word capture
  // Read data is valid in the third cycle after step 0 and is held here for
  // the pixel, with nothing between the wrapper register and this one.
  always_ff @(posedge tile_clk) begin
    if (stage_valid[3] && (stage_step[3] == '0))
      stored <= word_dout;
  end

  // vertical sum
  always_comb begin
    for (int l = 0; l < TILE_LANES; l++) begin
      logic [VOXEL_W-1:0] older;
      logic [VOXEL_W-1:0] newer;
      older = stage_keep0[DEPTH] ? stored[0][int'(stage_step[DEPTH]) * TILE_LANES + l] : '0;
      newer = stage_keep1[DEPTH] ? stored[1][int'(stage_step[DEPTH]) * TILE_LANES + l] : '0;
      vsum_next[l] = VSUM_W'(stage_voxels[DEPTH][l]) + VSUM_W'(older) + VSUM_W'(newer);
    end
  end

  always_ff @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n)
      vsum_valid <= 1'b0;
    else
      vsum_valid <= stage_valid[DEPTH];
  end

  always_ff @(posedge tile_clk) begin
    vsum <= vsum_next;
    vsum_step <= stage_step[DEPTH];
    vsum_x0 <= stage_x0[DEPTH];
    vsum_x1 <= stage_x1[DEPTH];
  end

  // horizontal sum
  // history[STEPS-1] is the same slice one pixel back and history[HISTORY-1]
  // two pixels back. Pixel x-2 is outside the image when x is 1, and pixel x
  // when x is 0.
  always_ff @(posedge tile_clk) begin
    if (vsum_valid) begin
      history <= {history[HISTORY-2:0], vsum};
      for (int l = 0; l < TILE_LANES; l++) begin
        sum_data[l] <= SUM_W'(vsum_x1 ? '0 : history[HISTORY-1][l])
                       + SUM_W'(history[STEPS-1][l])
                       + SUM_W'(vsum_x0 ? '0 : vsum[l]);
      end
      sum_step <= vsum_step;
    end
  end

  always_ff @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= vsum_valid;
  end

endmodule
