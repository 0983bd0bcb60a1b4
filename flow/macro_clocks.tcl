# SRAMs' early clock branch, hung on the register tree

# Each macro gets a branch of two buffers of its own: one at the tap of the register tree whose
# arrival lets the macro lead its registers by macro_clock_lead, and one beside the macro. The
# first drives the wire between them, so the tap's net and its other loads change little, and
# the second keeps the edge at the macro sharp however far the tap lies.
set taps [clock_taps $clock_net]
puts "clock tree: [llength $taps] taps"
set macro_buffers {}
dict for {inst iterms} $macro_pins {
  set registers [macro_registers $inst]
  if {[llength $registers] == 0} {
    error "clock tree: no registers found beside [$inst getName]"
  }
  lassign [pins_centre $iterms] x y
  set target [expr {[mean_arrival $registers] - $macro_clock_lead}]
  set tap [nearest_tap $taps $x $y $target $macro_buffer_delay]
  foreach iterm $iterms {
    $iterm connect [lindex $tap 0]
  }
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [macro_clock_pins $inst] \
    -location [lrange $tap 1 2] -buffer_name macro_clock -net_name macro_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  set end [insert_buffer -buffer_cell $macro_end_buffer -load_pins [macro_clock_pins $inst] \
    -location [beside_macro $inst $x $y $macro_halo] -buffer_name macro_clock_end -net_name macro_clock_end]
  dict set macro_buffers $inst [dict create buffer $buffer end [$block findInst [get_full_name $end]] \
    registers $registers place [list $x $y] tried {} seen {}]
}
detailed_placement
estimate_parasitics -placement

# The buffer's delay is only guessed at first. A macro whose lead is off by more than
# macro_lead_tolerance takes another tap, with the delay that its buffer was seen to have, and
# in the end keeps the best tap it has tried.
proc lead_error {entry inst} {
  set target [expr {[mean_arrival [dict get $entry registers]] - $::macro_clock_lead}]
  return [expr {[mean_arrival [macro_clock_pins $inst]] - $target}]
}

proc move_buffer {buffer tap} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $tap 0]
  $buffer setLocation [dbu [lindex $tap 1]] [dbu [lindex $tap 2]]
}

for {set round 1} {$round <= $macro_tap_rounds} {incr round} {
  set moved 0
  dict for {inst entry} $macro_buffers {
    set buffer [dict get $entry buffer]
    set input [$buffer findITerm A]
    set error [lead_error $entry $inst]
    lassign [pins_centre [list $input]] buffer_x buffer_y
    dict lappend entry seen [list [list [$input getNet] $buffer_x $buffer_y] $error]
    if {abs($error) > $macro_lead_tolerance} {
      lassign [dict get $entry place] x y
      lassign [pins_centre [list $input]] buffer_x buffer_y
      set wire [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) * $tap_wire_delay}]
      set delay [expr {[mean_arrival [macro_clock_pins $inst]] - [clock_arrival [get_pins "[$buffer getName]/A"]] - $wire}]
      set target [expr {[mean_arrival [dict get $entry registers]] - $macro_clock_lead}]
      dict lappend entry tried [$input getNet]
      set tap [nearest_tap $taps $x $y $target $delay [dict get $entry tried]]
      puts [format "clock tree: round %d %s off by %+.3f ns, buffer %.3f ns, to %s at %.3f ns" \
        $round [$inst getName] $error $delay [[lindex $tap 0] getName] [lindex $tap 3]]
      move_buffer $buffer $tap
      incr moved
    }
    dict set macro_buffers $inst $entry
  }
  puts "clock tree: round $round moved $moved macro buffers"
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Each macro then takes the best tap it has tried that still has room for the buffer. A tap
# filled to the fanout limit by other macros' buffers meanwhile is passed over.
dict for {inst entry} $macro_buffers {
  set buffer [dict get $entry buffer]
  set current [[$buffer findITerm A] getNet]
  set error [lead_error $entry $inst]
  foreach candidate [lsort -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} \
      -index 1 [dict get $entry seen]] {
    lassign $candidate tap tap_error
    if {abs($tap_error) >= abs($error)} {
      break
    }
    if {[lindex $tap 0] eq $current || [llength [[lindex $tap 0] getITerms]] < $cts_fanout} {
      move_buffer $buffer $tap
      break
    }
  }
}
detailed_placement
estimate_parasitics -placement

# The rest is trimmed by the buffer's size: each macro still off keeps the size that comes nearest
set trims {}
dict for {inst entry} $macro_buffers {
  set error [lead_error $entry $inst]
  if {abs($error) > $macro_lead_tolerance} {
    dict set trims $inst [list $macro_clock_buffer $error]
  }
}
foreach size $macro_buffer_sizes {
  if {$size eq $macro_clock_buffer || [dict size $trims] == 0} {
    continue
  }
  dict for {inst trim} $trims {
    replace_cell [get_cells [[dict get $macro_buffers $inst buffer] getName]] $size
  }
  estimate_parasitics -placement
  dict for {inst trim} $trims {
    set error [lead_error [dict get $macro_buffers $inst] $inst]
    if {abs($error) < abs([lindex $trim 1])} {
      dict set trims $inst [list $size $error]
    }
  }
}
dict for {inst trim} $trims {
  replace_cell [get_cells [[dict get $macro_buffers $inst buffer] getName]] [lindex $trim 0]
}
puts "clock tree: [dict size $trims] macro buffers trimmed by size"
detailed_placement
estimate_parasitics -placement
dict for {inst entry} $macro_buffers {
  set_dont_touch [get_cells [[dict get $entry buffer] getName]]
  set_dont_touch [get_cells [[dict get $entry end] getName]]
}
report_macro_leads $reports/cts_macro_leads_tree.txt
