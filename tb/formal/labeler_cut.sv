// Labeler's cut count never above 1 with det_ctrl driving stack_cut, for any
// datapath, statistics and output behaviour, from a reset in the first cycle
import hcfar_pkg::*;

module labeler_cut (
  input logic                    clk,

  // det_ctrl inputs from the strip and the datapath
  input logic                    det_rst_n,
  input logic                    scan_en,
  input logic                    test_mode,
  input logic                    cfg_enable,
  input logic                    cfg_stop,
  input logic                    cfg_bist,
  input logic [ROW_W-1:0]        cfg_rows,
  input logic [1:0]              cfg_mode,
  input logic [3:0]              cfg_ref,
  input logic [2:0]              cfg_guard,
  input logic [FACTOR_W-1:0]     cfg_factor,
  input logic [RANGE_W-1:0]      cfg_range_step,
  input logic                    stack_open,
  input logic                    input_done,
  input logic                    datapath_idle,
  input logic                    range_idle,
  input logic [COUNT_W-1:0]      done_objects,
  input logic [COUNT_W-1:0]      done_overflow,
  input logic [31:0]             done_stalls,
  input logic                    done_cut,
  input logic                    done_frame_error,
  input logic                    bist_done,
  input logic                    bist_pass,
  input logic [BIST_MACROS-1:0]  bist_fail,
  input logic                    sts_ack,

  // object_out: stack end and the idle terms beside the labeler's own
  input logic                    stack_done,
  input logic                    output_idle,

  // labeler inputs from the datapath and object_stats
  input logic                    cut_frame_error,
  input logic                    pix_valid,
  input logic [RANGE_WORD_W-1:0] pix_word,
  input logic                    pix_first,
  input logic                    pix_last,
  input logic                    pix_frame_error,
  input logic                    op_ready,
  input logic                    ret_ready,
  input logic [BIST_CMD_W-1:0]   bist_cmd
);

  logic rst_n;
  logic stack_cut;
  logic lab_idle;
  logic [RANGE_W-1:0] range_step;

  /* verilator lint_off UNUSEDSIGNAL */
  logic run;
  logic [ROW_W-1:0] rows;
  logic [1:0] mode;
  logic [3:0] ref_cells;
  logic [2:0] guard;
  logic [FACTOR_W-1:0] factor;
  logic in_stop;
  logic mbist_clk;
  logic bist_start;
  logic sts_req;
  logic [STS_W-1:0] sts_data;
  logic sts_stopped;
  logic pix_ready;
  logic op_valid;
  logic op_new;
  logic [LABEL_W-1:0] op_label;
  logic [1:0] op_merge;
  logic [LABEL_W-1:0] op_loser0;
  logic [LABEL_W-1:0] op_loser1;
  logic [X_W-1:0] op_x;
  logic [ROW_W-1:0] op_row;
  logic [RANGE_W-1:0] op_range;
  logic [SUM_W-1:0] op_peak;
  logic ret_valid;
  logic ret_trailer;
  logic [LABEL_W-1:0] ret_label;
  logic [COUNT_W-1:0] tr_overflow;
  logic [31:0] tr_stalls;
  logic tr_cut;
  logic tr_frame_error;
  logic [1:0] lab_bist_fail;
  /* verilator lint_on UNUSEDSIGNAL */

  det_ctrl u_control (
    .clk              (clk),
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
    .labeler_idle     (lab_idle && output_idle),
    .done_objects     (done_objects),
    .done_overflow    (done_overflow),
    .done_stalls      (done_stalls),
    .done_cut         (done_cut),
    .done_frame_error (done_frame_error),
    .mbist_clk        (mbist_clk),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail),
    .sts_req          (sts_req),
    .sts_data         (sts_data),
    .sts_ack          (sts_ack),
    .sts_stopped      (sts_stopped)
  );

  labeler u_labeler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .range_step      (range_step),
    .stack_cut       (stack_cut),
    .cut_frame_error (cut_frame_error),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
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
    .bist_cmd        (bist_cmd),
    .bist_fail       (lab_bist_fail)
  );

  // reset in the first cycle, any resets after it
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // Bit 0 of cut_waiting - 1 is already 0 when the count is 1, so a stuck-at-0
  // there only shows in a decrement from 2 (the guard keeps it from 0). The
  // labeler must never hold more than one cut, and decrements from 1 alone.
  logic queue_full;
  logic decrement;

  assign queue_full = u_labeler.queue_count[6];
  assign decrement = !stack_cut && u_labeler.cut_pending && !queue_full;

  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      at_most_one_cut: assert (u_labeler.cut_waiting <= 2'd1);
      decrement_from_one: assert (!decrement || u_labeler.cut_waiting == 2'd1);
    end
  end

`ifndef PROPERTY_ONLY
  // Induction invariants. det_ctrl pulses stack_cut at most once a stop, on
  // its way from CUT to TRAILER, and leaves FINISH only once the labeler is
  // idle, which includes an empty cut count. TRAILER and FINISH are state
  // codes 4 and 5.
  logic [2:0] control_state;
  logic       after_cut;

  assign control_state = u_control.state;
  assign after_cut = (control_state == 3'd4) || (control_state == 3'd5);

  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      count_empty_before_cut: assert (after_cut || u_labeler.cut_waiting == 2'd0);
      cut_enters_trailer: assert (!stack_cut || (control_state == 3'd4 && !u_control.cut_pending
                                                 && u_labeler.cut_waiting == 2'd0));
      count_empty_before_second: assert (!(control_state == 3'd4 && u_control.cut_pending)
                                         || u_labeler.cut_waiting == 2'd0);
    end
  end
`endif

endmodule
