// Object statistics: one 256-bit record a label in four 512x64 macros. The
// record of the label last updated stays in an accumulator register, so a run
// of pixels of one object costs no memory access; a different label is read,
// merged with the pixel and any losers, and the old one written back. Retiring
// records are read on idle cycles and passed to object_out in request order.
module object_stats
  import hcfar_pkg::*;
#(
  localparam int RECORD_W = 233
) (
  input  logic                  clk,
  // the assertion's disable iff reads the reset on the clock as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  scan_en,

  // statistics operations
  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic                  op_new,
  input  logic [LABEL_W-1:0]    op_label,
  input  logic [1:0]            op_merge,
  input  logic [LABEL_W-1:0]    op_loser0,
  input  logic [LABEL_W-1:0]    op_loser1,
  input  logic [X_W-1:0]        op_x,
  input  logic [ROW_W-1:0]      op_row,
  input  logic [RANGE_W-1:0]    op_range,
  input  logic [SUM_W-1:0]      op_peak,

  // retirement requests
  input  logic                  ret_valid,
  output logic                  ret_ready,
  input  logic                  ret_trailer,
  input  logic [LABEL_W-1:0]    ret_label,

  // records toward object_out
  output logic                  rec_reserve,
  input  logic                  rec_ready,
  output logic                  rec_valid,
  output logic                  rec_trailer,
  output logic [RECORD_W-1:0]   rec_data,
  output logic                  stats_idle,

  // memory test
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic [3:0]            bist_fail
);

  localparam int QUEUE_DEPTH = 2;
  localparam int MACROS = 4;
  localparam int WORD_W = 64;

  typedef struct packed {
    logic [26:0]        sum_x;
    logic [26:0]        sum_row;
    logic [30:0]        sum_range;
    logic [33:0]        sum_peak;
    logic [COUNT_W-1:0] count;
    logic [X_W-1:0]     min_x;
    logic [X_W-1:0]     max_x;
    logic [ROW_W-1:0]   min_row;
    logic [ROW_W-1:0]   max_row;
    logic [RANGE_W-1:0] min_range;
    logic [RANGE_W-1:0] max_range;
    logic [SUM_W-1:0]   peak;
    logic [X_W-1:0]     peak_x;
    logic [ROW_W-1:0]   peak_row;
  } record_t;

  typedef struct packed {
    logic               new_label;
    logic [LABEL_W-1:0] label;
    logic [1:0]         merge;
    logic [LABEL_W-1:0] loser0;
    logic [LABEL_W-1:0] loser1;
    logic [X_W-1:0]     x;
    logic [ROW_W-1:0]   row;
    logic [RANGE_W-1:0] range;
    logic [SUM_W-1:0]   peak;
  } op_t;

  typedef enum logic [1:0] {
    T_NONE,
    T_OP,
    T_RECORD,
    T_TRAILER
  } kind_t;

  typedef struct packed {
    kind_t kind;
    logic  from_acc;
  } tag_t;

  typedef enum logic [1:0] {
    E_IDLE,
    E_BUSY,
    E_HOLD
  } engine_t;

  // merge of two records; an equal peak keeps the one first in raster order
  function automatic record_t combine(input record_t a, input record_t b);
    record_t r;
    r.count = a.count + b.count;
    r.min_x = (b.min_x < a.min_x) ? b.min_x : a.min_x;
    r.max_x = (b.max_x > a.max_x) ? b.max_x : a.max_x;
    r.min_row = (b.min_row < a.min_row) ? b.min_row : a.min_row;
    r.max_row = (b.max_row > a.max_row) ? b.max_row : a.max_row;
    r.min_range = (b.min_range < a.min_range) ? b.min_range : a.min_range;
    r.max_range = (b.max_range > a.max_range) ? b.max_range : a.max_range;
    if ({b.peak, ~b.peak_row, ~b.peak_x} > {a.peak, ~a.peak_row, ~a.peak_x}) begin
      r.peak = b.peak;
      r.peak_x = b.peak_x;
      r.peak_row = b.peak_row;
    end else begin
      r.peak = a.peak;
      r.peak_x = a.peak_x;
      r.peak_row = a.peak_row;
    end
    r.sum_x = a.sum_x + b.sum_x;
    r.sum_row = a.sum_row + b.sum_row;
    r.sum_range = a.sum_range + b.sum_range;
    r.sum_peak = a.sum_peak + b.sum_peak;
    return r;
  endfunction

  // unit clock gate
  // Every register below loads only on an offered operation, a retirement
  // request or work in flight (stats_idle low), so the gate closes between
  // them. The macro wrappers stay on clk.
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk     (clk),
    .en      (op_valid || ret_valid || !stats_idle),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // operation queue

  op_t                          queue [QUEUE_DEPTH];
  logic                         queue_head;
  logic                         queue_tail;
  logic [1:0]                   queue_count;
  logic                         queue_pop;
  op_t                          head;
  logic                         head_valid;

  assign op_ready = (queue_count != 2'(QUEUE_DEPTH));
  assign head = queue[queue_head];
  assign head_valid = (queue_count != 2'd0);

  always_ff @(posedge unit_clk) begin
    if (op_valid && op_ready) begin
      queue[queue_tail] <= '{new_label: op_new, label: op_label, merge: op_merge,
                             loser0: op_loser0, loser1: op_loser1, x: op_x, row: op_row,
                             range: op_range, peak: op_peak};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (op_valid && op_ready) begin
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + 2'(op_valid && op_ready) - 2'(queue_pop);
    end
  end

  // plan of the head operation

  record_t            acc;
  logic [LABEL_W-1:0] cur;
  logic               cur_valid;
  engine_t            engine;
  record_t            pixel;
  logic               hit_w;
  logic               hit_0;
  logic               hit_1;
  logic               hit;
  logic               write_back;
  logic [LABEL_W-1:0] plan_read [3];
  logic [LABEL_W-1:0] plan_addr [4];
  logic [3:0]         plan_write;
  logic [2:0]         plan_steps;

  assign pixel = '{count: COUNT_W'(1), min_x: head.x, max_x: head.x, min_row: head.row,
                   max_row: head.row, min_range: head.range, max_range: head.range,
                   peak: head.peak, peak_x: head.x, peak_row: head.row,
                   sum_x: 27'(head.x), sum_row: 27'(head.row), sum_range: 31'(head.range),
                   sum_peak: 34'(head.peak)};

  assign hit_w = cur_valid && !head.new_label && head.label == cur;
  assign hit_0 = cur_valid && head.merge[0] && head.loser0 == cur;
  assign hit_1 = cur_valid && head.merge[1] && head.loser1 == cur;
  assign hit = hit_w || hit_0 || hit_1;
  assign write_back = cur_valid && !hit && !(head.new_label && head.label == cur);

  // reads first, the write-back before the first read data changes acc
  always_comb begin
    logic [1:0] n;
    n = 2'd0;
    for (int i = 0; i < 3; i++) begin
      plan_read[i] = head.label;
    end
    if (!head.new_label && !hit_w) begin
      plan_read[n] = head.label;
      n = n + 1'b1;
    end
    if (head.merge[0] && !hit_0) begin
      plan_read[n] = head.loser0;
      n = n + 1'b1;
    end
    if (head.merge[1] && !hit_1) begin
      plan_read[n] = head.loser1;
      n = n + 1'b1;
    end

    plan_write = 4'b0000;
    plan_addr[0] = plan_read[0];
    plan_addr[1] = plan_read[1];
    plan_addr[2] = plan_read[2];
    plan_addr[3] = plan_read[2];
    if (write_back) begin
      if (n == 2'd0) begin
        plan_addr[0] = cur;
        plan_write[0] = 1'b1;
      end else if (n == 2'd1) begin
        plan_addr[1] = cur;
        plan_write[1] = 1'b1;
      end else begin
        plan_addr[2] = cur;
        plan_write[2] = 1'b1;
        plan_addr[3] = plan_read[2];
      end
    end
    plan_steps = 3'(n) + 3'(write_back);
  end

  // engine

  logic [LABEL_W-1:0] step_addr [4];
  logic [3:0]         step_write;
  logic [2:0]         step_count;
  logic [2:0]         step_next;
  logic [1:0]         step_index;
  logic               base_pixel;
  logic               load_pixel;
  logic               st_men;
  logic               st_wen;
  logic [LABEL_W-1:0] st_addr;
  tag_t               tag0;
  tag_t               tag1;
  tag_t               tag2;
  // the top 23 bits of the record word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACROS*WORD_W-1:0] st_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  record_t            read_record;
  logic               start_op;
  logic               start_inline;
  logic               take_retire;
  logic               retire_from_acc;
  logic               op_data;
  logic               op_done;

  assign read_record = record_t'(st_dout[RECORD_W-1:0]);
  assign step_index = step_next[1:0];
  assign op_data = (tag2.kind == T_OP);

  assign start_op = (engine == E_IDLE) && head_valid;
  assign start_inline = start_op && (plan_steps == 3'd0);
  assign op_done = (engine == E_BUSY) && (step_next == step_count) &&
                   !(tag1.kind == T_OP) && !(tag0.kind == T_OP);
  assign queue_pop = start_inline || op_done;

  // records leave only between operations, once every queued operation is merged
  assign take_retire = (engine == E_IDLE) && !head_valid && ret_valid && rec_ready;
  assign ret_ready = take_retire;
  assign rec_reserve = take_retire;
  assign retire_from_acc = !ret_trailer && cur_valid && ret_label == cur;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= E_IDLE;
      cur_valid <= 1'b0;
      step_next <= '0;
      step_count <= '0;
      base_pixel <= 1'b0;
      load_pixel <= 1'b0;
      st_men <= 1'b0;
      st_wen <= 1'b0;
      tag0 <= '{kind: T_NONE, from_acc: 1'b0};
      tag1 <= '{kind: T_NONE, from_acc: 1'b0};
      tag2 <= '{kind: T_NONE, from_acc: 1'b0};
    end else begin
      tag1 <= tag0;
      tag2 <= tag1;
      st_men <= 1'b0;
      st_wen <= 1'b0;
      tag0 <= '{kind: T_NONE, from_acc: 1'b0};
      load_pixel <= 1'b0;

      unique case (engine)
        E_IDLE: begin
          if (start_op) begin
            if (plan_steps != 3'd0) begin
              st_men <= 1'b1;
              st_wen <= plan_write[0];
              tag0.kind <= plan_write[0] ? T_NONE : T_OP;
              step_next <= 3'd1;
              step_count <= plan_steps;
              base_pixel <= !hit && !head.new_label;
              load_pixel <= head.new_label;
              engine <= E_BUSY;
            end else begin
              cur_valid <= 1'b1;
            end
          end else if (take_retire) begin
            if (ret_trailer) begin
              tag0 <= '{kind: T_TRAILER, from_acc: 1'b0};
            end else if (retire_from_acc) begin
              tag0 <= '{kind: T_RECORD, from_acc: 1'b1};
              engine <= E_HOLD;
            end else begin
              st_men <= 1'b1;
              tag0 <= '{kind: T_RECORD, from_acc: 1'b0};
            end
          end
        end
        E_BUSY: begin
          if (step_next != step_count) begin
            st_men <= 1'b1;
            st_wen <= step_write[step_index];
            tag0.kind <= step_write[step_index] ? T_NONE : T_OP;
            step_next <= step_next + 1'b1;
          end
          if (op_data) begin
            base_pixel <= 1'b0;
          end
          if (op_done) begin
            cur_valid <= 1'b1;
            engine <= E_IDLE;
          end
        end
        E_HOLD: begin
          if (tag2.from_acc) begin
            cur_valid <= 1'b0;
            engine <= E_IDLE;
          end
        end
        default: begin
          engine <= E_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start_op) begin
      for (int i = 0; i < 4; i++) begin
        step_addr[i] <= plan_addr[i];
      end
      step_write <= plan_write;
      cur <= head.label;
    end
    if (start_op) begin
      st_addr <= plan_addr[0];
    end else if (engine == E_BUSY) begin
      st_addr <= step_addr[step_index];
    end else begin
      st_addr <= ret_label;
    end
  end

  // accumulator
  record_t merge_a;
  record_t merge_b;
  record_t merged;

  assign merge_a = (op_data && base_pixel) ? pixel : acc;
  assign merge_b = op_data ? read_record : pixel;
  assign merged = combine(merge_a, merge_b);

  always_ff @(posedge unit_clk) begin
    if (start_op && hit) begin
      acc <= merged;
    end else if ((start_op && head.new_label && !write_back) || load_pixel) begin
      acc <= pixel;
    end else if (op_data) begin
      acc <= merged;
    end
  end

  // macros

  logic [MACROS*WORD_W-1:0] st_din;

  assign st_din = {{(MACROS * WORD_W - RECORD_W){1'b0}}, acc};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_512x64 u_stats (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .men       (st_men),
      .wen       (st_wen),
      .ren       (st_men & ~st_wen),
      .addr      (st_addr),
      .din       (st_din[m * WORD_W +: WORD_W]),
      .bm        ({WORD_W{1'b1}}),
      .dout      (st_dout[m * WORD_W +: WORD_W]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[m])
    );
  end

  // records toward object_out

  assign rec_valid = (tag2.kind == T_RECORD) || (tag2.kind == T_TRAILER);
  assign rec_trailer = (tag2.kind == T_TRAILER);
  assign rec_data = tag2.from_acc ? acc : read_record;

  assign stats_idle = (engine == E_IDLE) && !head_valid && (tag0.kind == T_NONE) &&
                      (tag1.kind == T_NONE) && (tag2.kind == T_NONE);

  // a macro access or a pixel load is always followed by work that holds the gate open
  gate_open_after_access: assert property (@(posedge clk) disable iff (!rst_n)
    (st_men || load_pixel) |-> !stats_idle);

endmodule
