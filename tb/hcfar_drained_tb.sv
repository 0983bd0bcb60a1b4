// Haworthia-CFAR bench for STATUS.DRAINED and BIST across aresetn and a stop, checked against the model's cases

// The monitors and the test flow share the scoreboard, so both assign it at once.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module hcfar_drained_tb;

  localparam string CASE_SHORT = "small";

  // the case that failed on release 3.0
  localparam int ISSUE_STOP_BEAT = 1500;
  localparam int OFFER_DELAY_PCLK = 5;

  // A pulse aligned to pclk falls this long after a rising edge, so that a
  // 3 ns pulse ends 12 ns before the next one.
  localparam real PULSE_DELAY_NS = 5.0;

  // Bound on DRAINED, from the later of the ENABLE write's last edge and the
  // release of aresetn. The cleared ENABLE reaches DET in 1 pclk and 3 aclk
  // cycles (44 ns), a stack cut in its first row presents its trailer within
  // 400 aclk cycles (3,137 ns, as hcfar_tb allows), DET then waits 4 idle
  // cycles, the stack word and the drained word take a four-phase handshake
  // of at most 168 ns each, and the read that sees DRAINED starts at most
  // 60 ns later. That is 3.6 us, rounded up.
  localparam real DRAINED_BOUND_NS = 4000.0;

  // DRAINED must hold this long once it reads 1, with no beat taken
  localparam real SETTLE_NS = 2000.0;

  // A BIST run (30,747 aclk cycles, 241.2 us) is cut this far in, in group
  // 0. After the pulse the strip is read every BIST_READ_NS for longer than
  // a whole run, and a new run gets BIST_POLLS reads of STATUS to end.
  localparam real BIST_CUT_NS = 12000.0;
  localparam real BIST_WATCH_NS = 260000.0;
  localparam real BIST_READ_NS = 20000.0;
  localparam int BIST_POLLS = 6000;
  localparam logic [31:0] FAIL_ALL = 32'h3_FFFF;
  localparam int IRQ_BIST_DONE = 1;

  localparam int ERRORS_SHOWN = 40;

  // run options
  string test_name = "issue";
  real pclk_period_ns = 20.007;
  real time_limit_ns = 1.0e6;

  `include "hcfar_bench_scaffold.svh"

  // Once DET is drained the fabric drops the rest of a cut stack, which the
  // driver replays from the frame store. TVALID then falls without a
  // transfer, which the stream rules forbid, but a disabled DET takes nothing.
  task automatic withdraw_stack();
    beat_end = beat_next;
    repeat (2) @(posedge aclk);
  endtask

  realtime irq_rise_ns = 0.0;

  always @(posedge irq)
    irq_rise_ns = $realtime;

  `include "hcfar_bench_scoreboard.svh"

  // The trailer of a stack of this case cut in its first row: no object, no
  // overflow, cut set, no framing error and the stack's rows
  function automatic logic [127:0] first_row_cut_trailer(input int index);
    return {2'b11, 18'd0, 18'd0, 1'b1, 1'b0, 1'b0, 9'(cases[index].rows), 78'd0};
  endfunction

  // A write whose last edge is pclk edge last_edge, which must still lie
  // ahead by two edges
  task automatic apb_write_at(input int last_edge, input logic [11:0] address, input logic [31:0] data,
                              input string what);
    logic [31:0] unused;
    bit refused;
    if (pclk_edge > last_edge - 2)
      fail($sformatf("%s: bench reached edge %0d, too late for a write ending on edge %0d", what, pclk_edge,
                     last_edge));
    wait (pclk_edge >= last_edge - 2);
    apb_access(1'b1, address, data, unused, refused);
    if (refused)
      fail($sformatf("%s: write of %08h to %03h refused", what, data, address));
    if (access_edge != last_edge)
      fail($sformatf("%s: write ended on edge %0d, not %0d", what, access_edge, last_edge));
  endtask

  // IRQ_ENABLE holds DRAINED alone from power-up on
  task automatic power_up();
    bring_up_det("power-up");
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_DRAINED);
  endtask

  task automatic enable_det(input string what);
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_STATUS, 32'h1 << ST_DRAINED, 32'h0, {what, ": STATUS.DRAINED after enabling"});
  endtask

  // Stop rules
  // From the write that cleared ENABLE until DET's drained word (IRQ_STATUS
  // DRAINED), STATUS.DRAINED reads 0 and FACTOR, ROWS, CTRL = 1 and BIST START
  // are refused. IRQ_ENABLE holds only DRAINED, irq follows IRQ_STATUS one edge
  // late, and the drained word sets STATUS.DRAINED on the edge that sets
  // IRQ_STATUS.DRAINED. So irq_at_decision tells whether the strip had taken
  // the word when it decided an access, and each access is judged by it,
  // because the word may come at any edge of a poll. The poll ends at
  // IRQ_STATUS.DRAINED, or before an access that would start with irq already
  // high. A write can still be decided on the edge after the word, and
  // accepted then names it, since BIST or CTRL change what follows. Without
  // full the poll writes FACTOR and ROWS alone, whose values it keeps.
  task automatic refuse_until_drained(input int index, input realtime stop_ns, input bit full, input string what,
                                      output string accepted, output int polls);
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    string names[$];
    logic [31:0] data;
    bit refused;
    bit word_in;

    addresses = '{REG_FACTOR, REG_ROWS};
    values = '{32'(cases[index].factor), 32'(cases[index].rows)};
    names = '{"FACTOR", "ROWS"};
    if (full) begin
      addresses = '{REG_FACTOR, REG_ROWS, REG_BIST, REG_CTRL};
      values = '{32'(cases[index].factor), 32'(cases[index].rows), 32'h1, 32'h1};
      names = '{"FACTOR", "ROWS", "BIST START", "CTRL"};
    end
    accepted = "";
    polls = 0;
    word_in = 1'b0;
    while (!word_in) begin
      if ($realtime > stop_ns + DRAINED_BOUND_NS) begin
        fail($sformatf("%s: no drained word within %0.0f ns of the stop", what, DRAINED_BOUND_NS));
        break;
      end
      polls++;
      @(negedge pclk);

      foreach (addresses[i]) begin
        if (irq === 1'b1) begin
          word_in = 1'b1;
          break;
        end
        apb_transfer(1'b1, addresses[i], values[i], data, refused);
        if (refused && irq_at_decision)
          fail($sformatf("%s: %s write of %08h refused after DET's drained word", what, names[i], values[i]));
        if (!refused && !irq_at_decision)
          fail($sformatf("%s: %s write of %08h accepted before DET's drained word", what, names[i], values[i]));
        if (!refused && irq_at_decision) begin
          accepted = names[i];
          word_in = 1'b1;
          break;
        end
      end

      if (!word_in) begin
        apb_transfer(1'b0, REG_STATUS, 32'd0, data, refused);
        if (data[ST_DRAINED] !== irq_at_decision)
          fail($sformatf("%s: STATUS reads %08h %s DET's drained word", what, data, irq_at_decision ? "after" : "before"));
        apb_transfer(1'b0, REG_IRQ_STATUS, 32'd0, data, refused);
        word_in = data[IRQ_DRAINED] === 1'b1;
      end
      apb_idle();
    end
  endtask

  // After the drained word: STATUS.DRAINED reads 1, the configuration and
  // ENABLE are taken again, and DET is left enabled. A BIST start taken in the
  // last poll runs to its end first.
  task automatic accept_after_drained(input int index, input string accepted, input bit cut, input string what);
    logic [31:0] expected;
    if (accepted == "CTRL")
      return;
    if (accepted == "BIST START") begin
      note($sformatf("%s: BIST START taken after the drained word, waiting for its end", what));
      apb_poll(REG_STATUS, 32'h1 << ST_BIST_DONE, 32'h1 << ST_BIST_DONE, 20000, {what, ": BIST_DONE"});
    end
    expected = 32'h1 << ST_DRAINED | 32'(cut) << ST_STACK_CUT;
    apb_expect(REG_STATUS, expected, expected, {what, ": STATUS after the drained word"});
    apb_write(REG_FACTOR, 32'(cases[index].factor));
    apb_write(REG_ROWS, 32'(cases[index].rows));
    enable_det({what, ": ENABLE after the drained word"});
  endtask

  // aresetn pulse
  // The pulse falls PULSE_DELAY_NS after pclk edge fall_edge, or with
  // aclk_phase_ns not negative that long after the first aclk rising edge
  // that puts the fall at least 1 ns past that pclk edge. The release must
  // come before pclk edge release_edge.
  realtime fall_ns = 0.0;
  realtime release_ns = 0.0;

  task automatic reset_pulse(input int fall_edge, input real width_ns, input real aclk_phase_ns, input int release_edge,
                             input string what);
    realtime window_ns;
    if (aclk_phase_ns < 0.0) begin
      wait (pclk_edge >= fall_edge);
      #(PULSE_DELAY_NS);
    end else begin
      wait (pclk_edge >= fall_edge - 1);
      window_ns = pclk_edge_ns + pclk_period_ns + 1.0;
      do
        @(posedge aclk);
      while ($realtime + aclk_phase_ns < window_ns);
      #(aclk_phase_ns);
    end
    if (pclk_edge != fall_edge)
      fail($sformatf("%s: aresetn falls after pclk edge %0d, planned after %0d", what, pclk_edge, fall_edge));
    aresetn = 1'b0;
    fall_ns = $realtime;
    #(width_ns);
    aresetn = 1'b1;
    release_ns = $realtime;
    if (pclk_edge != release_edge - 1)
      fail($sformatf("%s: aresetn released after pclk edge %0d, planned before %0d", what, pclk_edge, release_edge));
  endtask

  // pclk edges from the one before the fall to the first after the release
  function automatic int release_span(input real delay_ns, input real width_ns);
    return int'($floor((delay_ns + width_ns) / pclk_period_ns)) + 1;
  endfunction

  // Runs

  // The release 3.0 failure for one pulse width: DET enabled and idle,
  // aresetn with ENABLE left set, a stack offered five pclk cycles after the
  // release and ENABLE cleared after 1,500 of its beats, then FACTOR written
  // with the value it holds.
  task automatic issue_pass(input int index, input real width_ns);
    string what;
    string accepted;
    int polls;
    int fall_edge;
    logic [31:0] status;
    realtime stop_ns;
    what = $sformatf("%0.0f ns aresetn pulse", width_ns);
    cut_trailers = 0;
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    repeat (20) @(posedge pclk);

    fall_edge = pclk_edge + 1;
    reset_pulse(fall_edge, width_ns, -1.0, fall_edge + release_span(PULSE_DELAY_NS, width_ns), what);
    repeat (OFFER_DELAY_PCLK) @(posedge pclk);
    cut_window = 1'b1;
    offer_stack(index);
    wait (beat_next - stack_first >= 1000);
    apb_read(REG_STATUS, status);
    note($sformatf("%s: STATUS reads %08h after %0d beats", what, status, beat_next - stack_first));

    wait (beat_next - stack_first >= ISSUE_STOP_BEAT);
    apb_write(REG_CTRL, 32'h0);
    stop_ns = access_edge_ns;
    if (irq !== 1'b0)
      fail({what, ": irq high before the drained word could come"});
    refuse_until_drained(index, stop_ns, 1'b1, what, accepted, polls);
    note($sformatf("%s: ENABLE cleared after %0d beats, cut trailer %0.0f ns and %0d polls until the drained word %0.0f ns later%s",
                   what, beat_next - stack_first, trailer_ns - stop_ns, polls, irq_rise_ns - stop_ns,
                   accepted != "" ? {", ", accepted, " taken on the edge after it"} : ""));
    if (errors != 0)
      return;

    // the cut stack ended before the word
    if (cut_trailers != 1)
      fail($sformatf("%s: %0d cut trailers, one expected", what, cut_trailers));
    else if (trailer_ns >= irq_rise_ns)
      fail($sformatf("%s: cut trailer at %0.3f ns, not before the drained word", what, trailer_ns));
    withdraw_stack();
    cut_window = 1'b0;
    accept_after_drained(index, accepted, 1'b1, what);
    check_stack(index, {what, ": stack after the drained word"});
  endtask

  task automatic test_issue();
    int index;
    real widths[3] = '{3.0, 30.0, 300.0};
    index = use_case(CASE_SHORT);
    cut_trailer = first_row_cut_trailer(index);
    power_up();
    configure(index);
    enable_det("issue");
    foreach (widths[i]) begin
      issue_pass(index, widths[i]);
      if (errors != 0)
        break;
    end
  endtask

  // Orders of the ENABLE clear and aresetn
  // Each case starts with DET enabled and a stack of the case taking beats.
  // Its write that clears ENABLE ends on a pclk edge counted from the edge
  // before the fall (F) or from the first edge after the release (R). The
  // fabric offers its next stack from the release on, so that a DET started
  // before the strip has seen the release takes beats at once. Once the
  // strip has long seen the release (R+4 on), the stop rules are checked as
  // in the issue run. In every case DRAINED must read 1 within the bound,
  // hold with no beat taken, and DET must take ENABLE and pass a stack of the
  // case after it.
  string group_order[$] = '{"word at the fall", "before the fall", "during the pulse", "at and after the release",
                            "later", "aclk phases", "back to back"};
  int group_cases[string];
  realtime latency_max_ns = 0.0;
  string latency_max_case = "";

  task automatic order_case(input int index, input real width_ns, input real aclk_phase_ns, input bit from_release,
                            input int offset, input string group);
    string what;
    string accepted;
    int fall_edge;
    int release_edge;
    int write_edge;
    int polls;
    int taken;
    bit strict;
    bit seen;
    realtime write_ns;
    realtime done_ns;
    realtime drained_ns;
    logic [31:0] data;

    what = $sformatf("%0.0f ns pulse%s, CTRL = 0 on %s%s%0d", width_ns,
                     aclk_phase_ns < 0.0 ? "" : $sformatf(" %0.1f ns after aclk", aclk_phase_ns),
                     from_release ? "R" : "F", offset < 0 ? "" : "+", offset);
    group_cases[group]++;

    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    cut_trailers = 0;
    cut_window = 1'b1;
    offer_stack(index);
    wait (beat_next - stack_first >= 1000);

    // The fall's pclk edge leaves room for a write ending before it. The edges
    // to the release hold for any fall in the aclk window.
    fall_edge = pclk_edge + 12;
    if (!from_release && offset < -8)
      fall_edge = pclk_edge + 4 - offset;
    if (aclk_phase_ns < 0.0) begin
      release_edge = fall_edge + release_span(PULSE_DELAY_NS, width_ns);
    end else begin
      release_edge = fall_edge + release_span(1.0, width_ns);
      if (release_span(1.0 + aclk_period_ns, width_ns) != release_edge - fall_edge)
        fail($sformatf("%s: the release edge depends on the aclk phase", what));
    end
    write_edge = (from_release ? release_edge : fall_edge) + offset;
    strict = from_release && offset >= 4;

    fork
      begin
        reset_pulse(fall_edge, width_ns, aclk_phase_ns, release_edge, what);
        offer_stack(index);
      end
      begin
        apb_write_at(write_edge, REG_CTRL, 32'h0, what);
        write_ns = access_edge_ns;
      end
    join
    done_ns = write_ns > release_ns ? write_ns : release_ns;

    // DRAINED within the bound
    if (strict) begin
      refuse_until_drained(index, write_ns, 1'b0, what, accepted, polls);
      seen = irq_rise_ns > write_ns;
      drained_ns = irq_rise_ns;
    end else begin
      seen = 1'b0;
      while (!seen && $realtime < done_ns + DRAINED_BOUND_NS) begin
        apb_read(REG_STATUS, data);
        seen = data[ST_DRAINED] === 1'b1;
      end
      drained_ns = decision_ns;
    end
    if (!seen || drained_ns > done_ns + DRAINED_BOUND_NS) begin
      fail($sformatf("%s: DRAINED not read as 1 within %0.0f ns", what, DRAINED_BOUND_NS));
    end else if (drained_ns - done_ns > latency_max_ns) begin
      latency_max_ns = drained_ns - done_ns;
      latency_max_case = what;
    end

    // A stack taken in part after the release was cut by the write, so its
    // trailer leaves before DET reports drained.
    if (beat_next > stack_first && !(trailer_ns > release_ns && trailer_ns < drained_ns))
      fail($sformatf("%s: the next stack was cut after %0d beats with no trailer before DRAINED", what,
                     beat_next - stack_first));

    note($sformatf("%s: DRAINED %0.0f ns after the later of the write and the release, %0d beats of the next stack, %0d cut trailers, %s",
                   what, drained_ns - done_ns, beat_next - stack_first, cut_trailers,
                   irq_rise_ns > write_ns ? $sformatf("drained word %0.0f ns from the fall", irq_rise_ns - fall_ns)
                                          : "no drained word"));

    // DRAINED holds, ENABLE stays clear and DET takes no beat
    taken = beats_taken;
    #(SETTLE_NS);
    apb_expect(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, {what, ": STATUS.DRAINED later"});
    apb_expect(REG_CTRL, 32'h1, 32'h0, {what, ": CTRL later"});
    if (beats_taken != taken)
      fail($sformatf("%s: %0d beats taken after DRAINED", what, beats_taken - taken));
    withdraw_stack();
    cut_window = 1'b0;

    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    apb_write(REG_FACTOR, 32'(cases[index].factor));
    enable_det(what);
    check_stack(index, {what, ": stack after it"});
  endtask

  // ENABLE set and cleared by two back-to-back writes with no reset, with or
  // without a stack offered. DET must still start, stop and report drained.
  task automatic back_to_back(input int index, input bit stack_waiting, input string group);
    string what;
    string accepted;
    int polls;
    bit cut;
    logic [31:0] unused;
    bit refused_set;
    bit refused_clear;
    realtime stop_ns;
    what = $sformatf("ENABLE set and cleared back to back, %s", stack_waiting ? "a stack waiting" : "no beat offered");
    group_cases[group]++;

    apb_write(REG_CTRL, 32'h0);
    apb_poll(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, 400, {what, ": DRAINED before"});
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    cut_trailers = 0;
    cut_window = 1'b1;
    if (stack_waiting)
      offer_stack(index);

    @(negedge pclk);
    apb_transfer(1'b1, REG_CTRL, 32'h1, unused, refused_set);
    apb_transfer(1'b1, REG_CTRL, 32'h0, unused, refused_clear);
    apb_idle();
    if (refused_set || refused_clear)
      fail($sformatf("%s: PSLVERR %0b on the set and %0b on the clear", what, refused_set, refused_clear));
    stop_ns = access_edge_ns;
    refuse_until_drained(index, stop_ns, 1'b1, what, accepted, polls);
    note($sformatf("%s: %0d beats taken, %0d polls until the drained word %0.0f ns later", what,
                   stack_waiting ? beat_next - stack_first : 0, polls, irq_rise_ns - stop_ns));

    // a trailer exactly when DET took a beat
    cut = stack_waiting && beat_next > stack_first;
    if (cut && (cut_trailers != 1 || trailer_ns >= irq_rise_ns))
      fail($sformatf("%s: %0d cut trailers before the drained word, one expected", what, cut_trailers));
    if (!cut && cut_trailers != 0)
      fail($sformatf("%s: %0d trailers with no beat taken", what, cut_trailers));
    withdraw_stack();
    cut_window = 1'b0;
    accept_after_drained(index, accepted, cut, what);
    check_stack(index, {what, ": stack after it"});
  endtask

  task automatic test_orders();
    int index;
    int span;
    int cases_total;
    real widths[3] = '{3.0, 30.0, 300.0};
    real phases[5] = '{0.3, 2.0, 3.9, 5.9, 7.5};
    int before_fall[5] = '{-8, -4, -2, -1, 0};
    int later[3] = '{15, 30, 60};
    int phase_offsets[6] = '{0, 1, 2, 3, 5, -1};

    index = use_case(CASE_SHORT);
    cut_trailer = first_row_cut_trailer(index);
    foreach (group_order[i])
      group_cases[group_order[i]] = 0;
    power_up();
    configure(index);
    enable_det("orders");

    // A stop of the stack in its first row reports drained about 44 pclk
    // cycles after the write, so these writes put the drained word's
    // handshake across the fall.
    foreach (widths[w])
      for (int offset = -50; offset <= -38; offset++)
        order_case(index, widths[w], -1.0, 1'b0, offset, "word at the fall");

    foreach (widths[w]) begin
      span = release_span(PULSE_DELAY_NS, widths[w]);
      foreach (before_fall[i])
        order_case(index, widths[w], -1.0, 1'b0, before_fall[i], "before the fall");
      for (int offset = 1; offset < span; offset++)
        order_case(index, widths[w], -1.0, 1'b0, offset, "during the pulse");
      for (int offset = 0; offset <= 10; offset++)
        order_case(index, widths[w], -1.0, 1'b1, offset, "at and after the release");
      foreach (later[i])
        order_case(index, widths[w], -1.0, 1'b1, later[i], "later");
    end

    // The last offset (-1) is the edge before the release, in the pulse or,
    // for the 3 ns pulse, the edge before the fall.
    foreach (widths[w])
      foreach (phases[p])
        foreach (phase_offsets[i])
          order_case(index, widths[w], phases[p], 1'b1, phase_offsets[i], "aclk phases");

    back_to_back(index, 1'b0, "back to back");
    back_to_back(index, 1'b1, "back to back");

    cases_total = 0;
    foreach (group_order[i]) begin
      note($sformatf("orders: %0d cases %s", group_cases[group_order[i]], group_order[i]));
      cases_total += group_cases[group_order[i]];
    end
    note($sformatf("orders: %0d cases, %0d stacks checked against the model", cases_total, stacks_checked));
    note($sformatf("orders: DRAINED read 1 at most %0.0f ns after the later of the write and the release (%s), bound %0.0f ns",
                   latency_max_ns, latency_max_case, DRAINED_BOUND_NS));
  endtask

  // BIST cut by a short aresetn pulse
  // DET is on, disabled and drained, and runs BIST. A pulse BIST_CUT_NS into
  // the run resets DET's sequencer, and nothing may start it again: until
  // BIST_WATCH_NS after the release BIST_DONE reads 0, BIST_FAIL all ones
  // and IRQ_STATUS 0, and DET's controller issues no BIST start. A new BIST
  // START is then taken and its run passes.
  int bist_starts = 0;
  realtime bist_start_ns = 0.0;

  // DET's BIST starts, seen inside the RTL
  always @(posedge dut.u_det.u_ctrl.bist_start)
    if (checking) begin
      bist_starts++;
      bist_start_ns = $realtime;
    end

  task automatic start_bist_run(input string what);
    apb_write(REG_BIST, 32'h1);
    apb_expect(REG_STATUS, 32'h1 << ST_BIST_DONE | 32'h1 << ST_BIST_PASS, 32'h0, {what, ": STATUS after the start"});
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, FAIL_ALL, {what, ": BIST_FAIL after the start"});
  endtask

  // one read of the strip after the pulse, with no run behind it
  task automatic expect_no_bist(input string what);
    logic [31:0] data;
    real after_us;
    after_us = ($realtime - release_ns) / 1000.0;
    apb_read(REG_STATUS, data);
    if (data[ST_BIST_DONE] !== 1'b0)
      fail($sformatf("%s: STATUS.BIST_DONE reads 1 %0.1f us after the release (STATUS %08h)", what, after_us, data));
    else if (data[ST_DRAINED] !== 1'b1 || data[ST_BIST_PASS] !== 1'b0)
      fail($sformatf("%s: STATUS reads %08h %0.1f us after the release", what, data, after_us));
    apb_read(REG_BIST_FAIL, data);
    if (data !== FAIL_ALL)
      fail($sformatf("%s: BIST_FAIL reads %08h %0.1f us after the release, not all ones", what, data, after_us));
    apb_read(REG_IRQ_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS reads %08h %0.1f us after the release", what, data, after_us));
  endtask

  task automatic bist_pulse_pass(input real width_ns, input real aclk_phase_ns);
    string what;
    int fall_edge;
    int release_edge;
    int starts;
    int reads;
    int errors_before;
    realtime write_ns;
    realtime cut_ns;

    what = $sformatf("%0.0f ns pulse%s in BIST", width_ns,
                     aclk_phase_ns < 0.0 ? "" : $sformatf(" %0.1f ns after aclk", aclk_phase_ns));
    errors_before = errors;
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    apb_expect(REG_CTRL, 32'h1, 32'h0, {what, ": CTRL before the start"});
    apb_expect(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, {what, ": STATUS.DRAINED before the start"});

    // run to be cut
    starts = bist_starts;
    start_bist_run(what);
    write_ns = access_edge_ns;
    #(BIST_CUT_NS - ($realtime - write_ns));
    if (bist_starts != starts + 1)
      fail($sformatf("%s: %0d BIST starts in DET before the pulse, one expected", what, bist_starts - starts));

    // 3 ns between two pclk edges, 30 ns across one
    fall_edge = pclk_edge + 2;
    if (aclk_phase_ns < 0.0)
      release_edge = fall_edge + release_span(PULSE_DELAY_NS, width_ns);
    else
      release_edge = fall_edge + release_span(1.0, width_ns);
    reset_pulse(fall_edge, width_ns, aclk_phase_ns, release_edge, what);
    cut_ns = fall_ns - write_ns;
    starts = bist_starts;

    // no run for longer than a whole one
    reads = 0;
    expect_no_bist(what);
    while ($realtime < release_ns + BIST_WATCH_NS && errors == errors_before) begin
      #(BIST_READ_NS);
      expect_no_bist(what);
      reads++;
    end
    if (bist_starts != starts)
      fail($sformatf("%s: DET started %0d BIST runs after the pulse, the last %0.0f ns after the release", what,
                     bist_starts - starts, bist_start_ns - release_ns));
    if (errors != errors_before)
      return;
    note($sformatf("%s: cut %0.1f us into the run, no BIST start in DET and BIST_DONE 0 over %0d reads to %0.1f us after the release",
                   what, cut_ns / 1000.0, reads + 1, ($realtime - release_ns) / 1000.0));

    // a new run passes
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    start_bist_run({what, ": new run"});
    write_ns = access_edge_ns;
    apb_poll(REG_STATUS, 32'h1 << ST_BIST_DONE, 32'h1 << ST_BIST_DONE, BIST_POLLS, {what, ": new run, BIST_DONE"});
    apb_expect(REG_STATUS, 32'h1 << ST_BIST_PASS, 32'h1 << ST_BIST_PASS, {what, ": new run, BIST_PASS"});
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, {what, ": new run, BIST_FAIL"});
    apb_expect(REG_IRQ_STATUS, IRQ_ALL, 32'h1 << IRQ_BIST_DONE, {what, ": new run, IRQ_STATUS"});
    if (bist_starts != starts + 1)
      fail($sformatf("%s: new run, %0d BIST starts in DET, one expected", what, bist_starts - starts));
    note($sformatf("%s: new run passed, BIST_DONE read %0.1f us after the start write", what,
                   (decision_ns - write_ns) / 1000.0));
  endtask

  task automatic test_bist_pulse();
    real phases[5] = '{0.3, 2.0, 3.9, 5.9, 7.5};
    bring_up_det("power-up");
    foreach (phases[i]) begin
      bist_pulse_pass(3.0, phases[i]);
      if (errors != 0)
        return;
    end
    bist_pulse_pass(30.0, -1.0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if (test_name == "orders")
      time_limit_ns = 3.0e7;
    if (test_name == "bist_pulse")
      time_limit_ns = 4.0e6;
    note($sformatf("test %s, aclk %0.3f ns, pclk %0.3f ns", test_name, aclk_period_ns, pclk_period_ns));
    start_up();
    case (test_name)
      "issue": test_issue();
      "orders": test_orders();
      "bist_pulse": test_bist_pulse();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    expect_streams_ended();
    note($sformatf("beats taken %0d, range words %0d, object beats %0d, mismatches %0d, stacks checked %0d",
                   beats_taken, range_words, obj_beats, mismatches, stacks_checked));
    report_verdict();
  end

endmodule
