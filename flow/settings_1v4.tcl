# RELEASE 1.4
# Release 1.3's settings, laid out again with the mended RTL
source [file join [file dirname [info script]] settings_compact.tcl]

# CLOCK TREE
# In shift mode spi_miso is launched on the falling scan edge with half a scan period, and with the SPI mux's test
# input 0.5 ns ahead of the core tree's mean it came out at +0.496 ns of setup (R36), under the 0.5 ns margin, so
# the SPI registers take the scan clock 0.6 ns ahead.
set early_tapped_muxes {u_spi_clk_mux 0.6 u_ing_clk_mux 0.7}

# BALANCE
# The balance stage left ega_data[5] at 0.170 ns of hold at the fast corner, and sign-off read 0.078 ns on the final
# layout after the ECO stage (R36), so the egress outputs are balanced to 0.2 ns. Their setup keeps over 0.6 ns.
set balance_hold_aim 0.2
