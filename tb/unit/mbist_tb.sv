// mbist with every SRAM wrapper on its group's bus, checked against the specification's BIST schedule
`timescale 1ns / 1ps

module mbist_tb;
  import hcfar_pkg::*;

  localparam int GROUP_CYCLES = 10249;
  localparam int RUN_CYCLES = 30747;
  localparam real PERIOD_NS = 7.843;

  // groups and their fail bits as the specification lists them
  localparam logic [BIST_MACROS-1:0] SPEC_GROUP [3] = '{18'h00E07, 18'h001F8, 18'h3F000};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic start = 1'b0;

  logic [BIST_GROUPS-1:0][BIST_CMD_W-1:0] bist_cmd;
  logic [BIST_MACROS-1:0]                 bist_fail;
  logic                                   done;
  logic                                   pass;
  logic [BIST_MACROS-1:0]                 fail;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  realtime period_ns = 0.0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Flops start at 1 or at random values, and the reset falls after time 0, so every
  // asynchronous reset sees its edge before the first clock. The macros' BIST
  // operation pins must be down at once, not only after a clock edge, and so
  // must every wrapper flag that a gate's enable or the first open edge reads.
  initial begin
    #1 rst_n = 1'b0;
    #1 check(bist_selected === '0, $sformatf("BIST pins of macros %05h up in reset before any clock edge", bist_selected));
    check(wrapper_flags === '0, $sformatf("wrapper flags of macros %05h set in reset before any clock edge", wrapper_flags));
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  mbist u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail),
    .done      (done),
    .pass      (pass),
    .fail      (fail)
  );

  // macros whose BIST operation pins are up, and wrappers cut from their bus
  logic [BIST_MACROS-1:0] bist_selected;
  logic [BIST_MACROS-1:0] wrapper_flags;
  logic [BIST_MACROS-1:0] bus_cut = '0;

  // The wrappers stand under the instance names of hcfar_det, so that the
  // schedule checker bound into the memory models finds each fail bit.
  for (genvar t = 0; t < 4; t++) begin : g_tile
    if (1) begin : u_tile
      for (genvar m = 0; m < 3; m++) begin : g_macro
        logic [63:0] dout;
        sram_512x64 u_sram (
          .clk       (clk),
          .rst_n     (rst_n),
          .scan_en   (1'b0),
          .men       (1'b0),
          .wen       (1'b0),
          .ren       (1'b0),
          .addr      (9'd0),
          .din       (64'd0),
          .bm        (64'd0),
          .dout      (dout),
          .bist_cmd  (bus_cut[3 * t + m] ? '0 : bist_cmd[BIST_TILE_GROUP[t]]),
          .bist_fail (bist_fail[3 * t + m])
        );
        assign bist_selected[3 * t + m] = u_sram.u_macro.A_BIST_EN | u_sram.u_macro.A_BIST_MEN;
        assign wrapper_flags[3 * t + m] = u_sram.bist_clear | u_sram.check_macro | u_sram.check_read |
                                          u_sram.sticky_fail | u_sram.read_issued | (|u_sram.signature);
      end
    end
  end

  // label store and parent table, each with a functional write held on that BIST must mask
  if (1) begin : u_labeler
    logic [31:0] label_dout;
    logic [15:0] parent_a_dout;
    logic [15:0] parent_b_dout;

    sram_512x32 u_label_store (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .men       (1'b1),
      .wen       (1'b1),
      .ren       (1'b0),
      .addr      (9'd7),
      .din       (32'hffff_ffff),
      .bm        (32'hffff_ffff),
      .dout      (label_dout),
      .bist_cmd  (bus_cut[12] ? '0 : bist_cmd[BIST_LABELER_GROUP]),
      .bist_fail (bist_fail[12])
    );

    sram_2p_512x16 u_parent (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .a_men     (1'b0),
      .a_wen     (1'b0),
      .a_ren     (1'b0),
      .a_addr    (9'd0),
      .a_din     (16'd0),
      .a_bm      (16'd0),
      .a_dout    (parent_a_dout),
      .b_men     (1'b1),
      .b_wen     (1'b1),
      .b_ren     (1'b0),
      .b_addr    (9'd3),
      .b_din     (16'hffff),
      .b_bm      (16'hffff),
      .b_dout    (parent_b_dout),
      .bist_cmd  (bus_cut[13] ? '0 : bist_cmd[BIST_LABELER_GROUP]),
      .bist_fail (bist_fail[13])
    );

    assign bist_selected[12] = u_label_store.u_macro.A_BIST_EN | u_label_store.u_macro.A_BIST_MEN;
    assign bist_selected[13] = u_parent.u_macro.A_BIST_EN | u_parent.u_macro.A_BIST_MEN |
                               u_parent.u_macro.B_BIST_EN | u_parent.u_macro.B_BIST_MEN;
    assign wrapper_flags[12] = u_label_store.bist_clear | u_label_store.check_macro | u_label_store.check_read |
                               u_label_store.sticky_fail | u_label_store.read_issued | (|u_label_store.signature);
    assign wrapper_flags[13] = u_parent.bist_clear | u_parent.check_macro | u_parent.check_read |
                               u_parent.sticky_fail | u_parent.read_issued | (|u_parent.signature);
  end

  // statistics macros
  if (1) begin : u_object_stats
    for (genvar k = 0; k < 4; k++) begin : g_macro
      logic [63:0] dout;
      sram_512x64 u_stats (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .men       (1'b0),
        .wen       (1'b0),
        .ren       (1'b0),
        .addr      (9'd0),
        .din       (64'd0),
        .bm        (64'd0),
        .dout      (dout),
        .bist_cmd  (bus_cut[14 + k] ? '0 : bist_cmd[BIST_STATISTICS_GROUP]),
        .bist_fail (bist_fail[14 + k])
      );
      assign bist_selected[14 + k] = u_stats.u_macro.A_BIST_EN | u_stats.u_macro.A_BIST_MEN;
      assign wrapper_flags[14 + k] = u_stats.bist_clear | u_stats.check_macro | u_stats.check_read |
                                     u_stats.sticky_fail | u_stats.read_issued | (|u_stats.signature);
    end
  end

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", message);
    end
  endfunction

  function automatic logic [BIST_MACROS-1:0] groups_up_to(input int last);
    logic [BIST_MACROS-1:0] macros;
    macros = '0;
    for (int g = 0; g <= last; g++)
      macros |= SPEC_GROUP[g];
    return macros;
  endfunction

  // One run: all bits set from the start, each group's bits replaced at its
  // own end, then done exactly the run length after the edge that takes start
  task automatic run_bist(input string name, input logic [BIST_MACROS-1:0] expected);
    longint start_cycle;
    logic [BIST_MACROS-1:0] running;
    logic [BIST_MACROS-1:0] ended;
    bit wrong;
    bit done_early;
    @(negedge clk);
    start = 1'b1;
    @(posedge clk);
    start_cycle = cycle + 1;
    @(negedge clk);
    start = 1'b0;

    for (int g = 0; g < BIST_GROUPS; g++) begin
      running = (expected & groups_up_to(g - 1)) | ~groups_up_to(g - 1);
      wrong = 1'b0;
      done_early = 1'b0;
      while (cycle - start_cycle < longint'((g + 1) * GROUP_CYCLES)) begin
        if (!wrong && (fail !== running || pass !== 1'b0))
          $display("%s: fail %05h pass %b in cycle %0d of the run, expected fail %05h while group %0d runs",
                   name, fail, pass, cycle - start_cycle, running, g);
        if (!done_early && done !== 1'b0)
          $display("%s: done in cycle %0d of the run, in group %0d", name, cycle - start_cycle, g);
        wrong |= fail !== running || pass !== 1'b0;
        done_early |= done !== 1'b0;
        @(negedge clk);
      end
      check(!wrong, $sformatf("%s: fail bits other than %05h while group %0d runs", name, running, g));
      check(!done_early, $sformatf("%s: done before group %0d ended", name, g));
      ended = (expected & groups_up_to(g)) | ~groups_up_to(g);
      check(fail === ended, $sformatf("%s: fail %05h after group %0d ended, expected %05h", name, fail, g, ended));
    end

    check(done === 1'b1, $sformatf("%s: no done %0d cycles after the start", name, RUN_CYCLES));
    check(fail === expected && pass === (expected == '0),
          $sformatf("%s: fail %05h pass %b, expected fail %05h", name, fail, pass, expected));
    @(negedge clk);
    check(done === 1'b0 && fail === expected && pass === (expected == '0),
          $sformatf("%s: done %b fail %05h a cycle later", name, done, fail));

`ifndef CUT_WRAPPERS
    // group windows as the schedule checker saw them at the pins
    for (int g = 1; g < BIST_GROUPS; g++)
      check(hcfar_bist_schedule_pkg::start_ns[g] - hcfar_bist_schedule_pkg::start_ns[g - 1] > (GROUP_CYCLES - 0.5) * period_ns
            && hcfar_bist_schedule_pkg::start_ns[g] - hcfar_bist_schedule_pkg::start_ns[g - 1] < (GROUP_CYCLES + 0.5) * period_ns,
            $sformatf("%s: group %0d's first operation %0.3f ns after group %0d's", name, g,
                      hcfar_bist_schedule_pkg::start_ns[g] - hcfar_bist_schedule_pkg::start_ns[g - 1], g - 1));
`endif
    $display("%s: fail %05h pass %b, done %0d cycles after the start", name, fail, pass, RUN_CYCLES);
  endtask

  // A drain command taken off one group's bus changes no operation, so the
  // group's bits clear at its end, and its signature sets them again when the
  // run ends. The bus register keeps the forced value until its next write, so
  // two drain commands are lost.
  logic [BIST_GROUPS-1:0][BIST_CMD_W-1:0] dropped_cmd;

  task automatic run_with_dropped_drain(input string name, input int group);
    longint start_cycle;
    @(negedge clk);
    start = 1'b1;
    @(posedge clk);
    start_cycle = cycle + 1;
    @(negedge clk);
    start = 1'b0;

    while (cycle - start_cycle < longint'(group * GROUP_CYCLES + 10243))
      @(negedge clk);
    dropped_cmd = u_mbist.bist_cmd;
    check(dropped_cmd[group][BC_EN] === 1'b1 && dropped_cmd[group][BC_WE] === 1'b0
          && dropped_cmd[group][BC_RE] === 1'b0 && dropped_cmd[group][BC_RE_B] === 1'b0,
          $sformatf("%s: command %h is not a drain command", name, dropped_cmd[group]));
    dropped_cmd[group] = '0;
    force u_mbist.bist_cmd = dropped_cmd;
    @(negedge clk);
    release u_mbist.bist_cmd;

    while (cycle - start_cycle < longint'((group + 1) * GROUP_CYCLES))
      @(negedge clk);
    // the last group ends with the run
    check(group == BIST_GROUPS - 1 || (fail & SPEC_GROUP[group]) === '0,
          $sformatf("%s: fail %05h after group %0d ended, its bits expected clear", name, fail, group));
    while (cycle - start_cycle < longint'(RUN_CYCLES))
      @(negedge clk);
    check(done === 1'b1 && fail === SPEC_GROUP[group] && pass === 1'b0,
          $sformatf("%s: done %b fail %05h pass %b at the end of the run, expected fail %05h", name, done, fail, pass,
                    SPEC_GROUP[group]));
    $display("%s: fail %05h pass %b at the end of the run", name, fail, pass);
  endtask

  // A reset in mid-run: no done for a whole run's length afterwards
  task automatic reset_in_run(input string name, input int after_cycles);
    longint reset_cycle;
    bit done_seen;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (after_cycles) @(negedge clk);
`ifndef CUT_WRAPPERS
    hcfar_bist_schedule_pkg::cut_allowed = 1'b1;
`endif
    rst_n = 1'b0;
    @(negedge clk);
    check(bist_selected === '0, $sformatf("%s: BIST pins of macros %05h up in reset", name, bist_selected));
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    reset_cycle = cycle;
`ifndef CUT_WRAPPERS
    hcfar_bist_schedule_pkg::restart();
`endif
    done_seen = 1'b0;
    repeat (RUN_CYCLES + 100) begin
      @(negedge clk);
      done_seen |= done === 1'b1;
    end
    check(!done_seen, $sformatf("%s: done after the reset", name));
    check(bist_cmd === '0, $sformatf("%s: commands %h after the reset", name, bist_cmd));
    $display("%s: no done in the %0d cycles after the reset", name, cycle - reset_cycle);
  endtask

  // A wrapper cut from its bus, or behind a BIST gate held closed, sees no
  // march while the bus signature matches, so only its own signature fails it.
  task automatic run_with_cut_wrapper(input string name, input int macro);
    case (macro)
      6, 12: bus_cut[macro] = 1'b1;
      9: force g_tile[3].u_tile.g_macro[0].u_sram.bist_active = 1'b0;
      13: force u_labeler.u_parent.bist_active = 1'b0;
      15: force u_object_stats.g_macro[1].u_stats.bist_active = 1'b0;
      default: $fatal(1, "no cut for macro %0d", macro);
    endcase
    run_bist(name, BIST_MACROS'(1) << macro);
    bus_cut = '0;
    release g_tile[3].u_tile.g_macro[0].u_sram.bist_active;
    release u_labeler.u_parent.bist_active;
    release u_object_stats.g_macro[1].u_stats.bist_active;
  endtask

  initial begin
    // group membership of the package against the specification
    check(BIST_GROUPS == 3, $sformatf("%0d BIST groups", BIST_GROUPS));
    for (int g = 0; g < 3; g++)
      check(bist_group_macros(BIST_GROUP_W'(g)) === SPEC_GROUP[g],
            $sformatf("group %0d holds macros %05h, expected %05h", g, bist_group_macros(BIST_GROUP_W'(g)), SPEC_GROUP[g]));

    // the clock as simulated, half periods rounded to the time precision
    @(posedge clk);
    period_ns = $realtime;
    @(posedge clk);
    period_ns = $realtime - period_ns;

    repeat (3) @(negedge clk);
    check(bist_selected === '0, $sformatf("BIST pins of macros %05h up after power-up", bist_selected));
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_bist("clean", '0);

`ifdef CUT_WRAPPERS
    // Wrappers that never see their march, each after a passing run, so a
    // signature left from that run must not pass them. The schedule checker
    // stays out of this build, since it rightly stops at a missing window.
    run_with_cut_wrapper("tile 2 macro 0 cut from its bus", 6);
    run_with_cut_wrapper("tile 3 macro 0 with its BIST gate closed", 9);
    run_with_cut_wrapper("label store cut from its bus", 12);
    run_with_cut_wrapper("parent table with its BIST gate closed", 13);
    run_with_cut_wrapper("statistics macro 1 with its BIST gate closed", 15);
    run_bist("clean after the cut wrappers", '0);
    reset_in_run("reset in group 1", GROUP_CYCLES + 3000);
    run_with_cut_wrapper("label store cut from its bus after a reset", 12);
`else
    // one stuck read bit in a macro of each group
    force g_tile[3].u_tile.g_macro[1].u_sram.u_macro.A_DOUT[5] = 1'b1;
    run_bist("tile 3 macro 1 bit 5 stuck at 1", 18'h00400);
    release g_tile[3].u_tile.g_macro[1].u_sram.u_macro.A_DOUT[5];

    force g_tile[1].u_tile.g_macro[2].u_sram.u_macro.A_DOUT[17] = 1'b0;
    run_bist("tile 1 macro 2 bit 17 stuck at 0", 18'h00020);
    release g_tile[1].u_tile.g_macro[2].u_sram.u_macro.A_DOUT[17];

    force u_labeler.u_label_store.u_macro.A_DOUT[30] = 1'b1;
    run_bist("label store bit 30 stuck at 1", 18'h01000);
    release u_labeler.u_label_store.u_macro.A_DOUT[30];

    force u_labeler.u_parent.u_macro.B_DOUT[4] = 1'b1;
    run_bist("parent table port B bit 4 stuck at 1", 18'h02000);
    release u_labeler.u_parent.u_macro.B_DOUT[4];

    force u_labeler.u_parent.u_macro.A_DOUT[9] = 1'b0;
    run_bist("parent table port A bit 9 stuck at 0", 18'h02000);
    release u_labeler.u_parent.u_macro.A_DOUT[9];

    force u_object_stats.g_macro[2].u_stats.u_macro.A_DOUT[0] = 1'b1;
    run_bist("statistics macro 2 bit 0 stuck at 1", 18'h10000);
    release u_object_stats.g_macro[2].u_stats.u_macro.A_DOUT[0];

    // faults in the first and the last group at once
    force g_tile[0].u_tile.g_macro[0].u_sram.u_macro.A_DOUT[63] = 1'b0;
    force u_object_stats.g_macro[3].u_stats.u_macro.A_DOUT[62] = 1'b1;
    run_bist("tile 0 macro 0 and statistics macro 3", 18'h20001);
    release g_tile[0].u_tile.g_macro[0].u_sram.u_macro.A_DOUT[63];
    release u_object_stats.g_macro[3].u_stats.u_macro.A_DOUT[62];

    // the signature alone finds a changed bus
    for (int g = 0; g < BIST_GROUPS; g++)
      run_with_dropped_drain($sformatf("drain commands dropped from group %0d", g), g);
    run_bist("clean after the dropped commands", '0);

    // resets in mid-run, each followed by a clean run
    reset_in_run("reset in group 0", 5000);
    run_bist("clean after a reset in group 0", '0);
    reset_in_run("reset in group 1's drain", GROUP_CYCLES + 10245);
    run_bist("clean after a reset in group 1's drain", '0);
    reset_in_run("reset in group 2", 2 * GROUP_CYCLES + 7000);
    run_bist("clean again", '0);
`endif

    $display("%0d checks, %0d failed", checks, errors);
    if (errors != 0)
      $fatal(1, "mbist_tb failed");
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "mbist_tb: watchdog");
  end

endmodule
