# Metal-only ECO on a routed database: the patch list's connections, then only the touched nets
# routed again. No cell is added, moved, resized or removed, and the script fails if one was.

source flow/setup.tcl
source flow/$level/setup.tcl

set patch_file $::env(ECO_PATCH)
read_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_layers
set block [ord::get_db_block]

proc extracted {} {
  extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
}

# Cells as taped out
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Patch list: instance, pin, net
set patch {}
set source [open $patch_file]
set line_number 0
while {[gets $source line] >= 0} {
  incr line_number
  set fields [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
  if {[llength $fields] == 0} {
    continue
  }
  if {[llength $fields] != 3} {
    error "metal ECO: $patch_file:$line_number: want instance, pin and net, read '$line'"
  }
  lappend patch [concat $fields $line_number]
}
close $source
if {[llength $patch] == 0} {
  error "metal ECO: $patch_file holds no connection"
}

global_route -start_incremental

# Connections. A pin leaves its old net, whatever it was, and joins the new one; only nets named
# eco_* may be new.
set touched {}
set ties_cut 0
set taken_over {}
set seen {}
foreach entry $patch {
  lassign $entry inst_name pin_name net_name line_number
  set where "$patch_file:$line_number"
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal ECO: $where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal ECO: $where: $inst_name has no pin $pin_name"
  }
  if {[dict exists $seen $inst_name/$pin_name]} {
    error "metal ECO: $where: $inst_name/$pin_name is connected twice"
  }
  dict set seen $inst_name/$pin_name 1
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "metal ECO: $where: no net $net_name, and only eco_* nets may be made"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[string match $spare_prefix* [$old getName]]} {
      incr ties_cut
    } elseif {![string match $spare_prefix* $inst_name]} {
      dict set taken_over $inst_name 1
    }
    dict set touched [$old getName] $old
    $old setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict set touched $net_name $net
}

# Every touched net has one driver, a load unless it is a spare's tie, and no more loads than
# Liberty's fanout limit
set faults {}
set fanout_limit 8
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    lappend faults "$name has $drivers drivers"
  }
  if {$loads == 0 && ![string match $spare_prefix* $name]} {
    lappend faults "$name has no load"
  }
  if {$loads > $fanout_limit} {
    lappend faults "$name has $loads loads"
  }
}
if {[llength $faults] > 0} {
  error "metal ECO: [join $faults {; }]"
}

# Touched nets lose their wires and are routed again; the rest stands
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# Spares that serve now are left free; the rest keep dont_touch
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}
          && ![string match $spare_prefix* [$net getName]]} {
        set used 1
      }
    }
    $inst setDoNotTouch [expr {!$used}]
  }
}

# No cell added, moved, resized or removed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $cells_before $name]} {
    lappend changed "$name changed from [dict get $cells_before $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  lappend changed "[expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed] > 0} {
  error "metal ECO: cells changed: [join [lrange $changed 0 9] {; }]"
}

write_db $build/eco.odb
write_def $build/eco.def

# Figures
extracted
set spares_used 0
set spares_left 0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![string match *tielo* [$inst getName]]} {
    if {[$inst isDoNotTouch]} {
      incr spares_left
    } else {
      incr spares_used
    }
  }
}
set summary $reports/eco_summary.txt
set out [open $summary w]
puts $out [format "%-24s %s" "patch" $patch_file]
puts $out [format "%-24s %d" "connections" [llength $patch]]
puts $out [format "%-24s %d" "spare ties cut" $ties_cut]
puts $out [format "%-24s %d (%s)" "gates taken over" [dict size $taken_over] [join [dict keys $taken_over] {, }]]
puts $out [format "%-24s %d used, %d left (ties aside)" "spares" $spares_used $spares_left]
puts $out [format "%-24s %d" "nets routed again" [dict size $touched]]
puts $out [format "%-24s %d" "cells changed" [llength $changed]]
puts $out [format "%-24s %.3f ns" "setup WNS (slow)" [sta::worst_slack -max -scene slow]]
puts $out [format "%-24s %.3f ns" "hold WNS (fast)" [sta::worst_slack -min -scene fast]]
puts $out [format "%-24s %.3f ns" "hold WNS (slow)" [sta::worst_slack -min -scene slow]]
puts $out [format "%-24s %d" "slew violations" [sta::max_slew_violation_count]]
puts $out [format "%-24s %d" "capacitance violations" [sta::max_capacitance_violation_count]]
puts $out [format "%-24s %d" "fanout violations" [sta::max_fanout_violation_count]]
puts $out [format "%-24s %d" "router violations" $violations]
puts $out [format "%-24s %d" "antenna violations" $antennas]
close $out

# Each touched net's length and the pclk paths through the new wires
set out [open $reports/eco_nets.txt w]
dict for {name net} $touched {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [microns [$wire getLength]]
  }
  set sta_net [get_nets -quiet $name]
  set load [expr {[llength $sta_net] ? [get_property $sta_net capacitance] * 1000 : 0}]
  puts $out [format "%-28s %8.1f um %7.1f fF" $name $length $load]
}
close $out
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 20 -format full_clock_expanded \
  > $reports/eco_new_wires.setup.rpt
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 20 -format full_clock_expanded \
  > $reports/eco_new_wires.hold.rpt
