# Functional mode

source constraints/functional.tcl
source constraints/bist_enables.tcl
