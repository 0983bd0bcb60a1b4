// Register file, sequencer and DET control together, with a load switch model
`timescale 1ns / 1ps

module strip_tb;
  import hcfar_pkg::*;

  logic aclk = 1'b0;
  logic pclk = 1'b0;

  always #3.9215 aclk = ~aclk;
  always #10 pclk = ~pclk;

  logic presetn = 1'b0;
  logic aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // load switch: acknowledge follows the request after a delay
  logic det_pwr_req;
  logic det_pwr_ack = 1'b0;
  int   ack_rise_delay = 400;
  int   ack_fall_delay = 400;

  always @(det_pwr_req) begin
    if (det_pwr_req) begin
      #(ack_rise_delay);
      if (det_pwr_req) det_pwr_ack = 1'b1;
    end else begin
      #(ack_fall_delay);
      if (!det_pwr_req) det_pwr_ack = 1'b0;
    end
  end

  // presetn synchronizer as in hcfar
  logic prst_sync_n;
  logic prst_n;

  sync_2ff u_preset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (prst_sync_n)
  );

  assign prst_n = test_mode ? presetn : prst_sync_n;

  // strip
  logic                cfg_enable;
  logic                cfg_bist;
  logic                cfg_stop;
  logic [ROW_W-1:0]    cfg_rows;
  logic [1:0]          cfg_mode;
  logic [3:0]          cfg_ref;
  logic [2:0]          cfg_guard;
  logic [FACTOR_W-1:0] cfg_factor;
  logic [RANGE_W-1:0]  cfg_range_step;
  logic                sts_ack;
  logic                det_on;
  logic [2:0]          power_state;
  logic                det_live;
  logic                det_in_reset;
  logic                clamps_closing;
  logic                power_event;
  logic                clamp_en;
  logic                det_rst_n;

  logic                det_sts_req;
  logic [STS_W-1:0]    det_sts_data;
  logic                det_sts_stopped;
  logic                sts_req;
  logic [STS_W-1:0]    sts_data;
  logic                sts_stopped;

  logic aresetn_sync_n;
  logic cfg_rst_n;

  reset_mux u_cfg_rst_mux (
    .test_mode  (test_mode),
    .sync_rst_n (aresetn_sync_n),
    .raw_rst_n  (aresetn),
    .rst_n      (cfg_rst_n)
  );

  apb_regs u_regs (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .cfg_enable     (cfg_enable),
    .cfg_bist       (cfg_bist),
    .cfg_rows       (cfg_rows),
    .cfg_mode       (cfg_mode),
    .cfg_ref        (cfg_ref),
    .cfg_guard      (cfg_guard),
    .cfg_factor     (cfg_factor),
    .cfg_range_step (cfg_range_step),
    .sts_req        (sts_req),
    .sts_data       (sts_data),
    .sts_ack        (sts_ack),
    .det_on         (det_on),
    .power_state    (power_state),
    .det_live       (det_live),
    .det_in_reset   (det_in_reset),
    .clamps_closing (clamps_closing),
    .power_event    (power_event)
  );

  pwr_seq u_seq (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .test_mode      (test_mode),
    .aresetn        (aresetn),
    .det_on         (det_on),
    .det_pwr_ack    (det_pwr_ack),
    .sts_stopped    (sts_stopped),
    .det_pwr_req    (det_pwr_req),
    .clamp_en       (clamp_en),
    .det_rst_n      (det_rst_n),
    .cfg_stop       (cfg_stop),
    .power_state    (power_state),
    .clamps_closing (clamps_closing),
    .power_event    (power_event),
    .det_live       (det_live),
    .det_in_reset   (det_in_reset),
    .aresetn_sync_n (aresetn_sync_n)
  );

  det_clamp #(
    .WIDTH (STS_W + 2)
  ) u_clamp (
    .clamp_en (clamp_en),
    .det_out  ({det_sts_stopped, det_sts_req, det_sts_data}),
    .clamped  ({sts_stopped, sts_req, sts_data})
  );

  // DET control with the datapath flags driven here
  logic                   rst_n;
  logic                   run;
  logic [ROW_W-1:0]       rows;
  logic [1:0]             mode;
  logic [3:0]             ref_cells;
  logic [2:0]             guard;
  logic [FACTOR_W-1:0]    factor;
  logic [RANGE_W-1:0]     range_step;
  logic                   in_stop;
  logic                   stack_cut;
  logic                   stack_open = 1'b0;
  logic                   input_done = 1'b0;
  logic                   datapath_idle = 1'b1;
  logic                   range_idle = 1'b1;
  logic                   stack_done = 1'b0;
  logic                   labeler_idle = 1'b1;
  logic [COUNT_W-1:0]     done_objects = '0;
  logic [COUNT_W-1:0]     done_overflow = '0;
  logic [31:0]            done_stalls = '0;
  logic                   done_cut = 1'b0;
  logic                   done_frame_error = 1'b0;
  logic                   mbist_clk;
  logic                   bist_start;
  logic                   bist_done;
  logic                   bist_pass;
  logic [BIST_MACROS-1:0] bist_fail;
  logic [BIST_MACROS-1:0] macro_fail;
  logic [BIST_CMD_W-1:0]  bist_cmd;

  det_ctrl u_ctrl (
    .clk              (aclk),
    .det_rst_n        (det_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .rst_n            (rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_stop         (cfg_stop),
    .cfg_bist         (cfg_bist),
    .cfg_rows         (cfg_rows),
    .cfg_mode         (cfg_mode),
    .cfg_ref          (cfg_ref),
    .cfg_guard        (cfg_guard),
    .cfg_factor       (cfg_factor),
    .cfg_range_step   (cfg_range_step),
    .run              (run),
    .rows             (rows),
    .mode             (mode),
    .ref_cells        (ref_cells),
    .guard            (guard),
    .factor           (factor),
    .range_step       (range_step),
    .in_stop          (in_stop),
    .stack_cut        (stack_cut),
    .stack_open       (stack_open),
    .input_done       (input_done),
    .datapath_idle    (datapath_idle),
    .range_idle       (range_idle),
    .stack_done       (stack_done),
    .labeler_idle     (labeler_idle),
    .done_objects     (done_objects),
    .done_overflow    (done_overflow),
    .done_stalls      (done_stalls),
    .done_cut         (done_cut),
    .done_frame_error (done_frame_error),
    .mbist_clk        (mbist_clk),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail),
    .sts_req          (det_sts_req),
    .sts_data         (det_sts_data),
    .sts_ack          (sts_ack),
    .sts_stopped      (det_sts_stopped)
  );

  mbist u_mbist (
    .clk       (mbist_clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .bist_cmd  (bist_cmd),
    .bist_fail (macro_fail),
    .done      (bist_done),
    .pass      (bist_pass),
    .fail      (bist_fail)
  );

  // two macros stand in for the 18
  logic [63:0] tile_dout;
  logic [15:0] parent_a_dout;
  logic [15:0] parent_b_dout;

  sram_512x64 u_tile (
    .clk       (aclk),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (9'd0),
    .din       (64'd0),
    .bm        (64'd0),
    .dout      (tile_dout),
    .bist_cmd  (bist_cmd),
    .bist_fail (macro_fail[0])
  );

  sram_2p_512x16 u_parent (
    .clk       (aclk),
    .a_men     (1'b0),
    .a_wen     (1'b0),
    .a_ren     (1'b0),
    .a_addr    (9'd0),
    .a_din     (16'd0),
    .a_bm      (16'd0),
    .a_dout    (parent_a_dout),
    .b_men     (1'b0),
    .b_wen     (1'b0),
    .b_ren     (1'b0),
    .b_addr    (9'd0),
    .b_din     (16'd0),
    .b_bm      (16'd0),
    .b_dout    (parent_b_dout),
    .bist_cmd  (bist_cmd),
    .bist_fail (macro_fail[13])
  );

  assign macro_fail[12:1] = '0;
  assign macro_fail[17:14] = '0;

  // register offsets
  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_ROWS = 12'h004;
  localparam logic [11:0] A_CFAR = 12'h008;
  localparam logic [11:0] A_FACTOR = 12'h00c;
  localparam logic [11:0] A_POWER = 12'h014;
  localparam logic [11:0] A_POWER_STATE = 12'h018;
  localparam logic [11:0] A_BIST = 12'h01c;
  localparam logic [11:0] A_STATUS = 12'h020;
  localparam logic [11:0] A_BIST_FAIL = 12'h024;
  localparam logic [11:0] A_OBJECTS = 12'h028;
  localparam logic [11:0] A_OVERFLOW = 12'h02c;
  localparam logic [11:0] A_STALLS = 12'h030;
  localparam logic [11:0] A_IRQ_STATUS = 12'h034;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h038;
  localparam logic [11:0] A_ID = 12'h03c;

  int errors = 0;
  int checks = 0;
  int wait_cycles;

  task automatic check(input string what, input logic ok);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic err);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    wait_cycles = 0;
    while (!pready) begin
      @(posedge pclk);
      wait_cycles++;
    end
    rdata = prdata;
    err = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    check($sformatf("prdata %08h outside a read's access phase", prdata), prdata == '0);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic expect_err);
    logic [31:0] rdata;
    logic        err;
    apb(1'b1, addr, data, rdata, err);
    check($sformatf("write %03h = %08h: pslverr %b, expected %b", addr, data, err, expect_err),
          err === expect_err);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value);
    logic err;
    apb(1'b0, addr, '0, value, err);
    check($sformatf("read %03h: pslverr", addr), err === 1'b0);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(addr, value);
    check($sformatf("read %03h = %08h, expected %08h", addr, value, expected), value === expected);
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit);
    int cycles = 0;
    while (power_state != state && cycles < limit) begin
      @(posedge pclk);
      cycles++;
    end
    check($sformatf("power state %0d not reached (at %0d)", state, power_state), power_state == state);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] status;
    int          tries = 0;
    read_reg(A_STATUS, status);
    while ((status & mask) != value && tries < limit) begin
      repeat (20) @(posedge pclk);
      read_reg(A_STATUS, status);
      tries++;
    end
    check($sformatf("STATUS %08h, waited for %08h under %08h", status, value, mask),
          (status & mask) == value);
  endtask

  // the request may rise only after the acknowledge was seen low
  logic ack_seen_low;

  always @(posedge pclk) begin
    if (power_state == 3'd0) ack_seen_low <= 1'b0;
    else if (!det_pwr_ack) ack_seen_low <= 1'b1;
  end

  always @(posedge det_pwr_req) begin
    if (!test_mode && !ack_seen_low) begin
      errors++;
      $error("det_pwr_req rose before a fresh low acknowledge");
    end
  end

  // labeler stand-in: a cut is answered by a trailer a little later
  always @(posedge aclk) begin
    if (stack_cut) begin
      repeat (30) @(posedge aclk);
      done_cut <= 1'b1;
      done_objects <= 18'd3;
      done_overflow <= '0;
      done_stalls <= '0;
      done_frame_error <= 1'b0;
      stack_done <= 1'b1;
      @(posedge aclk);
      stack_done <= 1'b0;
    end
  end

  task automatic stack_end(input logic [17:0] objects, input logic [17:0] overflow,
                           input logic [31:0] stalls, input logic frame_error);
    @(posedge aclk);
    done_objects <= objects;
    done_overflow <= overflow;
    done_stalls <= stalls;
    done_cut <= 1'b0;
    done_frame_error <= frame_error;
    stack_done <= 1'b1;
    @(posedge aclk);
    stack_done <= 1'b0;
  endtask

  // gated clock edges of the register file
  int answer_edges = 0;
  int config_edges = 0;
  int control_edges = 0;
  int result_edges = 0;

  always @(posedge u_regs.answer_clk) answer_edges++;
  always @(posedge u_regs.config_clk) config_edges++;
  always @(posedge u_regs.control_clk) control_edges++;
  always @(posedge u_regs.result_clk) result_edges++;

  task automatic count_gated_edges(input int pclk_cycles, output int edges[4]);
    int start[4];
    start = '{answer_edges, config_edges, control_edges, result_edges};
    repeat (pclk_cycles) @(posedge pclk);
    #1;
    edges = '{answer_edges - start[0], config_edges - start[1], control_edges - start[2],
              result_edges - start[3]};
  endtask

  logic [31:0] value;
  logic        err;
  int          cycles;
  int          edges[4];

  initial begin
    // reset: PREADY low, then the reset values
    repeat (3) @(posedge pclk);
    check("pready high in reset", pready === 1'b0);
    check("det_pwr_req high in reset", det_pwr_req === 1'b0);
    check("clamps open in reset", clamp_en === 1'b0);
    #3;
    presetn = 1'b1;
    aresetn = 1'b1;

    // access that starts in the first cycle after presetn
    apb(1'b0, A_ID, '0, value, err);
    check($sformatf("first access ID %08h err %b", value, err), value == 32'h4843_4641 && !err);
    check("first access after presetn did not wait for PREADY", wait_cycles > 0);
    expect_reg(A_STATUS, 32'h1);
    expect_reg(A_ROWS, 32'h1e0);
    expect_reg(A_CFAR, 32'h214);
    expect_reg(A_FACTOR, 32'h400);
    expect_reg(12'h010, 32'h100);
    expect_reg(A_POWER_STATE, 32'h0);

    // unmapped and refused accesses
    apb(1'b0, 12'h040, '0, value, err);
    check("unmapped read", err && value == '0);
    write_reg(12'h7fc, 32'h1, 1'b1);
    write_reg(A_ROWS, 32'd0, 1'b1);
    write_reg(A_ROWS, 32'd481, 1'b1);
    write_reg(A_ROWS, 32'd4, 1'b0);
    write_reg(A_CFAR, 32'h009, 1'b1);
    write_reg(A_CFAR, 32'h050, 1'b1);
    write_reg(A_CFAR, 32'h300, 1'b1);
    write_reg(A_CFAR, 32'h148, 1'b0);
    expect_reg(A_ROWS, 32'd4);
    expect_reg(A_CFAR, 32'h148);
    write_reg(A_CTRL, 32'h1, 1'b1);
    write_reg(A_BIST, 32'h1, 1'b1);
    write_reg(A_IRQ_ENABLE, 32'h1f, 1'b0);

    // power-up with a stale acknowledge still high
    det_pwr_ack = 1'b1;
    write_reg(A_POWER, 32'h1, 1'b0);
    wait_state(3'd1, 10);
    repeat (20) @(posedge pclk);
    check("request raised while the acknowledge is stale", det_pwr_req === 1'b0);
    check("sequencer left WAIT_ACK_LOW on a stale acknowledge", power_state == 3'd1);
    det_pwr_ack = 1'b0;
    wait_state(3'd4, 200);
    check("det_pwr_req low in ON", det_pwr_req === 1'b1);
    check("clamps closed in ON", clamp_en === 1'b1);
    check("DET reset held in ON", det_rst_n === 1'b1);
    repeat (3) @(posedge pclk);
    check("no POWER interrupt", irq === 1'b1);
    write_reg(A_IRQ_STATUS, 32'h8, 1'b0);
    expect_reg(A_IRQ_STATUS, 32'h0);

    // BIST over APB
    write_reg(A_BIST, 32'h1, 1'b0);
    write_reg(A_BIST, 32'h1, 1'b1);
    write_reg(A_CTRL, 32'h1, 1'b1);
    wait_status(32'h6, 32'h6, 2000);
    expect_reg(A_BIST_FAIL, 32'h0);
    expect_reg(A_IRQ_STATUS, 32'h2);
    write_reg(A_IRQ_STATUS, 32'h2, 1'b0);

    // BIST with a stuck bit in the parent table's port B
    force u_parent.u_macro.B_DOUT[2] = 1'b1;
    write_reg(A_BIST, 32'h1, 1'b0);
    wait_status(32'h2, 32'h2, 2000);
    release u_parent.u_macro.B_DOUT[2];
    expect_reg(A_STATUS, 32'h3);
    expect_reg(A_BIST_FAIL, 32'h2000);
    write_reg(A_IRQ_STATUS, 32'h2, 1'b0);

    // enable, one stack, then stop with nothing open
    write_reg(A_FACTOR, 32'h0300, 1'b0);
    write_reg(A_CTRL, 32'h1, 1'b0);
    expect_reg(A_STATUS, 32'h2);
    write_reg(A_FACTOR, 32'h0500, 1'b1);
    cycles = 0;
    while (!run && cycles < 100) begin
      @(posedge aclk);
      cycles++;
    end
    check("run did not rise", run === 1'b1);
    check($sformatf("snapshot rows %0d factor %04h", rows, factor), rows == 9'd4 && factor == 16'h0300);
    check("in_stop while running", in_stop === 1'b0);
    stack_end(18'd17, 18'd2, 32'd99, 1'b1);
    cycles = 0;
    while (!irq && cycles < 200) begin
      @(posedge pclk);
      cycles++;
    end
    expect_reg(A_OBJECTS, 32'd17);
    expect_reg(A_OVERFLOW, 32'd2);
    expect_reg(A_STALLS, 32'd99);
    expect_reg(A_STATUS, 32'h32);
    expect_reg(A_IRQ_STATUS, 32'h31);
    write_reg(A_IRQ_STATUS, 32'h3f, 1'b0);
    write_reg(A_CTRL, 32'h0, 1'b0);
    write_reg(A_CTRL, 32'h1, 1'b1);
    wait_status(32'h1, 32'h1, 200);
    expect_reg(A_IRQ_STATUS, 32'h4);
    check("run after a stop", run === 1'b0);
    write_reg(A_IRQ_STATUS, 32'h4, 1'b0);

    // stop in mid-stack: the stack is cut
    write_reg(A_CTRL, 32'h1, 1'b0);
    repeat (10) @(posedge pclk);
    stack_open = 1'b1;
    datapath_idle = 1'b0;
    labeler_idle = 1'b0;
    write_reg(A_CTRL, 32'h0, 1'b0);
    @(posedge in_stop);
    repeat (2) @(posedge aclk);
    stack_open = 1'b0;
    repeat (20) @(posedge pclk);
    check("stopped before the datapath emptied", run === 1'b1);
    datapath_idle = 1'b1;
    @(posedge stack_cut);
    repeat (40) @(posedge aclk);
    labeler_idle = 1'b1;
    wait_status(32'h1, 32'h1, 200);
    expect_reg(A_STATUS, 32'hb);
    expect_reg(A_OBJECTS, 32'd3);
    expect_reg(A_IRQ_STATUS, 32'h5);
    write_reg(A_IRQ_STATUS, 32'h3f, 1'b0);

    // aresetn alone keeps the registers and sets DRAINED
    write_reg(A_CTRL, 32'h1, 1'b0);
    expect_reg(A_STATUS, 32'ha);
    aresetn = 1'b0;
    repeat (5) @(posedge pclk);
    expect_reg(A_STATUS, 32'hb);
    expect_reg(A_OBJECTS, 32'd3);
    check("run during aresetn", run === 1'b0);
    aresetn = 1'b1;
    cycles = 0;
    while (!run && cycles < 100) begin
      @(posedge aclk);
      cycles++;
    end
    check("no restart after aresetn with ENABLE set", run === 1'b1);

    // power-down while enabled, then an immediate power-up against a slow
    // acknowledge that is still high
    ack_fall_delay = 3000;
    write_reg(A_POWER, 32'h0, 1'b0);
    wait_state(3'd0, 400);
    check("det_pwr_req after power-down", det_pwr_req === 1'b0);
    check("clamps after power-down", clamp_en === 1'b0);
    check("DET reset after power-down", det_rst_n === 1'b0);
    expect_reg(A_CTRL, 32'h0);
    expect_reg(A_STATUS, 32'hb);
    write_reg(A_POWER, 32'h1, 1'b0);
    repeat (50) @(posedge pclk);
    check("stale acknowledge started DET", power_state == 3'd1 && det_pwr_req === 1'b0);
    wait_state(3'd4, 400);
    ack_fall_delay = 400;

    // power-down with DET disabled
    write_reg(A_POWER, 32'h0, 1'b0);
    wait_state(3'd0, 400);

    // DET off and the APB idle: every gate stays closed
    repeat (5) @(posedge pclk);
    count_gated_edges(250, edges);
    check($sformatf("gated clock edges with DET off and the APB idle: %p", edges), edges == '{0, 0, 0, 0});

    // BIST refused while enabled, then presetn alone while ON
    write_reg(A_POWER, 32'h1, 1'b0);
    wait_state(3'd4, 400);
    write_reg(A_CTRL, 32'h1, 1'b0);
    write_reg(A_BIST, 32'h1, 1'b1);
    repeat (20) @(posedge pclk);
    check("run before presetn", run === 1'b1);
    @(negedge pclk);
    presetn = 1'b0;
    #1;
    check("presetn left the clamps open", clamp_en === 1'b0);
    check("presetn left DET out of reset", det_rst_n === 1'b0);
    check("presetn left det_pwr_req high", det_pwr_req === 1'b0);
    @(posedge pclk);
    #1;
    check("pready high during presetn", pready === 1'b0);
    repeat (5) @(posedge aclk);
    check("run during presetn", run === 1'b0);
    @(negedge pclk);
    presetn = 1'b1;
    expect_reg(A_POWER, 32'h0);
    expect_reg(A_CTRL, 32'h0);
    expect_reg(A_STATUS, 32'h1);
    expect_reg(A_POWER_STATE, 32'h0);

    // test mode forces the request and opens the clamps
    test_mode = 1'b1;
    #1;
    check("test_mode does not force det_pwr_req", det_pwr_req === 1'b1);
    check("test_mode does not open the clamps", clamp_en === 1'b1);
    check("test_mode does not take DET's reset from aresetn", det_rst_n === 1'b1);
    aresetn = 1'b0;
    #1;
    check("aresetn does not reach DET in test_mode", det_rst_n === 1'b0);
    aresetn = 1'b1;
    test_mode = 1'b0;
    #1;
    check("det_pwr_req stays forced", det_pwr_req === 1'b0);

    // scan_en opens every gate, as the always-on chain needs to shift
    scan_en = 1'b1;
    count_gated_edges(10, edges);
    scan_en = 1'b0;
    check($sformatf("gated clock edges in 10 cycles with scan_en high: %p", edges), edges == '{10, 10, 10, 10});

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "strip_tb failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "strip_tb timed out");
  end

endmodule
