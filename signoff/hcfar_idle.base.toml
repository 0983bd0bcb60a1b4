# The top on the idle bench's runs, for power and ir alone: the layout, views and modes of
# signoff/hcfar.toml with designs/hcfar_idle.json, whose bench is tb/hcfar_idle_tb.sv. Sign-off
# takes a power workload only from the configuration's own bench, and a design file set by an
# included configuration can't be replaced, so this file does not include the level's own. Every
# other check of the level runs on signoff/hcfar.toml.
include = "signoff/hcfar.limits.toml"
name = "hcfar"
design = "designs/hcfar_idle.json"
patience = 3

# Views of the kit, as the level's own configuration reads them
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# u_det counts with DET's run of the same window, which make signoff gives as macro_mw through a
# configuration that includes the window's (scripts/det_power_config.py).
[vars]
build = "build/flow/hcfar"
det = "build/flow/hcfar_det"
det_report = "build/signoff/hcfar_det/report.json"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/hcfar.sdc"]

[[mode]]
name = "detoff"
sdc = ["sdc/hcfar.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/hcfar.sdc"]

[[macro]]
name = "hcfar_det"
lef = "$det/hcfar_det.lef"
gds = "$det/final.gds"
lib = { slow = "$det/hcfar_det_slow.lib", typical = "$det/hcfar_det_typ.lib", fast = "$det/hcfar_det_fast.lib" }
report = "$det_report"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
