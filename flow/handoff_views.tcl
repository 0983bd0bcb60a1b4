# Hand-off views of the top at one corner: its timing model, and at the typical corner also its
# abstract and the supplies of the cells on each port's net

source flow/setup.tcl
source flow/$level/setup.tcl

set out $::env(HANDOFF_DIR)
file mkdir $out

# One corner a session, as for DET's views, so that the fast model keeps its own clock-to-output
set corner $::env(CORNER)
read_corner $corner
read_db $build/eco.odb

# SDC_FILE is the top's SDC without input drivers, since a driver on a clock port would be counted
# into every arc of the model. The wires are the hand-off's own parasitics.
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_constraints
write_timing_model -corner $corner -library_name hcfar_$corner -cell_name hcfar $out/hcfar_$corner.lib.raw

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/hcfar.lef.raw

  # Port supplies
  set lines {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set power {}
    set ground {}
    set cells {}
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend cells [[$inst getMaster] getName]
        foreach supply [$inst getITerms] {
          set supply_net [$supply getNet]
          if {$supply_net eq "NULL"} {
            continue
          }
          switch [$supply getSigType] {
            POWER {lappend power [$supply_net getName]}
            GROUND {lappend ground [$supply_net getName]}
          }
        }
      }
    }
    lappend lines [list [$bterm getName] [string tolower [$bterm getIoType]] \
      [join [lsort -unique $power] ,] [join [lsort -unique $ground] ,] [join [lsort -unique $cells] ,]]
  }
  set file [open $out/hcfar_port_supplies.txt w]
  puts $file "# port direction power ground cells"
  foreach line [lsort -index 0 $lines] {
    puts $file [join [lmap field $line {expr {$field eq "" ? "-" : $field}}] " "]
  }
  close $file
}
