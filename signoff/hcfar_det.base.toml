# Detector partition hcfar_det: all but the decks, shared by hcfar_det.toml and
# hcfar_det_extra.toml
include = "signoff/hcfar_det.limits.toml"
design = "designs/hcfar_det.json"
# Over 100,000 cells and 18 SRAMs: every tool gets three times its time-out.
patience = 3

# Views of the kit
# The flow builds with the kit's own technology LEF, whose TopMetal1 pitch and
# top via rules differ from the default copy, so sign-off reads the same one.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[vars]
build = "build/flow/hcfar_det"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
# DET has no detoff mode of its own: the clamps that close in detoff sit in
# the always-on strip, so DET sees the same clocks and constants as in func.
[[mode]]
name = "func"
sdc = ["sdc/hcfar_det.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/hcfar_det.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Port budgets of the partition: the top's budgets with 0.6 ns left for the
# strip's port buffer or clamp gate and the wire to DET's edge. They count
# from the edge at DET's aclk pin, as the top's timing of DET's Liberty view
# does (pin timing), so that DET's clock insertion comes out of them.
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tlast", "s_axis_tuser", "m_range_tready", "m_obj_tready"]
input_ns = [0.0, 3.7]
against = "pin"

[[timing.port]]
name = ["s_axis_tready", "m_range_tdata*", "m_range_tvalid", "m_range_tlast", "m_range_tuser"]
output_ns = [0.0, 4.1]
against = "pin"

[[timing.port]]
name = ["m_obj_tdata*", "m_obj_tvalid", "m_obj_tlast"]
output_ns = [0.0, 4.5]
against = "pin"

# Scan ports are held to the stream budgets, as at the top.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 3.7]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.1]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Crossings from the APB clock, which DET only sees through its ports
[[crossing]]
scheme = "synchroniser"
from = ["cfg_enable", "cfg_stop", "cfg_bist", "sts_ack"]
reason = "request levels and the status acknowledge from pclk registers in the strip, each through a sync_2ff in det_ctrl"

[[crossing]]
scheme = "qualified"
from = ["cfg_rows", "cfg_mode", "cfg_ref", "cfg_guard", "cfg_factor", "cfg_range_step"]
reason = "configuration buses copied on the synchronized rising edge of cfg_enable; the register file holds them while ENABLE is set or DET is not drained"

[[crossing]]
scheme = "reset"
from = ["det_rst_n"]
reason = "aresetn combined with the sequencer's DET reset, asserted asynchronously and released through the reset synchronizer in det_ctrl"

[[crossing]]
scheme = "other"
from = ["det_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds det_rst_n released while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the sixteen chains after placement"

# Registers that synthesis joined or dropped
# The register-by-register comparison with the RTL cannot follow registers
# that synthesis joins as equal from reset on (labeler pipeline copies) or
# drops as constant (low bits of range_cfar's F*W partial products); the
# equivalence run of the synthesized netlist against the RTL proves both
# modules (make equivalence LEVEL=hcfar_det).
[[retimed]]
registers = ["u_labeler.*", "u_range_cfar.*"]
reason = "synthesis joins equal labeler pipeline registers and drops constant partial-product bits; the equivalence run against the RTL proves both modules"

# Benches beside hcfar_tb
# They look inside the design, which hcfar_tb may not: one places a fault in
# one or two memories during BIST (a held read-data bit, a coupling fault or
# two aliased words), from modules bound into the kit's memory models, and the
# other binds a find-step probe into the labeler for the
# workload and labeler runs.
[[extra_bench]]
top = "hcfar_bist_tb"
files = ["rtl/apb_regs.sv", "rtl/sync_1ff.sv", "rtl/pwr_seq.sv", "rtl/det_clamp.sv", "rtl/port_buf.sv", "rtl/hcfar.sv", "tb/hcfar_tb_load_switch.sv", "tb/hcfar_bist_tb.sv"]
plusargs = ["+fault=none", "+fault=tile", "+fault=statistics", "+fault=label_store", "+fault=parent_a", "+fault=parent_b", "+fault=coupling_tile", "+fault=coupling_label_store", "+fault=coupling_parent", "+fault=alias_tile", "+fault=alias_label_store", "+fault=alias_parent"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "hcfar_tb"
files = ["rtl/apb_regs.sv", "rtl/sync_1ff.sv", "rtl/pwr_seq.sv", "rtl/det_clamp.sv", "rtl/port_buf.sv", "rtl/hcfar.sv", "tb/hcfar_tb_load_switch.sv", "tb/hcfar_tb.sv", "tb/hcfar_tb_find_probe.sv"]
inc = ["tb"]
plusargs = ["+test=workload", "+test=labeler"]
timescale = "1ns/1ps"
