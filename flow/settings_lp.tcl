# RELEASE 1.2
# Most register banks sit behind clock gates, each with a tree of its own.
set cts_sinks_through_gates 1
set cts_gated_first 1
set cts_gates_at_flops 1

# The shift paths between gated and free flops came out at the hold margin itself
set hold_margin 0.13

# One routed net to an SRAM address pin came out 2% over the antenna ratio at sign-off
set antenna_repair_routed 1
