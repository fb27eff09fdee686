# Libraries, parasitics and cell choices shared by every stage

set build $::env(BUILD)

foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}
source $::env(PLATFORM)/setRC.tcl

# cells the repairs must not use
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn* sg13g2_dl*}
