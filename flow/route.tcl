# Routing stage: global route and its checks, antenna repair, fill and detailed route

source flow/setup.tcl
source flow/$level/setup.tcl
if {[file exists flow/$level/reset_tree.tcl]} {
  source flow/scan.tcl
  source flow/$level/reset_tree.tcl
}

read_libraries
# Decap cells break the kit's rule M1.b, and the antenna repair would take them as load gates
set_dont_use [get_lib_cells sg13g2_decap*]
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_layers

# Guard diodes at hardened blocks, whose abstracts carry no antenna figures: one beside each of
# the block's input pins and one beside each cell input that the block drives
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
set guards 0
# A net kept whole, such as the scan enable tree's, still takes its diode
proc guard {net x y} {
  set cell [odb::dbInst_create [ord::get_db_block] $::diode "antenna_guard_[incr ::guards]"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $kept
}
# A place just outside the block, beside its pin
proc pin_place {iterm box} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set edge [dbu 1.0]
  set gap [dbu 5.0]
  if {$y - [$box yMin] < $edge} {
    set y [expr {[$box yMin] - $gap}]
  } elseif {[$box yMax] - $y < $edge} {
    set y [expr {[$box yMax] + $gap}]
  } elseif {$x - [$box xMin] < $edge} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  return [list $x $y]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $antenna_blocks} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [pin_place $iterm $box] x y
      guard $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          guard $net {*}[[$load getInst] getLocation]
        }
      }
    }
  }
}
if {$guards > 0} {
  puts "antennas: $guards guard diodes at hardened blocks"
  global_connect
  detailed_placement
}

# Global route
# Pin access crowds Metal2 and Metal3, so their capacity is cut hardest. This halves the time
# of detailed routing against an even cut.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its congestion report only where there is congestion, so an old one goes first
file delete -force $reports/grt_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing

# Crosstalk estimate on the reset tree, each flagged net, asked in trials before the repair
if {[llength [info procs report_reset_noise]] > 0} {
  set noise [open $reports/route_reset_noise.txt w]
  report_reset_noise $noise $reset_driver
  close $noise
}

proc route_figures {file {access w}} {
  set out [open $file $access]
  puts $out [format "%-24s %.3f ns" "setup WNS (slow)" [sta::worst_slack -max -scene slow]]
  puts $out [format "%-24s %.3f ns" "setup TNS (slow)" [sta::total_negative_slack -max -scene slow]]
  puts $out [format "%-24s %.3f ns" "hold WNS (fast)" [sta::worst_slack -min -scene fast]]
  puts $out [format "%-24s %.3f ns" "hold WNS (slow)" [sta::worst_slack -min -scene slow]]
  close $out
}

set overflow 0
if {[file exists $reports/grt_congestion.rpt]} {
  set report [open $reports/grt_congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
route_figures $reports/grt_summary.txt
set summary [open $reports/grt_summary.txt a]
puts $summary [format "%-24s %d" "overflow markers" $overflow]
close $summary
report_checks -path_delay max -group_path_count 10 -scene slow -format full_clock_expanded > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -scene fast > $reports/grt_hold.rpt
report_wire_length -summary -global_route > $reports/grt_wire.rpt

# A floorplan trial stops after the global route, with its database kept for a look
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  write_db $build/grt.odb
  write_def $build/grt.def
  puts "global route: stopped here for a floorplan trial"
  exit
}

# A global route that leaves more overflow stops here for a look, before the long detailed route
if {$overflow > $grt_overflow_limit} {
  write_db $build/grt.odb
  write_def $build/grt.def
  error "global route: $overflow overflow markers; see $reports/grt_congestion.rpt"
}

# Repair on global routes where the tree's repair left misses. A miss that it can't bring within
# grt_least_slack also stops the stage.
#
# An incremental route after a repair takes the nets that the repair touched last, round the
# capacity that the others already hold, so a critical net can come out on a long detour that the
# repair never timed. In release 2.0 an a22oi_1 output on the way to m_obj_tdata[54] went from
# 0.11 to 0.27 pF that way, and the stage read -0.72 ns where the repair had seen +0.31 ns. So
# every round ends with a whole global route, which takes critical nets first by their slack on
# the incremental routes, and the repair runs again on those routes, up to grt_repair_rounds
# rounds, until nothing misses.
if {![info exists grt_repair_rounds]} {
  set grt_repair_rounds 1
}
if {![info exists grt_setup_margin]} {
  set grt_setup_margin 0.0
}
file delete -force $reports/grt_repaired_summary.txt $reports/grt_repaired_setup.rpt
set round 0
while {$round < $grt_repair_rounds && ([sta::worst_slack -max -scene slow] < 0 || [sta::worst_slack -min] < 0)} {
  incr round
  global_route -start_incremental
  repair_timing -setup -setup_margin $grt_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set summary [open $reports/grt_repaired_summary.txt a]
  puts $summary "repair round $round"
  close $summary
  route_figures $reports/grt_repaired_summary.txt a
  report_checks -path_delay max -group_path_count 10 -scene slow -format full_clock_expanded \
    > $reports/grt_repaired_setup.rpt
}
if {$round > 0} {
  set summary [open $reports/grt_summary.txt a]
  puts $summary [format "%-24s %.3f ns after %d repair rounds" "setup WNS repaired" \
    [sta::worst_slack -max -scene slow] $round]
  close $summary
}
if {[sta::worst_slack -max -scene slow] < $grt_least_slack} {
  write_db $build/grt.odb
  write_def $build/grt.def
  error "global route: setup WNS [format %.3f [sta::worst_slack -max -scene slow]] ns after repair"
}

# Antenna repair on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $reports/grt_antenna.rpt

# Fill before detailed routing, without decap cells, which break rule M1.b of the kit
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antenna.rpt]

write_db $build/route.odb
write_def $build/route.def

set summary [open $reports/route_summary.txt w]
puts $summary [format "%-24s %d" "router violations" $violations]
puts $summary [format "%-24s %d" "antenna violations" $antennas]
close $summary
report_wire_length -summary -detailed_route > $reports/route_wire.rpt
