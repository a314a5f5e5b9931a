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

source flow/wires.tcl

# Each scene reads its corner's copy of the wires. A second define_scene of a
# name would leave the first scene timed as well, without wires, so the
# scenes stay as defined above and only their parasitics change.
proc extract_scenes {spef} {
    extract_wires $spef
    foreach corner {slow fast} {
        set corner_spef [corner_wires $spef $corner]
        foreach mode $::modes {
            read_spef -corner ${mode}_$corner $corner_spef
        }
    }
}

# ----------------------------------------------------------------------------
# Coupling bound
# ----------------------------------------------------------------------------

# The timer grounds every coupling capacitor at its own value, as if each
# aggressor were quiet. For the bound each one is grounded on its victim's
# side at a Miller factor: 2 on every net for setup at the slow corner, and
# 0 on data nets and 2 on clock nets for hold at the fast corner, as make
# crosstalk-report takes it. The slow scenes' setup and the fast scenes' hold
# then read the bound, and their other side keeps the nominal wires. A net is
# a clock net where its driver carries a clock of the mode.
set coupling_bound {
    slow {max 2 2}
    fast {min 0 2}
}

proc bound_scenes {spef} {
    set base [file rootname $spef]
    set design_nets [open ${base}_nets.txt w]
    foreach net [get_nets *] {
        puts $design_nets [get_full_name $net]
    }
    close $design_nets

    set bound_files [dict create]
    foreach mode $::modes {
        set_mode $mode
        find_timing_paths -path_delay max -group_path_count 1
        set clock_nets {}
        foreach net [get_nets *] {
            set pins [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$pins eq ""} {
                set pins [get_pins -quiet -of_objects $net]
            }
            foreach pin $pins {
                if {[llength [get_property $pin clocks]] > 0} {
                    lappend clock_nets [get_full_name $net]
                    break
                }
            }
        }
        if {[llength $clock_nets] == 0} {
            error "no clock net in mode $mode"
        }
        set clock_nets [lsort $clock_nets]

        # Modes with the same clock nets share their files
        if {![dict exists $bound_files $clock_nets]} {
            set clock_file ${base}_clock_nets_$mode.txt
            set handle [open $clock_file w]
            puts $handle [join $clock_nets "\n"]
            close $handle
            set files {}
            dict for {corner bound} $::coupling_bound {
                lassign $bound side data_factor clock_factor
                set bound_spef ${base}_${corner}_bound_$mode.spef
                puts [exec python3 scripts/crosstalk_spef.py --spef ${base}_$corner.spef \
                          --design-nets ${base}_nets.txt --clock-nets $clock_file \
                          --data-factor $data_factor --clock-factor $clock_factor \
                          --out $bound_spef --nets ${base}_${corner}_bound_$mode.tsv]
                lappend files $corner $bound_spef
            }
            dict set bound_files $clock_nets $files
        }
        dict for {corner bound_spef} [dict get $bound_files $clock_nets] {
            read_spef -corner ${mode}_$corner -[lindex [dict get $::coupling_bound $corner] 0] $bound_spef
        }
    }
    set_mode func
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

proc report_bounds {title} {
    foreach mode $::modes {
        dict for {corner bound} $::coupling_bound {
            set side [lindex $bound 0]
            puts [format "%s: %-11s %-5s %7.3f ns" $title ${mode}_$corner \
                [dict get {max setup min hold} $side] [expr {[worst_slack_of ${mode}_$corner $side] * 1e9}]]
        }
    }
}
