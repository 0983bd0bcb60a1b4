# Static IR drop of the routed layout, fed at the level's supply pins

source flow/setup.tcl
source flow/$level/setup.tcl

read_corner typ
read_db $build/eco.odb

set ir_stage eco
source flow/ir.tcl
