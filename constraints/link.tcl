# Link clock interface: input link on the west pads, output link on the east pads

# The link ports sit on pads, where sign-off holds the budgets to the clock pin's edge, so the delays
# count from the edge at the link_clk port and the tree's latency falls on the registers' side.
set link [list -clock link_clk]

# input link
set link_inputs [get_ports {in_data[*] in_valid}]
set_input_delay {*}$link -max 11.0 $link_inputs
set_input_delay {*}$link -min 2.0 $link_inputs

# output link
set link_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$link -max 12.4 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs
