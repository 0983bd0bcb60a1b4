# Top-level settings by stage

# Signals may use Metal1 too: the strip's rows are 14% full, and its control and APB wires need
# the horizontal tracks
set signal_layers {Metal1 Metal5}

# Floorplan
set utilization 0.62
set strip_height 80.0
set strip_margin 3.78
set det_gap 10.0
set trunk_gap 6.0
set edge_margin 10.0
set top_margin 10.0
set macro_halo 2.0

# Trunks: sized from the top's share of the IR budget at workload power
set det_power 211.0
set supply_volts 1.2
set top_ir_share 0.003
set top_metal_sheet 0.021

# Pins
set pin_layer Metal4
set west_layer Metal3
set west_start 12.0
set west_pitch 4.2

# Power grid of the strip
set supply_nets {VDD_AO VDD_DET VSS}
set rail_width 0.44
set tie_width 2.0
set tie_pitch 100.0
set strip_strap_width 12.0
# Metal5 and TopMetal1 need slits over 30 um of width, so no supply shape is wider: the bridges
# and tap pads stay under it, and each trunk is drawn as two straps with a slit between them
set bridge_width 24.0
set trunk_slit 4.0

# Supply taps of the chip: fractions of the trunks' length on the east and west edges, of the
# die's width on the south edge
set supply_taps {
  VDD_DET {east 0.25 east 0.75 west 0.25 west 0.75}
  VSS {east 0.25 east 0.75 west 0.25 west 0.75 south 0.3 south 0.7}
  VDD_AO {south 0.2 south 0.4 south 0.6 south 0.8}
}
set tap_size 28.0

# Scan: the always-on chain alone, DET stitches its own
set scan_chains {16}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_no_chain_end {*.u_stage1}

# Reset tree below the reset mux
set reset_driver u_prst_mux.u_mux/X

# Power estimate for the IR check, mW at the typical corner: DET's workload and the strip's own
set workload_power 213.0
set macro_power {
  hcfar_det {u_det 211.0}
}

# Placement
set place_density 0.60
set port_buffers 0
# Routing joins a guard diode to the scan enable's net at each of DET's scan_en pins, so the tree
# leaves room for one on every net
set enable_fanout 7
# Spare cells: the strip is one row band, so this pitch gives two clusters along it. The top's
# cells are all on the always-on supply, and so are the spares.
set spare_prefix spare_
set spare_pitch 1640.0
set spare_mix {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_dfrbp_1 sg13g2_tiehi}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_supply VDD_AO
# A change in the strip lands in the register file or the sequencer at its west end, 550 um and
# more from the grid's clusters, so both get clusters of their own: four flops and 40 gates
set spare_anchors {u_regs 3 u_seq 1}
# A fix's flop needs a free pclk leaf with room within 100 um of its cluster. The leaves beside
# the register file now sit behind its clock gates, so after the tree the anchored clusters' flops
# that have no such leaf get one of their own (flow/hcfar/spare_clocks.tcl), at the kit's limit of 8
set spare_clock pclk
set spare_leaf_reach 100.0
set spare_leaf_buffer sg13g2_buf_4
set clock_fanout_limit 8

# ECO: output ports are repaired to their budget less this (ns); sign-off read scan_out[14] short
# by 0.0013 ns in release 1.0, where the flow read +0.017 ns and its ECO could not size the held
# port buffer (flow/eco.tcl)
set eco_port_margin 0.10

# Clock tree: pclk's registers in the strip, and aclk to DET's pin, whose model gives the latency
# inside DET that the tree allows for
set clock_port aclk
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Leaves of 7 sinks at most, one under the kit's fanout limit, so that a spare flop of a metal-only
# fix can join the pclk leaf beside it and leave the trunk alone
set cts_fanout 7
set cts_max_skew 0.12
set cts_max_slew 0.25
set cts_cluster_diameter 80.0
# A leaf buffer further than this from the middle of its registers is moved there
set clock_leaf_reach 100.0
set early_macros {}
# DET's clock feed: the RTL's wrapper gives a size-4 buffer, which took 0.26 ns to drive DET's aclk
# pin and its size-16 root at the slow corner. Every DET output counts that insertion against the
# top's budgets, and scan_out[14] missed its func-mode budget by 0.006 ns in flat timing; at size
# 16 the flow read that path 0.19 ns earlier, and DET's inputs kept at least 0.59 ns of setup.
set clock_feed_sizes {u_aclk_buf.u_buf sg13g2_buf_16}

# Repair after the tree
# The strip may hold only port buffers, registers, the sequencer and clamps, so hold repair
# pads no end that already meets hold by 0.03 ns
set setup_margin 0.05
set hold_margin 0.03

# Registers on port paths, for the skew figure
set port_inputs {paddr* psel penable pwrite pwdata* scan_in*}
set port_outputs {prdata* pready pslverr irq det_pwr_req scan_out*}

# Global route: capacity cuts by layer, and what goes on to detailed routing. Overflow is
# counted against the cut capacity, so a few hundred markers still find free tracks; the strip's
# 432 routed clean. The top's rows are 14% full, so the lower layers need little kept back for
# pin access. With DET's cuts the control and APB wires along the west end of the strip overflowed
# by 8,100 tracks and spilled over DET.
set route_adjustments {Metal1 0.3 Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.1}
set grt_overflow_limit 500
# The top's setup misses lie on DET's outputs to the ports, whose clock-to-output holds DET's own
# tree (1.7 ns slow) against budgets that count from the clock port here. Repair at the top can't
# mend them, so the top goes on to detailed routing with them.
set grt_least_slack -1.2

# Antennas and fill. DET's abstract carries no antenna figures, so its pins get guard diodes.
set antenna_cell sg13g2_antennanp
set antenna_margin 20
set antenna_blocks {hcfar_det}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
