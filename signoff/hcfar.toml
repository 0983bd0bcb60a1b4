# Haworthia-CFAR top level: the always-on strip around the hardened u_det
include = "signoff/hcfar.limits.toml"
design = "design.json"
# Over 100,000 cells and 18 SRAMs: every tool gets three times its time-out.
patience = 3

# Views of the kit
# The flow builds with the kit's own technology LEF, whose TopMetal1 pitch and
# top via rules differ from the default copy, so sign-off reads the same one.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[vars]
build = "build/flow/hcfar"
det = "build/flow/hcfar_det"
# DET's own whole run, whose power DET counts with here. A BIST group's top run names DET's run
# of that group, and make signoff gives its power as macro_mw (scripts/det_power_config.py).
det_report = "build/signoff/hcfar_det/report.json"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/hcfar.sdc"]

[[mode]]
name = "detoff"
sdc = ["sdc/hcfar.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/hcfar.sdc"]

# Detector partition, from its own flow
[[macro]]
name = "hcfar_det"
lef = "$det/hcfar_det.lef"
gds = "$det/final.gds"
lib = { slow = "$det/hcfar_det_slow.lib", typical = "$det/hcfar_det_typ.lib", fast = "$det/hcfar_det_fast.lib" }
report = "$det_report"

# Memories inside the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Crossings into the partition
# DET's own synchronizers and configuration snapshot are inside the hardened
# block, where its own sign-off checks their structure.
[[crossing]]
scheme = "other"
from = ["u_regs.*", "u_seq.*", "aresetn"]
to = ["u_det.cfg_*", "u_det.sts_ack", "u_det.det_rst_n"]
reason = "pclk registers and aresetn into hcfar_det, whose two-stage synchronizers, reset synchronizer and cfg_ snapshot in det_ctrl are checked at its own level"

# Crossings out of the partition
[[crossing]]
scheme = "synchroniser"
from = ["u_det.sts_req", "u_det.sts_stopped"]
reason = "status request and stopped level, each through a sync_2ff on pclk behind its clamp gate"

[[crossing]]
scheme = "qualified"
from = ["u_det.sts_data"]
reason = "status word that DET holds while sts_req is high, captured on the synchronized request"

# Asynchronous inputs of the strip
[[crossing]]
scheme = "synchroniser"
from = ["det_pwr_ack"]
reason = "the load switch's supply-good signal, through a sync_2ff on pclk in the sequencer"

[[crossing]]
scheme = "reset"
from = ["aresetn", "presetn"]
reason = "asserted asynchronously and released through reset synchronizers on pclk; past its synchronizer, aresetn reaches the sequencer and the register file only through the pclk flop of the sync_1ff u_seq.u_aresetn_seen, and DET holds sts_data through its own reset, so no other strip flop samples the asynchronous fall"

[[crossing]]
scheme = "other"
from = ["aresetn", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets released while it shifts"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_out[16]"]
stage = "layout"
reason = "the flow swaps the strip's flops for scan flops and stitches the always-on chain 16 after placement"

# Supply feed
# The top's supply pins are the chip's TopMetal1 taps (VDD_DET two east and two
# west, VDD_AO four south, VSS two on each of those edges), so the drop check
# feeds every net at the taps and needs no [power] sources.

# Unused APB bits
# Registers are word-aligned, so paddr[1:0] is ignored, and no writable
# register is wider than 16 bits, so pwdata[31:16] is never read.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "word-aligned registers ignore paddr[1:0], and no writable register is wider than 16 bits"

# Benches beside hcfar_tb
# They look inside the design, which hcfar_tb may not: one places a fault in
# one or two memories during BIST (a held read-data bit, a coupling fault or
# two aliased words), from modules bound into the kit's memory models, and the
# other binds a find-step probe into the labeler for the
# workload and labeler runs.
[[extra_bench]]
top = "hcfar_bist_tb"
files = ["tb/hcfar_tb_load_switch.sv", "tb/hcfar_bist_tb.sv"]
plusargs = ["+fault=none", "+fault=tile", "+fault=statistics", "+fault=label_store", "+fault=parent_a", "+fault=parent_b", "+fault=coupling_tile", "+fault=coupling_label_store", "+fault=coupling_parent", "+fault=alias_tile", "+fault=alias_label_store", "+fault=alias_parent"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "hcfar_tb"
files = ["tb/hcfar_tb_load_switch.sv", "tb/hcfar_tb.sv", "tb/hcfar_tb_find_probe.sv"]
inc = ["tb"]
plusargs = ["+test=workload", "+test=labeler"]
timescale = "1ns/1ps"

# The BIST schedule at every macro's pins (one window of 10,240 operations, in
# the groups' order), and BIST cut by aresetn, presetn or a power-down request
[[extra_bench]]
top = "hcfar_bist_tb"
files = ["tb/hcfar_tb_load_switch.sv", "tb/hcfar_bist_tb.sv", "tb/hcfar_bist_schedule.sv"]
plusargs = ["+fault=none", "+fault=coupling_parent"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "hcfar_bist_cut_tb"
files = ["tb/hcfar_tb_load_switch.sv", "tb/hcfar_bist_cut_tb.sv", "tb/hcfar_bist_schedule.sv"]
plusargs = ["+event=areset", "+event=areset_pulse", "+event=preset", "+event=power"]
timescale = "1ns/1ps"

# Decks
# The kit's main rules run in full; its extra rules are left out, as a release
# of over 10,000 cells leaves them out. With them the partition's DRC had not
# ended after an hour (runs/2026-12-21-first-signoff.rst).
[decks]
extra_rules = false
