# ============================================================================
# scenes.tcl: modes and corners of the back-end stages
# ============================================================================

# Sourced after setup.tcl, which has read the slow libraries and the
# functional SDC. Every back-end stage times the three modes at the slow and
# the fast corner, so that hold in shift and into the SRAMs is repaired where
# sign-off judges it.

set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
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
