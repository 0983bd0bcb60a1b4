# Detector partition: die, macros, channels and pins

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

proc masters_of {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts]
}

proc named {insts pattern} {
  return [lmap inst $insts {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
}

set wide [masters_of RM_IHPSG13_1P_512x64*]
set line_buffer [named $wide $line_buffer_pattern]
set statistics [named $wide $statistics_pattern]
set label_store [masters_of RM_IHPSG13_1P_512x32*]
set parent_table [masters_of RM_IHPSG13_2P_512x16*]
puts "macros: [llength $line_buffer] line buffer, [llength $statistics] statistics, [llength $label_store] label store, [llength $parent_table] parent table"
if {[llength $line_buffer] != 12 || [llength $statistics] != 4 || [llength $label_store] != 1 || [llength $parent_table] != 1} {
  error "the netlist does not hold the 18 macros of the plan"
}

set wide_master [[lindex $wide 0] getMaster]
set macro_width [microns [$wide_master getWidth]]
set macro_height [microns [$wide_master getHeight]]

# Core area from the synthesized cells, counted as scan flops, and the macros at the planned utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } else {
    set cell_area [expr {$cell_area + [microns [microns [scan_area $master]]]}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Four tiles side by side fix the width: an outer channel at each end and a wider one between
# tiles, which carries the upper macros' data and write words of the tiles on both sides
set core_width [snap [expr {4 * $macro_width + 2 * $channel + 3 * $tile_gap}] $site_width]
set core_height [expr {$core_area / $core_width}]

# The tile stack on top and the labeler stack in the south-east bound the height from below
set tile_stack [expr {3 * $macro_height + $pin_channel + $stack_gap}]
set labeler_stack [expr {$south_keep + [microns [[[lindex $parent_table 0] getMaster] getHeight]] + $labeler_gap \
  + 2 * $macro_height + $stack_gap}]
set least_height [expr {$tile_stack + $labeler_stack + 2 * $channel}]
if {$core_height < $least_height} {
  puts "floorplan: the area asks for [format %.0f $core_height] um of height, the macro stacks for [format %.0f $least_height]"
  set core_height $least_height
}
# The chip's die is about 1.5:1 with its long edge south. The tiles fix DET's width, so DET is
# made tall enough for the top's die, which adds the trunks across and the strip above and below,
# to come out at chip_aspect; utilization then falls below the planned start
set aspect_height [expr {($core_width + 2 * $core_margin_x + $top_extra_width) / $chip_aspect \
  - $top_extra_height - 2 * $core_margin}]
if {$core_height < $aspect_height} {
  puts [format "floorplan: the area asks for %.0f um of height, the die's aspect for %.0f" $core_height $aspect_height]
  set core_height $aspect_height
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin [expr {$core_margin_x + $core_width}] [expr {$core_margin + $core_height}]]
make_level_tracks

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $y 3.78]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Line-buffer tiles: the upper pair faces across the pin channel, the third faces the lanes below
set top_row [expr {$core_top - $macro_height}]
for {set tile 0} {$tile < 4} {incr tile} {
  set x [expr {$core_left + $channel + $tile * ($macro_width + $tile_gap)}]
  lassign [lrange $line_buffer [expr {3 * $tile}] [expr {3 * $tile + 2}]] upper middle lower
  put_macro $upper $x $top_row R0
  put_macro $middle $x [expr {$top_row - $pin_channel - $macro_height}] MX
  put_macro $lower $x [expr {$top_row - $pin_channel - $stack_gap - 2 * $macro_height}] R0
}

# Labeler group in the south-east. The statistics macros stand back to back: the upper pair faces up
# into the open logic and the lower pair down into the labeler's band, where the label store and
# parent table face up. Facing pairs across a closed channel overflowed global routing there.
set east_column [expr {$core_right - $channel - $macro_width}]
set west_column [expr {$east_column - $statistics_gap - $macro_width}]
set small_row [expr {$core_bottom + $south_keep}]
set small_height [microns [[[lindex $parent_table 0] getMaster] getHeight]]
set lower_row [expr {$small_row + $small_height + $labeler_gap}]
set upper_row [expr {$lower_row + $macro_height + $stack_gap}]
put_macro [lindex $statistics 0] $west_column $upper_row MX
put_macro [lindex $statistics 1] $east_column $upper_row MX
put_macro [lindex $statistics 2] $west_column $lower_row R0
put_macro [lindex $statistics 3] $east_column $lower_row R0
put_macro [lindex $label_store 0] $west_column $small_row MX
set label_width [microns [[[lindex $label_store 0] getMaster] getWidth]]
put_macro [lindex $parent_table 0] [expr {$west_column + $label_width + $channel}] $small_row MX

# Keep-outs: no rows under a macro or its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels beside the tiles stay thinly filled, so that the lanes' wires pass them
set tile_bottom [expr {$top_row - $pin_channel - $stack_gap - 2 * $macro_height}]
set x $core_left
foreach width [list $channel $tile_gap $tile_gap $tile_gap $channel] {
  create_blockage -region [list $x $tile_bottom [expr {$x + $width}] $core_top] -max_density [expr {100 * $channel_density}]
  set x [expr {$x + $width + $macro_width}]
}

# Pins: streams in the fabric's order, control at the west end of the south edge
place_plan_pins south $pin_layer $stream_start $stream_pitch
set position $control_start
foreach name [unplanned_ports {det_rst_n cfg_* sts_* scan_en test_mode scan_in* scan_out*}] {
  place_edge_pin $name $pin_layer south $position
  set position [expr {$position + $control_pitch}]
}
if {$position > $stream_start} {
  error "control pins reach [format %.0f $position] um, past the first stream pin"
}
