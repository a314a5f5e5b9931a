# ============================================================================
# scenes.tcl: modes and corners of the back-end stages
# ============================================================================

# Sourced after setup.tcl, which has read the slow libraries and the
# functional SDC. Every back-end stage times the three modes at the slow and
# the fast corner, so that hold in shift and into the SRAMs is repaired where
# sign-off judges it.

set slow_libs [list \
    $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list \
    $platform_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
foreach library $fast_libs {
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

set modes {func shift bist}

# Behind the tree every mode times its clocks through the tree's cells. A
# second read of an SDC keeps the source latency that its first read gave a
# clock before the tree, so that latency is removed first.
proc read_modes {} {
    set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    foreach mode $::modes {
        set_mode $mode
        if {$tree_built && [llength [all_clocks]] > 0} {
            unset_clock_latency -source [all_clocks]
        }
        read_sdc -mode $mode constraints/$mode.sdc
        if {$tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

read_modes
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# The via values of setup.tcl are kept in the database, and the extractor
# reads them too, at a tenth of the kit's cut resistance. Each extraction
# first restores the cut resistance of the kit's technology LEF, in ohms.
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
    slow 1.12
    fast 0.88
}

# The router's own extractor options, if any, come from the make include of
# tools/.
set rcx_rules $env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set extract_options [expr {[info exists env(FLOW_EXTRACT_OPTIONS)] ? $env(FLOW_EXTRACT_OPTIONS) : {}}]

proc scale_spef_capacitance {source target factor} {
    set input  [open $source r]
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
        error "no C_UNIT line in $source"
    }
}

# Writes the nominal wires to $spef and times each scene on its corner's copy.
# A port net holds no routed wire, only its pad's pin shape, which the
# extractor prices at about 21 fF. Sign-off's extraction leaves these nets
# out, and so does the file.
proc extract_scenes {spef} {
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

    dict for {corner factor} $::corner_capacitance {
        set corner_spef [file rootname $spef]_$corner.spef
        scale_spef_capacitance $spef $corner_spef $factor
        read_spef -name wires_$corner $corner_spef
    }
    foreach mode $::modes {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs -spef wires_slow
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs -spef wires_fast
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc worst_slack_of {scene delay} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$path slack])}]
    }
    return $worst
}

proc report_scenes {title} {
    foreach mode $::modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts [format "%s: %-11s setup %7.3f ns  hold %7.3f ns" $title $scene \
                [expr {[worst_slack_of $scene max] * 1e9}] [expr {[worst_slack_of $scene min] * 1e9}]]
        }
    }
}
