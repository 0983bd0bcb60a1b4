// Union-find labeler. Each detected pixel joins its W, NW, N and NE neighbours
// within the range step, and the lowest of their roots wins. We read the previous
// row's labels a few pixels ahead into a window of slots, resolve them through the
// parent table on port A, and rewrite the held roots whenever a union makes one of
// them lose. At each row end the objects that the row did not extend go to
// object_stats for their records, and every label neither stored in the row nor
// retiring becomes free.
module labeler
  import hcfar_pkg::*;
(
  input  logic                    clk,
  // the assertions' disable iff reads the reset on the clock as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic                    rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                    scan_en,

  // configuration and control
  input  logic [RANGE_W-1:0]      range_step,
  input  logic                    stack_cut,
  input  logic                    cut_frame_error,

  // pixel result stream
  input  logic                    pix_valid,
  output logic                    pix_ready,
  // bits 30 and 29 of the range word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RANGE_WORD_W-1:0] pix_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    pix_first,
  input  logic                    pix_last,
  input  logic                    pix_frame_error,

  // statistics operations
  output logic                    op_valid,
  input  logic                    op_ready,
  output logic                    op_new,
  output logic [LABEL_W-1:0]      op_label,
  output logic [1:0]              op_merge,
  output logic [LABEL_W-1:0]      op_loser0,
  output logic [LABEL_W-1:0]      op_loser1,
  output logic [X_W-1:0]          op_x,
  output logic [ROW_W-1:0]        op_row,
  output logic [RANGE_W-1:0]      op_range,
  output logic [SUM_W-1:0]        op_peak,

  // retirement requests
  output logic                    ret_valid,
  input  logic                    ret_ready,
  output logic                    ret_trailer,
  output logic [LABEL_W-1:0]      ret_label,

  // trailer fields, held until stack_done
  output logic [COUNT_W-1:0]      tr_overflow,
  output logic [31:0]             tr_stalls,
  output logic                    tr_cut,
  output logic                    tr_frame_error,
  input  logic                    stack_done,
  output logic                    lab_idle,

  // memory test
  input  logic [BIST_CMD_W-1:0]   bist_cmd,
  output logic [1:0]              bist_fail
);

  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_AW = 6;
  localparam int SLOTS = 8;
  localparam int SLOT_AW = 3;
  localparam int GROUPS = LABELS / 16;
  localparam int GROUP_AW = 5;
  localparam logic [X_W-1:0] LAST_X = X_W'(PIXELS - 1);

  typedef struct packed {
    logic               marker;
    logic               first;
    logic               last;
    logic               frame_error;
    logic               detected;
    logic [RANGE_W-1:0] range;
    logic [SUM_W-1:0]   peak;
  } entry_t;

  typedef struct packed {
    logic               valid;
    logic [SLOT_AW-1:0] slot;
    logic [LABEL_W-1:0] label;
  } tag_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_RUN,
    S_ROW_END,
    S_LAST_ROW,
    S_FINAL,
    S_FLUSH,
    S_CUT,
    S_TRAILER
  } state_t;

  state_t state;

  // lowest set bit of a 16-bit group
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // unit clock gate
  // Outside a stack the gate opens only for an offered pixel or a cut, and it
  // closes again once lab_idle is back. The memory wrappers stay on clk.
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk     (clk),
    .en      (pix_valid || stack_cut || !lab_idle),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // input queue

  entry_t              queue_mem [QUEUE_DEPTH];
  logic [QUEUE_AW-1:0] queue_wr;
  logic [QUEUE_AW-1:0] queue_rd;
  logic [QUEUE_AW:0]   queue_count;
  logic                queue_push;
  logic                queue_pop;
  entry_t              queue_in;
  logic                cut_pending;
  logic [1:0]          cut_waiting;
  logic                cut_pending_error;

  assign cut_pending = (cut_waiting != 2'd0);
  assign pix_ready = ~queue_count[QUEUE_AW] & ~cut_pending;

  // a cut marker goes in behind the pixels already taken
  always_comb begin
    queue_push = 1'b0;
    queue_in = '0;
    if (cut_pending && !queue_count[QUEUE_AW]) begin
      queue_push = 1'b1;
      queue_in.marker = 1'b1;
      queue_in.frame_error = cut_pending_error;
    end else if (pix_valid && pix_ready) begin
      queue_push = 1'b1;
      queue_in.first = pix_first;
      queue_in.last = pix_last;
      queue_in.frame_error = pix_frame_error;
      queue_in.detected = pix_word[31];
      queue_in.range = pix_word[16 +: RANGE_W];
      queue_in.peak = pix_word[SUM_W-1:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (queue_push) begin
      queue_mem[queue_wr] <= queue_in;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      cut_waiting <= 2'd0;
      cut_pending_error <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_wr <= queue_wr + 1'b1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 1'b1;
      end
      queue_count <= queue_count + {{QUEUE_AW{1'b0}}, queue_push} - {{QUEUE_AW{1'b0}}, queue_pop};
      // a second cut before the first marker is queued waits behind it
      if (stack_cut) begin
        cut_pending_error <= cut_frame_error;
      end
      if (stack_cut && !(cut_pending && !queue_count[QUEUE_AW]) && cut_waiting != 2'd3) begin
        cut_waiting <= cut_waiting + 1'b1;
      end else if (!stack_cut && cut_pending && !queue_count[QUEUE_AW]) begin
        cut_waiting <= cut_waiting - 1'b1;
      end
    end
  end

  // declarations shared by the pipeline

  // compare stage (queue head)
  logic               c_valid;
  entry_t             c_entry;
  logic [X_W-1:0]     c_x;
  logic [ROW_W-1:0]   c_row;
  logic [X_W-1:0]     next_x;
  logic [ROW_W-1:0]   next_row;
  logic               c_take;
  logic               c_move;
  logic               c_drop;

  // decision stage
  logic               d_valid;
  logic [X_W-1:0]     d_x;
  logic [ROW_W-1:0]   d_row;
  logic [RANGE_W-1:0] d_range;
  logic [SUM_W-1:0]   d_peak;
  logic               d_detected;
  logic               d_last;
  logic               d_frame_error;
  logic [RANGE_W-1:0] d_low;
  logic [RANGE_W:0]   d_high;
  logic [3:0]         d_conn;
  logic               d_decide;

  // west neighbour (the last decided pixel)
  logic [LABEL_W-1:0] w_label;
  logic               w_labeled;
  logic [RANGE_W-1:0] w_low;
  logic [RANGE_W:0]   w_high;

  // window of previous-row columns, slot 0 is NW of the pixel in decision
  logic               s_valid    [SLOTS];
  logic               s_labeled  [SLOTS];
  logic               s_resolved [SLOTS];
  logic               s_inflight [SLOTS];
  logic [LABEL_W-1:0] s_label    [SLOTS];
  logic [RANGE_W-1:0] s_low      [SLOTS];
  logic [RANGE_W:0]   s_high     [SLOTS];
  logic [SLOT_AW:0]   s_count;

  // stack control
  logic               stack_start;
  logic               row_step;
  logic               final_step;
  logic               retire_start;
  logic               retire_busy;
  logic               tr_outstanding;
  logic               stack_frame_error;
  logic               cut_error;
  logic               end_cut;
  logic               end_error;
  logic [COUNT_W-1:0] overflow_count;
  logic [31:0]        stall_count;

  // compare stage: range connections of the next pixel

  logic             c_pixel;
  logic [3:0]       conn_hold;
  logic [3:0]       conn_shift;
  logic             slots_hold_ok;
  logic             slots_shift_ok;
  logic             c_has_w;
  logic             c_has_ne;
  logic             running;

  function automatic logic in_span(input logic [RANGE_W-1:0] value,
                                   input logic [RANGE_W-1:0] low,
                                   input logic [RANGE_W:0] high);
    return (value >= low) && ({1'b0, value} <= high);
  endfunction

  assign running = (state == S_RUN) || (state == S_ROW_END);
  assign c_pixel = c_valid && !c_entry.marker;
  assign c_has_w = (c_x != '0);
  assign c_has_ne = (c_x != LAST_X);

  // hold: D is empty, slots 0..2 are NW, N, NE; shift: D decides now, slots 1..3
  always_comb begin
    conn_hold[0] = c_entry.detected && c_has_w && in_span(c_entry.range, w_low, w_high);
    conn_hold[1] = c_entry.detected && c_has_w && in_span(c_entry.range, s_low[0], s_high[0]);
    conn_hold[2] = c_entry.detected && in_span(c_entry.range, s_low[1], s_high[1]);
    conn_hold[3] = c_entry.detected && c_has_ne && in_span(c_entry.range, s_low[2], s_high[2]);
    conn_shift[0] = c_entry.detected && c_has_w && in_span(c_entry.range, d_low, d_high);
    conn_shift[1] = c_entry.detected && c_has_w && in_span(c_entry.range, s_low[1], s_high[1]);
    conn_shift[2] = c_entry.detected && in_span(c_entry.range, s_low[2], s_high[2]);
    conn_shift[3] = c_entry.detected && c_has_ne && in_span(c_entry.range, s_low[3], s_high[3]);
    slots_hold_ok = (s_valid[0] || !c_has_w) && s_valid[1] && (s_valid[2] || !c_has_ne);
    slots_shift_ok = (s_valid[1] || !c_has_w) && s_valid[2] && (s_valid[3] || !c_has_ne);
  end

  assign c_move = running && c_pixel && !c_entry.first &&
                  (d_valid ? (d_decide && slots_shift_ok) : slots_hold_ok);

  // decision stage: roots, winner and losers

  logic [3:0]         cand;
  logic [LABEL_W-1:0] cand_label [4];
  logic [3:0]         is_low;
  logic [3:0]         is_first;
  logic [3:0]         is_loser;
  logic [LABEL_W-1:0] low_label;
  logic [LABEL_W-1:0] loser0;
  logic [LABEL_W-1:0] loser1;
  logic [2:0]         loser_count;
  logic               any_root;
  logic               roots_ready;
  logic               need_free;
  logic               labeled_now;
  logic               overflow_now;
  logic [LABEL_W-1:0] winner;
  logic               broadcast;
  logic               pb_block;

  // next free label
  logic               free_valid;
  logic               free_none;
  logic [LABEL_W-1:0] free_label;

  assign cand_label[0] = w_label;
  assign cand_label[1] = s_label[0];
  assign cand_label[2] = s_label[1];
  assign cand_label[3] = s_label[2];
  assign cand[0] = d_conn[0] && w_labeled;
  assign cand[1] = d_conn[1] && s_labeled[0];
  assign cand[2] = d_conn[2] && s_labeled[1];
  assign cand[3] = d_conn[3] && s_labeled[2];
  assign roots_ready = (!cand[1] || s_resolved[0]) && (!cand[2] || s_resolved[1]) &&
                       (!cand[3] || s_resolved[2]);
  assign any_root = |cand;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      is_low[i] = cand[i];
      is_first[i] = cand[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && cand[j] && cand_label[j] < cand_label[i]) begin
          is_low[i] = 1'b0;
        end
        if (j < i && cand[j] && cand_label[j] == cand_label[i]) begin
          is_first[i] = 1'b0;
        end
      end
      is_loser[i] = is_first[i] && !is_low[i];
    end

    low_label = '0;
    for (int i = 0; i < 4; i++) begin
      low_label = low_label | (cand_label[i] & {LABEL_W{is_low[i]}});
    end

    loser0 = '0;
    for (int i = 3; i >= 0; i--) begin
      if (is_loser[i]) begin
        loser0 = cand_label[i];
      end
    end
    loser1 = '0;
    for (int i = 0; i < 4; i++) begin
      if (is_loser[i]) begin
        loser1 = cand_label[i];
      end
    end
    loser_count = 3'(is_loser[0]) + 3'(is_loser[1]) + 3'(is_loser[2]) + 3'(is_loser[3]);
  end

  assign need_free = d_detected && !any_root;
  assign overflow_now = need_free && free_none;
  assign labeled_now = d_detected && !overflow_now;
  assign winner = any_root ? low_label : free_label;

  assign d_decide = d_valid && (state == S_RUN) && roots_ready && !pb_block &&
                    (!need_free || free_valid) && (!labeled_now || !op_valid || op_ready);
  assign broadcast = d_decide && any_root;

  // a held label that equals one of the pixel's roots becomes the winner
  logic [3:0]                join_on;
  logic [3:0][LABEL_W-1:0]   join_labels;

  assign join_on = cand & {4{broadcast}};
  assign join_labels = {cand_label[3], cand_label[2], cand_label[1], cand_label[0]};

  function automatic logic joins(input logic [LABEL_W-1:0] label, input logic [3:0] on,
                                 input logic [3:0][LABEL_W-1:0] labels);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      hit = hit | (on[i] && label == labels[i]);
    end
    return hit;
  endfunction

  // parent table: port A finds, port B unions and allocations

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]        pa_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               pa_ren;
  tag_t               pa_tag0;
  tag_t               pa_tag1;
  tag_t               pa_tag2;
  logic               pb_wen;
  logic [LABEL_W-1:0] pb_addr;
  logic [LABEL_W-1:0] pb_din;
  logic               pend_valid;
  logic [LABEL_W-1:0] pend_loser;
  logic [LABEL_W-1:0] pend_winner;
  logic [LABEL_W-1:0] parent;
  logic [1:0]         pt_fail;

  assign parent = pa_dout[LABEL_W-1:0];
  assign pa_ren = pa_tag0.valid;

  sram_2p_512x16 u_parent (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_men     (pa_ren),
    .a_wen     (1'b0),
    .a_ren     (pa_ren),
    .a_addr    (pa_tag0.label),
    .a_din     (16'h0000),
    .a_bm      (16'h0000),
    .a_dout    (pa_dout),
    .b_men     (pb_wen),
    .b_wen     (pb_wen),
    .b_ren     (1'b0),
    .b_addr    (pb_addr),
    .b_din     ({{(16 - LABEL_W){1'b0}}, pb_din}),
    .b_bm      (16'hFFFF),
    /* verilator lint_off PINCONNECTEMPTY */
    .b_dout    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .bist_cmd  (bist_cmd),
    .bist_fail (pt_fail[1])
  );

  // a second loser is written one cycle after the first, and until then a
  // parent read can still return it as a root
  function automatic logic pending_hit(input logic [LABEL_W-1:0] label, input logic valid,
                                       input logic [LABEL_W-1:0] loser);
    return valid && label == loser;
  endfunction

  // find capture, continuation and issue

  logic [SLOT_AW-1:0] cap_slot;
  logic               cap_live;
  logic               cap_root;
  logic               cap_join;
  logic               cap_pending;
  logic               find_continue;
  logic               issue_found;
  logic [SLOT_AW-1:0] issue_slot;
  logic               slot_join [SLOTS];
  logic               slot_pending [SLOTS];

  assign cap_slot = pa_tag2.slot;
  assign cap_live = pa_tag2.valid && s_valid[cap_slot] && !s_resolved[cap_slot] &&
                    !slot_join[cap_slot] && !slot_pending[cap_slot];
  assign cap_root = parent == pa_tag2.label;
  assign cap_join = joins(parent, join_on, join_labels);
  assign cap_pending = pending_hit(parent, pend_valid, pend_loser);
  assign find_continue = cap_live && !cap_root && !cap_join && !cap_pending &&
                         !(d_decide && cap_slot == '0);

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_join[j] = s_valid[j] && s_labeled[j] && joins(s_label[j], join_on, join_labels);
      slot_pending[j] = s_valid[j] && s_labeled[j] && pending_hit(s_label[j], pend_valid, pend_loser);
    end
    issue_found = 1'b0;
    issue_slot = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (s_valid[j] && s_labeled[j] && !s_resolved[j] && !s_inflight[j] &&
          !(d_decide && j == 0)) begin
        issue_found = 1'b1;
        issue_slot = SLOT_AW'(j);
      end
    end
  end

  function automatic tag_t tag_advance(input tag_t tag, input logic shift);
    tag_t next;
    next = tag;
    if (shift) begin
      if (tag.slot == '0) begin
        next.valid = 1'b0;
      end else begin
        next.slot = tag.slot - 1'b1;
      end
    end
    return next;
  endfunction

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_tag0 <= '0;
      pa_tag1 <= '0;
      pa_tag2 <= '0;
    end else begin
      pa_tag1 <= stack_start ? '0 : tag_advance(pa_tag0, d_decide);
      pa_tag2 <= stack_start ? '0 : tag_advance(pa_tag1, d_decide);
      if (stack_start) begin
        pa_tag0 <= '0;
      end else if (find_continue) begin
        pa_tag0 <= tag_advance('{valid: 1'b1, slot: cap_slot, label: parent}, d_decide);
      end else if (issue_found) begin
        pa_tag0 <= tag_advance('{valid: 1'b1, slot: issue_slot, label: s_label[issue_slot]}, d_decide);
      end else begin
        pa_tag0.valid <= 1'b0;
      end
    end
  end

  logic find_next;

  assign find_next = find_continue && !stack_start;

  // a find step is address register, parent-table read and capture: the data of
  // a read is compared two cycles after its address, and a find that goes on has
  // its next address in the register in the cycle after that
  find_step_read: assert property (@(posedge clk) disable iff (!rst_n)
    (pa_tag0.valid && !stack_start && !(d_decide && pa_tag0.slot == '0)) |=>
      (pa_tag1.valid && pa_tag1.label == $past(pa_tag0.label)));

  find_step_capture: assert property (@(posedge clk) disable iff (!rst_n)
    (pa_tag1.valid && !stack_start && !(d_decide && pa_tag1.slot == '0)) |=>
      (pa_tag2.valid && pa_tag2.label == $past(pa_tag1.label)));

  find_step_three_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    find_next |=> (pa_tag0.valid && pa_tag0.label == $past(parent)));

  // label store: one read ahead and one write a pixel

  logic [31:0]        ls_dout;
  logic               ls_men;
  logic               ls_wen;
  logic [8:0]         ls_addr;
  logic [31:0]        ls_din;
  logic [2:0]         ls_read;
  logic               ls_fail;
  logic               reader_active;
  logic               reader_first_row;
  logic [X_W-1:0]     reader_x;
  logic               reader_room;
  logic               reader_read;
  logic               reader_dummy;
  logic [SLOT_AW:0]   reads_in_flight;

  sram_512x32 u_label_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .men       (ls_men),
    .wen       (ls_wen),
    .ren       (ls_men & ~ls_wen),
    .addr      (ls_addr),
    .din       (ls_din),
    .bm        (32'hFFFF_FFFF),
    .dout      (ls_dout),
    .bist_cmd  (bist_cmd),
    .bist_fail (ls_fail)
  );

  assign pt_fail[0] = ls_fail;
  assign bist_fail = pt_fail;

  assign reads_in_flight = (SLOT_AW + 1)'(ls_read[0]) + (SLOT_AW + 1)'(ls_read[1]) +
                           (SLOT_AW + 1)'(ls_read[2]);
  assign reader_room = (s_count + reads_in_flight) < (SLOT_AW + 1)'(SLOTS);
  assign reader_read = reader_active && !reader_first_row && reader_room && !d_decide;
  assign reader_dummy = reader_active && reader_first_row && reader_room;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_men <= 1'b0;
      ls_wen <= 1'b0;
      ls_read <= '0;
      reader_active <= 1'b0;
      reader_first_row <= 1'b0;
      reader_x <= '0;
    end else begin
      ls_men <= d_decide || reader_read;
      ls_wen <= d_decide;
      ls_read <= stack_start ? 3'b000 : {ls_read[1:0], reader_read};
      if (stack_start) begin
        reader_active <= 1'b1;
        reader_first_row <= 1'b1;
        reader_x <= '0;
      end else begin
        if (d_decide && d_last) begin
          reader_active <= 1'b0;
        end
        if (reader_read || reader_dummy) begin
          reader_x <= reader_x + 1'b1;
          if (reader_x == LAST_X) begin
            reader_first_row <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (d_decide) begin
      ls_addr <= d_x;
      ls_din <= {{(32 - RANGE_W - 1 - LABEL_W){1'b0}}, d_range, labeled_now, winner};
    end else begin
      ls_addr <= reader_x;
    end
  end

  // window update: capture, joins, shift, append

  logic               append;
  logic               append_labeled;
  logic [LABEL_W-1:0] append_label;
  logic               append_resolved;
  logic [RANGE_W-1:0] append_range;
  logic [RANGE_W-1:0] append_low;
  logic [RANGE_W:0]   append_high;

  assign append = ls_read[2] || reader_dummy;
  assign append_range = ls_dout[LABEL_W + 1 +: RANGE_W];
  assign append_low = (append_range > range_step) ? append_range - range_step : '0;
  assign append_high = {1'b0, append_range} + {1'b0, range_step};

  always_comb begin
    append_labeled = ls_read[2] && ls_dout[LABEL_W];
    append_label = ls_dout[LABEL_W-1:0];
    append_resolved = !append_labeled;
    if (append_labeled && joins(ls_dout[LABEL_W-1:0], join_on, join_labels)) begin
      append_label = winner;
      append_resolved = 1'b1;
    end else if (append_labeled && pending_hit(ls_dout[LABEL_W-1:0], pend_valid, pend_loser)) begin
      append_label = pend_winner;
      append_resolved = 1'b1;
    end
  end

  logic               n_valid    [SLOTS];
  logic               n_labeled  [SLOTS];
  logic               n_resolved [SLOTS];
  logic               n_inflight [SLOTS];
  logic [LABEL_W-1:0] n_label    [SLOTS];
  logic [RANGE_W-1:0] n_low      [SLOTS];
  logic [RANGE_W:0]   n_high     [SLOTS];
  logic [SLOT_AW:0]   n_count;

  always_comb begin
    // capture and joins on the current slots
    for (int j = 0; j < SLOTS; j++) begin
      n_valid[j] = s_valid[j];
      n_labeled[j] = s_labeled[j];
      n_resolved[j] = s_resolved[j];
      n_inflight[j] = s_inflight[j];
      n_label[j] = s_label[j];
      n_low[j] = s_low[j];
      n_high[j] = s_high[j];
      if (pa_tag2.valid && cap_slot == SLOT_AW'(j)) begin
        n_inflight[j] = 1'b0;
        if (cap_live) begin
          if (cap_join) begin
            n_label[j] = winner;
            n_resolved[j] = 1'b1;
          end else if (cap_pending) begin
            n_label[j] = pend_winner;
            n_resolved[j] = 1'b1;
          end else if (cap_root) begin
            n_resolved[j] = 1'b1;
          end else begin
            n_label[j] = parent;
            n_inflight[j] = 1'b1;
          end
        end
      end
      if (slot_join[j]) begin
        n_label[j] = winner;
        n_resolved[j] = 1'b1;
      end else if (slot_pending[j]) begin
        n_label[j] = pend_winner;
        n_resolved[j] = 1'b1;
      end
      if (!find_continue && issue_found && issue_slot == SLOT_AW'(j)) begin
        n_inflight[j] = 1'b1;
      end
    end

    // shift by one column when a pixel is decided
    n_count = s_count;
    if (d_decide) begin
      for (int j = 0; j < SLOTS - 1; j++) begin
        n_valid[j] = n_valid[j + 1];
        n_labeled[j] = n_labeled[j + 1];
        n_resolved[j] = n_resolved[j + 1];
        n_inflight[j] = n_inflight[j + 1];
        n_label[j] = n_label[j + 1];
        n_low[j] = n_low[j + 1];
        n_high[j] = n_high[j + 1];
      end
      n_valid[SLOTS - 1] = 1'b0;
      n_inflight[SLOTS - 1] = 1'b0;
      n_count = s_count - 1'b1;
    end

    // append the next column behind the last valid slot
    if (append) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (n_count == (SLOT_AW + 1)'(j)) begin
          n_valid[j] = 1'b1;
          n_labeled[j] = append_labeled;
          n_resolved[j] = append_resolved;
          n_inflight[j] = 1'b0;
          n_label[j] = append_label;
          n_low[j] = append_low;
          n_high[j] = append_high;
        end
      end
      n_count = n_count + 1'b1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_count <= '0;
      for (int j = 0; j < SLOTS; j++) begin
        s_valid[j] <= 1'b0;
        s_inflight[j] <= 1'b0;
      end
    end else if (stack_start) begin
      // slot 0 stands for column -1 of row 0
      s_count <= (SLOT_AW + 1)'(1);
      for (int j = 0; j < SLOTS; j++) begin
        s_valid[j] <= (j == 0);
        s_inflight[j] <= 1'b0;
      end
    end else begin
      s_count <= n_count;
      for (int j = 0; j < SLOTS; j++) begin
        s_valid[j] <= n_valid[j];
        s_inflight[j] <= n_inflight[j];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (stack_start) begin
        s_labeled[j] <= 1'b0;
        s_resolved[j] <= 1'b1;
      end else begin
        s_labeled[j] <= n_labeled[j];
        s_resolved[j] <= n_resolved[j];
      end
      s_label[j] <= n_label[j];
      s_low[j] <= n_low[j];
      s_high[j] <= n_high[j];
    end
  end

  // compare and decision stage registers

  logic [RANGE_W-1:0] c_low;
  logic [RANGE_W:0]   c_high;

  assign c_low = (c_entry.range > range_step) ? c_entry.range - range_step : '0;
  assign c_high = {1'b0, c_entry.range} + {1'b0, range_step};
  assign c_take = c_move || c_drop || (c_valid && c_entry.marker && state == S_IDLE) ||
                  (c_valid && c_entry.marker && state == S_RUN && !d_valid);
  // the compare stage refills only once empty, which keeps the decision out of the
  // queue's read path and still serves the two cycles a pixel of the label store
  assign queue_pop = (queue_count != '0) && !c_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      next_x <= '0;
      next_row <= '0;
      d_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        c_valid <= 1'b1;
        if (!queue_mem[queue_rd].marker) begin
          if (queue_mem[queue_rd].first) begin
            next_x <= X_W'(1);
            next_row <= '0;
          end else begin
            next_x <= next_x + 1'b1;
            if (next_x == LAST_X) begin
              next_row <= next_row + 1'b1;
            end
          end
        end
      end else if (c_take) begin
        c_valid <= 1'b0;
      end
      if (c_move) begin
        d_valid <= 1'b1;
      end else if (d_decide) begin
        d_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (queue_pop) begin
      c_entry <= queue_mem[queue_rd];
      if (queue_mem[queue_rd].first) begin
        c_x <= '0;
        c_row <= '0;
      end else begin
        c_x <= next_x;
        c_row <= next_row;
      end
    end else if (stack_start) begin
      c_entry.first <= 1'b0;
    end
    if (c_move) begin
      d_x <= c_x;
      d_row <= c_row;
      d_range <= c_entry.range;
      d_peak <= c_entry.peak;
      d_detected <= c_entry.detected;
      d_last <= c_entry.last;
      d_frame_error <= c_entry.frame_error;
      d_low <= c_low;
      d_high <= c_high;
      d_conn <= d_valid ? conn_shift : conn_hold;
    end
  end

  // west neighbour
  always_ff @(posedge unit_clk) begin
    if (stack_start) begin
      w_labeled <= 1'b0;
    end else if (d_decide) begin
      w_label <= winner;
      w_labeled <= labeled_now;
      w_low <= d_low;
      w_high <= d_high;
    end
  end

  // unions and allocations on port B

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_wen <= 1'b0;
      pb_block <= 1'b0;
      pend_valid <= 1'b0;
    end else begin
      pb_wen <= 1'b0;
      pb_block <= 1'b0;
      pend_valid <= 1'b0;
      if (pend_valid) begin
        pb_wen <= 1'b1;
      end else if (d_decide && labeled_now && (!any_root || loser_count != '0)) begin
        pb_wen <= 1'b1;
      end
      if (d_decide && loser_count == 3'd2) begin
        pend_valid <= 1'b1;
        pb_block <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pend_valid) begin
      pb_addr <= pend_loser;
      pb_din <= pend_winner;
    end else begin
      pb_addr <= any_root ? loser0 : winner;
      pb_din <= winner;
    end
    if (d_decide) begin
      pend_loser <= loser1;
      pend_winner <= winner;
    end
  end

  // at most three roots can meet at a pixel (W, NW and N always share one)
  at_most_three_roots: assert property (@(posedge clk) disable iff (!rst_n)
    d_decide |-> loser_count <= 3'd2);

  // label sets: written in this row, written in the last row, retiring, roots

  logic [LABELS-1:0] written_cur;
  logic [LABELS-1:0] written_prev;
  logic [LABELS-1:0] retiring;
  logic [LABELS-1:0] is_root;
  logic [LABELS-1:0] free_set;

  // label-set updates are applied one cycle after the decision
  logic               set_valid;
  logic               set_new;
  logic [LABEL_W-1:0] set_label;
  logic               set_lost;
  logic [LABEL_W-1:0] set_loser0;
  logic [LABEL_W-1:0] set_loser1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_lost <= 1'b0;
    end else begin
      set_valid <= d_decide && labeled_now;
      set_lost <= d_decide && loser_count != '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    set_new <= !any_root;
    set_label <= winner;
    set_loser0 <= loser0;
    set_loser1 <= loser1;
  end

  // the sets as they stand after the pending update
  logic [LABELS-1:0] written_now;
  logic [LABELS-1:0] root_now;

  always_comb begin
    written_now = written_cur;
    root_now = is_root;
    if (set_valid) begin
      written_now[set_label] = 1'b1;
    end
    if (set_valid && set_new) begin
      root_now[set_label] = 1'b1;
    end
    if (set_lost) begin
      root_now[set_loser0] = 1'b0;
      root_now[set_loser1] = 1'b0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_cur <= '0;
    end else if (stack_start || row_step) begin
      written_cur <= '0;
    end else if (!final_step) begin
      written_cur <= written_now;
    end
  end

  // row-end clock gate
  logic row_clk;

  clock_gate u_row_gate (
    .clk     (clk),
    .en      (stack_start || retire_start),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_prev <= '0;
      retiring <= '0;
    end else if (stack_start) begin
      written_prev <= '0;
      retiring <= '0;
    end else if (row_step) begin
      retiring <= written_prev & ~written_now & root_now;
      written_prev <= written_now;
    end else if (final_step) begin
      retiring <= written_prev & root_now;
    end
  end

  always_ff @(posedge unit_clk) begin
    is_root <= root_now;
  end

  assign free_set = ~(written_prev | written_cur | retiring);

  // lowest free label in two register stages
  logic [GROUPS-1:0] group_any;
  logic [3:0]        group_low [GROUPS];
  logic [1:0]        free_settle;
  logic              free_change;

  assign free_change = stack_start || row_step;

  // the label allocated in the last cycle is not in written_cur yet, so it is masked here
  logic [15:0] alloc_bit;
  logic [15:0] group_free [GROUPS];

  always_comb begin
    alloc_bit = '0;
    alloc_bit[set_label[3:0]] = set_valid && set_new;
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = free_set[g * 16 +: 16];
      if (set_label[LABEL_W-1:4] == GROUP_AW'(g)) begin
        group_free[g] = group_free[g] & ~alloc_bit;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] <= |group_free[g];
      group_low[g] <= lowest16(group_free[g]);
    end
  end

  always_ff @(posedge unit_clk) begin
    free_none <= ~|group_any;
    free_label <= '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        free_label <= {GROUP_AW'(g), group_low[g]};
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_settle <= 2'd2;
    end else if (free_change || (d_decide && labeled_now && !any_root)) begin
      free_settle <= 2'd2;
    end else if (free_settle != 2'd0) begin
      free_settle <= free_settle - 1'b1;
    end
  end

  assign free_valid = (free_settle == 2'd0);

  // the winner of a join is never a free label
  winner_in_use: assert property (@(posedge clk) disable iff (!rst_n)
    broadcast |-> !free_set[winner] || (set_valid && set_label == winner));

  // retirement scan over the retiring set, in ascending label order

  logic [GROUP_AW-1:0] scan_group;
  logic [15:0]         scan_bits;
  logic                scan_loaded;
  logic [3:0]          scan_low;

  assign scan_low = lowest16(scan_bits);
  assign ret_valid = (retire_busy && scan_loaded && scan_bits != '0) ||
                     (state == S_TRAILER && !tr_outstanding);
  assign ret_trailer = (state == S_TRAILER);
  assign ret_label = {scan_group, scan_low};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_busy <= 1'b0;
      scan_group <= '0;
      scan_loaded <= 1'b0;
      scan_bits <= '0;
    end else if (retire_start) begin
      retire_busy <= 1'b1;
      scan_group <= '0;
      scan_loaded <= 1'b0;
    end else if (retire_busy) begin
      if (!scan_loaded) begin
        scan_bits <= retiring[scan_group * 16 +: 16];
        scan_loaded <= 1'b1;
      end else if (scan_bits == '0) begin
        scan_loaded <= 1'b0;
        scan_group <= scan_group + 1'b1;
        if (scan_group == GROUP_AW'(GROUPS - 1)) begin
          retire_busy <= 1'b0;
        end
      end else if (ret_ready) begin
        scan_bits[scan_low] <= 1'b0;
      end
    end
  end

  // stack control

  logic retire_done;

  assign retire_done = !retire_busy;
  assign stack_start = (state == S_IDLE) && c_pixel && c_entry.first;
  assign c_drop = (state == S_IDLE) && c_pixel && !c_entry.first;
  assign row_step = ((state == S_ROW_END) || (state == S_LAST_ROW)) && retire_done;
  assign final_step = (state == S_FINAL) && retire_done;
  assign retire_start = row_step || final_step;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      tr_outstanding <= 1'b0;
      tr_overflow <= '0;
      tr_stalls <= '0;
      tr_cut <= 1'b0;
      tr_frame_error <= 1'b0;
      stack_frame_error <= 1'b0;
      cut_error <= 1'b0;
      end_cut <= 1'b0;
      end_error <= 1'b0;
      overflow_count <= '0;
      stall_count <= '0;
    end else begin
      if (stack_start || (state == S_TRAILER && ret_ready)) begin
        overflow_count <= '0;
        stall_count <= '0;
      end else begin
        if (d_decide && overflow_now) begin
          overflow_count <= overflow_count + 1'b1;
        end
        if (d_valid && !d_decide && running) begin
          stall_count <= stall_count + 1'b1;
        end
      end

      if (stack_done) begin
        tr_outstanding <= 1'b0;
      end

      unique case (state)
        S_IDLE: begin
          if (stack_start) begin
            state <= S_RUN;
          end else if (c_valid && c_entry.marker) begin
            cut_error <= c_entry.frame_error;
            state <= S_CUT;
          end
        end
        S_RUN: begin
          if (d_decide && d_last) begin
            stack_frame_error <= d_frame_error;
            state <= S_LAST_ROW;
          end else if (d_decide && d_x == LAST_X) begin
            state <= S_ROW_END;
          end else if (!d_valid && c_valid && (c_entry.marker || c_entry.first)) begin
            // a first pixel without the last one before it ends the stack as cut
            cut_error <= c_entry.marker && c_entry.frame_error;
            state <= S_CUT;
          end
        end
        S_ROW_END: begin
          if (row_step) begin
            state <= S_RUN;
          end
        end
        S_LAST_ROW: begin
          if (row_step) begin
            state <= S_FINAL;
          end
        end
        S_FINAL: begin
          if (final_step) begin
            state <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          if (retire_done) begin
            end_cut <= 1'b0;
            end_error <= stack_frame_error;
            state <= S_TRAILER;
          end
        end
        S_CUT: begin
          if (retire_done) begin
            end_cut <= 1'b1;
            end_error <= cut_error;
            state <= S_TRAILER;
          end
        end
        S_TRAILER: begin
          if (ret_valid && ret_ready) begin
            tr_outstanding <= 1'b1;
            tr_overflow <= overflow_count;
            tr_stalls <= stall_count;
            tr_cut <= end_cut;
            tr_frame_error <= end_error;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // statistics operation register

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (d_decide && labeled_now) begin
      op_valid <= 1'b1;
    end else if (op_ready) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (d_decide && labeled_now) begin
      op_new <= !any_root;
      op_label <= winner;
      op_merge <= {loser_count == 3'd2, loser_count != 3'd0};
      op_loser0 <= loser0;
      op_loser1 <= loser1;
      op_x <= d_x;
      op_row <= d_row;
      op_range <= d_range;
      op_peak <= d_peak;
    end
  end

  assign lab_idle = (state == S_IDLE) && (queue_count == '0) && !c_valid && !d_valid &&
                    !op_valid && !cut_pending && !tr_outstanding;

  // The unit gate closes on lab_idle alone, so every pipeline must have
  // stopped by then. The free-label search may stop unsettled, since
  // stack_start restarts it.
  gate_closes_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    lab_idle |-> !ls_men && !reader_read && !reader_dummy && ls_read == '0 && !issue_found &&
                 !pa_tag0.valid && !pa_tag1.valid && !pa_tag2.valid && !pb_wen && !pend_valid &&
                 !set_valid && !retire_busy);

endmodule
