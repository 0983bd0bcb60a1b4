# Clock tree stage: register tree, the SRAMs' early branch, then timing and hold repair

source flow/setup.tcl
source flow/clocks.tcl
source flow/scan.tcl
source flow/$level/setup.tcl
if {[file exists flow/$level/reset_tree.tcl]} {
  source flow/$level/reset_tree.tcl
}

read_libraries
read_db $build/place.odb
read_constraints
set_layers
estimate_parasitics -placement

# Clock gates at their registers
source flow/clock_gates.tcl
if {[place_clock_gates] > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Clock feed cells that the RTL places (dont_touch since placement) take the size that the level
# gives them, before the tree is built round them
if {[info exists clock_feed_sizes]} {
  foreach {name master} $clock_feed_sizes {
    set cell [get_cells $name]
    unset_dont_touch $cell
    replace_cell $cell $master
    set_dont_touch $cell
    puts "clock tree: $name sized to $master"
  }
}

# The SRAMs' clock pins come off the clock net, so that the tree is balanced over the registers
# alone. They are hung back on an earlier tap after it.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  foreach pattern $early_macros {
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      dict lappend macro_pins [$iterm getInst] $iterm
    }
  }
}
dict for {inst iterms} $macro_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_pins] macros taken off $clock_port for the register tree"

# Register tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_fanout \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew -max_slew $cts_max_slew
if {[pull_clock_leaves $clock_leaf_reach] > 0} {
  detailed_placement
}
estimate_parasitics -placement

if {[dict size $macro_pins] > 0} {
  source flow/macro_clocks.tcl
}

# The object-record registers' output budget carries their whole clock insertion, so they leave
# the tree for a short branch of their own: a buffer beside each group of them, a level of buffers
# above these, and one at the top, hung on the tap that brings the registers object_clock_lead
# ahead of where the tree had them
if {[info exists object_ports]} {
  set pins [port_register_clocks $object_ports]
  set target [expr {[mean_arrival $pins] - $object_clock_lead}]
  set loads [lmap pin $pins {concat [iterm_place [sta::sta_to_db_pin $pin]] [sta::sta_to_db_pin $pin]}]
  set old_nets [lsort -unique [lmap load $loads {[lindex $load 2] getNet}]]
  set branch_buffers {}
  while {[llength $loads] > 1} {
    set next {}
    foreach group [place_groups $loads $cts_fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $object_clock_buffer -location [list $x $y] -load_pins_on_diff_nets \
        -load_pins [lmap load $group {sta::db_to_sta_pin [lindex $load 2]}] -buffer_name object_clock -net_name object_clock]
      set buffer [$block findInst [get_full_name $buffer]]
      lappend branch_buffers $buffer
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set loads $next
  }
  lassign [lindex $loads 0] x y input
  set top [$input getInst]

  # The top buffer stands at a tap of the tree and drives the wire to the buffers below it. The tree
  # fills nearly every net to the fanout limit, so a tap is any net with a load to spare. The tap
  # whose arrival comes nearest the target with a guess of the branch's delay is tried first, then
  # those that the delay seen on the last one points to, and the best is kept.
  proc hang_branch {top tap} {
    set input [$top findITerm A]
    $input disconnect
    $input connect [lindex $tap 0]
    $top setLocation [dbu [lindex $tap 1]] [dbu [lindex $tap 2]]
    estimate_parasitics -placement
  }
  set levels 0
  for {set count [llength $pins]} {$count > 1} {set count [expr {($count + $cts_fanout - 1) / $cts_fanout}]} {
    incr levels
  }
  set candidates {}
  foreach tap [main_taps $clock_net $branch_buffers] {
    lassign $tap net tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) <= $object_tap_reach && [llength [load_iterms $net]] < $cts_fanout
        && ![dict exists $candidates $net] && [lsearch $old_nets $net] < 0} {
      dict set candidates $net $tap
    }
  }
  if {[dict size $candidates] == 0} {
    error "clock tree: no tap with a load to spare within $object_tap_reach um of the object-record registers"
  }
  set best {}
  set delay [expr {$object_buffer_delay * $levels}]
  for {set round 1} {$round <= $macro_tap_rounds && [dict size $candidates] > 0} {incr round} {
    set tap [lindex [lsort -real -index 1 [lmap entry [dict values $candidates] {
      list $entry [expr {abs([lindex $entry 3] + $delay - $target)}]
    }]] 0 0]
    dict unset candidates [lindex $tap 0]
    hang_branch $top $tap
    set error [expr {[mean_arrival $pins] - $target}]
    puts [format "clock tree: object branch on %s, off by %+.3f ns" [[lindex $tap 0] getName] $error]
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $tap $error]
    }
    if {abs($error) <= $macro_lead_tolerance} {
      break
    }
    set delay [expr {[mean_arrival $pins] - [clock_arrival [get_pins "[$top getName]/A"]]}]
  }
  hang_branch $top [lindex $best 0]
  foreach net $old_nets {
    if {[llength [load_iterms $net]] == 0 && [driver_iterm $net] ne "NULL"} {
      odb::dbInst_destroy [[driver_iterm $net] getInst]
      odb::dbNet_destroy $net
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # The rest is trimmed by the top buffer's size
  set error [expr {[mean_arrival $pins] - $target}]
  set best [list [[$top getMaster] getName] $error]
  foreach size $macro_buffer_sizes {
    replace_cell [get_cells [$top getName]] $size
    estimate_parasitics -placement
    set error [expr {[mean_arrival $pins] - $target}]
    if {abs($error) < abs([lindex $best 1])} {
      set best [list $size $error]
    }
  }
  replace_cell [get_cells [$top getName]] [lindex $best 0]
  estimate_parasitics -placement
  set_dont_touch [get_cells [lmap inst $branch_buffers {$inst getName}]]
  puts [format "clock tree: %d object-record registers on a branch of %d buffers, mean %.3f ns against %.3f ns" \
    [llength $pins] [llength $branch_buffers] [mean_arrival $pins] $target]
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Spare flops of anchored clusters with no free leaf beside them, on one of their own
if {[file exists flow/$level/spare_clocks.tcl]} {
  source flow/$level/spare_clocks.tcl
}
report_clock_gates $reports/cts_clock_gates.txt

# Crosstalk estimate on the reset tree, each flagged net, asked in trials before the repair
if {[llength [info procs report_reset_noise]] > 0} {
  set noise [open $reports/cts_reset_noise.txt w]
  report_reset_noise $noise $reset_driver
  close $noise
}

# Repair at the slow and fast corners together; hold is judged later with one corner loaded
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $reports/cts_wns.rpt
report_worst_slack -min > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

write_db $build/cts.odb
write_def $build/cts.def
