{
  "top": "hcfar_det",
  "files": [
    "rtl/hcfar_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/voxel_in.sv",
    "rtl/lb_tile.sv",
    "rtl/range_cfar.sv",
    "rtl/peak_pick.sv",
    "rtl/range_out.sv",
    "rtl/labeler.sv",
    "rtl/object_stats.sv",
    "rtl/object_out.sv",
    "rtl/mbist.sv",
    "rtl/det_ctrl.sv",
    "rtl/hcfar_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "aclk",
      "period_ns": 7.843,
      "target_ns": 7.843
    }
  ],
  "reset": {
    "port": "det_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hcfar_idle_tb",
    "files": [
      "rtl/apb_regs.sv",
      "rtl/sync_1ff.sv",
      "rtl/pwr_seq.sv",
      "rtl/det_clamp.sv",
      "rtl/port_buf.sv",
      "rtl/hcfar.sv",
      "tb/hcfar_tb_load_switch.sv",
      "tb/hcfar_idle_tb.sv"
    ],
    "instance": "dut.u_det",
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=idle",
      "+test=bist_cut",
      "+test=power_up"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hcfar_det/setup.tcl",
    "sdc": [
      "sdc/hcfar_det.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Reconfigurable hardware architecture for Mean Level and log-t CFAR detectors in FPGA implementations",
      "Design and Implementation of an Advanced Radar Signal Processor with Waveform Generator and BIST Unit on a Single FPGA Chip"
    ]
  }
}
