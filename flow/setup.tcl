# Libraries, timing scenes, parasitics and cell choices shared by every stage

set build $::env(BUILD)

# corners
# Setup is judged at the slow corner and hold at both. Both corners' libraries are read into one
# session, and each scene names the libraries it times with.
set ::slow_libs [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)]
set ::fast_libs [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)]
foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
}
source $::env(PLATFORM)/setRC.tcl

# Modes and scenes: each mode's constraints at the slow and the fast corner, as MODE_slow and
# MODE_fast. The first mode is the one that commands and the clock tree work in. Repairs see every
# scene, so hold in the scan modes is padded as well as in the functional ones.
proc read_modes {modes} {
    foreach mode $modes {
        read_sdc -mode $mode $::env(MODE_CONSTRAINTS)/$mode.sdc
    }
    foreach mode $modes {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    set_mode [lindex $modes 0]
}
set ::all_modes {func mbist scan_shift scan_capture}

# cells the repairs must not use
# Latches stay out, but the delay cells are free for hold padding at the macro inputs.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}
