// DET power sequencer: supply request, clamps, DET reset and stop request
//
// Power-up raises det_pwr_req only after a fresh low acknowledge, waits for
// the acknowledge, opens the clamps while DET's reset is still held and
// releases the reset last. Power-down asks DET to stop, waits for its stopped
// flag, then closes the clamps, asserts DET's reset and drops the request.
// In test mode the request, the clamps and DET's reset no longer depend on
// the scanned sequencer flops. aresetn reaches the sequencer and the register
// file only through one pclk flop, so each of their registers sees its fall
// and its rise at the same pclk edge.
module pwr_seq (
  input  logic       pclk,
  input  logic       prst_n,
  input  logic       test_mode,
  input  logic       aresetn,
  input  logic       det_on,
  input  logic       det_pwr_ack,
  input  logic       sts_stopped,
  output logic       det_pwr_req,
  output logic       clamp_en,
  output logic       det_rst_n,
  output logic       cfg_stop,
  output logic [2:0] power_state,
  output logic       clamps_closing,
  output logic       power_event,
  output logic       det_live,
  output logic       det_in_reset,
  output logic       aresetn_sync_n
);

  typedef enum logic [2:0] {
    OFF = 3'd0,
    WAIT_ACK_LOW = 3'd1,
    WAIT_ACK = 3'd2,
    OPEN = 3'd3,
    ON = 3'd4,
    STOPPING = 3'd5,
    CLOSED = 3'd6
  } state_t;

  // input synchronizers
  logic ack_sync;
  logic stopped_sync;

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (det_pwr_ack),
    .q     (ack_sync)
  );

  sync_2ff u_stopped_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (sts_stopped),
    .q     (stopped_sync)
  );

  // aresetn seen in pclk
  // The reset synchronizer is cleared at once by aresetn and released on the
  // second pclk edge after it rises, so it holds a pulse shorter than a pclk
  // cycle until at least one edge has passed. It resets the register file's
  // cfg_enable and cfg_bist flops. One flop on presetn's reset, the sync_1ff
  // wrapper, then samples it: it is the only strip flop whose input changes
  // with the asynchronous fall, and the sequencer and the register file use
  // its output alone, so they see aresetn fall at the first or second pclk
  // edge after it and rise at the third. The synchronizer stays in test mode
  // too: its asynchronous clear holds a short pulse where the raw port could
  // rise again before any strip flop had seen it.
  logic aresetn_seen;

  sync_2ff u_aresetn_sync (
    .clk   (pclk),
    .rst_n (aresetn),
    .d     (1'b1),
    .q     (aresetn_sync_n)
  );

  sync_1ff u_aresetn_seen (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (aresetn_sync_n),
    .q     (aresetn_seen)
  );

  // sequencer
  state_t state;
  state_t next_state;
  logic   open_wait;

  always_comb begin
    next_state = state;
    case (state)
      OFF: begin
        if (det_on) begin
          next_state = WAIT_ACK_LOW;
        end
      end

      WAIT_ACK_LOW: begin
        if (!det_on) begin
          next_state = OFF;
        end else if (!ack_sync) begin
          next_state = WAIT_ACK;
        end
      end

      WAIT_ACK: begin
        if (!det_on) begin
          next_state = OFF;
        end else if (ack_sync) begin
          next_state = OPEN;
        end
      end

      OPEN: begin
        if (open_wait) begin
          next_state = ON;
        end
      end

      ON: begin
        if (!det_on) begin
          next_state = STOPPING;
        end
      end

      // DET held in reset by aresetn has nothing left to finish
      STOPPING: begin
        if (stopped_sync || !aresetn_seen) begin
          next_state = CLOSED;
        end
      end

      CLOSED: begin
        next_state = OFF;
      end

      default: begin
        next_state = OFF;
      end
    endcase
  end

  // outputs come from their own flops so that they never glitch
  logic request;
  logic clamps_open;
  logic release_reset;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state <= OFF;
      open_wait <= 1'b0;
      request <= 1'b0;
      clamps_open <= 1'b0;
      release_reset <= 1'b0;
      cfg_stop <= 1'b0;
      clamps_closing <= 1'b0;
      power_event <= 1'b0;
    end else begin
      state <= next_state;
      open_wait <= state == OPEN && !open_wait;
      request <= next_state == WAIT_ACK || next_state == OPEN || next_state == ON ||
                 next_state == STOPPING || next_state == CLOSED;
      clamps_open <= next_state == OPEN || next_state == ON || next_state == STOPPING;
      release_reset <= next_state == ON || next_state == STOPPING;
      cfg_stop <= next_state == STOPPING;
      clamps_closing <= next_state == CLOSED && state != CLOSED;
      power_event <= next_state != state && (next_state == ON || next_state == OFF);
    end
  end

  assign power_state = state;

  // test mode overrides after the flops
  assign det_pwr_req = request || test_mode;
  assign clamp_en = clamps_open || test_mode;
  assign det_rst_n = aresetn && (release_reset || test_mode);

  // DET can answer the status handshake
  assign det_live = release_reset && aresetn_seen;
  assign det_in_reset = !aresetn_seen;

endmodule
