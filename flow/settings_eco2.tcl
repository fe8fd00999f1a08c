# RELEASE 1.4
# Release 1.3's settings, and the metal-only change on its routed database
source [file join [file dirname [info script]] settings_compact.tcl]

# ECO LAYERS
# Every spare pin is on Metal1, and Metal2 and Metal3 give both directions, so the change routes on Metal2 and
# Metal3 with Metal1 for pin access, and leaves Via3 and everything above it as release 1.3 has it.
set eco2_layer_min Metal2
set eco2_layer_max Metal3

# CUTS AND SPARES
# Each entry is an instance pin and the net that it must be on before and after the change. A net that does not
# exist yet is made. Every net that gains or loses a pin had its wires on Metal1 to Metal3 in release 1.3, so that
# routing it again leaves Via3 and above alone. The gate window's logic sits in cluster 19 and drives the reset
# term of the gates, _03467_, in place of its or2 _30208_, which is left without a load. It takes the datapath
# reset from net3596, 13 repeaters ahead of the or2's input and 60 um from the cluster, which gains 1.9 ns at the
# slow corner over the or2's input and more than pays for the wire to the term's loads, and BIST's busy signal
# from its first net, _00735_, through the buffer of cluster 22, 30 um from that net's weak driver, which would
# otherwise take the 0.4 mm wire and slow BIST's paths to the csr by 0.7 ns. The cluster's o21ai with B1 on the tie-high is the NOR of the two, since the pins of
# its nor2 are hemmed in by the a21oi that abuts it, and its mux2 with A1 on the tie-low masks that with the
# window register. The queue manager's free-list build term, _03506_, which opens the head, tail and list gates,
# is ANDed with the datapath reset there too, so that those gates stay shut in a held reset. The ID bit uses
# cluster 13, beside the read-back register of bit 0 (the plan's section Release 1.4 ECO).
set spares_used {
  spare_19_sdfrbpq_1_0 spare_19_o21ai_1_0 spare_19_mux2_1_0 spare_19_inv_2_0 spare_19_inv_2_1 spare_19_nand2_1_0
  spare_22_buf_2_0 spare_13_nor2_1_0 spare_13_a21oi_1_0 spare_13_inv_2_0
}
set eco2_connections {
  _30208_ X _03467_ {}
  spare_19_o21ai_1_0 A1 spare_19_low net3596
  spare_22_buf_2_0 A spare_22_low _00735_
  spare_22_buf_2_0 X {} eco2_busy
  spare_19_o21ai_1_0 A2 spare_19_low eco2_busy
  spare_19_o21ai_1_0 B1 spare_19_low spare_19_high
  spare_19_o21ai_1_0 Y {} eco2_window_d
  spare_19_sdfrbpq_1_0 D spare_19_low eco2_window_d
  spare_19_sdfrbpq_1_0 CLK spare_19_low clknet_leaf_96__00499_
  spare_19_sdfrbpq_1_0 RESET_B spare_19_high net4240
  spare_19_sdfrbpq_1_0 Q {} eco2_window_q
  spare_19_mux2_1_0 A0 spare_19_low eco2_window_d
  spare_19_mux2_1_0 S spare_19_low eco2_window_q
  spare_19_mux2_1_0 X {} eco2_window_n
  spare_19_inv_2_0 A spare_19_low eco2_window_n
  spare_19_inv_2_0 Y {} _03467_
  spare_19_inv_2_1 A spare_19_low _03506_
  spare_19_inv_2_1 Y {} eco2_building
  spare_19_nand2_1_0 A spare_19_low eco2_building
  spare_19_nand2_1_0 B spare_19_low net3596
  spare_19_nand2_1_0 Y {} eco2_building_n
  _30249_ B _03506_ eco2_building_n
  _30250_ B _03506_ eco2_building_n
  _30254_ B _03506_ eco2_building_n
  {u_core.u_csr.spi_rdata\[0\]$_DFFE_PN0P_} D _06493_ eco2_id_next
  spare_13_nor2_1_0 A spare_13_low _06511_
  spare_13_nor2_1_0 B spare_13_low net1615
  spare_13_nor2_1_0 Y {} eco2_id_select
  spare_13_a21oi_1_0 A1 spare_13_low eco2_id_select
  spare_13_a21oi_1_0 A2 spare_13_low net7310
  spare_13_a21oi_1_0 B1 spare_13_low _06493_
  spare_13_a21oi_1_0 Y {} eco2_id_next_n
  spare_13_inv_2_0 A spare_13_low eco2_id_next_n
  spare_13_inv_2_0 Y {} eco2_id_next
}
