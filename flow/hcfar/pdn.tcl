# Top-level power: the strip's own grid, DET's trunks on the east and west edges, and the taps

set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set top_metal [$tech findLayer TopMetal1]

add_global_connection -net VDD_AO -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_DET -inst_pattern {^u_det$} -pin_pattern {^VDD_DET$} -power
add_global_connection -net VSS -inst_pattern {^u_det$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AO -ground VSS

proc supply_box {net layer x0 y0 x1 y1} {
  set wires [[[ord::get_db_block] findNet $net] getSWires]
  if {[llength $wires] == 0} {
    set wires [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
  }
  odb::dbSBox_create [lindex $wires 0] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

proc supply_pin {net name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set bterm [odb::dbBTerm_create [$block findNet $net] $name]
  $bterm setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $bpin setPlacementStatus FIRM
}

# TopVia1 array over the overlap of a Metal5 and a TopMetal1 shape: 0.42 um cuts at 0.42 um,
# enclosed by 0.42 um on both metals
proc supply_vias {net x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pitch 0.84
  set columns [expr {int(($x1 - $x0 - 0.84 + 0.42) / $pitch)}]
  set rows [expr {int(($y1 - $y0 - 0.84 + 0.42) / $pitch)}]
  if {$columns < 1 || $rows < 1} {
    error "no room for a via of $net at ($x0 $y0) ($x1 $y1)"
  }
  set name "TopVia1_${columns}x$rows"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::new_dbViaParams]
    $params setBottomLayer [$tech findLayer Metal5]
    $params setCutLayer [$tech findLayer TopVia1]
    $params setTopLayer [$tech findLayer TopMetal1]
    foreach setting {XCutSize YCutSize XCutSpacing YCutSpacing XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
      $params set$setting [dbu 0.42]
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  set wire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $wire $via [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]] STRIPE
}

# The south ground taps stand under DET's south VSS pins, which they join on TopMetal1
set det_ground_pins {}
foreach mterm [[$det getMaster] getMTerms] {
  if {[$mterm getName] ne "VSS"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1" && [$shape yMin] == 0} {
        lappend det_ground_pins [list [expr {$det_x + [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]}] \
          [expr {$det_y + [microns [$shape yMax]]}]]
      }
    }
  }
}
if {[llength $det_ground_pins] == 0} {
  error "DET's abstract has no VSS pins on its south edge for the south ground taps"
}
set ground_taps [lmap {edge fraction} [dict get $supply_taps VSS] {expr {$edge eq "south" ? [continue] : "$edge $fraction"}}]
foreach pin [lsort -real -index 0 $det_ground_pins] {
  lappend ground_taps south [expr {[lindex $pin 0] / $die_width}]
}
dict set supply_taps VSS [join $ground_taps]

# Strip: Metal1 rails, Metal4 ties, and one Metal5 strap of each net along the strip
set strip_bottom $strip_margin
set strip_top [expr {$det_y - $macro_halo}]
set strap_pitch [expr {round(($strip_top - $strip_bottom) / 1.1 / 0.04) * 0.04}]
define_pdn_grid -name strip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid strip -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid strip -layer Metal4 -width $tie_width -pitch $tie_pitch -offset [expr {$tie_pitch / 4}]
add_pdn_stripe -grid strip -layer Metal5 -width $strip_strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -number_of_straps 1
dict for {net taps} $supply_taps {
  set south [lmap {edge fraction} $taps {expr {$edge eq "south" ? $fraction : [continue]}}]
  if {[llength $south] == 0} {
    continue
  }
  set pitch [expr {[llength $south] > 1 ? ([lindex $south 1] - [lindex $south 0]) * $die_width : $die_width}]
  add_pdn_stripe -grid strip -layer TopMetal1 -nets $net -width $tap_size -number_of_straps [llength $south] \
    -pitch [expr {round($pitch / 0.04) * 0.04}] -offset [expr {round(([lindex $south 0] * $die_width - $det_x) / 0.04) * 0.04}] \
    -extend_to_boundary
}
add_pdn_connect -grid strip -layers {Metal1 Metal4}
add_pdn_connect -grid strip -layers {Metal4 Metal5}
add_pdn_connect -grid strip -layers {Metal5 TopMetal1}
# A trunk's two straps, as {x0 x1} pairs
proc trunk_straps {x} {
  set strap [expr {($::trunk_width - $::trunk_slit) / 2}]
  return [list [list $x [expr {$x + $strap}]] [list [expr {$x + $::trunk_width - $strap}] [expr {$x + $::trunk_width}]]]
}

set ao_strap [expr {$strip_bottom + $strap_pitch / 4}]
set ground_strap [expr {$ao_strap + $strap_pitch / 2}]

# Trunks: VDD_DET next to DET along its height, VSS outside it and down into the strip
set det_top [expr {$det_y + $det_height}]
dict for {side_name places} $trunks {
  set vdd [dict get $places VDD_DET]
  set vss [dict get $places VSS]
  foreach strap [trunk_straps $vdd] {
    supply_box VDD_DET $top_metal [lindex $strap 0] $det_y [lindex $strap 1] $det_top
  }
  foreach strap [trunk_straps $vss] {
    supply_box VSS $top_metal [lindex $strap 0] [expr {$ground_strap - $strip_strap_width / 2}] [lindex $strap 1] $det_top
  }

  # The strip's ground strap runs out under the VSS trunk
  set low [expr {$ground_strap - $strip_strap_width / 2}]
  set high [expr {$ground_strap + $strip_strap_width / 2}]
  if {$side_name eq "west"} {
    supply_box VSS $metal5 $vss $low [expr {$det_x + $tie_pitch / 2}] $high
  } else {
    supply_box VSS $metal5 [expr {$det_x + $det_width - $tie_pitch / 2}] $low [expr {$vss + $trunk_width}] $high
  }
  foreach strap [trunk_straps $vss] {
    supply_vias VSS [lindex $strap 0] $low [lindex $strap 1] $high
  }
}

# DET's supply pins on its east and west edges: VDD_DET joins the inner trunk on TopMetal1,
# VSS passes under it on a Metal5 bridge to the outer trunk
foreach mterm [[$det getMaster] getMTerms] {
  set net [$mterm getName]
  if {$net ni {VDD_DET VSS}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set y0 [expr {$det_y + [microns [$shape yMin]]}]
      set y1 [expr {$det_y + [microns [$shape yMax]]}]
      set middle [expr {($y0 + $y1) / 2}]
      foreach side_name {west east} {
        if {$side_name eq "west" && [$shape xMin] > 0} {
          continue
        }
        if {$side_name eq "east" && [microns [$shape xMax]] < $det_width - 0.01} {
          continue
        }
        set places [dict get $trunks $side_name]
        set vdd [dict get $places VDD_DET]
        set vss [dict get $places VSS]
        if {$side_name eq "west"} {
          set edge $det_x
          set inner_face [expr {$vdd + $trunk_width}]
          set overlap 1.0
        } else {
          set edge [expr {$det_x + $det_width}]
          set inner_face $vdd
          set overlap -1.0
        }
        if {$net eq "VDD_DET"} {
          # The stub crosses both straps of the trunk and joins them
          set outer_face [expr {$side_name eq "west" ? $vdd : $vdd + $trunk_width}]
          supply_box VDD_DET $top_metal [expr {min($outer_face, $edge + $overlap)}] $y0 [expr {max($outer_face, $edge + $overlap)}] $y1
        } else {
          set stub_end [expr {$side_name eq "west" ? $inner_face + $trunk_gap / 2 : $inner_face - $trunk_gap / 2}]
          supply_box VSS $top_metal [expr {min($stub_end, $edge + $overlap)}] $y0 [expr {max($stub_end, $edge + $overlap)}] $y1
          set far [expr {$side_name eq "west" ? $vss : $vss + $trunk_width}]
          set near [expr {$side_name eq "west" ? $det_x - 1.0 : $det_x + $det_width + 1.0}]
          supply_box VSS $metal5 [expr {min($far, $near)}] [expr {$middle - $bridge_width / 2}] \
            [expr {max($far, $near)}] [expr {$middle + $bridge_width / 2}]
          supply_vias VSS [expr {min($stub_end, $near)}] $y0 [expr {max($stub_end, $near)}] $y1
          foreach strap [trunk_straps $vss] {
            supply_vias VSS [lindex $strap 0] $y0 [lindex $strap 1] $y1
          }
          supply_box VSS $top_metal $vss $y0 [expr {$vss + $trunk_width}] $y1
        }
      }
    }
  }
}

# Centres of DET's pin rows of each net on its west edge
set pin_rows [dict create VDD_DET {} VSS {}]
foreach mterm [[$det getMaster] getMTerms] {
  set net [$mterm getName]
  if {$net ni {VDD_DET VSS}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1" && [$shape xMin] <= 0} {
        dict lappend pin_rows $net [expr {$det_y + [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]}]
      }
    }
  }
}

# Taps of the chip on TopMetal1: pads at the south edge over the strip's straps, and places on the trunks
set tap_pins {}
set tap_index 0
dict for {net taps} $supply_taps {
  foreach {edge fraction} $taps {
    incr tap_index
    if {$edge eq "south"} {
      # The pad is drawn whole, since the strip's stripe under it stands on its own grid
      set x [snap [expr {$fraction * $die_width}] 0.01]
      set reach [expr {($net eq "VSS" ? $ground_strap : $ao_strap) + $strip_strap_width / 2}]
      set pad [list [expr {$x - $tap_size / 2}] 0 [expr {$x + $tap_size / 2}] $reach]
      supply_box $net $top_metal {*}$pad
      foreach pin $det_ground_pins {
        if {$net eq "VSS" && abs([lindex $pin 0] - $x) < 0.02} {
          supply_box VSS $top_metal [expr {$x - $tap_size / 2}] 0 [expr {$x + $tap_size / 2}] [lindex $pin 1]
        }
      }
    } else {
      # A tap stands midway between two of DET's pin rows of its net, which cross the trunk: a pad
      # that touched a row would make a shape over 30 um in both directions
      set x [dict get [dict get $trunks $edge] $net]
      set y [expr {$det_y + $fraction * $det_height}]
      set rows [lsort -real [dict get $pin_rows $net]]
      for {set row 1} {$row < [llength $rows]} {incr row} {
        set low [lindex $rows [expr {$row - 1}]]
        set high [lindex $rows $row]
        if {$y >= $low && $y <= $high} {
          set y [expr {($low + $high) / 2}]
          break
        }
      }
      set y [snap $y 0.01]
      set pad [list $x [expr {$y - $tap_size / 2}] [expr {$x + $trunk_width}] [expr {$y + $tap_size / 2}]]
      # Drawn across the slit, so that the pin is metal throughout and joins both straps
      supply_box $net $top_metal {*}$pad
    }
    lappend tap_pins $net "${net}_tap$tap_index" $pad
  }
}

pdngen

# A TopMetal1 strap that reaches the die's edge gives its net a pin of the net's own name there
# (in release 1.0, a 28 x 1.6 um sliver inside the west-most VDD_AO tap's pad, a fifth VDD_AO pin
# that the pin order does not hold): the taps alone are the top's supply pins
set block [ord::get_db_block]
set tap_names [lmap {net name pad} $tap_pins {set name}]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND} && [$term getName] ni $tap_names} {
    puts "grid: supply pin [$term getName] of the grid removed ([llength [$term getBPins]] shapes)"
    foreach bpin [$term getBPins] {
      odb::dbBPin_destroy $bpin
    }
    odb::dbBTerm_destroy $term
  }
}

# The taps become the top's supply pins once the grid stands
foreach {net name pad} $tap_pins {
  supply_pin $net $name $top_metal {*}$pad
}
