# RELEASE 1.3
# Release 1.2's settings on a smaller die
source [file join [file dirname [info script]] settings_lp.tcl]

# FLOORPLAN
# The core ring is narrower than release 1.2's and closer to the pads, which gives the core 50 um more each way.
set frozen_die_side 2302.0
set frozen_core_box {365.28 366.66 1936.80 1935.36}
set core_to_pads 45.0

# MACROS
# Two columns of macros with a gap for cells between them: the 512x32 macros packed from the west edge and the
# 512x64 macros from the east edge. Each row gives the space below it. The bottom row holds one macro, so the
# largest open region lies next to the core clock pad.
set macro_rows {
  {buffer  MX {}         {u_cbuf1}  0}
  {queue   R0 {u_link}   {u_cbuf0}  175}
  {context R0 {u_vcctx1} {u_leaf}   175}
  {lookup  MX {u_vcctx0} {u_vcdir}  5}
  {north   R0 {u_vpctx}  {u_vpdir}  170}
}
set logic_gap_min 100.0         ;# a gap this wide between the macros of a row holds cells, not wires
set unit_guide_boxes {
  ing_guide {0 604 200 770}
  egb_guide {1371.5 604 1571.5 770}
  ega_guide {462 1340 742 1568}
  spi_guide {462 0 742 228}
}
set unit_guides {
  ega_guide {u_ega_port}
  egb_guide {u_egb_port}
  ing_guide {u_ing_port u_ing_clk_mux}
  spi_guide {u_spi_slave u_egr_clk_mux u_spi_clk_mux}
}

# POWER GRID
set core_ring_width 12.0

# CLOCK TREE
# The tree builder keeps about 300 ps of its skew limit back for what legalizing and routing add, which took up the
# whole 150 ps of release 1.2's limit and left the gated branches to be matched by delaying the rest (R24)
set cts_max_skew 0.35

# Seven register clock pins came out at 150.65 ps at the typical corner, against sign-off's 150 ps (R24)
set cts_sink_slew 0.19

# In test mode the ingress registers take the scan clock ahead of the core tree's mean, so that the tester inputs,
# which may change at the clock edge, need fewer delay cells on their functional paths. Their port skew stays under
# 3% of the scan period with the early ing_stall register's own 0.4 ns.
set early_tapped_muxes {u_spi_clk_mux 0.5 u_ing_clk_mux 0.7}

# A later repair rebuffered an egress output register, which took 0.27 ns off its routed hold against the forwarded
# clock (R23), so the balanced outputs are kept as they are from their registers to their pads
set forward_keep_paths 1

# On the routed wires the egress outputs are balanced again at the fast corner alone, as sign-off times them, to a
# hold of 0.15 ns. Every 0.24 ns of hold that a delay cell gives at the fast corner costs 0.6 ns of setup at the slow
# one, so an output gives up a cell wherever its hold stays at the aim without it.
set balance_hold_aim 0.15
set balance_hold_band 0.0

# PLACEMENT
set place_density 0.80

# SPARE CELLS
# About 1% of the synthesized cells, in clusters spread over the rows after global placement, off the chains
set spare_prefix spare_
set spare_clusters 24
set spare_cells {
  {sg13g2_inv_2 2} {sg13g2_nand2_1 2} {sg13g2_nor2_1 1} {sg13g2_a21oi_1 1} {sg13g2_o21ai_1 1}
  {sg13g2_mux2_1 1} {sg13g2_xor2_1 1} {sg13g2_buf_2 1} {sg13g2_sdfrbpq_1 1} {sg13g2_slgcp_1 1}
}
set spare_reach 320.0           ;# from any row point outside the channels to the nearest cluster

# ROUTING
# Cells fill the rows more densely than in release 1.2, so global routing keeps less of Metal2 to Metal5 in reserve.
set route_layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1}

# ECO
# The routed wires are extracted and timed as sign-off does, which agreed with it within 0.3 ps on release 1.2's
# routed layout, so the ECO stage repairs hold to the goal of 0.1 ns and 5 ps more (R22)
set eco_signoff_timing {slow 1.12 fast 0.88}
set eco_hold_trigger 0.105
set eco_hold_margin 0.105

# The ingress inputs' functional setup came out at +0.17 ns behind delay cells that left 1.1 ns of hold at the fast
# corner (R24), so the stage gives such cells back where setup lies under the goal and 0.1 ns
set eco_setup_aim 0.6

# Long routed wires broke the slew and capacitance limits at 18 pins, among them SRAM inputs and outputs (R24)
set eco_repair_design 1

# FLOORPLAN CHECK
set floorplan_check_targets {target_utilization 63.9}
