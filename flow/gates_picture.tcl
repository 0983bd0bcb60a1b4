# DET's placement with its clock gates and the registers of the largest gated units highlighted,
# drawn by OpenROAD from the clock-tree stage's DEF, where each gate stands among its registers

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells by unit, one highlight group each
select -type Inst -name {u_range_cfar.*} -highlight 0
select -type Inst -name {u_labeler.*} -highlight 1
select -type Inst -name {g_tile*u_tile.*} -highlight 2
select -type Inst -name {u_peak_pick.*} -highlight 3
select -type Inst -name {u_object_stats.*} -highlight 4

# Each gate is marked by a cross, since the cell itself is too small to see at this scale
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set arm 30.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $unit}]
    set y [expr {double($y) / $unit}]
    gui::add_ruler [expr {$x - $arm}] $y [expr {$x + $arm}] $y "" "" 0
    gui::add_ruler $x [expr {$y - $arm}] $x [expr {$y + $arm}] "" "" 0
  }
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $unit}}]
save_image -area $area -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} $::env(PICTURE)
