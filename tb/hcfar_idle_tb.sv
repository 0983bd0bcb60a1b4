// Haworthia-CFAR bench for idle windows, BIST cut by aresetn and power-up, checked against the model's cases

// The monitors and the test flow share the scoreboard, so both assign it at once.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module hcfar_idle_tb;

  localparam int PIXELS = 512;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_ROWS = 12'h004;
  localparam logic [11:0] REG_CFAR = 12'h008;
  localparam logic [11:0] REG_FACTOR = 12'h00C;
  localparam logic [11:0] REG_RANGE_STEP = 12'h010;
  localparam logic [11:0] REG_POWER = 12'h014;
  localparam logic [11:0] REG_POWER_STATE = 12'h018;
  localparam logic [11:0] REG_BIST = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL = 12'h024;
  localparam logic [11:0] REG_OBJECTS = 12'h028;
  localparam logic [11:0] REG_OVERFLOW = 12'h02C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h034;

  localparam int ST_DRAINED = 0;
  localparam int ST_BIST_DONE = 1;
  localparam int ST_BIST_PASS = 2;
  localparam logic [31:0] ST_STACK_BITS = 32'h39;
  localparam int IRQ_STACK_DONE = 0;
  localparam int IRQ_POWER = 3;
  localparam logic [31:0] IRQ_ALL = 32'h3F;
  localparam logic [31:0] PS_OFF = 32'd0;
  localparam logic [31:0] PS_ON = 32'd4;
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

  // run options
  string test_name = "idle";
  string case_root = "tests/cases";
  real aclk_period_ns = 7.843;
  real pclk_period_ns = 20.007;
  real time_limit_ns = 1.5e6;

  int errors = 0;

  // ports
  logic aclk = 1'b0;
  logic aresetn = 1'b1;
  logic [95:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [31:0] m_range_tdata;
  logic m_range_tvalid;
  logic m_range_tlast;
  logic m_range_tuser;
  logic [127:0] m_obj_tdata;
  logic m_obj_tvalid;
  logic m_obj_tlast;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic det_pwr_req;
  logic det_pwr_ack;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  hcfar dut (
    .aclk(aclk),
    .aresetn(aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_range_tdata(m_range_tdata),
    .m_range_tvalid(m_range_tvalid),
    .m_range_tready(1'b1),
    .m_range_tlast(m_range_tlast),
    .m_range_tuser(m_range_tuser),
    .m_obj_tdata(m_obj_tdata),
    .m_obj_tvalid(m_obj_tvalid),
    .m_obj_tready(1'b1),
    .m_obj_tlast(m_obj_tlast),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .det_pwr_req(det_pwr_req),
    .det_pwr_ack(det_pwr_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // VDD_DET load switch
  logic det_supply_on;

  hcfar_tb_load_switch load_switch (
    .req(det_pwr_req),
    .rise_ns(400),
    .fall_ns(200),
    .ack(det_pwr_ack),
    .supply_on(det_supply_on)
  );

  // messages
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Model cases, read by hcfar_tb's own case reader. The reader fills these
  // fields, so the record repeats hcfar_tb's case_t.
  typedef struct {
    string name;
    int rows;
    logic [31:0] cfar;
    int factor;
    int range_step;
    int stacks;
    int trailers;
    logic [31:0] objects;
    logic [31:0] overflow;
    logic [31:0] flags;
    logic [31:0] min_stalls;
    bit any_frame_error;
    bit any_overflow;
    logic [127:0] last_trailer;
    int beat_first;
    int beat_count;
    int range_first;
    int range_count;
    int obj_first;
    int obj_count;
  } case_t;

  case_t cases[$];
  logic [97:0] beat_store[$];
  logic [33:0] range_store[$];
  logic [128:0] obj_store[$];

  class case_reader;
    `include "hcfar_tb_cases.svh"
  endclass

  function automatic int need_case(input string name);
    foreach (cases[i])
      if (cases[i].name == name)
        return i;
    return case_reader::load_case(name);
  endfunction

  function automatic int use_case(input string name);
    int index;
    index = need_case(name);
    if (index < 0) begin
      $display("BENCH FAIL %s: case %s cannot be used", test_name, name);
      $finish;
    end
    return index;
  endfunction

  // clocks, pclk off the aclk grid
  initial begin
    void'($value$plusargs("period_ns=%f", aclk_period_ns));
    forever begin
      #(aclk_period_ns / 2.0) aclk = 1'b1;
      #(aclk_period_ns / 2.0) aclk = 1'b0;
    end
  end

  initial begin
    #(3.1);
    forever begin
      #(pclk_period_ns / 2.0) pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
    end
  end

  // Voxel stream: beats from beat_next up to beat_end, offered on the falling
  // edge and taken on the rising one. The fabric shares aresetn, so it offers
  // nothing in reset.
  int beat_next = 0;
  int beat_end = 0;
  int beats_taken = 0;

  // scoreboard
  logic [33:0] range_expected[$];
  logic [128:0] obj_expected[$];
  int range_words = 0;
  int obj_beats = 0;
  int mismatches = 0;
  bit checking = 1'b0;
  bit idle_hold = 1'b0;

  always @(posedge aclk) begin
    logic [33:0] range_model;
    logic [128:0] obj_model;

    if (s_axis_tvalid && s_axis_tready) begin
      if (beat_next >= beat_end)
        fail("voxel beat taken while none was offered");
      beat_next++;
      beats_taken++;
    end

    if (m_range_tvalid) begin
      if (range_expected.size() == 0) begin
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
      if (obj_expected.size() == 0) begin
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

  always @(negedge aclk) begin
    if (beat_next < beat_end && aresetn) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = beat_store[beat_next];
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  // APB master
  int apb_accesses = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit refused);
    int waits;
    if (idle_hold)
      fail($sformatf("APB access to %03h inside an idle hold", address));
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'd0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge pclk);
    end
    if (pready !== 1'b1)
      fail($sformatf("APB access to %03h: PREADY stayed low", address));
    read_data = prdata;
    refused = pslverr;
    apb_accesses++;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit refused;
    apb_access(1'b1, address, data, unused, refused);
    if (refused)
      fail($sformatf("write of %08h to %03h refused", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit refused;
    apb_access(1'b0, address, 32'd0, data, refused);
    if (refused)
      fail($sformatf("read of %03h refused", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int max_polls, input string what);
    logic [31:0] data;
    for (int i = 0; i < max_polls; i++) begin
      apb_read(address, data);
      if ((data & mask) === (value & mask))
        return;
    end
    fail($sformatf("%s: register %03h still reads %08h after %0d polls", what, address, data, max_polls));
  endtask

  // Both resets fall shortly after the start, so that every asynchronous
  // reset sees an edge whatever the state it starts from.
  task automatic start_up();
    #(1.1);
    aresetn = 1'b0;
    presetn = 1'b0;
    #(36.2);
    aresetn = 1'b1;
    #(21.9);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    checking = 1'b1;
    apb_expect(REG_POWER_STATE, 32'h7, PS_OFF, "after reset: POWER_STATE");
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "after reset: STATUS");
  endtask

  // the load switch's power-up sequence up to ON, with DET drained
  task automatic power_up(input string what);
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

  task automatic configure(input int index);
    apb_write(REG_ROWS, 32'(cases[index].rows));
    apb_write(REG_CFAR, cases[index].cfar);
    apb_write(REG_FACTOR, 32'(cases[index].factor));
    apb_write(REG_RANGE_STEP, 32'(cases[index].range_step));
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

  // One stack of a case with DET enabled: every range word and object beat
  // against the model, then the stack's registers, with IRQ_STATUS cleared.
  task automatic run_stack(input int index, input string what);
    int range_target;
    int obj_target;
    int waited;
    logic [31:0] expected_status;
    if (cases[index].stacks != 1)
      fail($sformatf("%s: case %s has %0d stacks, not one", what, cases[index].name, cases[index].stacks));
    if (range_expected.size() != 0 || obj_expected.size() != 0 || beat_next != beat_end)
      fail($sformatf("%s: the last stack had not ended", what));
    for (int i = 0; i < cases[index].range_count; i++)
      range_expected.push_back(range_store[cases[index].range_first + i]);
    for (int i = 0; i < cases[index].obj_count; i++)
      obj_expected.push_back(obj_store[cases[index].obj_first + i]);
    range_target = range_words + cases[index].range_count;
    obj_target = obj_beats + cases[index].obj_count;

    @(posedge aclk);
    beat_next = cases[index].beat_first;
    beat_end = cases[index].beat_first + cases[index].beat_count;
    waited = 0;
    while ((range_words < range_target || obj_beats < obj_target) && waited < 3 * cases[index].beat_count + 20000) begin
      @(posedge aclk);
      waited++;
    end
    if (range_words < range_target || obj_beats < obj_target)
      fail($sformatf("%s: %0d of %0d range words and %0d of %0d object beats after %0d cycles", what,
                     range_words - range_target + cases[index].range_count, cases[index].range_count,
                     obj_beats - obj_target + cases[index].obj_count, cases[index].obj_count, waited));

    expected_status = {26'd0, cases[index].flags[0], cases[index].flags[1], 4'd0};
    apb_poll(REG_IRQ_STATUS, 32'h1 << IRQ_STACK_DONE, 32'h1 << IRQ_STACK_DONE, 2000, {what, ": STACK_DONE"});
    apb_expect(REG_OBJECTS, 32'hFFFF_FFFF, cases[index].objects, {what, ": OBJECTS"});
    apb_expect(REG_OVERFLOW, 32'hFFFF_FFFF, cases[index].overflow, {what, ": OVERFLOW"});
    apb_expect(REG_STATUS, ST_STACK_BITS, expected_status, {what, ": STATUS"});
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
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
    repeat (16) @(posedge aclk);
    if (range_expected.size() != 0 || obj_expected.size() != 0)
      fail($sformatf("%0d range words and %0d object beats of the model never arrived", range_expected.size(),
                     obj_expected.size()));
    note($sformatf("beats taken %0d, range words %0d, object beats %0d, mismatches %0d", beats_taken, range_words,
                   obj_beats, mismatches));
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
