# Top level: supply trunks sized first, then the die around DET and the always-on strip

set block [ord::get_db_block]
set det [$block findInst u_det]
if {$det eq "NULL"} {
  error "the top holds no u_det"
}
set det_width [microns [[$det getMaster] getWidth]]
set det_height [microns [[$det getMaster] getHeight]]

# Each trunk takes half of DET's current from two taps at a quarter and three quarters of its
# length, and DET draws it evenly along the trunk, so the drop is I Rs L / (64 W). The top's
# share of the drop then sets the metal width W, and the trunk is that and its slit.
set current [expr {$det_power / 1000.0 / $supply_volts}]
set trunk_width [expr {ceil($current * $top_metal_sheet * $det_height / (64 * $top_ir_share * $supply_volts)) + $trunk_slit}]
set side [expr {$edge_margin + 2 * $trunk_width + $trunk_gap + $det_gap}]
puts [format "floorplan: %.0f mA, trunks %.0f um wide, %.0f um reserved on each side" \
  [expr {1000 * $current}] $trunk_width $side]

set die_width [snap [expr {2 * $side + $det_width}] 0.48]
set die_height [expr {ceil(($strip_height + $det_height + $top_margin) / 3.78) * 3.78}]
set det_x [snap $side 0.48]
set det_y [expr {$strip_margin + ceil(($strip_height - $strip_margin) / 3.78) * 3.78}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $det_x $strip_margin [expr {$det_x + ceil($det_width / 0.48) * 0.48}] [expr {$det_y + $det_height}]]
make_level_tracks
puts [format "floorplan: die %.1f x %.1f um (%.2f:1), DET at (%.2f %.2f)" \
  $die_width $die_height [expr {$die_width / $die_height}] $det_x $det_y]

place_macro -macro_name u_det -location [list $det_x $det_y] -orientation R0 -exact
$det setPlacementStatus FIRM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Trunk places, kept for the grid and the IR estimate
set trunks {}
foreach side_name {west east} {
  if {$side_name eq "west"} {
    set outer [expr {$edge_margin}]
    set inner [expr {$outer + $trunk_width + $trunk_gap}]
  } else {
    set outer [expr {$die_width - $edge_margin - $trunk_width}]
    set inner [expr {$outer - $trunk_gap - $trunk_width}]
  }
  lappend trunks $side_name [dict create VSS $outer VDD_DET $inner]
}

# South pins right under DET's, so that the strip routes straight down; the top's own (aresetn)
# take the slot that DET leaves free
set det_pins {}
foreach mterm [[$det getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set bbox [$mterm getBBox]
    dict set det_pins [$mterm getName] [expr {$det_x + [microns [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]}]
  }
}
set known {}
foreach entry $pin_plan(south) {
  lassign $entry name slot
  if {[dict exists $det_pins $name]} {
    lappend known [list $slot [dict get $det_pins $name]]
  }
}
lassign [lindex $known 0] first_slot first_x
lassign [lindex $known end] last_slot last_x
set pitch [expr {($last_x - $first_x) / ($last_slot - $first_slot)}]
foreach entry $pin_plan(south) {
  lassign $entry name slot
  if {[port_exists $name]} {
    if {[dict exists $det_pins $name]} {
      set x [dict get $det_pins $name]
    } else {
      set x [expr {$first_x + ($slot - $first_slot) * $pitch}]
    }
    place_edge_pin $name $pin_layer south $x
  }
}

# West edge, south to north: scan, power handshake, APB
place_plan_pins west $west_layer $west_start $west_pitch
set unplaced [unplanned_ports {*}]
if {[llength $unplaced] > 0} {
  error "ports outside the pin plan: $unplaced"
}
