// Unit bench of the labeler group: labeler, object_stats and object_out
`timescale 1ns / 1ps

// the bench steps its drivers with blocking assignments on the clock, from
// declared start values
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module labeler_unit_tb;
  import hcfar_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.9215 clk = ~clk;

  // labeler group wiring
  logic                    pix_valid = 1'b0;
  logic                    pix_ready;
  logic [RANGE_WORD_W-1:0] pix_word = '0;
  logic                    pix_first = 1'b0;
  logic                    pix_last = 1'b0;
  logic                    pix_frame_error = 1'b0;
  logic                    stack_cut = 1'b0;
  logic                    cut_frame_error = 1'b0;
  logic [RANGE_W-1:0]      range_step = '0;
  logic [ROW_W-1:0]        rows = '0;

  logic                    op_valid;
  logic                    op_ready;
  logic                    op_new;
  logic [LABEL_W-1:0]      op_label;
  logic [1:0]              op_merge;
  logic [LABEL_W-1:0]      op_loser0;
  logic [LABEL_W-1:0]      op_loser1;
  logic [X_W-1:0]          op_x;
  logic [ROW_W-1:0]        op_row;
  logic [RANGE_W-1:0]      op_range;
  logic [SUM_W-1:0]        op_peak;
  logic                    ret_valid;
  logic                    ret_ready;
  logic                    ret_trailer;
  logic [LABEL_W-1:0]      ret_label;
  logic [COUNT_W-1:0]      tr_overflow;
  logic [31:0]             tr_stalls;
  logic                    tr_cut;
  logic                    tr_frame_error;
  logic                    stack_done;
  logic                    lab_idle;
  logic                    rec_reserve;
  logic                    rec_ready;
  logic                    rec_valid;
  logic                    rec_trailer;
  logic [232:0]            rec_data;
  logic                    stats_idle;
  logic [OBJ_W-1:0]        m_obj_tdata;
  logic                    m_obj_tvalid;
  logic                    m_obj_tready = 1'b0;
  logic                    m_obj_tlast;
  logic [COUNT_W-1:0]      done_objects;
  logic [COUNT_W-1:0]      done_overflow;
  logic [31:0]             done_stalls;
  logic                    done_cut;
  logic                    done_frame_error;
  logic                    labeler_idle;
  logic [BIST_CMD_W-1:0]   bist_cmd = '0;
  logic [1:0]              labeler_fail;
  logic [3:0]              stats_fail;

  labeler u_labeler (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .range_step (range_step), .stack_cut (stack_cut), .cut_frame_error (cut_frame_error),
    .pix_valid (pix_valid), .pix_ready (pix_ready), .pix_word (pix_word),
    .pix_first (pix_first), .pix_last (pix_last), .pix_frame_error (pix_frame_error),
    .op_valid (op_valid), .op_ready (op_ready), .op_new (op_new), .op_label (op_label),
    .op_merge (op_merge), .op_loser0 (op_loser0), .op_loser1 (op_loser1), .op_x (op_x),
    .op_row (op_row), .op_range (op_range), .op_peak (op_peak),
    .ret_valid (ret_valid), .ret_ready (ret_ready), .ret_trailer (ret_trailer),
    .ret_label (ret_label), .tr_overflow (tr_overflow), .tr_stalls (tr_stalls),
    .tr_cut (tr_cut), .tr_frame_error (tr_frame_error), .stack_done (stack_done),
    .lab_idle (lab_idle), .bist_cmd (bist_cmd), .bist_fail (labeler_fail)
  );

  object_stats u_stats (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .op_valid (op_valid), .op_ready (op_ready), .op_new (op_new), .op_label (op_label),
    .op_merge (op_merge), .op_loser0 (op_loser0), .op_loser1 (op_loser1), .op_x (op_x),
    .op_row (op_row), .op_range (op_range), .op_peak (op_peak),
    .ret_valid (ret_valid), .ret_ready (ret_ready), .ret_trailer (ret_trailer),
    .ret_label (ret_label), .rec_reserve (rec_reserve), .rec_ready (rec_ready),
    .rec_valid (rec_valid), .rec_trailer (rec_trailer), .rec_data (rec_data),
    .stats_idle (stats_idle), .bist_cmd (bist_cmd), .bist_fail (stats_fail)
  );

  object_out u_out (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .rows (rows),
    .rec_reserve (rec_reserve), .rec_ready (rec_ready), .rec_valid (rec_valid),
    .rec_trailer (rec_trailer), .rec_data (rec_data),
    .tr_overflow (tr_overflow), .tr_stalls (tr_stalls), .tr_cut (tr_cut),
    .tr_frame_error (tr_frame_error), .lab_idle (lab_idle), .stats_idle (stats_idle),
    .m_obj_tdata (m_obj_tdata), .m_obj_tvalid (m_obj_tvalid), .m_obj_tready (m_obj_tready),
    .m_obj_tlast (m_obj_tlast), .stack_done (stack_done), .done_objects (done_objects),
    .done_overflow (done_overflow), .done_stalls (done_stalls), .done_cut (done_cut),
    .done_frame_error (done_frame_error), .labeler_idle (labeler_idle)
  );

  // stimulus
  logic [36:0] stim [0:(1 << 21) - 1];
  int          count;
  int          pace;
  int          ready_pct;
  longint      hold;
  int          seed;
  int          out_file;
  int          index = 0;
  int          gap = 0;
  longint      cycle = 0;
  longint      first_take = -1;
  longint      last_take = -1;
  int          beats = 0;
  int          stacks = 0;
  longint      stall_total = 0;
  int          errors = 0;
  string       stim_name;
  string       out_name;

  longint reset_at;
  int stack_sent = -1;

  // stimulus lines hold bit 36 no pixel, 35 cut after it, 34 frame error,
  // 33 first, 32 last and the range word; pace 0 sends back to back, hold N
  // keeps m_obj_tready low for N cycles of every 4N
  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("stim=%s", stim_name)) stim_name = "stim.hex";
    if (!$value$plusargs("out=%s", out_name)) out_name = "got.txt";
    if (!$value$plusargs("count=%d", count)) count = 0;
    if (!$value$plusargs("pace=%d", pace)) pace = 4;
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 100;
    if (!$value$plusargs("hold=%d", hold)) hold = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("step=%d", range_step)) range_step = 13'd256;
    if (!$value$plusargs("rows=%d", rows)) rows = 9'd0;
    $readmemh(stim_name, stim, 0, count - 1);
    out_file = $fopen(out_name, "w");
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
  end

  // pixel driver: one pixel every pace cycles, held until taken
  logic pulse;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    pulse = 1'b0;
    if (reset_at > 0 && cycle == reset_at) begin
      // reset in mid-traffic: the stack in flight is lost
      rst_n = 1'b0;
      pix_valid <= 1'b0;
      $fdisplay(out_file, "RESET %0d", stack_sent);
      while (index < count && !stim[index][33]) index = index + 1;
    end else if (reset_at > 0 && cycle == reset_at + 3) begin
      rst_n = 1'b1;
    end else if (rst_n) begin
      if (pix_valid && pix_ready) begin
        if (stim[index][33]) stack_sent = stack_sent + 1;
        if (first_take < 0) first_take = cycle;
        last_take = cycle;
        if (stim[index][35]) begin
          pulse = 1'b1;
          cut_frame_error <= 1'b1;
        end
        gap = (stim[index][35] && pace < 3) ? 3 : pace;
        index = index + 1;
      end
      if (index < count && stim[index][36] && !pulse && !stack_cut && gap == 0) begin
        pulse = 1'b1;
        cut_frame_error <= 1'b1;
        index = index + 1;
        gap = 3;
      end
      if (gap > 0) gap = gap - 1;
      stack_cut <= pulse;
      if (index < count && !stim[index][36] && gap == 0) begin
        pix_valid <= 1'b1;
        pix_word <= stim[index][31:0];
        pix_first <= stim[index][33];
        pix_last <= stim[index][32];
        pix_frame_error <= stim[index][34];
      end else begin
        pix_valid <= 1'b0;
      end
    end
  end

  // object receiver with random and periodic back-pressure
  logic [OBJ_W-1:0] held_data;
  logic             held_last;
  logic             held = 1'b0;

  always @(posedge clk) begin
    if (held && (!m_obj_tvalid || m_obj_tdata != held_data || m_obj_tlast != held_last)) begin
      $display("ERROR m_obj changed while stalled at cycle %0d", cycle);
      errors = errors + 1;
    end
    if (m_obj_tvalid && m_obj_tready) begin
      $fdisplay(out_file, "%0d %032x", m_obj_tlast, m_obj_tdata);
      beats = beats + 1;
    end
    held = rst_n && m_obj_tvalid && !m_obj_tready;
    held_data = m_obj_tdata;
    held_last = m_obj_tlast;
    if (hold > 0 && (cycle % (4 * hold)) < hold) begin
      m_obj_tready <= 1'b0;
    end else begin
      m_obj_tready <= ($urandom % 100) < ready_pct;
    end
    if (stack_done) begin
      stacks = stacks + 1;
      stall_total = stall_total + longint'(done_stalls);
      $display("stack %0d done: objects %0d overflow %0d stalls %0d cut %0d frame_error %0d",
               stacks, done_objects, done_overflow, done_stalls, done_cut, done_frame_error);
    end
  end

  // no handshake or status output is unknown once reset is released
  always @(posedge clk) begin
    if (rst_n && ($isunknown({pix_ready, m_obj_tvalid, stack_done, labeler_idle, op_valid, ret_valid,
                              rec_valid, rec_ready, op_ready, ret_ready}) ||
                  (m_obj_tvalid && $isunknown({m_obj_tdata, m_obj_tlast})) ||
                  (stack_done && $isunknown({done_objects, done_overflow, done_stalls, done_cut,
                                              done_frame_error})))) begin
      $display("ERROR unknown output at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  // stall causes, from the decision stage
  longint stall_find = 0;
  longint stall_union = 0;
  longint stall_free = 0;
  longint stall_stats = 0;
  longint stall_row = 0;

  always @(posedge clk) begin
    if (u_labeler.d_valid && !u_labeler.d_decide && u_labeler.running) begin
      if (u_labeler.state != u_labeler.S_RUN) stall_row = stall_row + 1;
      else if (!u_labeler.roots_ready) stall_find = stall_find + 1;
      else if (u_labeler.pb_block) stall_union = stall_union + 1;
      else if (u_labeler.need_free && !u_labeler.free_valid) stall_free = stall_free + 1;
      else stall_stats = stall_stats + 1;
    end
  end

  // finish once every pixel is taken and the group is idle
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (index >= count && labeler_idle) idle_cycles = idle_cycles + 1;
    else idle_cycles = 0;
    if (idle_cycles == 64) begin
      $display("pixels %0d cycles %0d (first to last taken) cycles_per_pixel %0.3f beats %0d stacks %0d stalls %0d",
               count, last_take - first_take,
               real'(last_take - first_take) / real'(count > 1 ? count - 1 : 1),
               beats, stacks, stall_total);
      $display("stall causes: find %0d union %0d free %0d statistics %0d row_end %0d",
               stall_find, stall_union, stall_free, stall_stats, stall_row);
      $fclose(out_file);
      if (labeler_fail != '0 || stats_fail != '0) $display("FAIL memory test flags without a test");
      if (errors != 0) $display("FAIL %0d protocol errors", errors);
      $finish;
    end
    if (cycle > 200 * longint'(count) + 200000) begin
      $display("FAIL timeout at cycle %0d, index %0d, beats %0d", cycle, index, beats);
      $fclose(out_file);
      $finish;
    end
  end

endmodule
