# Views of a hardened level: its timing model at one corner, and with the typical corner also
# its abstract and netlist

source flow/setup.tcl
source flow/$level/setup.tcl

# One corner a session: with several loaded, every model would get the slow corner's
# clock-to-output, which hides hold misses at the top
set corner $::env(CORNER)
read_corner $corner
read_db $build/eco.odb

# The SDC leaves out input drivers under TIMING_VIEWS, since a driver on aclk would be counted
# into every arc and the top drives each pin from its own strip cell
if {![info exists ::env(TIMING_VIEWS)]} {
  error "views are written from the SDC without input drivers: set TIMING_VIEWS"
}
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  write_verilog $build/$level.v
}
