# PLATFORM
set design_top xlt_chip
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]

# CORNERS
# Placement optimizes at the slow corner only. From the clock tree on, repair
# sees the slow and the fast corner together, and the views take each corner
# in a session of its own.
set corner_libs(slow) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set corner_libs(typ) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
set corner_libs(fast) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set lib_files $corner_libs(slow)
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
set core_site CoreSite
set core_utilization 0.56
set core_aspect_limit 1.15
set macro_channel 40.0          ;# macro to macro and macro to core edge
set core_to_pads 70.0           ;# core edge to the inner edge of the pad cells, holds the core ring
set seal_ring_room 70.0         ;# die edge to the outer edge of the bond pads

# Frozen outline. Empty until the first full-size synthesis, then the die
# side and the core box in microns, which never grow afterwards.
set frozen_die_side 2471.0
set frozen_core_box {390.24 400.68 2080.32 2071.44}

# Tracks on the cell grid: 0.48 um across and 0.42 um up on every signal layer.
set track_pitch_x 0.48
set track_pitch_y 0.42

# PADS
set pad_slots_per_side 17
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad bondpad_70x70

# Slots along each side, west and east from south to north, north and south
# from west to east. Signal pads are named by port, supply pads by net.
set pad_order(west) {
  ing_data[0] ing_data[1] ing_data[2] ing_data[3] IOVDD ing_data[4] ing_data[5] VDD ing_clk
  IOVSS ing_data[6] ing_data[7] ing_soc ing_tag[0] ing_tag[1] ing_valid ing_stall
}
set pad_order(north) {
  ega_data[0] ega_data[1] ega_data[2] ega_data[3] IOVDD ega_data[4] ega_data[5] VSS ega_clk
  IOVSS ega_data[6] ega_data[7] ega_soc ega_tag[0] ega_tag[1] ega_valid ega_stall
}
set pad_order(east) {
  egb_data[0] egb_data[1] egb_data[2] egb_data[3] IOVDD egb_data[4] egb_data[5] VDD egb_clk
  IOVSS egb_data[6] egb_data[7] egb_soc egb_tag[0] egb_tag[1] egb_valid egb_stall
}
set pad_order(south) {
  IOVDD irq test_mode scan_en rst_n spi_cs_n spi_sclk VSS core_clk
  VDD spi_mosi spi_miso IOVSS egr_clk VSS IOVDD IOVSS
}
set supply_pad_masters [dict create \
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss]

# MACROS
# Rows from south to north. Each row gives its orientation (MX turns the pin
# edge up, R0 leaves it down), the macros packed from the west edge and those
# packed from the east edge.
set macro_rows {
  {south  MX {u_vpdir}  {u_vcdir}}
  {lower  R0 {u_vpctx}  {u_vcctx0 u_vcctx1}}
  {upper  MX {u_link}   {u_leaf}}
  {north  R0 {u_cbuf0}  {u_cbuf1}}
}
set lookup_band 250.0           ;# between the south row and the middle double row
set middle_gap 5.0              ;# between the two back-to-back halves
set main_band_min 400.0
set macro_halo 5.0              ;# no cell rows this close to a macro
set channel_density 30          ;# percent of cells allowed in the edge channels
set unit_guide_size 150.0
set unit_guides {
  ega_guide {u_ega_port}
  egb_guide {u_egb_port}
  ing_guide {u_ing_port}
  spi_guide {u_spi_slave u_ing_clk_mux u_egr_clk_mux u_spi_clk_mux}
}

# POWER GRID
set rail_layer Metal1
set macro_strap_layer Metal5
set macro_strap_width 4.0
set macro_strap_pitch 40.0
set topmetal1_strap_width 4.0
set topmetal2_strap_width 8.0
set core_strap_spacing 6.0      ;# TopMetal2 lines over 5 um wide keep 5 um apart
set core_strap_pitch 100.0
set core_ring_width 15.0
set core_ring_spacing 6.0
set core_ring_offset 6.0

# PLACEMENT
set place_density 0.62
set place_cell_padding 1          ;# sites on either side of each cell

# CLOCK TREE
set cts_cluster_size 8            ;# the kit's fanout limit binds the tree too
set cts_buffer_distance 300.0     ;# between buffers of the long root wires
set cts_max_skew 0.15
set cts_sink_slew {}              ;# slew limit at the registers for the tree builder (empty: from the constraints)
set cts_cluster_diameter {}       ;# largest span of a leaf cluster in microns (empty: the tree builder's own)
set cts_sinks_through_gates 0     ;# registers behind clock gates count for the taps
set cts_gated_first 0             ;# trees behind clock gates built before the domain trees
set cts_gates_at_flops 0          ;# clock gates moved to the middle of their flops before the trees
set sram_clock_skew 1.0           ;# SRAM clock pins ahead of the registers at their pins, 0.25 of it lost in routing
set sram_neighbour_levels 4       ;# cells between such a register and an SRAM pin
set tap_buffer sg13g2_buf_8   ;# a tap drives the wire from its tree node to its pins
set tap_inverter sg13g2_inv_8
set early_registers {u_core.u_ing_port.ing_stall*}
set early_tapped_muxes {u_spi_clk_mux 0.5}   ;# lead on the core tree's mean in test mode (ns), for spi_miso
set early_register_skew 0.4      ;# ahead of the domain's mean, under the port skew limit
set forward_buffer sg13g2_buf_8
set forward_buffer_step 300.0     ;# between buffers of a forwarded clock
set forwarded_outputs {ega_data[*] ega_soc ega_tag[*] ega_valid egb_data[*] egb_soc egb_tag[*] egb_valid}
set forward_delay_cell sg13g2_dlygate4sd3_1
set forward_short_cell sg13g2_dlygate4sd1_1
set forward_short_delay 0.15      ;# fast-corner miss below which the short cell serves
set forward_pad_driver sg13g2_buf_8
set forward_hold_margin 0.3       ;# at placement, for what routing takes off (0.21 ns in R08)
set forward_keep_paths 0          ;# the balanced outputs' cells and wires kept from their registers to their pads
set scan_inputs {ing_data[*] ing_soc ing_tag[*] ing_valid}
set setup_margin 0.6               ;# repair aims past the sign-off margin of 0.5 ns before extraction
set hold_margin 0.1               ;# the SRAM inputs need it at both corners

# ROUTING
# Signals stay on Metal2 to Metal5, and Metal1 serves pin access only. Clock
# nets start on Metal3, above the pin-access crowd.
set signal_layer_min Metal2
set signal_layer_max Metal5
set clock_layer_min Metal3
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10             ;# percent kept below the kit's antenna ratios
set antenna_repair_routed 0       ;# antenna repair again on the routed wires
set eco_hold_trigger 0.0          ;# the ECO stage acts where routed hold slack is below this, or setup below 0
set eco_hold_margin {}            ;# and repairs hold to this margin (empty: hold_margin)
set eco_repair_design 0           ;# slew, capacitance and fanout repaired again on the routed wires
set eco_setup_margin 0.0          ;# the ECO stage acts where routed setup slack is below this, and repairs setup to it
set eco_setup_aim {}              ;# hold cells taken off paths with less setup slack than this (empty: none)
set eco_give_back_band 0.05       ;# while their hold stays this much over the margin
set balance_hold_aim 0.15         ;# egress outputs' routed hold at the fast corner, where a release balances them
set balance_hold_band 0.1         ;# and how far above that aim an output gives up delay cells
set eco_signoff_timing {}         ;# capacitance factor of each corner, to time routed wires as sign-off does (empty: off)
# The ECO stage gives a clock pin a repeater where its slow-corner slew, on the wires extracted as sign-off extracts
# them (flow/clock_slew.tcl), lies over this target, 0.05 ns under the constraints' clock-path limit of 0.5 ns
set eco_clock_slew_target 0.45
set eco_clock_slew_factor 1.12    ;# sign-off's capacitance factor at the slow corner
set eco_clock_repeater sg13g2_buf_8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# RELEASE SETTINGS
# A release sets values of its own on top of these, from the file that FLOW_SETTINGS names.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
