// Ports, DUT, model cases, clocks, voxel stream and APB master of the top-level benches

// The bench declares ERRORS_SHOWN, test_name and pclk_period_ns ahead of this file.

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
  localparam logic [11:0] REG_STALLS = 12'h030;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h034;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h038;

  localparam int ST_DRAINED = 0;
  localparam int ST_BIST_DONE = 1;
  localparam int ST_BIST_PASS = 2;
  localparam int ST_STACK_CUT = 3;
  localparam logic [31:0] ST_STACK_BITS = 32'h38;
  localparam int IRQ_STACK_DONE = 0;
  localparam int IRQ_DRAINED = 2;
  localparam int IRQ_POWER = 3;
  localparam int IRQ_FRAME_ERROR = 4;
  localparam int IRQ_OVERFLOW = 5;
  localparam logic [31:0] IRQ_ALL = 32'h3F;
  localparam logic [31:0] PS_OFF = 32'd0;
  localparam logic [31:0] PS_ON = 32'd4;
  localparam logic [31:0] PS_STOPPING = 32'd5;
  localparam logic [31:0] PS_CLOSED = 32'd6;

  string case_root = "tests/cases";
  real aclk_period_ns = 7.843;
  int errors = 0;

  // ports
  // Both stream sinks accept every cycle unless the bench holds a TREADY low.
  logic aclk = 1'b0;
  logic aresetn = 1'b1;
  logic [95:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [31:0] m_range_tdata;
  logic m_range_tvalid;
  logic m_range_tready = 1'b1;
  logic m_range_tlast;
  logic m_range_tuser;
  logic [127:0] m_obj_tdata;
  logic m_obj_tvalid;
  logic m_obj_tready = 1'b1;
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
    .m_range_tready(m_range_tready),
    .m_range_tlast(m_range_tlast),
    .m_range_tuser(m_range_tuser),
    .m_obj_tdata(m_obj_tdata),
    .m_obj_tvalid(m_obj_tvalid),
    .m_obj_tready(m_obj_tready),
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
    if (errors <= ERRORS_SHOWN)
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
  // edge and taken on the rising one, where the bench's monitor counts them.
  // The fabric shares aresetn, so it offers nothing in reset and drops the
  // rest of its stack when aresetn falls.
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

  // APB master
  // Each transfer keeps the time of its setup edge, where the strip decides
  // it, irq just after that edge, and the pclk edge at which it ended.
  int apb_accesses = 0;
  realtime decision_ns = 0.0;
  bit irq_at_decision = 1'b0;
  int access_edge = 0;
  realtime access_edge_ns = 0.0;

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
    irq_at_decision = (irq === 1'b1);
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

  task automatic apb_poll_until(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                input int max_polls, input string what, output bit reached);
    logic [31:0] data;
    reached = 1'b0;
    for (int i = 0; i < max_polls && !reached; i++) begin
      apb_read(address, data);
      reached = (data & mask) === (value & mask);
    end
    if (!reached)
      fail($sformatf("%s: register %03h still reads %08h after %0d polls", what, address, data, max_polls));
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int max_polls, input string what);
    bit reached;
    apb_poll_until(address, mask, value, max_polls, what, reached);
  endtask

  // Both resets fall shortly after the start, so that every asynchronous
  // reset sees an edge whatever the state it starts from.
  task automatic pulse_resets();
    #(1.1);
    aresetn = 1'b0;
    presetn = 1'b0;
    #(36.2);
    aresetn = 1'b1;
    #(21.9);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
  endtask
