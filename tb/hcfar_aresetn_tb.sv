// aresetn falling inside a pclk edge's setup window, on the top's netlist with sampling cell models

`timescale 1ns / 1ps

module hcfar_aresetn_tb;

  // The marker comes 1 ps before aresetn falls, and a strip cell picks at a
  // clock edge up to W = 100 ps after the marker. The fall comes 30, 10, 50,
  // 70 or 90 ps before the pclk edge, the next offset each trial.
  localparam real WINDOW_NS = 0.100;
  localparam real MARK_LEAD_NS = 0.001;
  localparam real FALL_OFFSETS_NS[5] = '{0.030, 0.010, 0.050, 0.070, 0.090};
  localparam real ARESET_HOLD_NS = 200.0;

  localparam string CASE_STOPPING = "small";
  localparam string CASE_CAPTURE = "overflow";

  localparam int ERRORS_SHOWN = 60;

  // run options
  string test_name = "stopping";
  int trials = 48;
  int unsigned sample_seed = 1;

  // pclk at exactly 20 ns keeps its edges on the 1 ps grid, where the falls aim
  real pclk_period_ns = 20.0;
  real time_limit_ns;

  int failed_trials = 0;

  `include "hcfar_bench_scaffold.svh"

  // Netlist probes: the sequencer's state flops, the clamp enable and the
  // strip's sts_req at the clamp of sts_req, and the synchronized request.
  // DET's own pins are read through u_det, which runs from its RTL.
  logic [2:0] seq_state;
  logic clamp_en;
  logic strip_sts_req;
  logic req_sync;

  assign seq_state = {dut.\u_seq.state[2]$_DFF_PN0_ .Q, dut.\u_seq.state[1]$_DFF_PN0_ .Q,
                      dut.\u_seq.state[0]$_DFF_PN0_ .Q};
  assign clamp_en = dut.\u_status_clamp.g_bit[97].u_and .B;
  assign strip_sts_req = dut.\u_status_clamp.g_bit[97].u_and .X;
  assign req_sync = dut.\u_regs.u_req_sync.u_stage2 .Q;

  // stream monitor
  int range_words = 0;
  int obj_beats = 0;

  always @(posedge aclk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      beat_next++;
      beats_taken++;
    end
    if (m_range_tvalid && m_range_tready)
      range_words++;
    if (m_obj_tvalid && m_obj_tready)
      obj_beats++;
    if (!aresetn && (s_axis_tready || m_range_tvalid || m_obj_tvalid))
      fail("a stream handshake output is high during aresetn");
  end

  // a write whose refusal the caller judges
  task automatic apb_try_write(input logic [11:0] address, input logic [31:0] data, output bit refused);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, refused);
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data, input string what);
    bit refused;
    apb_try_write(address, data, refused);
    if (refused)
      fail($sformatf("%s: write of %08h to %03h refused", what, data, address));
  endtask

  task automatic start_up();
    logic [31:0] data;
    pulse_resets();
    apb_read(REG_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("after reset: STATUS reads %08h", data));
  endtask

  // DET_ON up to ON with DET drained, and IRQ_STATUS cleared
  task automatic power_up(input string what);
    bit reached;
    logic [31:0] data;
    apb_write_ok(REG_POWER, 32'h1, what);
    apb_poll_until(REG_POWER_STATE, 32'h7, PS_ON, 400, {what, ": POWER_STATE ON"}, reached);
    apb_poll_until(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, 200, {what, ": DRAINED"}, reached);
    apb_read(REG_IRQ_STATUS, data);
    if (!data[IRQ_POWER])
      fail($sformatf("%s: IRQ_STATUS %08h without POWER", what, data));
    apb_write_ok(REG_IRQ_STATUS, IRQ_ALL, what);
  endtask

  task automatic configure(input int index, output bit refused);
    bit one;
    refused = 1'b0;
    apb_try_write(REG_ROWS, 32'(cases[index].rows), one);
    refused |= one;
    apb_try_write(REG_CFAR, cases[index].cfar, one);
    refused |= one;
    apb_try_write(REG_FACTOR, 32'(cases[index].factor), one);
    refused |= one;
    apb_try_write(REG_RANGE_STEP, 32'(cases[index].range_step), one);
    refused |= one;
  endtask

  task automatic start_stack(input int index);
    @(negedge aclk);
    offer_stack(index);
  endtask

  // the marker, aresetn's fall offset_ns before the given pclk edge, and the edge
  task automatic fall_before(input realtime edge_ns, input real offset_ns);
    #(edge_ns - offset_ns - MARK_LEAD_NS - $realtime);
    sampling_window::mark_ns = $realtime;
    -> sampling_window::mark;
    #(MARK_LEAD_NS);
    aresetn = 1'b0;
    @(posedge pclk);
    if ($realtime != edge_ns)
      fail($sformatf("pclk edge at %0.3f ns, expected at %0.3f ns", $realtime, edge_ns));
  endtask

  task automatic release_aresetn();
    #(ARESET_HOLD_NS);
    @(negedge aclk);
    aresetn = 1'b1;
  endtask

  // Sequencer states from the marker on, each new one once, and the pclk
  // edges from which the clamps are closed, DET's reset is low and
  // det_pwr_req is low
  bit tracing = 1'b0;
  logic [2:0] trace[$];
  int trace_edge = 0;
  int clamp_fall_edge = -1;
  int request_fall_edge = -1;
  int reset_low_edge = -1;

  always @(negedge pclk) begin
    if (tracing) begin
      trace_edge++;
      if (trace.size() == 0 || trace[$] !== seq_state)
        trace.push_back(seq_state);
      if (clamp_fall_edge < 0 && clamp_en === 1'b0)
        clamp_fall_edge = trace_edge;
      if (request_fall_edge < 0 && det_pwr_req === 1'b0)
        request_fall_edge = trace_edge;
      if (reset_low_edge < 0 && dut.u_det.det_rst_n === 1'b0)
        reset_low_edge = trace_edge;
    end
  end

  function automatic string trace_text();
    string text;
    text = "";
    foreach (trace[i])
      text = {text, (i == 0) ? "" : " -> ", $sformatf("%0d", trace[i])};
    return text;
  endfunction

  // The trace must reach OFF through CLOSED and never show 7 or an unknown state.
  function automatic string trace_fault();
    bit closed;
    closed = 1'b0;
    foreach (trace[i]) begin
      if ($isunknown(trace[i]))
        return "through an unknown state";
      if (trace[i] == 3'd7)
        return "through state 7";
      if (trace[i] == 3'(PS_CLOSED))
        closed = 1'b1;
      if (trace[i] == 3'(PS_OFF))
        return closed ? "" : "to OFF without CLOSED";
    end
    return "and never reached OFF";
  endfunction

  // Runs

  // POWER.DET_ON is cleared while m_obj_tready holds a stack's records, so
  // the sequencer waits in STOPPING, and aresetn then falls just before a
  // pclk edge. The sequencer must pass CLOSED, which clears ENABLE and sets
  // DRAINED, and the power-up after it must accept a configuration write.
  task automatic test_stopping();
    int index;
    int picks_before;
    int beats_before;
    bit refused;
    bit reached;
    bit trial_failed;
    realtime edge_ns;
    real offset_ns;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] irq_status;
    string what;

    index = use_case(CASE_STOPPING);
    power_up("first power-up");
    configure(index, refused);
    if (refused)
      fail("first configuration: a write was refused");

    for (int trial = 0; trial < trials; trial++) begin
      what = $sformatf("stopping trial %0d", trial);
      offset_ns = FALL_OFFSETS_NS[trial % $size(FALL_OFFSETS_NS)];
      trial_failed = 1'b0;
      picks_before = sampling_window::picks;

      // a stack whose records cannot leave, then power-down
      m_obj_tready = 1'b0;
      beats_before = beats_taken;
      apb_write_ok(REG_CTRL, 32'h1, what);
      start_stack(index);
      begin
        int last_taken;
        int quiet;
        last_taken = beats_taken;
        quiet = 0;
        while (beat_next < beat_end && quiet < 2000) begin
          @(posedge aclk);
          quiet = (beats_taken == last_taken) ? quiet + 1 : 0;
          last_taken = beats_taken;
        end
      end
      apb_write_ok(REG_POWER, 32'h0, what);
      apb_poll_until(REG_POWER_STATE, 32'h7, PS_STOPPING, 40, {what, ": STOPPING"}, reached);
      #(2000.0);
      apb_read(REG_POWER_STATE, data);
      if (data[2:0] !== 3'(PS_STOPPING)) begin
        fail($sformatf("%s: POWER_STATE %0d before aresetn, the sequencer did not wait in STOPPING", what,
                       data[2:0]));
        trial_failed = 1'b1;
      end

      // aresetn just before a pclk edge
      @(posedge pclk);
      edge_ns = $realtime + 2.0 * pclk_period_ns;
      trace.delete();
      trace_edge = 0;
      clamp_fall_edge = -1;
      request_fall_edge = -1;
      reset_low_edge = -1;
      tracing = 1'b1;
      fall_before(edge_ns, offset_ns);
      repeat (8) @(posedge pclk);
      tracing = 1'b0;
      release_aresetn();
      m_obj_tready = 1'b1;

      // registers after the power-down
      apb_poll_until(REG_POWER_STATE, 32'h7, PS_OFF, 20, {what, ": POWER_STATE OFF"}, reached);
      if (!reached)
        trial_failed = 1'b1;
      apb_read(REG_CTRL, data);
      apb_read(REG_STATUS, status);
      apb_read(REG_IRQ_STATUS, irq_status);
      note($sformatf("%s: %0d beats taken, aresetn %0.0f ps before the edge at %0.3f ns, sequencer %s, CTRL %08h, STATUS %08h, IRQ_STATUS %08h, %0d picks",
                     what, beats_taken - beats_before, offset_ns * 1000.0, edge_ns, trace_text(), data, status,
                     irq_status, sampling_window::picks - picks_before));
      if (trace_fault() != "") begin
        fail($sformatf("%s: sequencer went %s, %s", what, trace_text(), trace_fault()));
        trial_failed = 1'b1;
      end
      if (clamp_fall_edge < 0 || request_fall_edge <= clamp_fall_edge || reset_low_edge < 0 ||
          reset_low_edge > request_fall_edge) begin
        fail($sformatf("%s: clamps closed at pclk edge %0d, DET reset from edge %0d and det_pwr_req fell at edge %0d",
                       what, clamp_fall_edge, reset_low_edge, request_fall_edge));
        trial_failed = 1'b1;
      end
      if (data[0] !== 1'b0) begin
        fail($sformatf("%s: CTRL reads %08h after the power-down, ENABLE still set", what, data));
        trial_failed = 1'b1;
      end
      if (status[ST_DRAINED] !== 1'b1) begin
        fail($sformatf("%s: STATUS reads %08h after the power-down, DRAINED clear", what, status));
        trial_failed = 1'b1;
      end
      if (irq_status[IRQ_POWER] !== 1'b1) begin
        fail($sformatf("%s: IRQ_STATUS reads %08h after the power-down, no POWER event", what, irq_status));
        trial_failed = 1'b1;
      end
      apb_write_ok(REG_IRQ_STATUS, IRQ_ALL, what);

      // a new power-up, after which the configuration is written again
      power_up({what, ", power-up after it"});
      configure(index, refused);
      if (refused) begin
        fail($sformatf("%s: configuration write refused after the power-up", what));
        trial_failed = 1'b1;
        apb_write_ok(REG_CTRL, 32'h0, {what, ", recovery"});
        apb_poll_until(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, 2000, {what, ", recovery"}, reached);
        configure(index, refused);
      end
      if (trial_failed)
        failed_trials++;
    end
  endtask

  function automatic bit same(input logic [31:0] left[5], input logic [31:0] right[5]);
    foreach (left[i])
      if (left[i] !== right[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // aresetn falls just before the pclk edge at which the strip takes the
  // status word that ends a stack. OBJECTS, OVERFLOW, STALLS, the stack bits
  // of STATUS and IRQ_STATUS must then hold either their values from before
  // the word or the whole word as DET held it before the fall.
  task automatic test_capture();
    int index;
    int taken = 0;
    int kept = 0;
    int picks_before;
    int obj_target;
    bit refused;
    bit reached;
    bit seen;
    realtime edge_ns;
    real offset_ns;
    logic [95:0] word;
    logic [31:0] previous[5];
    logic [31:0] whole[5];
    logic [31:0] result[5];
    logic [11:0] addresses[5];
    string names[5];
    string what;

    addresses = '{REG_OBJECTS, REG_OVERFLOW, REG_STALLS, REG_STATUS, REG_IRQ_STATUS};
    names = '{"OBJECTS", "OVERFLOW", "STALLS", "STATUS", "IRQ_STATUS"};
    index = use_case(CASE_CAPTURE);
    power_up("power-up");
    configure(index, refused);
    if (refused)
      fail("configuration: a write was refused");
    apb_write_ok(REG_CTRL, 32'h1, "enable");

    for (int trial = 0; trial < trials; trial++) begin
      what = $sformatf("capture trial %0d", trial);
      offset_ns = FALL_OFFSETS_NS[trial % $size(FALL_OFFSETS_NS)];
      picks_before = sampling_window::picks;

      apb_write_ok(REG_IRQ_STATUS, IRQ_ALL, what);
      foreach (addresses[i])
        apb_read(addresses[i], previous[i]);

      // the stack, up to the edge after the one at which the synchronized
      // request rises
      obj_target = obj_beats + cases[index].obj_count;
      start_stack(index);
      seen = 1'b0;
      fork
        begin
          while (!seen) begin
            @(posedge req_sync);
            seen = dut.u_det.sts_data[1] === 1'b1;
          end
        end
        #(4.0 * cases[index].beat_count * aclk_period_ns + 100000.0);
      join_any
      disable fork;
      if (!seen) begin
        fail($sformatf("%s: no status word with ev_stack", what));
        failed_trials++;
        break;
      end
      if (dut.u_det.sts_ack !== 1'b0 || strip_sts_req !== 1'b1)
        fail($sformatf("%s: sts_ack %b and sts_req %b at the strip when the request was synchronized", what,
                       dut.u_det.sts_ack, strip_sts_req));
      edge_ns = $realtime + pclk_period_ns;
      fork
        begin
          @(sampling_window::mark);
          word = dut.u_det.sts_data;
        end
      join_none
      fall_before(edge_ns, offset_ns);
      release_aresetn();

      if (word[43:26] !== cases[index].objects[17:0] || word[61:44] !== cases[index].overflow[17:0] ||
          obj_beats != obj_target)
        fail($sformatf("%s: the stack's word holds %0d objects and %0d unlabeled, %0d object beats left, the model has %0d, %0d and %0d",
                       what, word[43:26], word[61:44], obj_beats - obj_target + cases[index].obj_count,
                       cases[index].objects, cases[index].overflow, cases[index].obj_count));

      // registers once the strip has seen the reset end
      apb_poll_until(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, 20, {what, ": DRAINED"}, reached);
      repeat (6) @(posedge pclk);
      foreach (addresses[i])
        apb_read(addresses[i], result[i]);
      whole[0] = 32'(word[43:26]);
      whole[1] = 32'(word[61:44]);
      whole[2] = word[93:62];
      whole[3] = {26'd0, word[5], word[61:44] != '0, word[4], 3'd0};
      whole[4] = previous[4];
      whole[4][IRQ_STACK_DONE] = 1'b1;
      whole[4][IRQ_FRAME_ERROR] = previous[4][IRQ_FRAME_ERROR] | word[5];
      whole[4][IRQ_OVERFLOW] = previous[4][IRQ_OVERFLOW] | (word[61:44] != '0);
      previous[3] &= ST_STACK_BITS;
      result[3] &= ST_STACK_BITS;

      note($sformatf("%s: aresetn %0.0f ps before the edge at %0.3f ns, word %024h, IRQ_STATUS %08h, %0d picks",
                     what, offset_ns * 1000.0, edge_ns, word, result[4], sampling_window::picks - picks_before));
      if (same(result, whole)) begin
        taken++;
      end else if (same(result, previous) && !result[4][IRQ_STACK_DONE]) begin
        kept++;
      end else begin
        failed_trials++;
        fail($sformatf("%s: the registers hold part of the status word", what));
        foreach (result[i])
          $display("  %s reads %08h, before the word %08h, whole word %08h", names[i], result[i], previous[i],
                     whole[i]);
      end
    end
    note($sformatf("capture: %0d words taken whole, %0d not taken, %0d partial", taken, kept, failed_trials));
  endtask

  initial begin
    forever begin
      #(20000.0);
      if ($realtime > time_limit_ns) begin
        $display("ERROR %0.3f ns: watchdog, the run took longer than %0.0f ns", $realtime, time_limit_ns);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("sample_seed=%d", sample_seed));
    time_limit_ns = 1.0e6 + trials * 200000.0;
    sampling_window::seed(sample_seed);
    sampling_window::width_ns = WINDOW_NS;
    note($sformatf("test %s, %0d trials, sample seed %0d, window %0.0f ps after the marker, aclk %0.3f ns, pclk %0.3f ns",
                   test_name, trials, sample_seed, WINDOW_NS * 1000.0, aclk_period_ns, pclk_period_ns));
    start_up();
    case (test_name)
      "stopping": test_stopping();
      "capture": test_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%s: %0d trials, %0d failed, %0d picks at the window's edges, %0d of them the value before the marker",
                   test_name, trials, failed_trials, sampling_window::picks, sampling_window::early_picks));
    if (sampling_window::picks == 0)
      fail("no strip cell saw its input change inside a window");
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors in %0d failed trials", test_name, errors, failed_trials);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
