# Memory BIST mode

# The macros' checks on their BIST pins depend on the BIST memory, write and read enables alone, so
# this mode times the same paths as func, the BIST pins at the core clock among them.
source constraints/functional.tcl
source constraints/bist_enables.tcl
