# Detector partition hcfar_det, hardened once as u_det in hcfar
include = "signoff/hcfar_det.base.toml"

# Decks
# The kit's main rules run in full; its extra rules are left out, as a release
# of over 10,000 cells leaves them out. With them the partition's DRC had not
# ended after an hour (runs/2026-12-21-first-signoff.rst).
[decks]
extra_rules = false

# Release 1.3 keeps DET byte for byte release 1.2's. Its start here is release 1.2's netlist as the
# flow wrote it from DET's ECO database, which make base copies and compares with the release's
# MD5. The layout kinds have no start of their own: DET's final DEF is the release's file itself,
# which sign-off refuses as a start, so make base's MD5 comparisons of the database and the DEF
# stand in for them (signoff/pending).
[vars]
base_det = "build/base/hcfar_det"

[frozen]
start = "$base_det/eco.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
