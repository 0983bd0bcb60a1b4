// DET control: reset synchronizer, configuration snapshot, stop, BIST and status
//
// When DET is idle and the synchronized cfg_enable is high, DET copies the
// configuration and runs. Clearing ENABLE or raising cfg_stop stops the input.
// A stack whose input has ended completes normally, one still open is cut
// once the datapath has emptied, and DET reports drained when every output
// has left. Each stack end, BIST run and stop is reported by a status word
// over a four-phase handshake with the always-on strip.
module det_ctrl
  import hcfar_pkg::*;
(
  input  logic                   clk,
  input  logic                   det_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  output logic                   rst_n,

  // configuration from the strip
  input  logic                   cfg_enable,
  input  logic                   cfg_stop,
  input  logic                   cfg_bist,
  input  logic [ROW_W-1:0]       cfg_rows,
  input  logic [1:0]             cfg_mode,
  input  logic [3:0]             cfg_ref,
  input  logic [2:0]             cfg_guard,
  input  logic [FACTOR_W-1:0]    cfg_factor,
  input  logic [RANGE_W-1:0]     cfg_range_step,

  // snapshot and stop control
  output logic                   run,
  output logic [ROW_W-1:0]       rows,
  output logic [1:0]             mode,
  output logic [3:0]             ref_cells,
  output logic [2:0]             guard,
  output logic [FACTOR_W-1:0]    factor,
  output logic [RANGE_W-1:0]     range_step,
  output logic                   in_stop,
  output logic                   stack_cut,

  // datapath and output state
  input  logic                   stack_open,
  input  logic                   input_done,
  input  logic                   datapath_idle,
  input  logic                   range_idle,

  // labeler results
  input  logic                   stack_done,
  input  logic                   labeler_idle,
  input  logic [COUNT_W-1:0]     done_objects,
  input  logic [COUNT_W-1:0]     done_overflow,
  input  logic [31:0]            done_stalls,
  input  logic                   done_cut,
  input  logic                   done_frame_error,

  // memory BIST
  output logic                   mbist_clk,
  output logic                   bist_start,
  input  logic                   bist_done,
  input  logic                   bist_pass,
  input  logic [BIST_MACROS-1:0] bist_fail,

  // status handshake
  output logic                   sts_req,
  output logic [STS_W-1:0]       sts_data,
  input  logic                   sts_ack,
  output logic                   sts_stopped
);

  // reset synchronizer, bypassed in test mode
  logic rst_sync_n;

  sync_2ff u_reset_sync (
    .clk   (clk),
    .rst_n (det_rst_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

  reset_mux u_rst_mux (
    .test_mode  (test_mode),
    .sync_rst_n (rst_sync_n),
    .raw_rst_n  (det_rst_n),
    .rst_n      (rst_n)
  );

  // strip crossings
  logic enable_sync;
  logic stop_sync;
  logic bist_sync;
  logic ack_sync;

  sync_2ff u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_enable),
    .q     (enable_sync)
  );

  sync_2ff u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_stop),
    .q     (stop_sync)
  );

  sync_2ff u_bist_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_bist),
    .q     (bist_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sts_ack),
    .q     (ack_sync)
  );

  logic stop_request;

  assign stop_request = !enable_sync || stop_sync;

  // idle filter
  // The idle flags of neighbouring units are registered, so a pixel moving
  // from one unit to the next can leave all of them idle for a cycle. We take
  // DET as empty only after the flags have held for IDLE_HOLD cycles.
  localparam int IDLE_HOLD = 4;

  logic       all_idle;
  logic [2:0] idle_count;
  logic       quiet;

  assign all_idle = datapath_idle && labeler_idle && range_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!all_idle) begin
      idle_count <= '0;
    end else if (idle_count != 3'(IDLE_HOLD)) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign quiet = all_idle && (idle_count == 3'(IDLE_HOLD));

  // run and stop sequence
  typedef enum logic [2:0] {
    IDLE,
    RUN,
    HALT,
    CUT,
    TRAILER,
    FINISH,
    BIST
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [1:0] settle_count;
  logic       start_run;
  logic       start_bist;
  logic       drain_event;
  logic       cut_pending;
  logic       stack_seen;

  logic       bist_served;

  // Both starts follow levels, not edges, so that an ENABLE cleared and set
  // again, or a BIST request, arriving during a stop still acts after it.
  // A BIST request is served once until cfg_bist falls.
  assign start_run = (state == IDLE) && enable_sync && !stop_sync;
  assign start_bist = (state == IDLE) && bist_sync && !bist_served && !stop_sync && !start_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_served <= 1'b0;
    end else if (!bist_sync) begin
      bist_served <= 1'b0;
    end else if (start_bist) begin
      bist_served <= 1'b1;
    end
  end

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (start_run) begin
          next_state = RUN;
        end else if (start_bist) begin
          next_state = BIST;
        end
      end

      RUN: begin
        if (stop_request) begin
          next_state = HALT;
        end
      end

      // in_stop is high from HALT on, and voxel_in gets a few cycles to show
      // a beat taken on the same edge. A stack whose last beat is in
      // completes, and one opened behind it during the flush pass is cut
      // after the first one's trailer. voxel_in drops an open stack by itself
      // once in_stop is high, so we remember that one was open.
      HALT: begin
        if (settle_count == '0) begin
          if (input_done) begin
            next_state = TRAILER;
          end else if (stack_seen || stack_open) begin
            next_state = CUT;
          end else begin
            next_state = FINISH;
          end
        end
      end

      CUT: begin
        if (datapath_idle) begin
          next_state = TRAILER;
        end
      end

      TRAILER: begin
        if (stack_done) begin
          next_state = cut_pending ? CUT : FINISH;
        end
      end

      FINISH: begin
        if (quiet) begin
          next_state = IDLE;
        end
      end

      BIST: begin
        if (bist_done) begin
          next_state = IDLE;
        end
      end

      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      stack_cut <= 1'b0;
      drain_event <= 1'b0;
      cut_pending <= 1'b0;
      stack_seen <= 1'b0;
      run <= 1'b0;
      in_stop <= 1'b1;
    end else begin
      state <= next_state;
      settle_count <= (state == HALT) ? settle_count - 1'b1 : '1;
      stack_cut <= state == CUT && next_state == TRAILER;
      if (state == HALT) begin
        cut_pending <= input_done && stack_open;
      end else if (state == CUT) begin
        cut_pending <= 1'b0;
      end
      stack_seen <= stack_open || (stack_seen && state == HALT);
      drain_event <= state == FINISH && next_state == IDLE;
      run <= next_state != IDLE && next_state != BIST;
      in_stop <= next_state != RUN;
    end
  end

  // configuration snapshot on its own clock gate
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk     (clk),
    .en      (start_run),
    .test_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows <= '0;
      mode <= '0;
      ref_cells <= '0;
      guard <= '0;
      factor <= '0;
      range_step <= '0;
    end else begin
      rows <= cfg_rows;
      mode <= cfg_mode;
      ref_cells <= cfg_ref;
      guard <= cfg_guard;
      factor <= cfg_factor;
      range_step <= cfg_range_step;
    end
  end

  // BIST start and clock
  // mbist's clock runs from the cycle before its start pulse until its done
  // pulse has been seen here, by when it has returned bist_cmd to 0.
  logic bist_clock_en;
  logic bist_launched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clock_en <= 1'b0;
      bist_launched <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_clock_en <= next_state == BIST;
      bist_launched <= state == BIST;
      bist_start <= state == BIST && !bist_launched;
    end
  end

  clock_gate u_bist_gate (
    .clk     (clk),
    .en      (bist_clock_en),
    .test_en (scan_en),
    .gclk    (mbist_clk)
  );

  // pending status events
  logic stack_pending;
  logic bist_pending;
  logic drain_pending;
  logic handshake_idle;
  logic load;

  assign handshake_idle = !sts_req && !ack_sync;
  assign load = handshake_idle && (stack_pending || bist_pending || drain_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_pending <= 1'b0;
      bist_pending <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      stack_pending <= stack_done || (stack_pending && !load);
      bist_pending <= (state == BIST && bist_done) || (bist_pending && !load);
      drain_pending <= drain_event || (drain_pending && !load);
    end
  end

  // status word on its own clock gate, stable while sts_req is high
  // It has no reset: DET's reset clears sts_req at once, and the strip may
  // still take, in the pclk cycle after, a word that it saw requested before,
  // so the word must not change under it. The strip reads it only on a
  // request, which always follows a load.
  logic [STS_W-1:0] word;
  logic             status_clk;

  always_comb begin
    word = '0;
    word[0] = state == IDLE;
    word[1] = stack_pending;
    word[2] = bist_pending;
    word[3] = drain_pending;
    word[4] = done_cut;
    word[5] = done_frame_error;
    word[6] = bist_pass;
    word[25:8] = bist_fail;
    word[43:26] = done_objects;
    word[61:44] = done_overflow;
    word[93:62] = done_stalls;
  end

  clock_gate u_status_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    sts_data <= word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_req <= 1'b0;
    end else if (load) begin
      sts_req <= 1'b1;
    end else if (ack_sync) begin
      sts_req <= 1'b0;
    end
  end

  // stopped once idle with every status word delivered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_stopped <= 1'b0;
    end else begin
      sts_stopped <= stop_sync && state == IDLE && handshake_idle &&
                     !stack_pending && !bist_pending && !drain_pending;
    end
  end

endmodule
