# Layout settings of fll_chip64, 64 channels

# outline, fixed from the trial synthesis at 64 channels at 52% starting utilization
set core_width 1749.12
set core_height 2260.44

# ring macros
set ring_pairs 4

# With the pocket north of the loop macro open, the placer filled it with the input link, the input
# FIFO and the intake, whose nets then crowded the channel beside the ring column at the loop macro
# (208 congestion markers there at global route, 109 with the pocket blocked, 5 at 48 channels). The
# pocket takes no cells.
set loop_pocket_blocked 1
