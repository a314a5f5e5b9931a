# ============================================================================
# power_window.tcl: power of one activity window, by group and instance
# ============================================================================

set window  $env(POWER_WINDOW)
set out_dir $env(POWER_OUT)
set_thread_count $env(POWER_THREADS)

# ----------------------------------------------------------------------------
# Layout and typical libraries
# ----------------------------------------------------------------------------

source scripts/typical_design.tcl

read_def $env(POWER_DEF)
read_sdc $env(POWER_SDC)
read_spef $env(POWER_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

if {$window eq "scan"} {
    # Random fill, as for the scan load of the IR-drop check: each scan
    # flop's output and each scan input change in half of the shift cycles,
    # and the tester holds every functional input.
    set_case_analysis 1 [get_ports scan_en]
    set_power_activity -input -activity 0.0 -duty 0.5
    set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
    set_power_activity -pins [all_registers -edge_triggered -output_pins] -activity 0.5 -duty 0.5
} else {
    read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)
    report_activity_annotation
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

report_power -digits 4

set scene  [sta::cmd_scene]
set groups [open $out_dir/groups.tsv.part w]
puts $groups "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set figures [sta::design_power $scene]
foreach group {Total Sequential Combinational Clock Macro Pad} index {0 4 8 12 16 20} {
    puts $groups [join [concat $group [lrange $figures $index [expr {$index + 3}]]] "\t"]
}
close $groups

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
# Each instance is put in the timer's group by the timer's own rule: a macro
# or pad by its cell, then the clock network when every output is a clock
# pin (also true of cells without outputs, such as decap and fill), then
# registers, then the rest.

set registers [dict create]
foreach register [all_registers -edge_triggered] {
    dict set registers [get_full_name $register] 1
}

set cell_types [dict create]
set instances  [open $out_dir/instances.tsv.part w]
set skipped    0
puts $instances "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set cell [get_property $instance ref_name]
    if {[sta::Instance_liberty_cell $instance] eq "NULL"} {
        incr skipped
        continue
    }
    if {![dict exists $cell_types $cell]} {
        dict set cell_types $cell [[[ord::get_db] findMaster $cell] getType]
    }
    set type [dict get $cell_types $cell]

    set clock 1
    foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
        if {![sta::is_clock $pin]} {
            set clock 0
            break
        }
    }
    if {$type eq "BLOCK"} {
        set group Macro
    } elseif {[string match PAD* $type]} {
        set group Pad
    } elseif {$clock} {
        set group Clock
    } elseif {[dict exists $registers $name]} {
        set group Sequential
    } else {
        set group Combinational
    }
    puts $instances [join [concat $name $cell $group [sta::instance_power $instance $scene]] "\t"]
}
close $instances
puts "Instances without a Liberty cell (pad fillers and corners): $skipped"

file rename -force $out_dir/groups.tsv.part $out_dir/groups.tsv
file rename -force $out_dir/instances.tsv.part $out_dir/instances.tsv
puts "POWER WINDOW DONE $window"
