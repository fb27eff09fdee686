# SDF of a routed layout at one corner, from its DEF and the sign-off SPEF, for the netlist simulations

set corner $::env(SDF_CORNER)

if {[catch {
    foreach file [list $::env(SDF_DEF) $::env(SDF_SPEF)] {
        if {![file readable $file]} {
            error "no file $file"
        }
    }

    # layout and the corner's views
    set prefix [string toupper $corner]
    foreach lib [concat $::env(${prefix}_LIBS) $::env(${prefix}_MACRO_LIBS)] {
        read_liberty $lib
    }
    read_lef $::env(TECH_LEF)
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(SDF_DEF)
    read_spef $::env(SDF_SPEF)

    # Every driver inside the chip carries parasitics. The ports, the pads' own pins on them and
    # the unloaded Q_N outputs of the synchronizers have no wire to extract.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [split [sta::redirect_string_end] \n]
    set ports [lmap port [get_ports *] { get_name $port }]
    set bare {}
    set listed 0
    foreach line $report {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listed 1
            continue
        }
        if {!$listed || ![regexp {^ (\S+)$} $line -> name]} {
            set listed 0
            continue
        }
        if {$name in $ports} {
            continue
        }
        # An open output, such as a spare cell's, has no net, which the timer gives as NULL.
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [get_full_name $net] ni $ports && [llength [get_pins -of_objects $net]] > 1} {
            lappend bare $name
        }
    }
    if {[llength $bare] > 0} {
        error "[llength $bare] drivers without parasitics, first [lindex $bare 0]"
    }

    # No constraints are read, since the runs of every mode share the file.
    write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT)
} message]} {
    puts "SDF $corner: FAIL ($message)"
    exit 1
}
puts "SDF $corner: written to $::env(SDF_OUT)"
