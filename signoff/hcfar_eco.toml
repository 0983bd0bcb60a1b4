# Haworthia-CFAR top level, release 1.3: release 1.2's layout with the metal-only patch of
# flow/hcfar/eco_1.3.txt (make base metal-eco), judged against the synthesized new RTL
include = "signoff/hcfar.toml"
name = "hcfar"

[vars]
base = "build/base/hcfar"

# Release 1.2's routed top as the flow wrote it beside its database, rebuilt by make base,
# which compares that database with the release's MD5
[frozen]
start = "$base/eco.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline"]
