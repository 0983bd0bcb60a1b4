# Netlist and parasitics of a level's saved stage, for flat timing before its final ones exist

source flow/setup.tcl
source flow/$level/setup.tcl

set stage $::env(STAGE)
set out $::env(FLAT_LEVEL_DIR)
file mkdir $out

# One set of extraction rules and the LEF's layer values serve every corner, so one corner is loaded
read_corner slow
read_db $build/$stage.odb
set_layers

# Routed stages are extracted, placed ones estimated from the placement
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $out/$stage.spef
} else {
  estimate_parasitics -placement -spef_file $out/$stage.spef
}
write_verilog $out/$stage.v

# One file for each corner. The kit's rules are nominal, and sign-off takes their capacitance
# times 1.12 at the slow corner and 0.88 at the fast one, so the unit line of the file says so.
foreach {corner scale} {slow 1.12 fast 0.88 typ 1.0} {
  set nominal [open $out/$stage.spef]
  set scaled [open $out/${stage}_$corner.spef w]
  while {[gets $nominal line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      lassign $line key value unit
      puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $scaled $line
  }
  if {[eof $nominal]} {
    error "level parasitics: $out/$stage.spef has no *C_UNIT line"
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
}
file delete $out/$stage.spef
