# RELEASE 1.4
# Release 1.3's settings, laid out again with the mended RTL
source [file join [file dirname [info script]] settings_compact.tcl]

# CLOCK TREE
# In shift mode spi_miso is launched on the falling scan edge with half a scan period, and with the SPI mux's test
# input 0.5 ns ahead of the core tree's mean it came out at +0.496 ns of setup (R36), under the 0.5 ns margin, so
# the SPI registers take the scan clock 0.6 ns ahead.
set early_tapped_muxes {u_spi_clk_mux 0.6 u_ing_clk_mux 0.7}
