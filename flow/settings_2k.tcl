# RELEASE 2.0
# Release 1.3's settings with the derivative's outline, macro places and unit guides
source [file join [file dirname [info script]] settings_compact.tcl]

# MACRO VIEWS
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
  lappend lef_files $kit_dir/sg13g2_sram/lef/$macro.lef
  lappend corner_libs(slow) $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend corner_libs(typ) $kit_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  lappend corner_libs(fast) $kit_dir/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
set lib_files $corner_libs(slow)

# FLOORPLAN
# The die follows from the starting utilization of 56% at the first full synthesis of the derivative (run R34:
# 508,021 um2 of cells and 1,418,005 um2 of macros), square, and is frozen with the outline.
set core_utilization 0.56
set frozen_die_side 2586.0
set frozen_core_box {365.76 366.66 2220.48 2222.64}

# MACROS
# The six lookup SRAMs face one channel. The VC directory and both VC context banks lie along its south side with
# their pins up, the VP directory and VP context along its north side with their pins down, and the leaf list above
# the channel's east bay, so that every dependent read (VPDIR to VPCTX, VPCTX to VCDIR, VCDIR to VCCTX, VCCTX and
# VPCTX to LEAF) runs inside the channel and crosses no macro. The link table lies back to back with the VP
# directory, and the cell buffer banks along the north, with their pins down to the main band between the ingress
# and egress logic. The VP row keeps a gap of 120 um for the wires between the lookup channel and the main band,
# since Metal5 alone crosses a macro and runs horizontally: with 40 um there, long nets detoured through it and broke
# the capacitance limit at sign-off (R34). Each entry gives the orientation, the core edge that the offset counts from, the offset and
# the height above the core's bottom edge, in microns. West offsets round up to the site and heights to the row,
# east offsets round down, so each offset keeps the 40 um channel and the 100 um in front of a pin edge after it.
set macro_places {
  {u_vcdir  MX west 40.0  150.0}
  {u_vcctx0 MX east 497.0 150.0}
  {u_vcctx1 MX east 40.0  150.0}
  {u_vpdir  R0 west 40.0  736.0}
  {u_vpctx  R0 west 945.0 736.0}
  {u_leaf   R0 east 40.0  1031.0}
  {u_link   MX west 40.0  968.0}
  {u_cbuf0  R0 west 40.0  1516.0}
  {u_cbuf1  R0 west 865.0 1516.0}
}
set logic_gap_min 100.0

# The link table's collar stays in the 100 um in front of its pin edge. Left free, its capture registers went to
# the queue manager's logic south of the VP directory, and the read path from the pins on the link's north edge
# ran round both macros, took five buffers at the ECO stage and left +0.35 ns of setup (R36). Guides for all nine
# collars lengthened the lookup's paths instead, to -0.54 ns after the ECO stage (R36).
set collar_guides {u_link}
set collar_guide_depth 90.0

# The link's guide shares the rows in front of the link's west end with the ingress guide. Sign-off's placement
# check takes a guide's region as a fence for its own members, so it faulted the 32 collar cells in those rows;
# clipped to the east of the ingress guide, the guide left +0.394 ns of setup on a VC context read (R36). The
# guides steer the placer alone, so the final database drops them.
set final_drop_guides 1
set unit_guide_boxes {
  ing_guide {0 1170 300 1505}
  egb_guide {1560 490 1854 1020}
  ega_guide {560 1712 1260 1855}
  spi_guide {560 0 900 140}
}

# CLOCK TREE
# A leaf cluster that spans a macro row puts its buffer on one side and sinks on the other, and its wire then runs
# round the row's end: two leaf nets of 6 sinks within 234 um routed at 784 um and broke sign-off's clock slew limit
# at 242 ps (R34). A span of 100 um is under every macro's height with its halos (201 um).
set cts_cluster_diameter 100.0

# ECO
# The ECO stage repairs setup on the routed wires to the goal of 0.5 ns and 0.05 ns more, since the larger core's
# routed paths came out at +0.44 ns where the placed ones had met 0.6 ns (R34)
set eco_setup_margin 0.55

# SPARE CELLS
# Release 1.3's 24 clusters and mix, about 1% of the cells, over 1.92 mm2 of rows against release 1.3's 1.31 mm2,
# so the reach from a row point to the nearest cluster grows from 320 um to 433 um (R34)
set spare_reach 440.0
# A later legalization beside the link collar's guide moved a spare 27.8 um from where this stage put it, 41.3 um
# from its cluster's middle against the spare check's 40 um (R37), so the spares stay where the placement stage
# legalized them.
set spare_hold 1

# FLOORPLAN CHECK
set floorplan_check_targets {target_utilization 56.0 utilization_tolerance 1.0}
