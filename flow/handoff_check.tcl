# Hand-off views read back by the timer: a level's netlist with one corner's parasitics, every
# driver annotated, or the top's timing models, each read alone

set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

if {$::env(HANDOFF_CHECK) eq "liberty"} {
  set cell [get_lib_cells -quiet hcfar_$corner/hcfar]
  if {[llength $cell] != 1} {
    error "the model of $corner has no cell hcfar"
  }
  puts "handoff check: model of $corner read, [llength [get_lib_pins hcfar_$corner/hcfar/*]] pins"
  exit
}

# Parasitics
set level $::env(LEVEL)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_$corner.spef

# A driver whose net has no load (an unused Q_N, a status bit that the top leaves open) has no wire
# and needs none
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  error "can't read the annotation report of $level at $corner"
}
set missing {}
set open 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "can't find the driver $name of the annotation report"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] == 0} {
    incr open
  } else {
    lappend missing $name
  }
}
if {$open + [llength $missing] != $listed} {
  error "read $open unloaded and [llength $missing] loaded drivers of $listed listed"
}
if {[llength $missing] > 0} {
  error "[llength $missing] loaded drivers of $level have no parasitics at $corner: [lrange $missing 0 9]"
}
puts "handoff check: $level at $corner, every loaded driver annotated ($open without load)"
