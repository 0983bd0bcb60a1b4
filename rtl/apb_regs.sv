// APB register file of the always-on strip
//
// Each access is decided at the end of its setup phase: read data and the
// refusal are registered then and shown in the access phase, and an accepted
// write takes effect at the end of the access phase. Status words from DET
// are taken on the synchronized request of the four-phase handshake, and
// only while DET is powered, clamped open and out of reset. DET's reset comes
// in through the sequencer's pclk flop, so no register here samples aresetn
// itself. The register groups stand behind clock gates that open only on the
// conditions that load them.
module apb_regs
  import hcfar_pkg::*;
(
  input  logic                pclk,
  input  logic                prst_n,
  input  logic                cfg_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,

  // APB
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  output logic                irq,

  // DET configuration
  output logic                cfg_enable,
  output logic                cfg_bist,
  output logic [ROW_W-1:0]    cfg_rows,
  output logic [1:0]          cfg_mode,
  output logic [3:0]          cfg_ref,
  output logic [2:0]          cfg_guard,
  output logic [FACTOR_W-1:0] cfg_factor,
  output logic [RANGE_W-1:0]  cfg_range_step,

  // status handshake
  input  logic                sts_req,
  input  logic [STS_W-1:0]    sts_data,
  output logic                sts_ack,

  // sequencer
  output logic                det_on,
  input  logic [2:0]          power_state,
  input  logic                det_live,
  input  logic                det_in_reset,
  input  logic                clamps_closing,
  input  logic                power_event
);

  // register map, word offsets
  localparam logic [9:0] CTRL = 10'h00;
  localparam logic [9:0] ROWS = 10'h01;
  localparam logic [9:0] CFAR = 10'h02;
  localparam logic [9:0] FACTOR = 10'h03;
  localparam logic [9:0] RANGE_STEP = 10'h04;
  localparam logic [9:0] POWER = 10'h05;
  localparam logic [9:0] POWER_STATE = 10'h06;
  localparam logic [9:0] BIST = 10'h07;
  localparam logic [9:0] STATUS = 10'h08;
  localparam logic [9:0] BIST_FAIL = 10'h09;
  localparam logic [9:0] OBJECTS = 10'h0a;
  localparam logic [9:0] OVERFLOW = 10'h0b;
  localparam logic [9:0] STALLS = 10'h0c;
  localparam logic [9:0] IRQ_STATUS = 10'h0d;
  localparam logic [9:0] IRQ_ENABLE = 10'h0e;
  localparam logic [9:0] ID = 10'h0f;

  localparam logic [31:0] ID_VALUE = 32'h4843_4641;
  localparam logic [2:0]  STATE_ON = 3'd4;
  localparam int          IRQ_W = 6;

  // register state
  logic                   enable;
  logic                   bist_running;
  logic                   drained;
  logic                   bist_done;
  logic                   bist_pass;
  logic                   stack_cut;
  logic                   overflow_flag;
  logic                   frame_error;
  logic [BIST_MACROS-1:0] bist_fail;
  logic [COUNT_W-1:0]     objects;
  logic [COUNT_W-1:0]     overflow;
  logic [31:0]            stalls;
  logic [IRQ_W-1:0]       irq_status;
  logic [IRQ_W-1:0]       irq_enable;

  // ENABLE and the BIST request as DET sees them
  // Both flops are cleared at once by aresetn (cfg_rst_n, the sequencer's
  // synchronizer) and follow their registers only while this file sees DET
  // out of reset. DET therefore starts no run or BIST between aresetn and the
  // edge at which STATUS.DRAINED stops being held by the reset: after a short
  // pulse DET leaves reset before this file has seen it, and would otherwise
  // start again on a request that the reset is about to clear. Every level
  // they pass lasts at least one pclk cycle, which DET's synchronizer takes.
  // In test mode DET follows ENABLE directly, since DET's reset then follows
  // aresetn alone.
  logic enable_seen;
  logic bist_seen;

  always_ff @(posedge pclk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      enable_seen <= 1'b0;
      bist_seen <= 1'b0;
    end else begin
      enable_seen <= enable && !det_in_reset;
      bist_seen <= bist_running && !det_in_reset;
    end
  end

  assign cfg_enable = test_mode ? enable : enable_seen;
  assign cfg_bist = bist_seen;

  // status request from DET
  logic req_sync;
  logic capture;

  sync_2ff u_req_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (sts_req),
    .q     (req_sync)
  );

  // The acknowledge falls with the synchronized request and loads no status,
  // so it stays on the free clock with the synchronizer.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      sts_ack <= 1'b0;
    end else begin
      sts_ack <= det_live && req_sync;
    end
  end

  assign capture = det_live && req_sync && !sts_ack;

  logic ev_stack;
  logic ev_bist;
  logic ev_drain;

  assign ev_stack = capture && sts_data[1];
  assign ev_bist = capture && sts_data[2];
  assign ev_drain = capture && sts_data[3];

  // access decode
  logic [9:0] word;
  logic       mapped;
  logic       power_on;
  logic       config_locked;
  logic       refuse;
  logic [31:0] read_value;

  // byte lane bits, upper write data and reserved status bits
  logic unused_bits;

  assign unused_bits = ^{paddr[1:0], pwdata[31:16], sts_data[95:94], sts_data[7]};

  assign word = paddr[11:2];
  assign mapped = word <= ID;
  assign power_on = power_state == STATE_ON;
  assign config_locked = enable || !drained;

  always_comb begin
    refuse = !mapped;
    if (pwrite) begin
      case (word)
        CTRL: begin
          refuse = pwdata[0] && ((!enable && !drained) || !power_on || bist_running);
        end
        ROWS: begin
          refuse = config_locked || pwdata[8:0] == '0 || pwdata[8:0] > 9'(MAX_ROWS);
        end
        CFAR: begin
          refuse = config_locked || pwdata[3:0] == '0 || pwdata[3:0] > 4'd8 ||
                   pwdata[6:4] > 3'd4 || pwdata[9:8] == 2'd3;
        end
        FACTOR, RANGE_STEP: begin
          refuse = config_locked;
        end
        BIST: begin
          refuse = pwdata[0] && (enable || !drained || !power_on || bist_running);
        end
        default: begin
          refuse = !mapped;
        end
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    case (word)
      CTRL: read_value[0] = enable;
      ROWS: read_value[ROW_W-1:0] = cfg_rows;
      CFAR: read_value[9:0] = {cfg_mode, 1'b0, cfg_guard, cfg_ref};
      FACTOR: read_value[FACTOR_W-1:0] = cfg_factor;
      RANGE_STEP: read_value[RANGE_W-1:0] = cfg_range_step;
      POWER: read_value[0] = det_on;
      POWER_STATE: read_value[2:0] = power_state;
      STATUS: read_value[5:0] = {frame_error, overflow_flag, stack_cut, bist_pass, bist_done, drained};
      BIST_FAIL: read_value[BIST_MACROS-1:0] = bist_fail;
      OBJECTS: read_value[COUNT_W-1:0] = objects;
      OVERFLOW: read_value[COUNT_W-1:0] = overflow;
      STALLS: read_value = stalls;
      IRQ_STATUS: read_value[IRQ_W-1:0] = irq_status;
      IRQ_ENABLE: read_value[IRQ_W-1:0] = irq_enable;
      ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // APB phases
  // The decision is also taken in a cycle of the access phase that waits for
  // PREADY, so that an access begun during reset completes normally.
  logic sample;
  logic write;

  assign sample = psel && (!penable || !pready);
  assign write = psel && penable && pready && pwrite && !pslverr;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pready <= 1'b0;
    end else begin
      pready <= 1'b1;
    end
  end

  // Every gate of the register file also opens in reset. The benches run two-state
  // from time zero, where the reset is low from the start without an edge, so the
  // registers take their reset values only on a clock.
  logic in_reset;

  assign in_reset = !prst_n;

  // read data and refusal
  // Their clock runs only while psel is high. Both return to 0 on the edge
  // that ends the access phase, with psel still high, so they read 0 between
  // accesses with the gate closed.
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk     (pclk),
    .en      (psel || in_reset),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge prst_n) begin
    if (!prst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      prdata <= (sample && !pwrite) ? read_value : '0;
      pslverr <= sample && refuse;
    end
  end

  // configuration registers, clocked by accepted writes
  logic config_clk;

  clock_gate u_config_gate (
    .clk     (pclk),
    .en      (write || in_reset),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge prst_n) begin
    if (!prst_n) begin
      cfg_rows <= 9'(MAX_ROWS);
      cfg_ref <= 4'd4;
      cfg_guard <= 3'd1;
      cfg_mode <= MODE_SO;
      cfg_factor <= 16'h0400;
      cfg_range_step <= 13'h0100;
      det_on <= 1'b0;
      irq_enable <= '0;
    end else begin
      case (word)
        ROWS: cfg_rows <= pwdata[ROW_W-1:0];
        CFAR: begin
          cfg_ref <= pwdata[3:0];
          cfg_guard <= pwdata[6:4];
          cfg_mode <= pwdata[9:8];
        end
        FACTOR: cfg_factor <= pwdata[FACTOR_W-1:0];
        RANGE_STEP: cfg_range_step <= pwdata[RANGE_W-1:0];
        POWER: det_on <= pwdata[0];
        IRQ_ENABLE: irq_enable <= pwdata[IRQ_W-1:0];
        default: ;
      endcase
    end
  end

  // control, status and interrupts
  // Their gate opens for every condition that loads one of them: a write, a
  // status word, DET's reset, the clamps closing and the sequencer's power
  // events. DET's reset and the clamps closing set DRAINED with no APB access.
  logic enable_write;
  logic bist_write;
  logic control_load;
  logic control_clk;

  assign enable_write = write && word == CTRL;
  assign bist_write = write && word == BIST && pwdata[0];
  assign control_load = write || capture || det_in_reset || clamps_closing || power_event || in_reset;

  clock_gate u_control_gate (
    .clk     (pclk),
    .en      (control_load),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  // Later assignments win: the sequencer closing the clamps or DET's reset
  // override a write or a status word in the same cycle.
  always_ff @(posedge control_clk or negedge prst_n) begin
    if (!prst_n) begin
      enable <= 1'b0;
      drained <= 1'b1;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= '0;
    end else begin
      if (capture) begin
        drained <= sts_data[0];
      end
      if (ev_bist) begin
        bist_running <= 1'b0;
        bist_done <= 1'b1;
        bist_pass <= sts_data[6];
        bist_fail <= sts_data[25:8];
      end

      // Setting ENABLE starts DET and clearing it asks DET to stop. Either
      // write clears DRAINED until a status word from an idle DET, which
      // after a stop is the drained word. DET's reset and the clamps closing
      // below set it instead where DET sends no word.
      if (enable_write) begin
        enable <= pwdata[0];
        if (pwdata[0] != enable) begin
          drained <= 1'b0;
        end
      end
      if (bist_write) begin
        bist_running <= 1'b1;
        bist_done <= 1'b0;
        bist_pass <= 1'b0;
        bist_fail <= '1;
      end

      if (det_in_reset) begin
        drained <= 1'b1;
        bist_running <= 1'b0;
      end
      if (clamps_closing) begin
        enable <= 1'b0;
        drained <= 1'b1;
        bist_running <= 1'b0;
      end
    end
  end

  // results of the last stack, clocked by the stack's status word
  logic result_clk;

  clock_gate u_result_gate (
    .clk     (pclk),
    .en      (ev_stack || in_reset),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge prst_n) begin
    if (!prst_n) begin
      stack_cut <= 1'b0;
      overflow_flag <= 1'b0;
      frame_error <= 1'b0;
      objects <= '0;
      overflow <= '0;
      stalls <= '0;
    end else begin
      stack_cut <= sts_data[4];
      overflow_flag <= sts_data[61:44] != '0;
      frame_error <= sts_data[5];
      objects <= sts_data[43:26];
      overflow <= sts_data[61:44];
      stalls <= sts_data[93:62];
    end
  end

  // interrupts, a new event wins over a clear in the same cycle
  logic [IRQ_W-1:0] irq_set;
  logic [IRQ_W-1:0] irq_clear;

  assign irq_set = {ev_stack && sts_data[61:44] != '0, ev_stack && sts_data[5], power_event, ev_drain,
                    ev_bist, ev_stack};
  assign irq_clear = (write && word == IRQ_STATUS) ? pwdata[IRQ_W-1:0] : '0;

  always_ff @(posedge control_clk or negedge prst_n) begin
    if (!prst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // irq follows IRQ_STATUS and IRQ_ENABLE one edge after they load, when their
  // gates may already be closed, so it stays on the free clock.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
