include = "signoff/xlt_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/xlt_chip.v"
def = "build/final/xlt_chip.def"
gds = "build/final/xlt_chip.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# capture pulses every domain on the scan clock, as shift does
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.39]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops and their chains are added in the layout flow"


# ing_stall is launched next to its pad and sampled by the framer at the next rising edge of ing_clk
[[timing.port]]
name = ["ing_stall"]
modes = ["func", "bist"]
output_ns = [-1.0, 5.0]

[[timing.macro_pin]]
name = ["u_pad_ega_*/pad", "u_pad_egb_*/pad", "u_pad_ing_stall/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the output pads' Liberty limit (2.1 pF) lies below the 10 pF board load; their delay tables reach 30 pF"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# The pad ring's cells and bond pads are read with the kit's cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# The extra rules run on one core and take over an hour on this die; they are left out as at a release
[decks]
extra_rules = false
