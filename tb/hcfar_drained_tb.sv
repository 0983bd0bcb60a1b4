// Haworthia-CFAR bench for STATUS.DRAINED across aresetn and a stop, checked against the model's cases

// The monitors and the test flow share the scoreboard, so both assign it at once.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module hcfar_drained_tb;

  localparam int PIXELS = 512;
  localparam int ROW_BEATS = 4 * PIXELS;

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
  localparam logic [11:0] REG_OBJECTS = 12'h028;
  localparam logic [11:0] REG_OVERFLOW = 12'h02C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h034;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h038;

  localparam int ST_DRAINED = 0;
  localparam int ST_BIST_DONE = 1;
  localparam int ST_STACK_CUT = 3;
  localparam logic [31:0] ST_STACK_BITS = 32'h39;
  localparam int IRQ_STACK_DONE = 0;
  localparam int IRQ_DRAINED = 2;
  localparam int IRQ_POWER = 3;
  localparam logic [31:0] IRQ_ALL = 32'h3F;
  localparam logic [31:0] PS_OFF = 32'd0;
  localparam logic [31:0] PS_ON = 32'd4;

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

  // run options
  string test_name = "issue";
  string case_root = "tests/cases";
  real aclk_period_ns = 7.843;
  real pclk_period_ns = 20.007;
  real time_limit_ns = 1.0e6;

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
  // pclk_edge counts rising edges of pclk and moves just before each one, so a
  // process that waits for a count wakes at the edge itself.
  int pclk_edge = 0;
  realtime pclk_edge_ns = 0.0;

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
      #(pclk_period_ns / 2.0);
      pclk_edge++;
      pclk_edge_ns = $realtime;
      pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
    end
  end

  // Voxel stream: beats from beat_next up to beat_end, offered on the falling
  // edge and taken on the rising one. The fabric shares aresetn, so it offers
  // nothing in reset and drops the rest of its stack when aresetn falls.
  int beat_next = 0;
  int beat_end = 0;
  int beats_taken = 0;
  int stack_first = 0;

  always @(negedge aresetn)
    beat_end = beat_next;

  always @(negedge aclk) begin
    if (beat_next < beat_end && aresetn) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = beat_store[beat_next];
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  end

  task automatic offer_stack(input int index);
    stack_first = cases[index].beat_first;
    beat_next = stack_first;
    beat_end = stack_first + cases[index].beat_count;
  endtask

  // Once DET is drained the fabric drops the rest of a cut stack, which the
  // driver replays from the frame store. TVALID then falls without a
  // transfer, which the stream rules forbid, but a disabled DET takes nothing.
  task automatic withdraw_stack();
    beat_end = beat_next;
    repeat (2) @(posedge aclk);
  endtask

  // scoreboard
  // Outside a cut window every output must match the model. Inside one, the
  // stacks in flight are cut or reset in their first row, so no range word may
  // leave and each object beat must be a cut trailer with no object.
  logic [33:0] range_expected[$];
  logic [128:0] obj_expected[$];
  int range_words = 0;
  int obj_beats = 0;
  int mismatches = 0;
  int stacks_checked = 0;
  bit checking = 1'b0;
  bit cut_window = 1'b0;
  logic [127:0] cut_trailer = '0;
  int cut_trailers = 0;
  realtime trailer_ns = 0.0;
  realtime irq_rise_ns = 0.0;

  always @(posedge irq)
    irq_rise_ns = $realtime;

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

    if (checking && $isunknown({s_axis_tready, m_range_tvalid, m_obj_tvalid, det_pwr_req, irq}))
      fail("unknown stream handshake, det_pwr_req or irq");
    if (!aresetn && (s_axis_tready || m_range_tvalid || m_obj_tvalid))
      fail("a stream handshake output is high during aresetn");
  end

  // The trailer of a stack of this case cut in its first row: no object, no
  // overflow, cut set, no framing error and the stack's rows
  function automatic logic [127:0] first_row_cut_trailer(input int index);
    return {2'b11, 18'd0, 18'd0, 1'b1, 1'b0, 1'b0, 9'(cases[index].rows), 78'd0};
  endfunction

  // APB master
  // after_word is irq just after the access's setup edge, where the strip
  // decides it. IRQ_ENABLE holds only DRAINED, irq follows IRQ_STATUS one edge
  // late, and the drained word sets STATUS.DRAINED on the edge that sets
  // IRQ_STATUS.DRAINED. So after_word tells whether the strip had taken DET's
  // drained word when it decided the access.
  int apb_accesses = 0;
  bit after_word = 1'b0;
  int access_edge = 0;
  realtime access_edge_ns = 0.0;
  realtime decision_ns = 0.0;

  // one transfer from a falling edge to the falling edge after its last one,
  // with psel left high
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit refused);
    int waits;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'd0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    decision_ns = $realtime;
    @(negedge pclk);
    after_word = (irq === 1'b1);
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
    access_edge = pclk_edge;
    access_edge_ns = $realtime;
    apb_accesses++;
    @(negedge pclk);
  endtask

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit refused);
    @(negedge pclk);
    apb_transfer(write, address, data, read_data, refused);
    apb_idle();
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
  task automatic power_up();
    logic [31:0] state;
    apb_write(REG_POWER, 32'h1);
    state = PS_OFF;
    for (int i = 0; i < 4000 && state !== PS_ON; i++)
      apb_read(REG_POWER_STATE, state);
    if (state !== PS_ON)
      fail($sformatf("power-up: POWER_STATE %0d, never ON", state));
    apb_expect(REG_IRQ_STATUS, 32'h1 << IRQ_POWER, 32'h1 << IRQ_POWER, "power-up: IRQ POWER");
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    apb_poll(REG_STATUS, 32'h1 << ST_DRAINED, 32'h1 << ST_DRAINED, 200, "power-up: DRAINED");
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_DRAINED);
  endtask

  task automatic configure(input int index);
    apb_write(REG_ROWS, 32'(cases[index].rows));
    apb_write(REG_CFAR, cases[index].cfar);
    apb_write(REG_FACTOR, 32'(cases[index].factor));
    apb_write(REG_RANGE_STEP, 32'(cases[index].range_step));
  endtask

  task automatic enable_det(input string what);
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_STATUS, 32'h1 << ST_DRAINED, 32'h0, {what, ": STATUS.DRAINED after enabling"});
  endtask

  // One stack of a case with DET enabled: every range word and object beat
  // against the model, then the stack's registers, with IRQ_STATUS cleared.
  task automatic run_stack(input int index, input string what);
    int range_target;
    int obj_target;
    int waited;
    logic [31:0] expected_status;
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

    expected_status = {26'd0, cases[index].flags[0], cases[index].flags[1], 4'd0};
    apb_poll(REG_IRQ_STATUS, 32'h1 << IRQ_STACK_DONE, 32'h1 << IRQ_STACK_DONE, 2000, {what, ": STACK_DONE"});
    apb_expect(REG_OBJECTS, 32'hFFFF_FFFF, cases[index].objects, {what, ": OBJECTS"});
    apb_expect(REG_OVERFLOW, 32'hFFFF_FFFF, cases[index].overflow, {what, ": OVERFLOW"});
    apb_expect(REG_STATUS, ST_STACK_BITS, expected_status, {what, ": STATUS"});
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    stacks_checked++;
  endtask

  // Stop rules
  // From the write that cleared ENABLE until DET's drained word (IRQ_STATUS
  // DRAINED), STATUS.DRAINED reads 0 and FACTOR, ROWS, CTRL = 1 and BIST START
  // are refused. Each access is judged by after_word, because the word may
  // come at any edge of a poll. The poll ends at IRQ_STATUS.DRAINED, or before
  // an access that would start with irq already high. A write can still be
  // decided on the edge after the word, and accepted then names it, since
  // BIST or CTRL change what follows. Without full the poll writes FACTOR and
  // ROWS alone, whose values it keeps.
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
        if (refused && after_word)
          fail($sformatf("%s: %s write of %08h refused after DET's drained word", what, names[i], values[i]));
        if (!refused && !after_word)
          fail($sformatf("%s: %s write of %08h accepted before DET's drained word", what, names[i], values[i]));
        if (!refused && after_word) begin
          accepted = names[i];
          word_in = 1'b1;
          break;
        end
      end

      if (!word_in) begin
        apb_transfer(1'b0, REG_STATUS, 32'd0, data, refused);
        if (data[ST_DRAINED] !== after_word)
          fail($sformatf("%s: STATUS reads %08h %s DET's drained word", what, data, after_word ? "after" : "before"));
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
    run_stack(index, {what, ": stack after the drained word"});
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
    run_stack(index, {what, ": stack after it"});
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
    run_stack(index, {what, ": stack after it"});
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
    if (test_name == "orders")
      time_limit_ns = 3.0e7;
    note($sformatf("test %s, aclk %0.3f ns, pclk %0.3f ns", test_name, aclk_period_ns, pclk_period_ns));
    start_up();
    case (test_name)
      "issue": test_issue();
      "orders": test_orders();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (16) @(posedge aclk);
    if (range_expected.size() != 0 || obj_expected.size() != 0)
      fail($sformatf("%0d range words and %0d object beats of the model never arrived", range_expected.size(),
                     obj_expected.size()));
    note($sformatf("beats taken %0d, range words %0d, object beats %0d, mismatches %0d, stacks checked %0d",
                   beats_taken, range_words, obj_beats, mismatches, stacks_checked));
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
