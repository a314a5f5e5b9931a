# ============================================================================
# wires.tcl: extraction of the routed design and its corner copies
# ============================================================================

# The extractor reads the cut resistance kept in the database, which a
# database of an earlier flow may hold at other values. Each extraction first
# sets that of the kit's technology LEF, in ohms.
set cut_resistance {
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}

# The rules hold one nominal model. Each corner times its own copy of the
# wires with the capacitance scaled as sign-off scales it.
set corner_capacitance {
    slow    1.12
    typical 1.00
    fast    0.88
}

# The router's own extractor options, if any, come from the make include of
# tools/.
set rcx_rules $env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set extract_options [expr {[info exists env(FLOW_EXTRACT_OPTIONS)] ? $env(FLOW_EXTRACT_OPTIONS) : {}}]

# Writes the nominal wires, coupling capacitors included, to $spef. A port
# net holds no routed wire, only its pad's pin shape, which the extractor
# prices at about 21 fF. Sign-off's extraction leaves these nets out, and so
# does the file.
proc extract_wires {spef} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics {*}$::extract_options -ext_model_file $::rcx_rules

    set port_nets [dict create]
    foreach net [get_nets -of_objects [get_ports *]] {
        dict set port_nets [get_full_name $net] 1
    }
    set routed_nets {}
    foreach net [get_nets *] {
        if {![dict exists $port_nets [get_full_name $net]]} {
            lappend routed_nets $net
        }
    }
    write_spef -nets $routed_nets $spef
}

# Copy of $spef for one corner, named after it, with its capacitance scaled
proc corner_wires {spef corner} {
    set factor [dict get $::corner_capacitance $corner]
    set target [file rootname $spef]_$corner.spef
    set input  [open $spef r]
    set output [open $target w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * $factor}] $unit"
            set scaled 1
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$scaled} {
        error "no C_UNIT line in $spef"
    }
    return $target
}
