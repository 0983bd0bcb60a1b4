// Haworthia-CFAR top: detector partition, always-on strip and port buffers
module hcfar
  import hcfar_pkg::*;
(
  // core clock and voxel input
  input  logic                    aclk,
  input  logic                    aresetn,
  input  logic [BEAT_W-1:0]       s_axis_tdata,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tuser,

  // range map
  output logic [RANGE_WORD_W-1:0] m_range_tdata,
  output logic                    m_range_tvalid,
  input  logic                    m_range_tready,
  output logic                    m_range_tlast,
  output logic                    m_range_tuser,

  // object records
  output logic [OBJ_W-1:0]        m_obj_tdata,
  output logic                    m_obj_tvalid,
  input  logic                    m_obj_tready,
  output logic                    m_obj_tlast,

  // APB
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic [11:0]             paddr,
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,
  output logic                    irq,

  // power handshake
  output logic                    det_pwr_req,
  input  logic                    det_pwr_ack,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [16:0]             scan_in,
  output logic [16:0]             scan_out
);

  localparam int DET_CHAINS = 16;

  // input port buffers
  logic                    aclk_buf;
  logic                    aresetn_buf;
  logic [BEAT_W-1:0]       s_axis_tdata_buf;
  logic                    s_axis_tvalid_buf;
  logic                    s_axis_tlast_buf;
  logic                    s_axis_tuser_buf;
  logic                    m_range_tready_buf;
  logic                    m_obj_tready_buf;
  logic                    pclk_buf;
  logic                    presetn_buf;
  logic [11:0]             paddr_buf;
  logic                    psel_buf;
  logic                    penable_buf;
  logic                    pwrite_buf;
  logic [31:0]             pwdata_buf;
  logic                    det_pwr_ack_buf;
  logic                    scan_en_buf;
  logic                    test_mode_buf;
  logic [16:0]             scan_in_buf;

  port_buf u_aclk_buf (.a(aclk), .y(aclk_buf));
  port_buf u_aresetn_buf (.a(aresetn), .y(aresetn_buf));
  port_buf u_s_axis_tvalid_buf (.a(s_axis_tvalid), .y(s_axis_tvalid_buf));
  port_buf u_s_axis_tlast_buf (.a(s_axis_tlast), .y(s_axis_tlast_buf));
  port_buf u_s_axis_tuser_buf (.a(s_axis_tuser), .y(s_axis_tuser_buf));
  port_buf u_m_range_tready_buf (.a(m_range_tready), .y(m_range_tready_buf));
  port_buf u_m_obj_tready_buf (.a(m_obj_tready), .y(m_obj_tready_buf));
  port_buf u_pclk_buf (.a(pclk), .y(pclk_buf));
  port_buf u_presetn_buf (.a(presetn), .y(presetn_buf));
  port_buf u_psel_buf (.a(psel), .y(psel_buf));
  port_buf u_penable_buf (.a(penable), .y(penable_buf));
  port_buf u_pwrite_buf (.a(pwrite), .y(pwrite_buf));
  port_buf u_det_pwr_ack_buf (.a(det_pwr_ack), .y(det_pwr_ack_buf));
  port_buf u_scan_en_buf (.a(scan_en), .y(scan_en_buf));
  port_buf u_test_mode_buf (.a(test_mode), .y(test_mode_buf));

  for (genvar i = 0; i < BEAT_W; i++) begin : g_s_axis_tdata
    port_buf u_buf (.a(s_axis_tdata[i]), .y(s_axis_tdata_buf[i]));
  end

  for (genvar i = 0; i < 12; i++) begin : g_paddr
    port_buf u_buf (.a(paddr[i]), .y(paddr_buf[i]));
  end

  for (genvar i = 0; i < 32; i++) begin : g_pwdata
    port_buf u_buf (.a(pwdata[i]), .y(pwdata_buf[i]));
  end

  for (genvar i = 0; i < 17; i++) begin : g_scan_in
    port_buf u_buf (.a(scan_in[i]), .y(scan_in_buf[i]));
  end

  // detector partition on VDD_DET
  logic                    det_rst_n;
  logic                    cfg_enable;
  logic                    cfg_stop;
  logic                    cfg_bist;
  logic [ROW_W-1:0]        cfg_rows;
  logic [1:0]              cfg_mode;
  logic [3:0]              cfg_ref;
  logic [2:0]              cfg_guard;
  logic [FACTOR_W-1:0]     cfg_factor;
  logic [RANGE_W-1:0]      cfg_range_step;
  logic                    sts_ack;

  logic                    det_s_axis_tready;
  logic [RANGE_WORD_W-1:0] det_m_range_tdata;
  logic                    det_m_range_tvalid;
  logic                    det_m_range_tlast;
  logic                    det_m_range_tuser;
  logic [OBJ_W-1:0]        det_m_obj_tdata;
  logic                    det_m_obj_tvalid;
  logic                    det_m_obj_tlast;
  logic                    det_sts_req;
  logic [STS_W-1:0]        det_sts_data;
  logic                    det_sts_stopped;
  logic [DET_CHAINS-1:0]   det_scan_out;

  hcfar_det u_det (
    .aclk           (aclk_buf),
    .det_rst_n      (det_rst_n),
    .s_axis_tdata   (s_axis_tdata_buf),
    .s_axis_tvalid  (s_axis_tvalid_buf),
    .s_axis_tready  (det_s_axis_tready),
    .s_axis_tlast   (s_axis_tlast_buf),
    .s_axis_tuser   (s_axis_tuser_buf),
    .m_range_tdata  (det_m_range_tdata),
    .m_range_tvalid (det_m_range_tvalid),
    .m_range_tready (m_range_tready_buf),
    .m_range_tlast  (det_m_range_tlast),
    .m_range_tuser  (det_m_range_tuser),
    .m_obj_tdata    (det_m_obj_tdata),
    .m_obj_tvalid   (det_m_obj_tvalid),
    .m_obj_tready   (m_obj_tready_buf),
    .m_obj_tlast    (det_m_obj_tlast),
    .cfg_enable     (cfg_enable),
    .cfg_stop       (cfg_stop),
    .cfg_bist       (cfg_bist),
    .cfg_rows       (cfg_rows),
    .cfg_mode       (cfg_mode),
    .cfg_ref        (cfg_ref),
    .cfg_guard      (cfg_guard),
    .cfg_factor     (cfg_factor),
    .cfg_range_step (cfg_range_step),
    .sts_req        (det_sts_req),
    .sts_data       (det_sts_data),
    .sts_ack        (sts_ack),
    .sts_stopped    (det_sts_stopped),
    .scan_en        (scan_en_buf),
    .test_mode      (test_mode_buf),
    .scan_in        (scan_in_buf[DET_CHAINS-1:0]),
    .scan_out       (det_scan_out)
  );

  // clamps on every DET output
  logic                    clamp_en;
  logic                    s_axis_tready_out;
  logic [RANGE_WORD_W-1:0] m_range_tdata_out;
  logic                    m_range_tvalid_out;
  logic                    m_range_tlast_out;
  logic                    m_range_tuser_out;
  logic [OBJ_W-1:0]        m_obj_tdata_out;
  logic                    m_obj_tvalid_out;
  logic                    m_obj_tlast_out;
  logic                    sts_req;
  logic [STS_W-1:0]        sts_data;
  logic                    sts_stopped;
  logic [DET_CHAINS-1:0]   scan_out_det;

  det_clamp #(
    .WIDTH (1 + RANGE_WORD_W + 3 + OBJ_W + 2)
  ) u_stream_clamp (
    .clamp_en (clamp_en),
    .det_out  ({det_s_axis_tready,
                det_m_range_tdata, det_m_range_tvalid, det_m_range_tlast, det_m_range_tuser,
                det_m_obj_tdata, det_m_obj_tvalid, det_m_obj_tlast}),
    .clamped  ({s_axis_tready_out,
                m_range_tdata_out, m_range_tvalid_out, m_range_tlast_out, m_range_tuser_out,
                m_obj_tdata_out, m_obj_tvalid_out, m_obj_tlast_out})
  );

  det_clamp #(
    .WIDTH (STS_W + 2)
  ) u_status_clamp (
    .clamp_en (clamp_en),
    .det_out  ({det_sts_req, det_sts_data, det_sts_stopped}),
    .clamped  ({sts_req, sts_data, sts_stopped})
  );

  det_clamp #(
    .WIDTH (DET_CHAINS)
  ) u_scan_clamp (
    .clamp_en (clamp_en),
    .det_out  (det_scan_out),
    .clamped  (scan_out_det)
  );

  // APB reset, bypassed in test mode
  logic prst_sync_n;
  logic prst_n;

  sync_2ff u_preset_sync (
    .clk   (pclk_buf),
    .rst_n (presetn_buf),
    .d     (1'b1),
    .q     (prst_sync_n)
  );

  reset_mux u_prst_mux (
    .test_mode  (test_mode_buf),
    .sync_rst_n (prst_sync_n),
    .raw_rst_n  (presetn_buf),
    .rst_n      (prst_n)
  );

  // registers and sequencer
  logic [31:0] prdata_out;
  logic        pready_out;
  logic        pslverr_out;
  logic        irq_out;
  logic        det_pwr_req_out;
  logic        det_on;
  logic [2:0]  power_state;
  logic        det_live;
  logic        det_in_reset;
  logic        clamps_closing;
  logic        power_event;
  logic        aresetn_sync_n;
  logic        cfg_rst_n;

  // ENABLE and the BIST request towards DET are cleared by aresetn's
  // synchronizer, bypassed in test mode like the other resets
  reset_mux u_cfg_rst_mux (
    .test_mode  (test_mode_buf),
    .sync_rst_n (aresetn_sync_n),
    .raw_rst_n  (aresetn_buf),
    .rst_n      (cfg_rst_n)
  );

  apb_regs u_regs (
    .pclk           (pclk_buf),
    .prst_n         (prst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en_buf),
    .test_mode      (test_mode_buf),
    .paddr          (paddr_buf),
    .psel           (psel_buf),
    .penable        (penable_buf),
    .pwrite         (pwrite_buf),
    .pwdata         (pwdata_buf),
    .prdata         (prdata_out),
    .pready         (pready_out),
    .pslverr        (pslverr_out),
    .irq            (irq_out),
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
    .pclk           (pclk_buf),
    .prst_n         (prst_n),
    .test_mode      (test_mode_buf),
    .aresetn        (aresetn_buf),
    .det_on         (det_on),
    .det_pwr_ack    (det_pwr_ack_buf),
    .sts_stopped    (sts_stopped),
    .det_pwr_req    (det_pwr_req_out),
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

  // always-on chain, not stitched yet
  logic unused_scan_in;

  assign unused_scan_in = scan_in_buf[16];

  // output port buffers
  port_buf u_s_axis_tready_buf (.a(s_axis_tready_out), .y(s_axis_tready));
  port_buf u_m_range_tvalid_buf (.a(m_range_tvalid_out), .y(m_range_tvalid));
  port_buf u_m_range_tlast_buf (.a(m_range_tlast_out), .y(m_range_tlast));
  port_buf u_m_range_tuser_buf (.a(m_range_tuser_out), .y(m_range_tuser));
  port_buf u_m_obj_tvalid_buf (.a(m_obj_tvalid_out), .y(m_obj_tvalid));
  port_buf u_m_obj_tlast_buf (.a(m_obj_tlast_out), .y(m_obj_tlast));
  port_buf u_pready_buf (.a(pready_out), .y(pready));
  port_buf u_pslverr_buf (.a(pslverr_out), .y(pslverr));
  port_buf u_irq_buf (.a(irq_out), .y(irq));
  port_buf u_det_pwr_req_buf (.a(det_pwr_req_out), .y(det_pwr_req));
  port_buf u_scan_out_aon_buf (.a(1'b0), .y(scan_out[16]));

  for (genvar i = 0; i < RANGE_WORD_W; i++) begin : g_m_range_tdata
    port_buf u_buf (.a(m_range_tdata_out[i]), .y(m_range_tdata[i]));
  end

  for (genvar i = 0; i < OBJ_W; i++) begin : g_m_obj_tdata
    port_buf u_buf (.a(m_obj_tdata_out[i]), .y(m_obj_tdata[i]));
  end

  for (genvar i = 0; i < 32; i++) begin : g_prdata
    port_buf u_buf (.a(prdata_out[i]), .y(prdata[i]));
  end

  for (genvar i = 0; i < DET_CHAINS; i++) begin : g_scan_out
    port_buf u_buf (.a(scan_out_det[i]), .y(scan_out[i]));
  end

endmodule
