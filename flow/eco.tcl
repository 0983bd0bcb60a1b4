# ECO stage on the routed database: the last timing and electrical misses, on extracted wires
#
# Ends short of the setup or hold target and pins near their slew or capacitance limit get cells
# sized or added there alone. Every other cell stays locked while the new ones are legalized, and
# only the nets whose pins changed are routed again. Where nothing needs mending, the route stands
# as it was.

source flow/setup.tcl
source flow/$level/setup.tcl
if {[file exists flow/$level/reset_tree.tcl]} {
  source flow/scan.tcl
  source flow/$level/reset_tree.tcl
}

# Ends under these hold and setup slacks (ns) are repaired up to them, and pins within these
# shares (percent) of their slew or capacitance limit are mended. The flow extracts nominal wires,
# while sign-off takes 1.12 times their capacitance at the slow corner and 0.88 at the fast one:
# it read an SRAM input 8 ps worse in hold and one buffer's load 0.2% over its limit where the
# flow saw neither. A level may set its own hold target.
if {![info exists eco_hold_target]} {
  set eco_hold_target 0.04
}
set eco_setup_target 0.08
set eco_cap_margin 12
set eco_small_driver_cap 0.300
set eco_driver_cap_margin 20
set eco_slew_margin 5
if {![info exists eco_port_margin]} {
  set eco_port_margin 0.0
}

read_libraries
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints
set_layers
set block [ord::get_db_block]

proc extracted {} {
  extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
}

proc eco_figures {file title} {
  set out [open $file a]
  puts $out $title
  puts $out [format "  %-22s %.3f ns" "setup WNS (slow)" [sta::worst_slack -max -scene slow]]
  puts $out [format "  %-22s %.3f ns" "hold WNS (fast)" [sta::worst_slack -min -scene fast]]
  puts $out [format "  %-22s %.3f ns" "hold WNS (slow)" [sta::worst_slack -min -scene slow]]
  puts $out [format "  %-22s %d" "slew violations" [sta::max_slew_violation_count]]
  puts $out [format "  %-22s %d" "capacitance violations" [sta::max_capacitance_violation_count]]
  puts $out [format "  %-22s %d" "fanout violations" [sta::max_fanout_violation_count]]
  close $out
}

set summary $reports/eco_summary.txt
file delete $summary
extracted
eco_figures $summary "routed, extracted"

# The cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Drivers over the capacitance limit less a margin on the extracted wires get a larger size.
# The repair below sees global routes, which read some long nets lighter: sign-off found a buf_1
# at 302.7 fF where these wires read 270 fF and the global routes less. The margin is wider than
# the repair's, since nets that the ECO routes again come out a few percent longer (a buf_1 at
# 300.3 fF in sign-off with the repair's 12%). Size-1 scan flops count too, since the repair
# leaves registers as they are: sign-off read a labeler flop's Q at 305 fF.
set cap_limit [expr {$eco_small_driver_cap * (1.0 - $eco_driver_cap_margin / 100.0)}]
set upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set resized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $upsize $master] || [$inst isDoNotTouch]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set load [get_property [get_nets [[$output getNet] getName]] capacitance]
  if {$load > $cap_limit} {
    replace_cell [get_cells [$inst getName]] [dict get $upsize $master]
    lappend resized [format "%s %s %.1f fF" [$inst getName] $master [expr {$load * 1000}]]
  }
}
puts "eco: [llength $resized] drivers over [format %.0f [expr {$cap_limit * 1000}]] fF on extracted wires sized up"


# Hold repair strings delay cells on shared stretches of a net, so a long path can carry the delay
# that only a short branch needed (m_obj_tready carried seven into u_object_out). On ends still
# under the setup target, a delay cell is swapped for a faster one where the hold slack through it
# stays above the hold target at both corners, and put back otherwise.
set trim_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set trimmed {}
set tried {}
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay max -scene slow -group_path_count 400 -endpoint_path_count 1]
  set swaps 0
  foreach end $ends {
    if {[$end slack] * 1e9 >= $eco_setup_target} {
      continue
    }
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      set original [get_name [$inst cell]]
      if {![string match sg13g2_dlygate* $original] || [dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set kept 0
      foreach cell $trim_cells {
        replace_cell $inst $cell
        set hold 1.0
        foreach scene {fast slow} {
          set path [lindex [find_timing_paths -through $pin -path_delay min -scene $scene] 0]
          if {$path ne ""} {
            set hold [expr {min($hold, [$path slack] * 1e9)}]
          }
        }
        if {$hold >= $eco_hold_target} {
          set kept 1
          break
        }
      }
      if {$kept} {
        lappend trimmed "$name $original $cell"
        incr swaps
        break
      }
      replace_cell $inst $original
    }
  }
  if {$swaps == 0} {
    break
  }
}
puts "eco: [llength $trimmed] delay cells on setup paths swapped for faster cells"
foreach swap $trimmed {
  puts "eco: trimmed $swap"
}
set out [open $summary a]
puts $out [format "  %-22s %d" "delay cells trimmed" [llength $trimmed]]
close $out

# Repairs, with the fill taken out so that new cells find sites

remove_fillers
global_route -start_incremental
# The repair works on global routes, which read some long Metal5 wires in the statistics column
# lighter than extraction does: its size-1 buffers there came out over their 0.30 pF limit on the
# extracted wires, so it takes size 2 and up
set_dont_use [get_lib_cells sg13g2_buf_1]
# Crosstalk estimate on the reset tree, each flagged net, asked in trials before the repair
if {[llength [info procs report_reset_noise]] > 0} {
  set noise [open $reports/eco_reset_noise.txt w]
  report_reset_noise $noise $reset_driver
  close $noise
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Output ports are held to their budget less the level's eco_port_margin while setup is repaired.
# A port path counts the whole clock insertion, which sign-off's 1.12 times capacitance and Liberty
# lengthen along with the data wires: in release 1.0 DET's object-record outputs read +0.090 ns
# here and -0.058 ns at sign-off (insertion 2.049 against 2.157 ns, data 0.969 against 1.008 ns).
# Inside the level the insertion cancels, so register paths keep the common target. Each port's
# own budget is restored before the figures.
set held_ports {}
if {$eco_port_margin > 0} {
  foreach port [all_outputs] {
    set end [find_timing_paths -to $port -path_delay max -scene slow]
    if {$end eq "" || ![$end is_output_delay]} {
      continue
    }
    set budget [expr {[$end margin] * 1e9}]
    set clock [get_property [$end target_clk] name]
    set_output_delay -clock $clock -max -add_delay [expr {$budget + $eco_port_margin}] $port
    lappend held_ports [list $port $clock $budget]
  }
  puts "eco: [llength $held_ports] output ports held to their budget less $eco_port_margin ns"
}
# The RTL's port buffers, dont_touch since placement (flow/place.tcl), may be sized up or joined by
# a buffer here, where no cell moves, none is sized down and no buffer is taken out: release 1.0's
# top could not mend scan_out[14] while its port buffer was held
set rtl_port_buffers [get_cells -quiet *u_buf]
if {[llength $rtl_port_buffers] > 0} {
  unset_dont_touch $rtl_port_buffers
}
repair_timing -setup -setup_margin $eco_setup_target -skip_cell_moves -skip_buffer_removal -skip_size_down
if {[llength $rtl_port_buffers] > 0} {
  set_dont_touch $rtl_port_buffers
}
foreach held $held_ports {
  lassign $held port clock budget
  set_output_delay -clock $clock -max $budget $port
}
repair_timing -hold -hold_margin $eco_hold_target -hold_missed_only -skip_cell_moves

# Every input port drives one buffer (or delay buffer) alone, as sign-off wants: the repair after
# the tree had put det_rst_n's reset synchronizer straight on its port, beside a buffer of its own
set port_fixes 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$term getName] eq $clock_port || $net eq "NULL"
      || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && ([string match sg13g2_buf_* [$first getName]]
      || [string match sg13g2_dlygate* [$first getName]])} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer_[incr port_fixes] \
    -net_name port_net_$port_fixes
  puts "eco: a buffer between [$term getName] and its [llength $loads] loads"
}

# New and resized cells move into free sites; every other cell stays locked where it is
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set out [open $summary a]
puts $out [format "  %-22s %d" "cells added or resized" [llength $changed]]
puts $out [format "  %-22s %d" "nets routed again" [dict size $touched]]
close $out

filler_placement $fill_cells
global_connect

# Where nothing changed, the route stands as it was
if {[llength $changed] > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  set violations [lindex [regexp -inline -line {^router violations\s+(\d+)} \
    [read [set routed [open $reports/route_summary.txt]]]] 1]
  close $routed
}
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# A net routed again can come out far longer than its global route: after the object-record
# registers moved to their pins, a buf_4 of the repair drove 1.25 ns of slew into an SRAM input over
# 0.37 pF. Drivers of pins over their slew limit on the extracted wires go up two sizes, every other
# cell stays locked, and their nets are routed once more.
extracted
set slew_upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_16}
tee -quiet -variable slew_report {report_check_types -max_slew -violators -no_line_splits}
set slew_fixes {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "eco: slew report names $name, which is no pin"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    if {[dict exists $slew_upsize $master] && ![$inst isDoNotTouch] && $inst ni $slew_fixes} {
      replace_cell [get_cells [get_full_name [get_cells -of_objects $driver]]] [dict get $slew_upsize $master]
      lappend slew_fixes $inst
      puts "eco: sized up [$inst getName] $master for the slew at $name"
    }
  }
}
if {[llength $slew_fixes] > 0} {
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $slew_fixes && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $slew_fixes {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
}
set out [open $summary a]
puts $out [format "  %-22s %d" "sized up for slew" [llength $slew_fixes]]
close $out

write_db $build/eco.odb
write_def $build/eco.def

extracted
eco_figures $summary "after the ECO, extracted"
set out [open $summary a]
puts $out [format "%-24s %d" "router violations" $violations]
puts $out [format "%-24s %d" "antenna violations" $antennas]
close $out
