# Flat timing of hcfar with hcfar_det inside it: one corner and one mode a session

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set prefix $reports/${mode}_$corner

# Cells and memories of the corner. DET is read as its netlist, never as its timing model.
define_corners $corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty -corner $corner $lib
}

# Both netlists, linked with DET's hierarchy kept, so that the top's constraints find u_det's pins
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_DET_NETLIST)
link_design -hier hcfar

# Parasitics of each level, DET's under its instance. A level without a file is timed without wires.
proc read_parasitics {} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  if {$::env(FLAT_DET_SPEF) ne ""} {
    read_spef -path u_det $::env(FLAT_DET_SPEF)
  }
}

# Once a clock tree stands, the constraints count port budgets from the mean register arrival, so
# the parasitics come first. The SDC's loads are timed wrongly until the parasitics are read again.
#
# The top alone has no aclk register, so there its aclk budgets count from the aclk port, while
# flat they would count from DET's registers, 1.7 to 2.1 ns later. Each mode and corner therefore
# takes two sessions: FLAT_BUDGETS=port reads the constraints as before a tree, so that every
# budget counts from its clock's port, and judges the paths of the clocks in FLAT_PORT_CLOCKS;
# FLAT_BUDGETS=mean reads them with the tree, as the top's sign-off does for pclk, and judges every
# other path group.
set budgets $::env(FLAT_BUDGETS)
set port_clocks $::env(FLAT_PORT_CLOCKS)
set ::clock_tree_built [expr {$budgets eq "mean" ? $::env(FLAT_PROPAGATED) : 0}]
read_parasitics
read_sdc $::env(SDC_FILE)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Crossings into DET
# The top's constraints bound the pclk and reset paths into u_det at its pins, which only DET's
# timing model makes endpoints. Flat, these paths go on to DET's synchronizers, reset synchronizer
# and configuration snapshot, so the same bound of one aclk period, without hold, is laid through
# the pins.
set aclk_period [get_property [get_clocks aclk] period]
set into_det [get_pins {u_det/cfg_* u_det/sts_ack u_det/det_rst_n}]
set_max_delay $aclk_period -ignore_clock_latency -through $into_det
set_false_path -hold -through $into_det

read_parasitics

# Reports of the path groups that this session judges
set judged {}
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained" && ($budgets eq "port") == ($group in $port_clocks)} {
    lappend judged $group
  }
}
set prefix ${prefix}_$budgets
proc group_figures {side groups} {
  set worst 1e9
  set total 0.0
  foreach group $groups {
    foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  return [list $worst $total]
}
set setup_rpt [open $prefix.setup.rpt w]
set hold_rpt [open $prefix.hold.rpt w]
close $setup_rpt
close $hold_rpt
foreach group $judged {
  report_checks -path_delay max -path_group [list $group] -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} >> $prefix.setup.rpt
  report_checks -path_delay min -path_group [list $group] -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} >> $prefix.hold.rpt
}
check_setup -verbose > $prefix.check.rpt

if {[llength $judged] == 0} {
  error "flat timing: no path group to judge with $budgets budgets"
}
lassign [group_figures max $judged] setup_wns setup_tns
lassign [group_figures min $judged] hold_wns hold_tns
set summary [open $prefix.txt w]
puts $summary [format "%-8s %-6s %-5s %9.3f %10.3f %9.3f %10.3f %s" $mode $corner $budgets \
  $setup_wns $setup_tns $hold_wns $hold_tns [join $judged ,]]
close $summary
