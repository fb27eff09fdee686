# Board, derates and design rules shared by every mode

# board drivers
# Every input, the clocks among them, is driven by a mid-size buffer of the kit. A pad input loads it
# with 0.22 pF only, so its edge stays far inside the pad's 3.5 ns limit.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# board loads
# Each output pad drives 5 pF: a short trace to the neighbouring chip and its input. That lies above the
# output pads' own Liberty limit but inside their delay tables.
set_load 5.0 [all_outputs]

# on-chip variation
# Every instance has slow and fast views, so none takes the 10% derate of a typical-only model.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
# The kit's Liberty bounds slew on cells and macro pins. The output pads switch the board load with
# slow edges (about 2 ns at 16 mA and 7 ns at 4 mA into 5 pF), so the ports get a limit of their own.
set_max_fanout 8 [current_design]
set_max_transition 8.0 [all_outputs]
