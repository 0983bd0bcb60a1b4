# The top's constraints of one mode as the timer holds them, read from the project's SDC with
# sign-off's budget procedures or from the mode's hand-off SDC without them

source flow/setup.tcl
source flow/$level/setup.tcl

set out $::env(HANDOFF_SDC_OUT)
set mode $::env(SIGNOFF_MODE)

# All three corners, so that the register picked for each clock's budgets is the one nearest the
# mean arrival at every corner
read_libraries
read_db $build/eco.odb
foreach corner {slow fast typ} {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

set ::clock_tree_built 1
read_constraints

if {[info exists ::env(HANDOFF_ARRIVALS)]} {
  set file [open $::env(HANDOFF_ARRIVALS) w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    set reference [lsearch -exact $words -reference_pin]
    if {$reference >= 0} {
      lset words $reference+1 [get_full_name [lindex $words $reference+1]]
    }
    puts $file "$clock $words"
  }
  close $file
} elseif {[info commands at_mean_arrival] ne ""} {
  error "$::env(SDC_FILE) still loads sign-off's budget procedures"
}

write_sdc -no_timestamp $out

# What the SDC writer leaves out: the arcs that case analysis turns off, and slack, which the
# derates move
set file [open $out.timing w]
foreach report {{report_disabled_edges} {report_worst_slack -max -digits 4} {report_worst_slack -min -digits 4}
    {report_tns -max -digits 4} {report_tns -min -digits 4}} {
  with_output_to_variable text $report
  puts $file "== $report\n$text"
}
close $file
puts "constraints of $mode: [llength [all_clocks]] clocks, written to $out"
