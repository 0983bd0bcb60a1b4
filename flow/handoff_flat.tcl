# Flat netlist of the top: DET's final netlist linked into the top's and written as one module

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_TYP) {
  read_liberty $lib
}

read_verilog $::env(HANDOFF_DET_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design hcfar

set block [ord::get_db_block]
puts "flat netlist: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
write_verilog $::env(HANDOFF_FLAT_NETLIST)
