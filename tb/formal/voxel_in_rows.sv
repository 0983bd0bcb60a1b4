// voxel_in against a mutated copy of itself: every output equal in every
// cycle, for any inputs and any resets after the first cycle, from a start of
// zeros
import hcfar_pkg::*;

module voxel_in_rows (
  input logic                clk,
  input logic                reset,
  input logic [BEAT_W-1:0]   s_axis_tdata,
  input logic                s_axis_tvalid,
  input logic                s_axis_tlast,
  input logic                s_axis_tuser,
  input logic                run,
  input logic                in_stop,
  input logic [ROW_W-1:0]    rows,
  input logic                pix_credit
);

  localparam int OUT_W = 12 + X_W + TILES * (LANES / TILES) * VOXEL_W + 5;

  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign rst_n = started && !reset;

  logic [OUT_W-1:0] reference;
  logic [OUT_W-1:0] mutant;

  voxel_in u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (reference[0]),
    .run             (run),
    .in_stop         (in_stop),
    .rows            (rows),
    .stack_open      (reference[1]),
    .input_done      (reference[2]),
    .frame_error_cur (reference[3]),
    .datapath_idle   (reference[4]),
    .step_valid      (reference[5]),
    .step_index      (reference[7:6]),
    .step_x          (reference[8 +: X_W]),
    .step_row_odd    (reference[8 + X_W]),
    .step_row_first  (reference[9 + X_W]),
    .step_row_second (reference[10 + X_W]),
    .step_write      (reference[11 + X_W]),
    .step_voxels     (reference[12 + X_W +: TILES * (LANES / TILES) * VOXEL_W]),
    .tag_push        (reference[OUT_W - 5]),
    .tag_emit        (reference[OUT_W - 4]),
    .tag_first       (reference[OUT_W - 3]),
    .tag_last        (reference[OUT_W - 2]),
    .tag_frame_error (reference[OUT_W - 1]),
    .pix_credit      (pix_credit)
  );

  voxel_in_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (mutant[0]),
    .run             (run),
    .in_stop         (in_stop),
    .rows            (rows),
    .stack_open      (mutant[1]),
    .input_done      (mutant[2]),
    .frame_error_cur (mutant[3]),
    .datapath_idle   (mutant[4]),
    .step_valid      (mutant[5]),
    .step_index      (mutant[7:6]),
    .step_x          (mutant[8 +: X_W]),
    .step_row_odd    (mutant[8 + X_W]),
    .step_row_first  (mutant[9 + X_W]),
    .step_row_second (mutant[10 + X_W]),
    .step_write      (mutant[11 + X_W]),
    .step_voxels     (mutant[12 + X_W +: TILES * (LANES / TILES) * VOXEL_W]),
    .tag_push        (mutant[OUT_W - 5]),
    .tag_emit        (mutant[OUT_W - 4]),
    .tag_first       (mutant[OUT_W - 3]),
    .tag_last        (mutant[OUT_W - 2]),
    .tag_frame_error (mutant[OUT_W - 1]),
    .pix_credit      (pix_credit)
  );

  always_ff @(posedge clk) begin
    if (started)
      outputs_equal: assert (reference == mutant);
  end

  // Induction invariants: every register but rows_q is equal in the two copies,
  // and rows_q is too once a stack start has loaded it after a reset. Until
  // then both sides stay as the reset left them (A_WAIT and C_STREAM are
  // state code 0).
  logic waiting;

  assign waiting = (u_reference.a_state == 2'd0) && !u_reference.in_valid && !u_reference.skid_valid
                   && (u_reference.c_state == 2'd0) && (u_reference.c_half == '0) && (u_reference.c_beat == '0)
                   && (u_reference.c_x == '0) && (u_reference.c_row == '0);

  always_ff @(posedge clk) begin
    if (started) begin
      arrival_equal: assert ({u_reference.a_state, u_reference.a_beat, u_reference.a_x, u_reference.a_row,
                              u_reference.frame_error_cur, u_reference.error_next_stack, u_reference.s_axis_tready}
                             == {u_mutant.a_state, u_mutant.a_beat, u_mutant.a_x, u_mutant.a_row,
                                 u_mutant.frame_error_cur, u_mutant.error_next_stack, u_mutant.s_axis_tready});
      queue_equal: assert ({u_reference.in_valid, u_reference.in_data, u_reference.in_start,
                            u_reference.skid_valid, u_reference.skid_data, u_reference.skid_start}
                           == {u_mutant.in_valid, u_mutant.in_data, u_mutant.in_start,
                               u_mutant.skid_valid, u_mutant.skid_data, u_mutant.skid_start});
      consumer_equal: assert ({u_reference.c_state, u_reference.c_half, u_reference.c_beat, u_reference.c_x,
                               u_reference.c_row, u_reference.credits, u_reference.drain}
                              == {u_mutant.c_state, u_mutant.c_half, u_mutant.c_beat, u_mutant.c_x,
                                  u_mutant.c_row, u_mutant.credits, u_mutant.drain});
      rows_equal_or_waiting: assert ((u_reference.rows_q == u_mutant.rows_q) || waiting);
    end
  end

endmodule
