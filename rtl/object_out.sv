// Object record master: two 128-bit beats a record, then the stack trailer
// with TLAST. Records land in a two-entry buffer whose places object_stats
// reserves before it reads them, and the beats leave through an output register
// with a skid register, so m_obj_tready only selects between registers.
module object_out
  import hcfar_pkg::*;
#(
  localparam int RECORD_W = 233
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [ROW_W-1:0]      rows,

  // records from object_stats
  input  logic                  rec_reserve,
  output logic                  rec_ready,
  input  logic                  rec_valid,
  input  logic                  rec_trailer,
  input  logic [RECORD_W-1:0]   rec_data,

  // trailer fields from the labeler
  input  logic [COUNT_W-1:0]    tr_overflow,
  input  logic [31:0]           tr_stalls,
  input  logic                  tr_cut,
  input  logic                  tr_frame_error,
  input  logic                  lab_idle,
  input  logic                  stats_idle,

  // object record stream
  output logic [OBJ_W-1:0]      m_obj_tdata,
  output logic                  m_obj_tvalid,
  input  logic                  m_obj_tready,
  output logic                  m_obj_tlast,

  // stack status toward det_ctrl
  output logic                  stack_done,
  output logic [COUNT_W-1:0]    done_objects,
  output logic [COUNT_W-1:0]    done_overflow,
  output logic [31:0]           done_stalls,
  output logic                  done_cut,
  output logic                  done_frame_error,
  output logic                  labeler_idle
);

  localparam int BEAT0_W = 114;
  localparam int BEAT1_W = RECORD_W - BEAT0_W;

  // record buffer with reserved places

  logic [RECORD_W-1:0] buffer_data [2];
  logic                buffer_trailer [2];
  logic                buffer_head;
  logic                buffer_tail;
  logic [1:0]          buffer_count;
  logic [1:0]          reserved;
  logic                buffer_pop;
  logic                phase;
  logic [COUNT_W-1:0]  records_seen;
  logic [COUNT_W-1:0]  trailer_objects;

  assign rec_ready = (buffer_count + reserved) < 2'd2;

  // buffer clock gate
  // The gate is open while a place is reserved or filled and while a record
  // waits. The output, skid and stack status registers stay on clk, because
  // they launch the m_obj_ outputs or capture m_obj_tready.
  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (rec_reserve || rec_valid || buffer_count != 2'd0),
    .test_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (rec_valid) begin
      buffer_data[buffer_tail] <= rec_data;
      buffer_trailer[buffer_tail] <= rec_trailer;
    end
  end

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= 2'd0;
      reserved <= 2'd0;
      records_seen <= '0;
      trailer_objects <= '0;
    end else begin
      if (rec_valid) begin
        buffer_tail <= ~buffer_tail;
      end
      if (buffer_pop) begin
        buffer_head <= ~buffer_head;
      end
      buffer_count <= buffer_count + 2'(rec_valid) - 2'(buffer_pop);
      reserved <= reserved + 2'(rec_reserve) - 2'(rec_valid);
      if (rec_valid && rec_trailer) begin
        trailer_objects <= records_seen;
        records_seen <= '0;
      end else if (rec_valid) begin
        records_seen <= records_seen + 1'b1;
      end
    end
  end

  // beat formation

  logic                in_valid;
  logic                in_take;
  logic [OBJ_W-1:0]    in_data;
  logic                in_last;
  logic [RECORD_W-1:0] head_data;
  logic                skid_valid;

  assign head_data = buffer_data[buffer_head];
  assign in_valid = (buffer_count != 2'd0);
  assign in_last = buffer_trailer[buffer_head];
  assign in_take = in_valid && !skid_valid;
  assign buffer_pop = in_take && (in_last || phase);

  always_comb begin
    if (in_last) begin
      in_data = {2'b11, trailer_objects, tr_overflow, tr_cut, tr_overflow != '0, tr_frame_error,
                 rows, 78'd0};
    end else if (phase) begin
      in_data = {2'b10, head_data[RECORD_W-1:BEAT0_W], 7'd0};
    end else begin
      in_data = {2'b01, head_data[BEAT0_W-1:0], 12'd0};
    end
  end

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (in_take) begin
      phase <= !in_last && !phase;
    end
  end

  // output and skid registers

  logic [OBJ_W-1:0] skid_data;
  logic             skid_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_obj_tvalid <= 1'b0;
      m_obj_tdata <= '0;
      m_obj_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!m_obj_tvalid || m_obj_tready) begin
      if (skid_valid) begin
        m_obj_tvalid <= 1'b1;
        m_obj_tdata <= skid_data;
        m_obj_tlast <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        m_obj_tvalid <= in_valid;
        if (in_valid) begin
          m_obj_tdata <= in_data;
          m_obj_tlast <= in_last;
        end
      end
    end else if (in_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && m_obj_tvalid && !m_obj_tready) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  // stack status

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_done <= 1'b0;
      done_objects <= '0;
      done_overflow <= '0;
      done_stalls <= '0;
      done_cut <= 1'b0;
      done_frame_error <= 1'b0;
    end else begin
      stack_done <= m_obj_tvalid && m_obj_tready && m_obj_tlast;
      if (m_obj_tvalid && m_obj_tready && m_obj_tlast) begin
        done_objects <= trailer_objects;
        done_overflow <= tr_overflow;
        done_stalls <= tr_stalls;
        done_cut <= tr_cut;
        done_frame_error <= tr_frame_error;
      end
    end
  end

  assign labeler_idle = lab_idle && stats_idle && (buffer_count == 2'd0) && (reserved == 2'd0) &&
                        !m_obj_tvalid && !skid_valid;

endmodule
