// Detector partition: datapath, labeler, memories, BIST and DET control
module hcfar_det
  import hcfar_pkg::*;
(
  input  logic                    aclk,
  input  logic                    det_rst_n,

  // voxel input
  input  logic [BEAT_W-1:0]       s_axis_tdata,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tuser,

  // range map
  output logic [RANGE_WORD_W-1:0] m_range_tdata,
  output logic                    m_range_tvalid,
  input  logic                    m_range_tready,
  output logic                    m_range_tlast,
  output logic                    m_range_tuser,

  // object records
  output logic [OBJ_W-1:0]        m_obj_tdata,
  output logic                    m_obj_tvalid,
  input  logic                    m_obj_tready,
  output logic                    m_obj_tlast,

  // configuration from the strip
  input  logic                    cfg_enable,
  input  logic                    cfg_stop,
  input  logic                    cfg_bist,
  input  logic [ROW_W-1:0]        cfg_rows,
  input  logic [1:0]              cfg_mode,
  input  logic [3:0]              cfg_ref,
  input  logic [2:0]              cfg_guard,
  input  logic [FACTOR_W-1:0]     cfg_factor,
  input  logic [RANGE_W-1:0]      cfg_range_step,

  // status to the strip
  output logic                    sts_req,
  output logic [STS_W-1:0]        sts_data,
  input  logic                    sts_ack,
  output logic                    sts_stopped,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  localparam int STEP_W = $clog2(SLICES / LANES);
  localparam int TILE_LANES = LANES / TILES;
  localparam int RECORD_W = 233;

  // control
  logic                   rst_n;
  logic                   run;
  logic [ROW_W-1:0]       rows;
  logic [1:0]             mode;
  logic [3:0]             ref_cells;
  logic [2:0]             guard;
  logic [FACTOR_W-1:0]    factor;
  logic [RANGE_W-1:0]     range_step;
  logic                   in_stop;
  logic                   stack_cut;
  logic                   stack_open;
  logic                   input_done;
  logic                   frame_error_cur;
  logic                   datapath_idle;
  logic                   range_idle;
  logic                   stack_done;
  logic [COUNT_W-1:0]     done_objects;
  logic [COUNT_W-1:0]     done_overflow;
  logic [31:0]            done_stalls;
  logic                   done_cut;
  logic                   done_frame_error;
  logic                   labeler_idle;
  logic                   mbist_clk;
  logic                   bist_start;
  logic                   bist_done;
  logic                   bist_pass;
  logic [BIST_MACROS-1:0] bist_result;
  logic [BIST_GROUPS-1:0][BIST_CMD_W-1:0] bist_cmd;
  logic [BIST_MACROS-1:0] bist_fail;

  det_ctrl u_ctrl (
    .clk              (aclk),
    .det_rst_n        (det_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .rst_n            (rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_stop         (cfg_stop),
    .cfg_bist         (cfg_bist),
    .cfg_rows         (cfg_rows),
    .cfg_mode         (cfg_mode),
    .cfg_ref          (cfg_ref),
    .cfg_guard        (cfg_guard),
    .cfg_factor       (cfg_factor),
    .cfg_range_step   (cfg_range_step),
    .run              (run),
    .rows             (rows),
    .mode             (mode),
    .ref_cells        (ref_cells),
    .guard            (guard),
    .factor           (factor),
    .range_step       (range_step),
    .in_stop          (in_stop),
    .stack_cut        (stack_cut),
    .stack_open       (stack_open),
    .input_done       (input_done),
    .datapath_idle    (datapath_idle),
    .range_idle       (range_idle),
    .stack_done       (stack_done),
    .labeler_idle     (labeler_idle),
    .done_objects     (done_objects),
    .done_overflow    (done_overflow),
    .done_stalls      (done_stalls),
    .done_cut         (done_cut),
    .done_frame_error (done_frame_error),
    .mbist_clk        (mbist_clk),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_result),
    .sts_req          (sts_req),
    .sts_data         (sts_data),
    .sts_ack          (sts_ack),
    .sts_stopped      (sts_stopped)
  );

  mbist u_mbist (
    .clk       (mbist_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail),
    .done      (bist_done),
    .pass      (bist_pass),
    .fail      (bist_result)
  );

  // voxel input and framing
  logic                                         step_valid;
  logic [STEP_W-1:0]                            step_index;
  logic [X_W-1:0]                               step_x;
  logic                                         step_row_odd;
  logic                                         step_row_first;
  logic                                         step_row_second;
  logic                                         step_write;
  logic [TILES-1:0][TILE_LANES-1:0][VOXEL_W-1:0] step_voxels;
  logic                                         tag_push;
  logic                                         tag_emit;
  logic                                         tag_first;
  logic                                         tag_last;
  logic                                         tag_frame_error;
  logic                                         pix_credit;

  voxel_in u_voxel_in (
    .clk             (aclk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .run             (run),
    .in_stop         (in_stop),
    .rows            (rows),
    .stack_open      (stack_open),
    .input_done      (input_done),
    .frame_error_cur (frame_error_cur),
    .datapath_idle   (datapath_idle),
    .step_valid      (step_valid),
    .step_index      (step_index),
    .step_x          (step_x),
    .step_row_odd    (step_row_odd),
    .step_row_first  (step_row_first),
    .step_row_second (step_row_second),
    .step_write      (step_write),
    .step_voxels     (step_voxels),
    .tag_push        (tag_push),
    .tag_emit        (tag_emit),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .tag_frame_error (tag_frame_error),
    .pix_credit      (pix_credit)
  );

  // line-buffer tiles
  logic [TILES-1:0]                             tile_sum_valid;
  logic [TILES-1:0][STEP_W-1:0]                 tile_sum_step;
  logic [TILES-1:0][TILE_LANES-1:0][SUM_W-1:0]  sum_data;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    lb_tile u_tile (
      .clk             (aclk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .step_valid      (step_valid),
      .step_index      (step_index),
      .step_x          (step_x),
      .step_row_odd    (step_row_odd),
      .step_row_first  (step_row_first),
      .step_row_second (step_row_second),
      .step_write      (step_write),
      .step_voxels     (step_voxels[t]),
      .sum_valid       (tile_sum_valid[t]),
      .sum_step        (tile_sum_step[t]),
      .sum_data        (sum_data[t]),
      .bist_cmd        (bist_cmd[BIST_TILE_GROUP[t]]),
      .bist_fail       (bist_fail[3 * t +: 3])
    );
  end

  // CFAR compare
  logic                          det_valid;
  logic [STEP_W-1:0]             det_block;
  logic [LANES-1:0]              det_hit;
  logic [LANES-1:0][SUM_W-1:0]   det_sum;
  logic                          det_emit;
  logic                          det_first;
  logic                          det_last;
  logic                          det_frame_error;

  range_cfar u_range_cfar (
    .clk             (aclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mode            (mode),
    .ref_cells       (ref_cells),
    .guard           (guard),
    .factor          (factor),
    .sum_valid       (tile_sum_valid[0]),
    .sum_step        (tile_sum_step[0]),
    .sum_data        (sum_data),
    .tag_push        (tag_push),
    .tag_emit        (tag_emit),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .tag_frame_error (tag_frame_error),
    .det_valid       (det_valid),
    .det_block       (det_block),
    .det_hit         (det_hit),
    .det_sum         (det_sum),
    .det_emit        (det_emit),
    .det_first       (det_first),
    .det_last        (det_last),
    .det_frame_error (det_frame_error)
  );

  // peak picker
  logic                    pix_valid;
  logic                    pix_ready;
  logic [RANGE_WORD_W-1:0] pix_word;
  logic [X_W-1:0]          pix_x;
  logic [ROW_W-1:0]        pix_row;
  logic                    pix_first;
  logic                    pix_last;
  logic                    pix_frame_error;

  peak_pick u_peak_pick (
    .clk             (aclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .det_valid       (det_valid),
    .det_block       (det_block),
    .det_hit         (det_hit),
    .det_sum         (det_sum),
    .det_emit        (det_emit),
    .det_first       (det_first),
    .det_last        (det_last),
    .det_frame_error (det_frame_error),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_word        (pix_word),
    .pix_x           (pix_x),
    .pix_row         (pix_row),
    .pix_first       (pix_first),
    .pix_last        (pix_last),
    .pix_frame_error (pix_frame_error),
    .pix_credit      (pix_credit)
  );

  // pixel stream fork
  // A pixel moves only when both sides are ready, and each side sees it
  // valid only then, so that neither takes it twice.
  logic range_pix_ready;
  logic label_pix_ready;

  assign pix_ready = range_pix_ready && label_pix_ready;

  // range map output
  range_out u_range_out (
    .clk            (aclk),
    .rst_n          (rst_n),
    .pix_valid      (pix_valid && label_pix_ready),
    .pix_ready      (range_pix_ready),
    .pix_word       (pix_word),
    .pix_x          (pix_x),
    .pix_first      (pix_first),
    .m_range_tdata  (m_range_tdata),
    .m_range_tvalid (m_range_tvalid),
    .m_range_tlast  (m_range_tlast),
    .m_range_tuser  (m_range_tuser),
    .m_range_tready (m_range_tready)
  );

  // range_out is empty when its skid slot is free and nothing waits at the pins
  assign range_idle = range_pix_ready && !m_range_tvalid;

  // labeler, statistics and object records
  logic                 op_valid;
  logic                 op_ready;
  logic                 op_new;
  logic [LABEL_W-1:0]   op_label;
  logic [1:0]           op_merge;
  logic [LABEL_W-1:0]   op_loser0;
  logic [LABEL_W-1:0]   op_loser1;
  logic [X_W-1:0]       op_x;
  logic [ROW_W-1:0]     op_row;
  logic [RANGE_W-1:0]   op_range;
  logic [SUM_W-1:0]     op_peak;
  logic                 ret_valid;
  logic                 ret_ready;
  logic                 ret_trailer;
  logic [LABEL_W-1:0]   ret_label;
  logic [COUNT_W-1:0]   tr_overflow;
  logic [31:0]          tr_stalls;
  logic                 tr_cut;
  logic                 tr_frame_error;
  logic                 lab_idle;
  logic                 rec_reserve;
  logic                 rec_ready;
  logic                 rec_valid;
  logic                 rec_trailer;
  logic [RECORD_W-1:0]  rec_data;
  logic                 stats_idle;

  labeler u_labeler (
    .clk             (aclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .range_step      (range_step),
    .stack_cut       (stack_cut),
    .cut_frame_error (frame_error_cur),
    .pix_valid       (pix_valid && range_pix_ready),
    .pix_ready       (label_pix_ready),
    .pix_word        (pix_word),
    .pix_first       (pix_first),
    .pix_last        (pix_last),
    .pix_frame_error (pix_frame_error),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_new          (op_new),
    .op_label        (op_label),
    .op_merge        (op_merge),
    .op_loser0       (op_loser0),
    .op_loser1       (op_loser1),
    .op_x            (op_x),
    .op_row          (op_row),
    .op_range        (op_range),
    .op_peak         (op_peak),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_trailer     (ret_trailer),
    .ret_label       (ret_label),
    .tr_overflow     (tr_overflow),
    .tr_stalls       (tr_stalls),
    .tr_cut          (tr_cut),
    .tr_frame_error  (tr_frame_error),
    .stack_done      (stack_done),
    .lab_idle        (lab_idle),
    .bist_cmd        (bist_cmd[BIST_LABELER_GROUP]),
    .bist_fail       (bist_fail[13:12])
  );

  object_stats u_object_stats (
    .clk         (aclk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_new      (op_new),
    .op_label    (op_label),
    .op_merge    (op_merge),
    .op_loser0   (op_loser0),
    .op_loser1   (op_loser1),
    .op_x        (op_x),
    .op_row      (op_row),
    .op_range    (op_range),
    .op_peak     (op_peak),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_trailer (ret_trailer),
    .ret_label   (ret_label),
    .rec_reserve (rec_reserve),
    .rec_ready   (rec_ready),
    .rec_valid   (rec_valid),
    .rec_trailer (rec_trailer),
    .rec_data    (rec_data),
    .stats_idle  (stats_idle),
    .bist_cmd    (bist_cmd[BIST_STATISTICS_GROUP]),
    .bist_fail   (bist_fail[17:14])
  );

  object_out u_object_out (
    .clk              (aclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rows             (rows),
    .rec_reserve      (rec_reserve),
    .rec_ready        (rec_ready),
    .rec_valid        (rec_valid),
    .rec_trailer      (rec_trailer),
    .rec_data         (rec_data),
    .tr_overflow      (tr_overflow),
    .tr_stalls        (tr_stalls),
    .tr_cut           (tr_cut),
    .tr_frame_error   (tr_frame_error),
    .lab_idle         (lab_idle),
    .stats_idle       (stats_idle),
    .m_obj_tdata      (m_obj_tdata),
    .m_obj_tvalid     (m_obj_tvalid),
    .m_obj_tready     (m_obj_tready),
    .m_obj_tlast      (m_obj_tlast),
    .stack_done       (stack_done),
    .done_objects     (done_objects),
    .done_overflow    (done_overflow),
    .done_stalls      (done_stalls),
    .done_cut         (done_cut),
    .done_frame_error (done_frame_error),
    .labeler_idle     (labeler_idle)
  );

  // scan chains are stitched after synthesis
  logic unused_det;

  assign unused_det = ^{scan_in, pix_row, tile_sum_valid[TILES-1:1], tile_sum_step[TILES-1:1]};
  assign scan_out = '0;

endmodule
