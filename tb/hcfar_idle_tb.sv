// Haworthia-CFAR bench for idle windows, BIST cut by aresetn and power-up, checked against the model's cases

// The monitors and the test flow share the scoreboard, so both assign it at once.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module hcfar_idle_tb;

  localparam logic [31:0] FAIL_ALL = 32'h3_FFFF;

  // Each idle hold is 24 us with no beat and no APB access, and the power
  // window leaves 2 us at each end of it, so that the window is 20 us.
  localparam real IDLE_HOLD_NS = 24000.0;
  localparam real IDLE_MARGIN_NS = 2000.0;

  // Group 0 takes the first 80 us of a run, so at 100 us group 1 (tiles 1
  // and 2) is in mid-march.
  localparam real BIST_CUT_NS = 100000.0;

  localparam string CASE_SHORT = "small";
  localparam string CASE_NEXT = "bright";

  localparam int ERRORS_SHOWN = 40;

  // run options
  string test_name = "idle";
  real pclk_period_ns = 20.007;
  real time_limit_ns = 1.5e6;

  `include "hcfar_bench_scaffold.svh"
  `include "hcfar_bench_scoreboard.svh"

  task automatic power_up(input string what);
    bring_up_det(what);
    note($sformatf("%s: POWER_STATE ON", what));
  endtask

  // power-down from ON with DET drained, up to OFF, with IRQ_STATUS cleared
  task automatic power_down(input string what);
    apb_write(REG_POWER, 32'h0);
    apb_poll(REG_POWER_STATE, 32'h7, PS_OFF, 20000, {what, ": OFF"});
    if (det_pwr_req !== 1'b0)
      fail($sformatf("%s: OFF with det_pwr_req high", what));
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    note($sformatf("%s: POWER_STATE OFF", what));
  endtask

  task automatic enable_det();
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_STATUS, 32'h1 << ST_DRAINED, 32'h0, "STATUS.DRAINED after enabling");
  endtask

  task automatic disable_det(input string what);
    apb_write(REG_CTRL, 32'h0);
    apb_poll(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, 40000, {what, ": DRAINED"});
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic run_stack(input int index, input string what);
    check_stack(index, what);
    note($sformatf("%s: case %s, %0d beats, %0d range words and %0d object beats checked", what, cases[index].name,
                   cases[index].beat_count, cases[index].range_count, cases[index].obj_count));
  endtask

  // Idle hold: no beat offered and no APB access. The window's ends are
  // printed as figures, which the power configurations name.
  task automatic idle_window(input string figure, input string what);
    realtime start_ns;
    logic [31:0] data;
    int range_before;
    int obj_before;
    int beats_before;
    range_before = range_words;
    obj_before = obj_beats;
    beats_before = beats_taken;
    @(posedge aclk);
    start_ns = $realtime;
    idle_hold = 1'b1;
    #(IDLE_HOLD_NS);
    idle_hold = 1'b0;
    note($sformatf("idle %s (%s): held from %0.0f to %0.0f ns", figure, what, start_ns, $realtime));
    $display("FIGURE idle_%s_from_ns %0d", figure, longint'(start_ns + IDLE_MARGIN_NS));
    $display("FIGURE idle_%s_to_ns %0d", figure, longint'(start_ns + IDLE_HOLD_NS - IDLE_MARGIN_NS));
    if (range_words != range_before || obj_beats != obj_before || beats_taken != beats_before)
      fail($sformatf("idle %s: streams moved during the hold", figure));
    apb_read(REG_IRQ_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("idle %s: IRQ_STATUS %08h after the hold, no event expected", figure, data));
  endtask

  // BIST start, accepted, after which BIST_FAIL reads all ones
  realtime bist_start_ns;

  task automatic start_bist(input string what);
    apb_write(REG_BIST, 32'h1);
    bist_start_ns = $realtime;
    apb_expect(REG_STATUS, 32'h1 << ST_BIST_DONE | 32'h1 << ST_BIST_PASS, 32'h0, {what, ": STATUS after the start"});
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, FAIL_ALL, {what, ": BIST_FAIL after the start"});
  endtask

  task automatic wait_into_bist(input string what);
    #(BIST_CUT_NS - ($realtime - bist_start_ns));
    note($sformatf("%s %0.1f us after the BIST start write", what, ($realtime - bist_start_ns) / 1000.0));
  endtask

  // Runs

  // a stack; idle with ENABLE set; a stack; idle with ENABLE clear; ENABLE again and a stack; DET
  // off with the APB idle, for the strip's own power
  task automatic test_idle();
    int short_case;
    int next_case;
    short_case = use_case(CASE_SHORT);
    next_case = use_case(CASE_NEXT);
    power_up("power-up");
    configure(short_case);
    enable_det();
    run_stack(short_case, "first stack");
    idle_window("enabled", "CTRL.ENABLE set, no beat offered");
    run_stack(short_case, "stack after idle with ENABLE set");
    disable_det("ENABLE cleared");
    idle_window("disabled", "CTRL.ENABLE clear");
    configure(next_case);
    enable_det();
    run_stack(next_case, "stack after idle with ENABLE clear");
    disable_det("ENABLE cleared after the last stack");
    power_down("power-down");
    idle_window("off", "DET off, APB idle");
  endtask

  // a stack after a BIST run cut by aresetn with group 1 in mid-march
  task automatic test_bist_cut();
    int short_case;
    short_case = use_case(CASE_SHORT);
    power_up("power-up");
    start_bist("BIST to be cut by aresetn");
    wait_into_bist("aresetn asserted");
    @(negedge aclk);
    aresetn = 1'b0;
    repeat (10) @(negedge aclk);
    aresetn = 1'b1;
    repeat (10) @(negedge aclk);
    apb_poll(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, 200, "after aresetn: DRAINED");
    apb_expect(REG_STATUS, 32'h1 << ST_BIST_DONE, 32'h0, "after aresetn: BIST_DONE");
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, FAIL_ALL, "after aresetn: BIST_FAIL");
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    configure(short_case);
    enable_det();
    run_stack(short_case, "stack after the cut BIST");
    disable_det("ENABLE cleared");
    apb_expect(REG_STATUS, 32'h1 << ST_BIST_DONE, 32'h0, "after the stack: BIST_DONE");
  endtask

  // A stack after the first power-up, then a stack after a power-up that
  // follows presetn in mid-BIST, which turns DET off at once.
  task automatic test_power_up();
    int short_case;
    short_case = use_case(CASE_SHORT);
    power_up("first power-up");
    configure(short_case);
    enable_det();
    run_stack(short_case, "stack after the first power-up");
    disable_det("ENABLE cleared");
    start_bist("BIST to be cut by presetn");
    wait_into_bist("presetn asserted");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    apb_expect(REG_POWER_STATE, 32'h7, PS_OFF, "after presetn: POWER_STATE");
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "after presetn: STATUS");
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "after presetn: BIST_FAIL");
    if (det_pwr_req !== 1'b0)
      fail("after presetn: det_pwr_req high");
    #(2000.0);
    power_up("power-up after presetn");
    configure(short_case);
    enable_det();
    run_stack(short_case, "stack after the power-up");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    note($sformatf("test %s, aclk %0.3f ns, pclk %0.3f ns", test_name, aclk_period_ns, pclk_period_ns));
    start_up();
    case (test_name)
      "idle": test_idle();
      "bist_cut": test_bist_cut();
      "power_up": test_power_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    expect_streams_ended();
    note($sformatf("beats taken %0d, range words %0d, object beats %0d, mismatches %0d", beats_taken, range_words,
                   obj_beats, mismatches));
    report_verdict();
  end

endmodule
