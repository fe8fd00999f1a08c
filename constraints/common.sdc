# BOARD
# Every output pad drives the board's 10 pF. Inputs arrive with 1 ns edges.
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
