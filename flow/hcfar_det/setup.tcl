# Detector partition settings by stage

# Floorplan
set utilization 0.62
# Release 1.2's core, which gives the die of 3,491.04 x 2,320.92 um that the chip plans on; the
# grouped BIST's 744 more cells would have grown it by 3.84 x 3.78 um at the planned utilization
set core_size {3264.00 2215.08}
set core_margin 7.56
set core_margin_x 7.68
# The gaps beside the tiles carry the pin channels' wires to the lanes: 82 um between four tiles
# side by side overflowed, and the tiles two by two route with these
set channel 90.0
set tile_gap 150.0
# Pin channels of the northern and southern tiles. The southern tiles' lanes lie in the open south,
# and the placer put half again as much of their logic into their pin channel as the northern tiles'
# took (46% against 27% full), which overflowed it along its length at 100 um.
set pin_channels {100.0 150.0}
set tile_band 200.0
set south_height 550.0
set middle_width 500.0
set labeler_band 250.0
set statistics_band 240.0
set column_gap 40.0
set stack_gap 7.56
set macro_halo 10.0
set channel_density 0.3
set south_keep 100.0
# The east column stands clear of the object pins below it by this much, so that the record
# registers and their wires reach the pins without going round the column's macros
set column_base 260.0

# The chip's aspect, and what the top adds around DET: two supply trunks a side with their
# spacing across, the always-on strip and the top margin in height
set chip_aspect 1.5
set top_extra_width 200.0
set top_extra_height 90.0

# Line-buffer and statistics macros are told apart by their instance names
set line_buffer_pattern {*tile*}
set statistics_pattern {*stat*}

# Pins on the south edge
set pin_layer Metal4
set control_pitch 3.0
set stream_pitch 8.0
set control_start 30.0
# The streams start east enough that the clock pin, between the voxel and range pins, stands in the
# open middle east of the tiles
set stream_start 1100.0

# Power grid
set supply_nets {VDD_DET VSS}
set rail_width 0.44
set tie_width 2.0
set tie_pitch 100.0
set top_width 16.8
set top_pitch 140.0
set macro_strap_width 6.0
set south_ground_pins {0.3 0.7}
set south_pin_width 28.0
set edge_pin_length 3.0

# Scan
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chains $chain
}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_chain_end {*.u_stage1}

# Reset tree below the reset mux. The flops' groups span at most the first figure (half perimeter,
# um), the groups of buffers above them the next ones; with 400 um the widest level-one net of
# release 1.2's places drops from 1,180 to 399 um for 39 more buffers.
set reset_driver u_ctrl.u_rst_mux.u_mux/X
set reset_group_spans {400.0}
# Nets of the tree wider than this (half perimeter with the driver, um) get repeaters, and those
# wider than the next figure double spacing, unless they reach into the clock trunk's corridor:
# half its width and its height above the aclk pin
set reset_net_span 600.0
set reset_spacing_span 400.0
set reset_corridor {450.0 1100.0}

# Placement
set place_density 0.70
# The object-record registers stand by their pins in this many rows from the south edge
set object_ports {m_obj_tdata* m_obj_tvalid m_obj_tlast}
set port_register_rows 4
set port_buffers 1
# Spare cells: one cluster of the mix in each grid cell of about spare_pitch that holds rows.
# Every input sits on one of the cluster's low ties; the tiehi's output is free for a fix that
# needs a constant 1.
set spare_prefix spare_
set spare_pitch 300.0
set spare_mix {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_dfrbp_1 sg13g2_tiehi}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_supply VDD_DET

# ECO: output ports are repaired to their budget less this (ns); sign-off read the object-record
# outputs 0.148 ns later than the flow in release 1.0 (flow/eco.tcl)
set eco_port_margin 0.15
# Sign-off reads hold into the line-buffer SRAMs' data pins 16 to 20 ps below the flow at the fast
# corner, so the ECO pads every end under this hold slack (ns)
set eco_hold_target 0.07

# Power estimate for the IR check, mW at the typical corner
set workload_power 211.0
set macro_power {
  RM_IHPSG13_1P_512x64_c2_bm_bist {*tile* 70.0 *stat* 35.0}
  RM_IHPSG13_1P_512x32_c2_bm_bist {* 3.0}
  RM_IHPSG13_2P_512x16_c2_bm_bist {* 3.0}
}


# Clock tree
# No buf_2 in the tree: its stages took 0.36 ns each at the slow corner, and where the tree builder
# used them the insertion to the port registers, which DET's output budgets carry, varied by 0.3 ns
# from one placement to the next
set clock_port aclk
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_fanout 8
set cts_max_skew 0.12
set cts_max_slew 0.25
# A leaf cluster spanning the back-to-back statistics macros drove 7 registers on both sides of
# them at 236 ps of slew at the typical corner; clusters now span at most this many microns
set cts_cluster_diameter 80.0
# A leaf buffer further than this from the middle of its registers is moved there
set clock_leaf_reach 100.0
set early_macros {RM_IHPSG13_*}

# The macros' clock branch leads their read registers by about 0.4 ns, which the SRAM read path
# needs and which also covers the macros' input hold at the fast corner. A lead above that costs
# only the macros' input setup, which has nanoseconds to spare, so the aim sits higher and a
# lead of 0.40 to 0.56 ns is taken.
set macro_clock_lead 0.48
set macro_lead_tolerance 0.08
set macro_tap_rounds 6
set macro_clock_buffer sg13g2_buf_8
set macro_end_buffer sg13g2_buf_4
# Sizes below buf_4 broke the macros' clock slew limit of 0.595 ns on long branches
set macro_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_buffer_delay 0.40
set tap_wire_delay 0.0001
set macro_tap_reach 1500.0

# The object-record registers' own branch aims this far (ns) ahead of where the tree had them, well
# inside sign-off's 0.5 ns for registers on port paths; their place by the pins gains the rest
set object_clock_lead 0.25
set object_clock_buffer sg13g2_buf_8
set object_buffer_delay 0.20
set object_tap_reach 800.0

# Repair after the tree; the hold margin covers the SRAM input pins at the fast corner
set setup_margin 0.05
set hold_margin 0.10

# Registers on port paths, for the skew figure
set port_inputs {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_range_tready m_obj_tready scan_in*}
set port_outputs {s_axis_tready m_range_t* m_obj_t* scan_out*}

# Global route: capacity cuts by layer, and what goes on to detailed routing. Overflow is
# counted against the cut capacity, so a few hundred markers still find free tracks. Release
# 3.1's netlist read 322 in the east column by object_stats and object_out, every edge with free
# tracks by the router's own count, and routed clean.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_overflow_limit 400
# Repair on the global routes runs in rounds (flow/route.tcl). The global routes read the record
# buffer's long Metal4 and Metal5 wires to the pins heavier than extraction does, and the size-1
# and size-2 gates that drive them turn this into 0.35 to 0.67 ns of setup, against 0.17 ns at
# most on other paths. So the repair aims at the ECO's setup target, which keeps those paths off the
# stage's worst.
set grt_repair_rounds 3
set grt_setup_margin 0.08
# The stage stops a build that reads more than 0.15 ns short of the final layout's +0.12 ns
set grt_least_slack -0.03

# Antennas and fill
set antenna_cell sg13g2_antennanp
set antenna_margin 20
set antenna_blocks {}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
