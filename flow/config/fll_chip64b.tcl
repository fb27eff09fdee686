# Layout settings of fll_chip64b, revision B of the 64-channel part (all-layer respin)

# outline, pad ring and grid of release 2.1, so that the die is a drop-in replacement
set core_width 1749.12
set core_height 2260.44

# ring macros
set ring_pairs 4

# the pocket north of the loop macro takes no cells, as at release 2.1
set loop_pocket_blocked 1

# spare groups on the release 2.1 grid of 7 columns and 9 rows
set spare_pitch 240.0

# clock tree, bounded as at release 2.1
set tree_max_skew 0.30
set tree_useful_skew 0

# observation points on every live macro input, as at release 2.1
set observe_macro_inputs 1

# REVISION tie pairs in one group beside the register file (flow/spare_cells.tcl)
set revision_tie_group 1

# the released layout whose pins, pin order and outline sign-off holds this one to
set frozen_base fll_chip64

# observation gates on a tree of their own from the clock pad, so that they no longer sit below
# their macros' clock pins and deepen the whole tree (flow/observe.tcl)
set observe_gates_near_root 1

# channel between banks 0 and 1
# Most wires from the lane strip to the logic north of the banks pass here on Metal2 and Metal4. A
# density cap of 20% keeps global placement out of it, and legalization then leaves it without cells
# (flow/macros.tcl).
set bank_channel_density 20

# routed layout: the inverter that drives the observation gates' enable is sized up (flow/eco.tcl)
set eco_gate_enable_drive 1

# metal fill
# Metal1 and Metal2 fill comes to the kit's filler space of 0.42 um from the wiring instead of
# 0.5 um, because the window of the logic east of the ring column held Metal2 at 24.95% of its area
# with the wider space, below the kit's 25% (flow/metal_fill.py).
set fill_wire_clearance 0.42

# core ring
# Its TopMetal2 lines on the north and south sides are 10 um wide and run the core's width side by
# side, so they keep the kit's recommended space of 5 um beside a line over 5 um wide on a run over
# 50 um (TM2.bR). The released layouts keep 4 um (flow/power_grid.tcl).
set ring_spacing 5.0
