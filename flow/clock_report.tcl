# Clock insertion and skew of one level at one corner, on sign-off's netlists and parasitics

source flow/clocks.tcl

set level $::env(CLOCK_LEVEL)
set corner $::env(CORNER)
set reports $::env(CLOCK_REPORTS)
file mkdir $reports

define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
  read_liberty -corner $corner $lib
}

# DET alone is clocked from its own aclk pin. The top is read with DET's netlist inside it, so
# that its clocks run from the chip's ports to DET's registers.
read_verilog $::env(CLOCK_DET_NETLIST)
if {$level eq "hcfar"} {
  read_verilog $::env(CLOCK_TOP_NETLIST)
  link_design -hier hcfar
} else {
  link_design hcfar_det
}

proc read_parasitics {} {
  if {$::level eq "hcfar"} {
    read_spef $::env(CLOCK_TOP_SPEF)
    read_spef -path u_det $::env(CLOCK_DET_SPEF)
  } else {
    read_spef $::env(CLOCK_DET_SPEF)
  }
}

# As in flat timing, the parasitics are read again once the constraints have set the loads
read_parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Insertion at the flops of each clock's rising edge, midway between early and late, and their
# skew (the spread of those arrivals). Clock gates belong to the tree, and the macros' early
# branch is listed apart.
set summary [open $reports/${level}_$corner.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match sg13g2_slgcp* $cell]} {
      continue
    }
    if {[string match RM_IHPSG13_* $cell]} {
      lappend macros [clock_arrival $pin]
    } else {
      lappend flops [clock_arrival $pin]
    }
  }
  if {[llength $flops] == 0} {
    error "clock report: $name reaches no flop of $level"
  }
  set least [tcl::mathfunc::min {*}$flops]
  set most [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  if {[llength $macros] > 0} {
    set macro_range [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  } else {
    set macro_range -
  }
  puts $summary [format "%-9s %-5s %-5s %6d %7.3f %7.3f %7.3f %7.3f %6d %s" $level $corner $name \
    [llength $flops] $least $mean $most [expr {$most - $least}] [llength $macros] $macro_range]
}
close $summary

# Insertion of the registers behind each clock gate, and of those on no gate, by clock. The tree
# is followed down from each gate's output through buffers and inverters.
proc clock_leaves {pin} {
  set leaves {}
  set queue [list $pin]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $load]]]
      if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
        lappend queue [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      } else {
        lappend leaves $load
      }
    }
  }
  return $leaves
}

set branches [open $reports/${level}_${corner}_gates.txt w]
set gated {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp*"] {
  set arrivals {}
  foreach leaf [clock_leaves [get_pins -of_objects $gate -filter "direction == output"]] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $leaf]]]
    if {[string match sg13g2_slgcp* $cell] || [string match RM_IHPSG13_* $cell]} {
      continue
    }
    dict set gated [get_full_name $leaf] 1
    lappend arrivals [clock_arrival $leaf]
  }
  if {[llength $arrivals] > 0} {
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    puts $branches [format "%-9s %-5s %-44s %6d %7.3f %7.3f %7.3f %7.3f" $level $corner [get_full_name $gate] \
      [llength $arrivals] $least [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $most [expr {$most - $least}]]
  }
}
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match sg13g2_slgcp* $cell] || [string match RM_IHPSG13_* $cell] || [dict exists $gated [get_full_name $pin]]} {
      continue
    }
    lappend arrivals [clock_arrival $pin]
  }
  if {[llength $arrivals] > 0} {
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    puts $branches [format "%-9s %-5s %-44s %6d %7.3f %7.3f %7.3f %7.3f" $level $corner "[get_name $clock] free" \
      [llength $arrivals] $least [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $most [expr {$most - $least}]]
  }
}
close $branches
