# Clock gates: each placed at its registers before the tree, and each gated branch's insertion
# against the free registers' after it

set clock_gate_pattern sg13g2_slgcp_*

proc clock_gate_insts {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Clock pins below a net, through buffers and inverters of the tree, stopping at gates
proc clock_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Each gate goes to the middle of the registers it clocks, so that its subtree is short and the
# wire above it carries one load. The placer left the range_cfar gate 1.7 mm from its registers.
proc place_clock_gates {} {
  set moved 0
  foreach gate [clock_gate_insts] {
    if {[$gate isFixed]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set loads [clock_loads [$output getNet]]
    if {[llength $loads] == 0} {
      error "clock gates: [$gate getName] clocks nothing"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $loads])}]
    set y [expr {round($sum_y / [llength $loads])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  puts "clock gates: $moved placed at the middle of their registers"
  return $moved
}

# Insertion of each gate's registers and of every clock's free ones, from the clock's port. A clock
# with no register of its own (aclk at the top, which only feeds DET) still gets its row. Guard
# diodes on a clock net are loads too, so only registers are counted.
proc report_clock_gates {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out [format "%-44s %6s %7s %7s %7s %7s" branch flops gate least mean most]
  set rows {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || [$block findBTerm [get_full_name [lindex $sources 0]]] eq "NULL"} {
      error "clock gates: clock [get_name $clock] has no port of its own as its source"
    }
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    lappend rows [list "free [get_name $clock]" [$port getNet]]
  }
  foreach gate [clock_gate_insts] {
    lappend rows [list [$gate getName] [[$gate findITerm GCLK] getNet] $gate]
  }
  foreach row $rows {
    lassign $row name net gate
    set arrivals {}
    foreach load [clock_loads $net] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$master isSequential] || [string match $::clock_gate_pattern [$master getName]] || [$master isBlock]
          || ([info exists ::spare_prefix] && [string match $::spare_prefix* [$inst getName]])} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$load getMTerm] getName]"]
      lappend arrivals [clock_arrival $pin]
    }
    set gate_arrival -
    if {$gate ne ""} {
      set gate_arrival [format %.3f [clock_arrival [get_pins "[$gate getName]/CLK"]]]
    }
    if {[llength $arrivals] == 0} {
      puts $out [format "%-44s %6d %7s %7s %7s %7s" $name 0 $gate_arrival - - -]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $out [format "%-44s %6d %7s %7.3f %7.3f %7.3f" $name [llength $arrivals] $gate_arrival \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
  close $out
}

# A leaf buffer far from the registers it drives: the tree builder once left one 450 um from the
# single flop of its leaf (a BIST compare register in a tile wrapper), which read 209 ps of slew
# at that flop against sign-off's 150 ps. Each such buffer goes to the middle of its loads, so the
# long wire moves to the net above, which a larger buffer drives.
proc pull_clock_leaves {reach} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $loads])}]
    set y [expr {round($sum_y / [llength $loads])}]
    lassign [$inst getLocation] buffer_x buffer_y
    if {[microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]] > $reach} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "clock tree: $moved leaf buffers pulled to their registers"
  return $moved
}
