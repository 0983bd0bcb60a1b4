# Power of one level's routed database at the typical corner, for the bench runs

source flow/setup.tcl
source flow/$level/setup.tcl

set step $::env(POWER_STEP)
set out $::env(POWER_LEVEL_DIR)
file mkdir $out

read_corner typ
read_db $build/eco.odb
set_layers

# Netlist and parasitics, once a level
# The timer sees extracted wires only through a SPEF, so every run reads the file written here.
if {$step eq "views"} {
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $out/eco.spef
  write_verilog $out/eco.v
  exit
}

if {$step ne "power"} {
  error "run_power.tcl: unknown step $step"
}
read_spef $out/eco.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_constraints
set_cmd_units -time ns

# Activity of every net that the simulation dumped, given to all pins on it
# Each line holds the net's name as the dump escapes it, transitions a nanosecond and the share
# of its known time at 1.
set annotated {}
set nets 0
set unmatched {}
set activity [open $::env(POWER_ACTIVITY)]
while {[gets $activity line] >= 0} {
  lassign [split $line \t] name density duty
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend unmatched $name
    continue
  }
  incr nets
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    foreach pin $pins {
      dict set annotated [get_full_name $pin] 1
    }
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] && [get_property $ports direction] eq "input"} {
    set_power_activity -input_ports $ports -density $density -duty $duty
  }
}
close $activity

# Pins of the level's cells that the dump left without activity
set cells 0
set pin_count 0
set left {}
foreach inst [sta::network_leaf_instances] {
  incr cells
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pin_count
    if {![dict exists $annotated [get_full_name $pin]]} {
      lappend left [get_full_name $pin]
    }
  }
}

# Power by rail: the whole partition is VDD_DET; at the top every cell but u_det is the strip's
set rail [expr {$level eq "hcfar_det" ? "VDD_DET" : "VDD_AO"}]
set sums {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
set macros 0.0
set registers 0.0
set register_cells {}
foreach inst [all_registers -cells] {
  dict set register_cells [get_full_name $inst] 1
}
foreach inst [sta::network_leaf_instances] {
  if {$level eq "hcfar" && [get_full_name $inst] eq "u_det"} {
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  dict set sums internal [expr {[dict get $sums internal] + $internal}]
  dict set sums switching [expr {[dict get $sums switching] + $switching}]
  dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
  dict set sums total [expr {[dict get $sums total] + $total}]
  set cell [$inst liberty_cell]
  if {$cell ne "NULL" && [string match RM_IHPSG13_* [get_name $cell]]} {
    set macros [expr {$macros + $total}]
  } elseif {[dict exists $register_cells [get_full_name $inst]]} {
    set registers [expr {$registers + $total}]
  }
}

set result [open $::env(POWER_OUT) w]
puts $result "level $level"
puts $result "rail $rail"
puts $result "nets $nets"
puts $result "unmatched [llength $unmatched]"
puts $result "pins $pin_count"
puts $result "unannotated [llength $left]"
foreach kind {internal switching leakage total} {
  puts $result [format "%s_mw %.4f" $kind [expr {[dict get $sums $kind] * 1e3}]]
}
puts $result [format "macro_mw %.4f" [expr {$macros * 1e3}]]
puts $result [format "register_mw %.4f" [expr {$registers * 1e3}]]
close $result

set prefix [file rootname $::env(POWER_OUT)]
set missing [open $prefix.unannotated w]
foreach name [concat $unmatched $left] {
  puts $missing $name
}
close $missing
report_power > $prefix.rpt
