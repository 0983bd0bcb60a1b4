# Power intent of hcfar: the always-on strip and the switched detector partition
upf_version 2.1

# Supplies
# Both rails enter on the chip's own TopMetal1 taps. The load switch that cuts
# VDD_DET sits on the board, so VDD_DET is a plain supply port whose state the
# board sets, and no power switch is described here.
create_supply_port VDD_AO
create_supply_port VDD_DET
create_supply_port VSS

create_supply_net VDD_AO
create_supply_net VDD_DET
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_DET -ports VDD_DET
connect_supply_net VSS -ports VSS

create_supply_set SS_AO -function {power VDD_AO} -function {ground VSS}
create_supply_set SS_DET -function {power VDD_DET} -function {ground VSS}

# Domains
# PD_AO is the top level itself: registers, sequencer, clamps and port buffers
# in the south strip. PD_DET is the hardened partition.
create_power_domain PD_AO -include_scope -supply {primary SS_AO}
create_power_domain PD_DET -elements {u_det} -supply {primary SS_DET}

# Supply states
add_power_state SS_AO \
    -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_DET \
    -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# Power state table
# VDD_AO never switches off while the block is in use, so these two rows are
# the only legal ones.
add_power_state PD_DET \
    -state ON {-logic_expr {SS_DET == ON}} \
    -state OFF {-logic_expr {SS_DET == OFF}}

add_power_state PD_AO \
    -state ALL_ON {-logic_expr {SS_AO == ON && PD_DET == ON}} \
    -state DET_OFF {-logic_expr {SS_AO == ON && PD_DET == OFF}}

# Isolation
# The kit has no isolation cells, so det_clamp instantiates one sg13g2_and2_1
# per DET output in the strip, with the sequencer's clamp enable on its other
# input. The strategy names those existing gates, one pair of gate and DET
# output pin each, so that no tool inserts cells of its own. The enable is low
# (clamps closed, outputs at 0) whenever VDD_DET may be off, and test_mode
# holds it high for scan shift.
proc clamp_pairs {clamp det_bits} {
    set pairs {}
    set bit [llength $det_bits]
    foreach det_bit $det_bits {
        incr bit -1
        lappend pairs [list "$clamp/g_bit\[$bit\]/u_and" "u_det/$det_bit"]
    }
    return $pairs
}

proc bus_bits {name high} {
    set bits {}
    for {set bit $high} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Each list runs from the clamp's top input bit down, as det_clamp is connected in hcfar
set stream_outputs [concat s_axis_tready [bus_bits m_range_tdata 31] m_range_tvalid m_range_tlast m_range_tuser \
                        [bus_bits m_obj_tdata 127] m_obj_tvalid m_obj_tlast]
set status_outputs [concat sts_req [bus_bits sts_data 95] sts_stopped]
set scan_outputs [bus_bits scan_out 15]

# No register of the strip reads status bits 95, 94 and 7, so their clamp gates have no load and
# synthesis removes them; an output with no load needs no isolation
set unread_status {u_det/sts_data[95] u_det/sts_data[94] u_det/sts_data[7]}
set status_pairs {}
foreach pair [clamp_pairs u_status_clamp $status_outputs] {
    if {[lindex $pair 1] ni $unread_status} {
        lappend status_pairs $pair
    }
}

set clamp_gates [concat [clamp_pairs u_stream_clamp $stream_outputs] $status_pairs [clamp_pairs u_scan_clamp $scan_outputs]]

set_isolation iso_det_outputs -domain PD_DET \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_signal u_seq/clamp_en \
    -isolation_sense low \
    -isolation_supply SS_AO \
    -location parent \
    -instance $clamp_gates

# Inputs into DET come from always-on drivers and need no clamp.
set_isolation iso_det_inputs -domain PD_DET -applies_to inputs -no_isolation

# Level shifters
# Both rails are 1.2 V.
set_level_shifter no_shift_det -domain PD_DET -applies_to both -no_shift

# Retention
# None: DET starts from its reset after every power-up, and the registers that
# must survive a power-down sit in the strip.
