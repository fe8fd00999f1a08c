# RELEASE 1.2
# Most register banks sit behind clock gates, each with a tree of its own.
set cts_sinks_through_gates 1
set cts_gated_first 1
set cts_gates_at_flops 1

# The shift paths between gated and free flops came out at the hold margin itself
set hold_margin 0.13

# One routed net to an SRAM address pin came out 2% over the antenna ratio at sign-off
set antenna_repair_routed 1

# A scan input's routed hold came out at 0.029 ns in the flow and -0.005 ns at sign-off, in a layout whose
# routing repair had aimed at 0.13 ns: the ECO stage repairs routed hold to 0.16 ns
set eco_hold_trigger 0.16
set eco_hold_margin 0.16
