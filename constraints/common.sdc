# BOARD
# Every output pad drives the board's 10 pF. Inputs arrive with 1 ns edges.
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK TREES
# Clock edges stay under 0.5 ns at every pin of every tree, below the 0.595 ns that the SRAM clock pins allow at the
# slow corner.
set_max_transition 0.5 -clock_path [all_clocks]
