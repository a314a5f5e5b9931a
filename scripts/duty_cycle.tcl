# ============================================================================
# duty_cycle.tcl: timing of the routed chip against the duty cycle of clk
# ============================================================================

# The falling edge of clk should time no path, so the worst slacks must not
# move while the high phase is swept. The pulse widths are judged by the
# sign-off command at 50%.

# ----------------------------------------------------------------------------
# Design at the slow corner, maximum RC
# ----------------------------------------------------------------------------

set design_def $env(DUTY_DEF)
source scripts/routed_design.tcl
read_spef $env(DUTY_SPEF)

set period [get_property [get_clocks clk] period]

proc worst_slack_of {kind} {
    set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "DUTY CYCLE REPORT FAIL: no $kind path found"
        exit 1
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Redefining clk in place must keep every constraint on it: the 50% waveform
# is timed once as read from the SDC and once redefined, and the two must
# agree.
proc set_high_phase {high} {
    global period
    create_clock -name clk -period $period -waveform [list 0 $high] [get_ports clk]
    set_propagated_clock [get_clocks clk]
}

# A register clock pin whose falling-edge arrival must follow the high phase,
# which shows that each redefinition reached the timer.
set probe ""
foreach pin [all_registers -clock clk -clock_pins] {
    if {$probe eq "" || [string compare [get_full_name $pin] [get_full_name $probe]] < 0} {
        set probe $pin
    }
}
if {$probe eq ""} {
    puts "DUTY CYCLE REPORT FAIL: no register clock pin of clk"
    exit 1
}
proc high_at_probe {} {
    global probe
    set pin $probe
    return [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
}

# ----------------------------------------------------------------------------
# Sweep of the high phase
# ----------------------------------------------------------------------------

set read_setup [worst_slack_of max]
set read_hold  [worst_slack_of min]
puts [format "Duty: as read   setup %+.4f ns  hold %+.4f ns" $read_setup $read_hold]

set read_width [high_at_probe]
puts [format "Duty: probe %s, fall minus rise arrival %.4f ns" [get_full_name $probe] $read_width]

set results {}
foreach fraction {0.50 0.20 0.30 0.40 0.60 0.70 0.80} {
    set high [expr {$period * $fraction}]
    set_high_phase $high
    set setup [worst_slack_of max]
    set hold  [worst_slack_of min]
    set moved [expr {[high_at_probe] - $read_width}]
    puts [format "Duty: high %4.1f%% (%.3f ns)  setup %+.4f ns  hold %+.4f ns  probe fall moved %+.4f ns" \
              [expr {100.0 * $fraction}] $high $setup $hold $moved]
    if {abs($moved - ($high - $period / 2.0)) > 0.002} {
        puts "DUTY CYCLE REPORT FAIL: the falling edge at the probe did not follow the high phase"
        exit 1
    }
    lappend results $fraction $setup $hold
}

lassign [lrange $results 0 2] _ redefined_setup redefined_hold
if {abs($redefined_setup - $read_setup) > 1e-6 || abs($redefined_hold - $read_hold) > 1e-6} {
    puts "DUTY CYCLE REPORT FAIL: the redefined 50% clock times differently from the SDC's"
    exit 1
}
puts "DUTY CYCLE REPORT DONE"
