# Layout settings of fll_chip, 48 channels

# outline, fixed at RTL freeze from the frozen synthesis at 52% starting utilization
set core_width 1749.12
set core_height 1988.28

# ring macros
set ring_pairs 3

# Logic in the pocket north of the loop macro crowded the channel beside the ring column at global
# route, so the pocket takes no cells.
set loop_pocket_blocked 1

# spare-cell grid, 8 columns and 9 rows over the core
set spare_pitch 200.0

# clock tree: 0.45 ns of skew leaves 0.15 ns of the 0.6 ns target to routing, and up to 0.3 ns may
# be spent on data paths, mainly to clock the macros ahead of their capture registers
set tree_max_skew 0.45
set tree_useful_skew 0.3

# sources: the frozen copy of release 2.1, which rebuilds this layout byte for byte
set source_root frozen/release-2.1
