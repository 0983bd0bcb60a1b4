# Parasitics of a level's final database for the hand-off, written once for each corner

source flow/setup.tcl
source flow/$level/setup.tcl

set out $::env(HANDOFF_DIR)
file mkdir $out

read_corner slow
read_db $build/eco.odb

# The kit's extraction rules hold one process corner, so the three files carry the same wires
extract_parasitics -ext_model_file $::env(RC_RULES)
foreach corner {slow typ fast} {
  write_spef $out/${level}_$corner.spef
}
