kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name = ["core_clk*"]
modes = ["func", "bist"]
period_ns = 8.573
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ing_clk*", "egr_clk*", "ega_clk*", "egb_clk*"]
modes = ["func", "bist"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name = ["spi_sclk*"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.39]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = ["ing_data*", "ing_soc", "ing_tag*", "ing_valid"]
modes = ["func", "bist"]
input_ns = [1.0, 6.4]

[[timing.port]]
name = ["ega_data*", "ega_soc", "ega_tag*", "ega_valid", "egb_data*", "egb_soc", "egb_tag*", "egb_valid"]
modes = ["func", "bist"]
output_ns = [-1.0, 5.8]
load_ff = 10000

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
load_ff = 10000

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
load_ff = 10000

[[goal]]
figure = "bench_cycles_per_cell"
max = 80

[[goal]]
figure = "bench_cycles_per_copy"
max = 40

# Release 1.4's outline, kept by a metal-only change: at most a 2302 um square, 13% below the 6,106,000 um2
# outline of releases 1.0 to 1.2
[[goal]]
figure = "die_area_um2"
max = 5300000
