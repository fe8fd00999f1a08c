include = "signoff/xlt_chip.limits.toml"
design = "design.json"
patience = 3

[vars]
power_run = "test=workload +nominal_spi"
power_from = "traffic_from_ns"
power_to = "traffic_to_ns"
power_mode = "func"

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

# The workload loads its tables at the nominal SPI rate here, and power is taken over its traffic alone. The
# variables let a run take the power of another window, such as BIST (-D power_run=... and its figures).
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
mode = "$power_mode"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and their chains are added in the layout flow; the scan outputs share ega_data, which test_mode = 0 gives back to the egress port"


# ing_stall is launched next to its pad and sampled by the framer at the next rising edge of ing_clk
[[timing.port]]
name = ["ing_stall"]
modes = ["func", "bist"]
output_ns = [-1.0, 5.0]

[[timing.macro_pin]]
name = ["u_pad_ega_*/pad", "u_pad_egb_*/pad", "u_pad_ing_stall/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the output pads' Liberty limit (2.1 pF) lies below the 10 pF board load; their delay tables reach 15 pF"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# The pad ring's cells and bond pads are read with the kit's cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# The kit's extra rules run on one core and take about an hour on this die
[decks]
extra_rules = true

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n"]
reason = "in test mode every domain's reset follows rst_n through the reset synchronizers' bypass, so that shifting never clears a domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "SCLK stops between frames, so the SPI domain is cleared by rst_n directly; rst_n is released only while spi_cs_n is high, which the testbench asserts, so no SCLK edge meets the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_csr.ctrl"]
reason = "the chip reset and the soft resets enter each domain through its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ega_stall", "egb_stall"]
reason = "the receivers' stalls are asynchronous inputs, taken into the egress domain by sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ing_fifo.rd_gray", "u_core.u_ing_fifo.wr_gray", "u_core.u_ega_fifo.rd_gray", "u_core.u_ega_fifo.wr_gray", "u_core.u_egb_fifo.rd_gray", "u_core.u_egb_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.rd_req", "u_core.u_spi_slave.wr_req", "u_core.u_csr.spi_rd_ack"]
reason = "SPI request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ing_port.hec_error_toggle", "u_core.u_queue_mgr.core_open_q"]
reason = "an event toggle and a level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ing_fifo.storage", "u_core.u_ega_fifo.storage", "u_core.u_egb_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.addr", "u_core.u_spi_slave.wdata"]
reason = "held in the SPI domain from the frame's last needed bit, and read only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_csr.spi_rdata"]
reason = "held by the csr from the request until the next one, and loaded into the shift register only after the synchronized acknowledge"
