# Libraries, parasitics and cell choices shared by every stage

set build $::env(BUILD)

# Setup is judged at the slow corner and hold at both; the first corner is the one that reports
# and repairs take when none is named.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
source $::env(PLATFORM)/setRC.tcl

# cells the repairs must not use
# Latches stay out, but the delay cells are free for hold padding at the macro inputs.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}
