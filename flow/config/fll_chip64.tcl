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

# The spare-cell grid is coarser than at 48 channels, so that the groups stay under 2% of the cells on
# the taller core: 7 columns and 9 rows give 53 groups, where 200 um gave 72 groups and 2.7%.
set spare_pitch 240.0

# clock tree
# With 0.3 ns that the tree may spend on paths, it spent it over the whole die: the banks and two
# ring macros came 0.4 to 0.55 ns before the lane strip and the ring bus, and the routed skew with the
# macro clock pins was 0.559 ns at slow. Without skew on purpose the bound binds: 0.35 ns gave
# 0.435 ns routed, 0.30 gave 0.314 and 0.25 gave 0.293, but at 0.25 the tighter tree left the bank
# address pins 30 ps of hold at fast. The macros still arrive up to 0.3 ns before their capture
# registers at 0.30.
set tree_max_skew 0.30
set tree_useful_skew 0

# observation points
# Scan flops observe every live macro input through XOR trees of at most eight nets (see the DFT
# section of the specification). Only this configuration has them, so the 48-channel part keeps
# its released layout.
set observe_macro_inputs 1

# sources: the frozen copy of release 2.1, which rebuilds this layout byte for byte
set source_root frozen/release-2.1
