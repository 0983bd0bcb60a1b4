# Free leaf of the spare clock beside anchored spare clusters that have none within reach

set block [ord::get_db_block]
set spare_root [[$block findBTerm $spare_clock] getNet]

proc inst_place {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# Cluster centres and flops
set cluster_places {}
set cluster_flops {}
set spare_pattern "^[regex_quote $spare_prefix](\\d+)_"
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] -> number]} {
    continue
  }
  dict lappend cluster_places $number [inst_place $inst]
  if {[[$inst getMaster] isSequential]} {
    dict lappend cluster_flops $number $inst
  }
}
set cluster_centres {}
dict for {number places} $cluster_places {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  dict set cluster_centres $number [list $x $y]
}

# Leaves of the free tree: buffers below the port, not through clock gates, that drive anything
# but a buffer
proc free_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set ends 0
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        incr ends
      }
    }
    set driver [driver_iterm $net]
    if {$ends > 0 && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
      lappend leaves [list [$driver getInst] {*}[iterm_place $driver] [llength [load_iterms $net]]]
    }
  }
  return $leaves
}

proc leaf_within {leaves x y} {
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y loads
    if {$loads < $::clock_fanout_limit && abs($leaf_x - $x) + abs($leaf_y - $y) <= $::spare_leaf_reach} {
      return 1
    }
  }
  return 0
}

# Flops of the clusters beside each anchor, taken as the ones nearest its cells' mean place, that
# have no leaf with room within reach
set leaves [free_leaves $spare_root]
set stranded {}
foreach {hierarchy count} $spare_anchors {
  set places [lmap inst [$block getInsts] {
    expr {[string first $hierarchy. [$inst getName]] == 0 ? [inst_place $inst] : [continue]}
  }]
  if {[llength $places] == 0} {
    error "spare clocks: no cell of the design is under $hierarchy"
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set ranked [lsort -real -index 1 [lmap {number centre} $cluster_centres {
    list $number [expr {abs([lindex $centre 0] - $mean_x) + abs([lindex $centre 1] - $mean_y)}]
  }]]
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    set number [lindex $entry 0]
    if {[dict exists $cluster_flops $number] && ![leaf_within $leaves {*}[dict get $cluster_centres $number]]} {
      dict lappend stranded $hierarchy {*}[dict get $cluster_flops $number]
    }
  }
}

# Each anchor's stranded flops get a leaf buffer at their middle, and the flop nearest it comes
# off its tie onto the leaf, because a buffer with no register is no leaf. The others stay tied
# until a fix takes them, so that they draw no clock power. The buffer hangs on the tap of the free
# tree, with room under the tree's fanout, that brings the flop nearest the free registers' mean
# arrival, so that a fix's flop clocks with the logic around it.
set free_pins {}
foreach leaf $leaves {
  foreach iterm [load_iterms [[[lindex $leaf 0] findITerm X] getNet]] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] && ![string match $clock_gate_pattern $master]} {
      lappend free_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set target [mean_arrival $free_pins]
set leaf_index 0
dict for {hierarchy flops} $stranded {
  set places [lmap flop $flops {inst_place $flop}]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set nearest [lindex [lsort -real -index 1 [lmap flop $flops {
    lassign [inst_place $flop] flop_x flop_y
    list $flop [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
  }]] 0 0]
  set clock_pin [$nearest findITerm CLK]
  set name [format "clkbuf_spare_%d_%s" $leaf_index $spare_clock]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spare_leaf_buffer] $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [format "clknet_spare_%d_%s" $leaf_index $spare_clock]]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  # The tie net stays dont_touch for repair; it loses this load only
  set tie_net [$clock_pin getNet]
  $tie_net setDoNotTouch 0
  $clock_pin disconnect
  $tie_net setDoNotTouch 1
  $clock_pin connect $net
  global_connect

  set taps [lsort -unique [lmap tap [clock_taps $spare_root] {
    set tap_net [lindex $tap 0]
    expr {[driver_iterm $tap_net] ne "NULL" && [llength [load_iterms $tap_net]] < $cts_fanout
          && $tap_net ne $net ? $tap_net : [continue]}
  }]]
  if {[llength $taps] == 0} {
    error "spare clocks: no tap of $spare_clock with a load to spare"
  }
  set best {}
  set input [$buffer findITerm A]
  foreach tap $taps {
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    set error [expr {[clock_arrival [get_pins "[$nearest getName]/CLK"]] - $target}]
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $tap $error]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  set_dont_touch [get_cells $name]
  puts [format "spare clocks: %s at (%.1f %.1f) um amid %d flops beside %s, clocking %s, hung on %s, %+.3f ns from the free registers' %.3f ns" \
    $name $x $y [llength $flops] $hierarchy [$nearest getName] [[lindex $best 0] getName] [lindex $best 1] $target]
  incr leaf_index
}
if {$leaf_index > 0} {
  detailed_placement
  estimate_parasitics -placement
} else {
  puts "spare clocks: every anchored cluster has a free $spare_clock leaf with room within $spare_leaf_reach um"
}
