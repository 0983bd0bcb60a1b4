// Stream scoreboard and stack runs against the model's cases, for the top-level benches on the RTL

// The bench includes hcfar_bench_scaffold.svh and declares time_limit_ns ahead of this file.

  localparam int ROW_BEATS = 4 * PIXELS;

  // scoreboard
  // Outside a cut window every output must match the model. Inside one, the
  // stacks in flight are cut or reset in their first row, so no range word may
  // leave and each object beat must be cut_trailer. Inside an idle hold
  // nothing may move on the streams or the APB.
  logic [33:0] range_expected[$];
  logic [128:0] obj_expected[$];
  int range_words = 0;
  int obj_beats = 0;
  int mismatches = 0;
  int stacks_checked = 0;
  bit checking = 1'b0;
  bit idle_hold = 1'b0;
  bit cut_window = 1'b0;
  logic [127:0] cut_trailer = '0;
  int cut_trailers = 0;
  realtime trailer_ns = 0.0;

  always @(posedge aclk) begin
    logic [33:0] range_model;
    logic [128:0] obj_model;

    if (s_axis_tvalid && s_axis_tready) begin
      if (beat_next >= beat_end)
        fail("voxel beat taken while none was offered");
      if (cut_window && beat_next - stack_first >= ROW_BEATS)
        fail("a stack that this run cuts reached its second row");
      beat_next++;
      beats_taken++;
    end

    if (m_range_tvalid) begin
      if (cut_window) begin
        fail($sformatf("range map: word %08h from a stack cut in its first row", m_range_tdata));
      end else if (range_expected.size() == 0) begin
        fail($sformatf("range map: word %08h beyond the model's", m_range_tdata));
      end else begin
        range_model = range_expected.pop_front();
        if ({m_range_tuser, m_range_tlast, m_range_tdata} !== range_model) begin
          mismatches++;
          fail($sformatf("range map word %0d: got %08h last %0b user %0b, model %08h last %0b user %0b",
                         range_words, m_range_tdata, m_range_tlast, m_range_tuser, range_model[31:0],
                         range_model[32], range_model[33]));
        end
      end
      range_words++;
    end

    if (m_obj_tvalid) begin
      if (cut_window) begin
        if (m_obj_tlast !== 1'b1 || m_obj_tdata !== cut_trailer)
          fail($sformatf("object beat %032h last %0b where only a cut trailer %032h may leave", m_obj_tdata,
                         m_obj_tlast, cut_trailer));
        cut_trailers++;
        trailer_ns = $realtime;
      end else if (obj_expected.size() == 0) begin
        fail($sformatf("object records: beat %032h beyond the model's", m_obj_tdata));
      end else begin
        obj_model = obj_expected.pop_front();
        if ({m_obj_tlast, m_obj_tdata} !== obj_model) begin
          mismatches++;
          fail($sformatf("object beat %0d: got %032h last %0b, model %032h last %0b", obj_beats, m_obj_tdata,
                         m_obj_tlast, obj_model[127:0], obj_model[128]));
        end
      end
      obj_beats++;
    end

    if (idle_hold && (s_axis_tvalid || m_range_tvalid || m_obj_tvalid))
      fail("stream activity inside an idle hold");
    if (checking && $isunknown({s_axis_tready, m_range_tvalid, m_obj_tvalid, det_pwr_req, irq}))
      fail("unknown stream handshake, det_pwr_req or irq");
    if (!aresetn && (s_axis_tready || m_range_tvalid || m_obj_tvalid))
      fail("a stream handshake output is high during aresetn");
  end

  always @(posedge psel)
    if (idle_hold)
      fail($sformatf("APB access to %03h inside an idle hold", paddr));

  // start and configuration
  task automatic start_up();
    pulse_resets();
    checking = 1'b1;
    apb_expect(REG_POWER_STATE, 32'h7, PS_OFF, "after reset: POWER_STATE");
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "after reset: STATUS");
  endtask

  // the load switch's power-up sequence up to ON, with DET drained and IRQ_STATUS cleared
  task automatic bring_up_det(input string what);
    logic [31:0] state;
    apb_write(REG_POWER, 32'h1);
    state = PS_OFF;
    for (int i = 0; i < 4000 && state !== PS_ON; i++)
      apb_read(REG_POWER_STATE, state);
    if (state !== PS_ON)
      fail($sformatf("%s: POWER_STATE %0d, never ON", what, state));
    if (det_pwr_req !== 1'b1 || !det_supply_on)
      fail($sformatf("%s: ON with det_pwr_req %b and the supply %s", what, det_pwr_req, det_supply_on ? "on" : "off"));
    apb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_POWER, 32'h1 << IRQ_POWER, {what, ": IRQ POWER"});
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    apb_poll(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, 200, {what, ": DRAINED"});
  endtask

  task automatic configure(input int index);
    apb_write(REG_ROWS, 32'(cases[index].rows));
    apb_write(REG_CFAR, cases[index].cfar);
    apb_write(REG_FACTOR, 32'(cases[index].factor));
    apb_write(REG_RANGE_STEP, 32'(cases[index].range_step));
  endtask

  // One stack of a case with DET enabled: every range word and object beat
  // against the model, then the stack's registers, with IRQ_STATUS cleared.
  task automatic check_stack(input int index, input string what);
    int range_target;
    int obj_target;
    int waited;
    logic [31:0] expected_status;
    if (cases[index].stacks != 1)
      fail($sformatf("%s: case %s has %0d stacks, not one", what, cases[index].name, cases[index].stacks));
    if (range_expected.size() != 0 || obj_expected.size() != 0 || beat_next != beat_end || cut_window)
      fail($sformatf("%s: the last stack had not ended", what));
    for (int i = 0; i < cases[index].range_count; i++)
      range_expected.push_back(range_store[cases[index].range_first + i]);
    for (int i = 0; i < cases[index].obj_count; i++)
      obj_expected.push_back(obj_store[cases[index].obj_first + i]);
    range_target = range_words + cases[index].range_count;
    obj_target = obj_beats + cases[index].obj_count;

    @(posedge aclk);
    offer_stack(index);
    waited = 0;
    while ((range_words < range_target || obj_beats < obj_target) && waited < 3 * cases[index].beat_count + 20000) begin
      @(posedge aclk);
      waited++;
    end
    if (range_words < range_target || obj_beats < obj_target)
      fail($sformatf("%s: %0d of %0d range words and %0d of %0d object beats after %0d cycles", what,
                     range_words - range_target + cases[index].range_count, cases[index].range_count,
                     obj_beats - obj_target + cases[index].obj_count, cases[index].obj_count, waited));

    // DRAINED must read 0 with DET still enabled
    expected_status = {26'd0, cases[index].flags[0], cases[index].flags[1], 4'd0};
    apb_poll(REG_IRQ_STATUS, 32'h1 << IRQ_STACK_DONE, 32'h1 << IRQ_STACK_DONE, 2000, {what, ": STACK_DONE"});
    apb_expect(REG_OBJECTS, 32'hFFFF_FFFF, cases[index].objects, {what, ": OBJECTS"});
    apb_expect(REG_OVERFLOW, 32'hFFFF_FFFF, cases[index].overflow, {what, ": OVERFLOW"});
    apb_expect(REG_STATUS, ST_STACK_BITS | 32'h1 << ST_DRAINED, expected_status, {what, ": STATUS"});
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    stacks_checked++;
  endtask

  // end of run
  task automatic expect_streams_ended();
    repeat (16) @(posedge aclk);
    if (range_expected.size() != 0 || obj_expected.size() != 0)
      fail($sformatf("%0d range words and %0d object beats of the model never arrived", range_expected.size(),
                     obj_expected.size()));
  endtask

  task automatic report_verdict();
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // watchdog
  initial begin
    #(1.0);
    forever begin
      #(20000.0);
      if ($realtime > time_limit_ns) begin
        $display("ERROR %0.3f ns: watchdog, the run took longer than %0.0f ns", $realtime, time_limit_ns);
        $display("BENCH FAIL %s: watchdog (beats taken %0d, range words %0d, object beats %0d, APB accesses %0d)",
                 test_name, beats_taken, range_words, obj_beats, apb_accesses);
        $finish;
      end
    end
  end
