# Top level hcfar with the kit's extra DRC rules on, judged by drc alone
# (make extra-drc-hcfar EXTRA_FLOW=FOLDER, which runs it with --only drc)
include = "signoff/hcfar.limits.toml"
design = "design.json"
patience = 3

# hcfar.toml sets the decks itself and has no base file, and an included file's
# key can't be overridden, so this file repeats only the views that drc reads.
# Keep them in step with hcfar.toml.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[vars]
build = "build/flow/hcfar"
det = "build/flow/hcfar_det"
det_report = "build/signoff/hcfar_det/report.json"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Detector partition
# DET is a black box here, taken on its own whole run on the same GDS, so its
# inside is judged by hcfar_det_extra.toml.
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

[decks]
extra_rules = true
