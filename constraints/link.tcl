# Link clock interface: input link on the west pads, output link on the east pads

set link [at_mean_arrival link_clk]

# input link
set link_inputs [get_ports {in_data[*] in_valid}]
set_input_delay {*}$link -max 11.0 $link_inputs
set_input_delay {*}$link -min 2.0 $link_inputs

# output link
set link_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$link -max 12.4 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs
