# hcfar_det on the idle bench's runs, for power and ir alone: the layout, views and modes of
# signoff/hcfar_det.base.toml with designs/hcfar_det_idle.json, whose bench is tb/hcfar_idle_tb.sv.
# Sign-off takes a power workload only from the configuration's own bench, and a design file set
# by an included configuration can't be replaced, so this file does not include the level's own.
# Every other check of the level runs on signoff/hcfar_det.toml.
include = "signoff/hcfar_det.limits.toml"
name = "hcfar_det"
design = "designs/hcfar_det_idle.json"
patience = 3

# Views of the kit, as the level's own configuration reads them
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[vars]
build = "build/flow/hcfar_det"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/hcfar_det.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/hcfar_det.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
