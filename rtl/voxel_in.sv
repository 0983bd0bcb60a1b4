// Voxel stream input, framing and step issue
//
// Beats are registered at the pins and framed by our own counters, which are
// authoritative: TUSER and TLAST only raise frame_error. The consumer side
// turns each beat into steps of LANES voxels for the tiles and, after the last
// beat of a stack, runs the flush pass with TREADY low: one row of zero input
// and one more pixel slot (the tail) that pushes out pixel 511 of the last row.
// A pixel that makes an output word starts only with a credit, so the
// free-running pipeline behind us can never overrun the pixel FIFO in
// peak_pick.
module voxel_in
  import hcfar_pkg::*;
#(
  parameter int PIX_CREDITS = 9,
  localparam int STEP_W = $clog2(SLICES / LANES),
  localparam int TILE_LANES = LANES / TILES
) (
  input  logic clk,
  input  logic rst_n,

  // voxel stream
  input  logic [BEAT_W-1:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,

  // control
  input  logic run,
  input  logic in_stop,
  input  logic [ROW_W-1:0] rows,
  output logic stack_open,
  output logic input_done,
  output logic frame_error_cur,
  output logic datapath_idle,

  // steps to the tiles
  output logic step_valid,
  output logic [STEP_W-1:0] step_index,
  output logic [X_W-1:0] step_x,
  output logic step_row_odd,
  output logic step_row_first,
  output logic step_row_second,
  output logic step_write,
  output logic [TILES-1:0][TILE_LANES-1:0][VOXEL_W-1:0] step_voxels,

  // pixel tags to range_cfar
  output logic tag_push,
  output logic tag_emit,
  output logic tag_first,
  output logic tag_last,
  output logic tag_frame_error,

  // one pulse for every pixel that leaves peak_pick
  input  logic pix_credit
);

  localparam int HALVES = BEAT_VOXELS / LANES;
  localparam int HALF_W = (HALVES > 1) ? $clog2(HALVES) : 1;
  localparam int BEAT_IDX_W = $clog2(BEATS_PER_PIXEL);
  localparam int CREDIT_W = $clog2(PIX_CREDITS + 1);
  localparam int DRAIN_W = 6;
  localparam logic [DRAIN_W-1:0] DRAIN_CYCLES = '1;
  localparam logic [BEAT_IDX_W-1:0] LAST_BEAT = BEAT_IDX_W'(BEATS_PER_PIXEL - 1);
  localparam logic [X_W-1:0] LAST_X = X_W'(PIXELS - 1);
  localparam logic [HALF_W-1:0] LAST_HALF = HALF_W'(HALVES - 1);

  typedef enum logic [1:0] {
    A_WAIT,
    A_STACK,
    A_FLUSH
  } arrive_state_t;

  typedef enum logic [1:0] {
    C_STREAM,
    C_FLUSH,
    C_TAIL
  } consume_state_t;

  // arrival side
  arrive_state_t a_state;
  arrive_state_t a_state_next;
  logic [BEAT_IDX_W-1:0] a_beat;
  logic [X_W-1:0] a_x;
  logic [ROW_W-1:0] a_row;
  logic [ROW_W-1:0] rows_q;
  logic error_next_stack;
  logic arrive;
  logic enqueue;
  logic a_row_end;
  logic a_stack_end;
  logic abort;
  logic flush_done;

  // beat queue: the pin register and one skid entry
  logic in_valid;
  logic in_start;
  logic [BEAT_W-1:0] in_data;
  logic skid_valid;
  logic skid_start;
  logic [BEAT_W-1:0] skid_data;
  logic head_valid;
  logic head_start;
  logic [BEAT_W-1:0] head_data;
  logic pop;
  logic in_leaves;
  logic [1:0] occupancy;
  logic [1:0] occupancy_ahead;

  // consumer side
  consume_state_t c_state;
  logic [HALF_W-1:0] c_half;
  logic [BEAT_IDX_W-1:0] c_beat;
  logic [X_W-1:0] c_x;
  logic [ROW_W-1:0] c_row;
  logic [HALF_W-1:0] p_half;
  int half_index;
  logic [BEAT_IDX_W-1:0] p_beat;
  logic [X_W-1:0] p_x;
  logic [ROW_W-1:0] p_row;
  logic p_first_step;
  logic p_last_step;
  logic p_emit;
  logic step_source;
  logic issue;
  logic take_credit;
  logic [CREDIT_W-1:0] credits;
  logic [DRAIN_W-1:0] drain;

  // arrival framing
  assign arrive = s_axis_tvalid && s_axis_tready;
  assign a_row_end = (a_beat == LAST_BEAT) && (a_x == LAST_X);
  assign a_stack_end = a_row_end && (a_row == rows_q - 1'b1);
  assign enqueue = arrive && ((a_state == A_STACK) || s_axis_tuser);

  // A stop with a stack open and nothing left to take cuts the stack here.
  assign abort = (!run || in_stop) && (a_state == A_STACK) && !s_axis_tready && !head_valid;

  always_comb begin
    a_state_next = a_state;
    case (a_state)
      A_WAIT: begin
        if (arrive && s_axis_tuser)
          a_state_next = A_STACK;
      end
      A_STACK: begin
        if (abort)
          a_state_next = A_WAIT;
        else if (arrive && a_stack_end)
          a_state_next = A_FLUSH;
      end
      default: begin
        if (flush_done)
          a_state_next = A_WAIT;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_state <= A_WAIT;
      a_beat <= '0;
      a_x <= '0;
      a_row <= '0;
      rows_q <= ROW_W'(1);
      frame_error_cur <= 1'b0;
      error_next_stack <= 1'b0;
    end else begin
      a_state <= a_state_next;
      if (arrive) begin
        if (a_state == A_WAIT) begin
          if (s_axis_tuser) begin
            a_beat <= BEAT_IDX_W'(1);
            a_x <= '0;
            a_row <= '0;
            rows_q <= rows;
            frame_error_cur <= error_next_stack || s_axis_tlast;
            error_next_stack <= 1'b0;
          end else begin
            error_next_stack <= 1'b1;
          end
        end else begin
          a_beat <= a_beat + 1'b1;
          if (a_row_end) begin
            a_x <= '0;
            a_row <= a_row + 1'b1;
          end else if (a_beat == LAST_BEAT) begin
            a_x <= a_x + 1'b1;
          end
          if (s_axis_tuser || (s_axis_tlast != a_row_end))
            frame_error_cur <= 1'b1;
        end
      end
    end
  end

  // ready for the next cycle
  // We count the beat that may arrive in this cycle as if it did, so two
  // entries are always enough and TREADY comes straight from a register.
  assign occupancy = {1'b0, in_valid} + {1'b0, skid_valid};
  assign occupancy_ahead = occupancy + {1'b0, s_axis_tready} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= run && !in_stop && (a_state_next != A_FLUSH) && (occupancy_ahead <= 2'd1);
  end

  // beat queue
  assign head_valid = skid_valid || in_valid;
  assign head_start = skid_valid ? skid_start : in_start;
  assign head_data = skid_valid ? skid_data : in_data;
  assign in_leaves = in_valid && (!skid_valid || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (s_axis_tready)
        in_valid <= enqueue;
      else if (in_leaves)
        in_valid <= 1'b0;
      if (!skid_valid || pop)
        skid_valid <= in_valid && !(pop && !skid_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      in_data <= s_axis_tdata;
      in_start <= (a_state == A_WAIT);
    end
    if ((!skid_valid || pop) && in_valid) begin
      skid_data <= in_data;
      skid_start <= in_start;
    end
  end

  // step position
  // The first beat of a stack restarts the counters, whatever a cut stack left.
  always_comb begin
    if ((c_state == C_STREAM) && head_start && (c_half == '0)) begin
      p_half = '0;
      p_beat = '0;
      p_x = '0;
      p_row = '0;
    end else begin
      p_half = c_half;
      p_beat = c_beat;
      p_x = c_x;
      p_row = c_row;
    end
  end

  assign p_first_step = (p_beat == '0) && (p_half == '0);
  assign p_last_step = (p_beat == LAST_BEAT) && (p_half == LAST_HALF);

  // Slot (r, x) makes output pixel x-1 of row r-1, and slot (r, 0) pixel 511 of row r-2.
  assign p_emit = (p_x != '0) ? (p_row != '0) : (p_row >= ROW_W'(2));

  assign step_source = (c_state != C_STREAM) || head_valid;
  assign issue = step_source && (!p_first_step || !p_emit || (credits != '0));
  assign pop = issue && (c_state == C_STREAM) && (p_half == LAST_HALF);
  assign take_credit = issue && p_last_step && p_emit;
  assign flush_done = issue && p_last_step && (c_state == C_TAIL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_state <= C_STREAM;
      c_half <= '0;
      c_beat <= '0;
      c_x <= '0;
      c_row <= '0;
    end else if (issue) begin
      if (p_half != LAST_HALF) begin
        c_half <= p_half + 1'b1;
        c_beat <= p_beat;
        c_x <= p_x;
        c_row <= p_row;
      end else begin
        c_half <= '0;
        c_beat <= p_beat + 1'b1;
        c_x <= p_x;
        c_row <= p_row;
        if (p_beat == LAST_BEAT) begin
          c_x <= p_x + 1'b1;
          if (p_x == LAST_X) begin
            c_x <= '0;
            c_row <= p_row + 1'b1;
            if ((c_state == C_STREAM) && (p_row == rows_q - 1'b1))
              c_state <= C_FLUSH;
            else if (c_state == C_FLUSH)
              c_state <= C_TAIL;
          end
          if (c_state == C_TAIL)
            c_state <= C_STREAM;
        end
      end
    end
  end

  // credits and drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(PIX_CREDITS);
      drain <= '0;
    end else begin
      credits <= credits - CREDIT_W'(take_credit) + CREDIT_W'(pix_credit);
      if (issue)
        drain <= DRAIN_CYCLES;
      else if (drain != '0)
        drain <= drain - 1'b1;
    end
  end

  // step bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      tag_push <= 1'b0;
    end else begin
      step_valid <= issue;
      tag_push <= issue && p_last_step;
    end
  end

  assign half_index = (HALVES > 1) ? int'(p_half) : 0;

  always_ff @(posedge clk) begin
    if (issue) begin
      step_index <= STEP_W'(int'(p_beat) * HALVES + int'(p_half));
      step_x <= p_x;
      step_row_odd <= p_row[0];
      step_row_first <= (p_row == '0);
      step_row_second <= (p_row == ROW_W'(1));
      step_write <= (c_state == C_STREAM);
      tag_emit <= p_emit;
      tag_first <= (p_row == ROW_W'(1)) && (p_x == X_W'(1));
      tag_last <= (c_state == C_TAIL);
      tag_frame_error <= frame_error_cur;
      for (int t = 0; t < TILES; t++) begin
        for (int l = 0; l < TILE_LANES; l++) begin
          if (c_state == C_STREAM)
            step_voxels[t][l] <= head_data[VOXEL_W * (TILES * (half_index * TILE_LANES + l) + t) +: VOXEL_W];
          else
            step_voxels[t][l] <= '0;
        end
      end
    end
  end

  // status
  assign stack_open = (a_state == A_STACK);
  assign input_done = (a_state == A_FLUSH);
  assign datapath_idle = (a_state == A_WAIT) && !head_valid && (c_state == C_STREAM)
                         && (credits == CREDIT_W'(PIX_CREDITS)) && (drain == '0);

endmodule
