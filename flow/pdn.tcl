source [file join [file dirname [info script]] common.tcl]
read_stage
set block [ord::get_db_block]
global_connect

# Rails take the width of the cells' own supply pins.
set rail_width 0.0
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
foreach mpin [[$inverter findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq $rail_layer && [$box getDX] == [$inverter getWidth]} {
      set rail_width [um [$box getDY]]
    }
  }
}
if {$rail_width == 0.0} {
  error "pdn: no $rail_layer rail found in the cell library"
}

# CORE GRID
# The ring joins the core supply pins of every pad cell, and through the pad
# ring the VDD and VSS pads.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $core_ring_width \
  -spacings $core_ring_spacing -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_strap_width -spacing $core_strap_spacing \
  -pitch $core_strap_pitch -offset [expr {$core_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $topmetal2_strap_width -spacing $core_strap_spacing \
  -pitch $core_strap_pitch -offset [expr {$core_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers [list $rail_layer TopMetal1]
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the Metal4 supply pins of each SRAM, VDD! and VDDARRAY!
# on VDD and VSS! on VSS, and reach up to the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $macro_strap_layer TopMetal1]

pdngen

# SUPPLY CHECKS
# check_power_grid also finds any SRAM supply pin that no strap reaches.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage
