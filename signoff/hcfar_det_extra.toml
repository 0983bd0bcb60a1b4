# Detector partition hcfar_det with the kit's extra DRC rules on: the layout that
# the chip meets at integration, judged by drc alone
# (signoff run signoff/hcfar_det_extra.toml --only drc --out build/so/det_extra)
include = "signoff/hcfar_det.base.toml"

[decks]
extra_rules = true
