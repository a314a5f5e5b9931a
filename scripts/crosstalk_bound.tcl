# ============================================================================
# crosstalk_bound.tcl: timing bound on coupling with Miller factors
# ============================================================================

# The sign-off timer grounds every coupling capacitor at its own value, which
# assumes a quiet aggressor. Here each coupling capacitor of the extracted
# SPEF is grounded on the victim's side only, scaled by the victim's Miller
# factor: 2 for an aggressor that switches against it, 0 for one that
# switches with it. scripts/crosstalk_spef.py rewrites the SPEF, and the
# timer reads it like any other. No timing windows are used, so every
# aggressor is taken to switch in the worst direction at the worst time.
#
# The setup bound takes 2 on every net at the slow corner. The hold bound
# takes 0 on data nets and 2 on the nets of the clock networks at the fast
# corner, which slows the launching branches along with the capturing ones.

# ----------------------------------------------------------------------------
# Corner and bound
# ----------------------------------------------------------------------------

set bounds {
    slow {setup max 2 2}
    fast {hold  min 0 2}
}
set design_corner $env(XTALK_CORNER)
if {![dict exists $bounds $design_corner]} {
    puts "CROSSTALK BOUND FAIL: unknown corner '$design_corner'"
    exit 1
}
lassign [dict get $bounds $design_corner] bound_check bound_kind data_factor clock_factor

set spef $env(XTALK_SPEF)
if {![file isfile $spef] || [file size $spef] == 0} {
    puts "CROSSTALK BOUND FAIL: no SPEF, or an empty one, at $spef"
    exit 1
}
set out $env(XTALK_OUT)
file mkdir $out

set design_def $env(XTALK_DEF)
source scripts/routed_design.tcl

# ----------------------------------------------------------------------------
# Nets of the clock networks
# ----------------------------------------------------------------------------

# The timer knows a pin's clocks once it has searched the design, and a net
# joins the clock networks where its driver carries a clock. Nets driven from
# a port are judged by their loads.
find_timing_paths -path_delay max -group_path_count 1

set design_nets [open $out/design_nets_$design_corner.txt w]
set clock_nets  [open $out/clock_nets_$design_corner.txt w]
set clock_count 0
foreach net [get_nets *] {
    puts $design_nets [get_full_name $net]
    set pins [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$pins eq ""} {
        set pins [get_pins -quiet -of_objects $net]
    }
    foreach pin $pins {
        if {[llength [get_property $pin clocks]] > 0} {
            puts $clock_nets [get_full_name $net]
            incr clock_count
            break
        }
    }
}
close $design_nets
close $clock_nets
if {$clock_count == 0} {
    puts "CROSSTALK BOUND FAIL: the timer found no clock net"
    exit 1
}

# ----------------------------------------------------------------------------
# Bound SPEF
# ----------------------------------------------------------------------------

set bound_spef $out/${bound_check}_bound_$design_corner.spef
set net_table  $out/nets_$design_corner.tsv
if {[catch {exec python3 scripts/crosstalk_spef.py --spef $spef \
                 --design-nets $out/design_nets_$design_corner.txt \
                 --clock-nets $out/clock_nets_$design_corner.txt \
                 --data-factor $data_factor --clock-factor $clock_factor \
                 --out $bound_spef --nets $net_table} result]} {
    puts $result
    puts "CROSSTALK BOUND FAIL: the SPEF could not be rewritten"
    exit 1
}
puts $result

set coupling [dict create]
set table [open $net_table]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name kind ground_ff coupling_ff share aggressors
    dict set coupling $name [list $kind $coupling_ff $share $aggressors]
}
close $table
set shares [lmap name [dict keys $coupling] {list $name [lindex [dict get $coupling $name] 2]}]
set top_nets [lrange [lsort -real -decreasing -index 1 $shares] 0 19]

# ----------------------------------------------------------------------------
# Timing of one SPEF
# ----------------------------------------------------------------------------

# Every driver without parasitics must be a port's net, whose wire ends on
# the pad's own pin shape, or an open output (spare cells).
proc check_annotation {report} {
    report_parasitic_annotation -report_unannotated > $report
    set handle [open $report]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set missing 0
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set partial $count
        } elseif {[regexp {^\S+$} $line]} {
            if {[get_ports -quiet $line] ne ""} {
                continue
            }
            set driver [get_pins -quiet $line]
            if {$driver eq ""} {
                puts "CROSSTALK BOUND FAIL: unannotated driver '$line' is not in the design"
                exit 1
            }
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction!=output"]
            if {[llength $loads] > 0 && [get_ports -quiet -of_objects $net] eq ""} {
                puts "Annotation: no parasitics on [get_full_name $net], driven by $line"
                incr missing
            }
        } else {
            puts "CROSSTALK BOUND FAIL: unparsed annotation line '$line'"
            exit 1
        }
    }
    if {![info exists unannotated] || ![info exists partial]} {
        puts "CROSSTALK BOUND FAIL: the annotation report lacks its counts"
        exit 1
    }
    if {$missing > 0 || $partial > 0} {
        puts "CROSSTALK BOUND FAIL: $missing loaded nets without parasitics, $partial partly annotated"
        exit 1
    }
    return $unannotated
}

# A path found by the timer lasts only until the next search, so its slack
# and ends are taken at once.
proc worst_path {kind} {
    set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [format "%+.4f ns  %s to %s" $slack \
                                        [get_full_name [get_property $path startpoint]] \
                                        [get_full_name [get_property $path endpoint]]]]
        }
    }
    if {$worst eq ""} {
        puts "CROSSTALK BOUND FAIL: no $kind path found"
        exit 1
    }
    return $worst
}

proc driver_slack {net kind} {
    set slack ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction==output"] {
        set value [get_property $pin slack_$kind]
        if {$value ne "" && $value < 1e20 && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    return $slack
}

proc slack_text {slack} {
    if {$slack eq ""} {
        return [format "%10s" "untimed"]
    }
    return [format "%+10.4f" $slack]
}

# ----------------------------------------------------------------------------
# Bound
# ----------------------------------------------------------------------------

read_spef $bound_spef
set unannotated [check_annotation $out/annotation_bound_$design_corner.txt]
set label [format "%-5s %s bound (data x%g, clock x%g)" $design_corner $bound_check $data_factor $clock_factor]
set bound_setup [worst_path max]
set bound_hold  [worst_path min]
puts "Crosstalk: $label  setup [lindex $bound_setup 1]"
puts "Crosstalk: $label  hold  [lindex $bound_hold 1]"

foreach pair $top_nets {
    set name [lindex $pair 0]
    dict set bound_net_slack $name [driver_slack $name $bound_kind]
}

# Endpoints that the bound fails, worst first, one path each
set failing [find_timing_paths -path_delay $bound_kind -sort_by_slack -slack_max 0.0 \
                 -group_path_count 100000 -endpoint_path_count 1]
set failing [lsort -real -increasing -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $failing]
set failing_count [llength $failing]
set failing_pins {}
foreach path [lrange $failing 0 9] {
    lappend failing_pins [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]
}

# Nets on the worst failing paths, data and both clock branches, with their
# coupling and largest aggressors
set path_nets [dict create]
foreach path [lrange $failing 0 9] {
    set seen [dict create]
    set pins [[$path path] pins]
    set target [$path target_clk_path]
    if {$target ne "NULL" && $target ne ""} {
        set pins [concat $pins [$target pins]]
    }
    foreach pin $pins {
        if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set name [get_full_name $net]
        if {[dict exists $coupling $name] && ![dict exists $seen $name]} {
            dict set seen $name 1
            dict incr path_nets $name
        }
    }
}

# ----------------------------------------------------------------------------
# Nominal
# ----------------------------------------------------------------------------

# The extracted SPEF as read, so the coupling is grounded at factor 1, as the
# sign-off timer takes it.
read_spef $spef
if {[check_annotation $out/annotation_nominal_$design_corner.txt] != $unannotated} {
    puts "CROSSTALK BOUND FAIL: the bound and nominal SPEF annotate different drivers"
    exit 1
}
set label [format "%-5s nominal (coupling x1)" $design_corner]
set nominal_setup [worst_path max]
set nominal_hold  [worst_path min]
puts "Crosstalk: $label  setup [lindex $nominal_setup 1]"
puts "Crosstalk: $label  hold  [lindex $nominal_hold 1]"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "Bound: %-5s %s  nominal %+.4f ns  bound %+.4f ns  change %+.4f ns  failing endpoints %d" \
          $design_corner $bound_check \
          [lindex [set nominal_$bound_check] 0] [lindex [set bound_$bound_check] 0] \
          [expr {[lindex [set bound_$bound_check] 0] - [lindex [set nominal_$bound_check] 0]}] \
          $failing_count]

puts [format "Net: %-5s %-44s %-5s %6s %9s %10s %10s %10s  %s" $design_corner net kind share \
          coupling_fF nominal bound change "largest aggressors (fF)"]
foreach pair $top_nets {
    set name [lindex $pair 0]
    lassign [dict get $coupling $name] kind coupling_ff share aggressors
    set nominal [driver_slack $name $bound_kind]
    set bound [dict get $bound_net_slack $name]
    set change [format "%10s" "-"]
    if {$nominal ne "" && $bound ne ""} {
        set change [format "%+10.4f" [expr {$bound - $nominal}]]
    }
    puts [format "Net: %-5s %-44s %-5s %6.3f %9.3f %s %s %s  %s" $design_corner $name $kind $share \
              $coupling_ff [slack_text $nominal] [slack_text $bound] $change $aggressors]
}

foreach {endpoint slack startpoint} $failing_pins {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports $endpoint]
    }
    set nominal [get_property $pin slack_$bound_kind]
    puts [format "Failing: %-5s %s  bound %+.4f ns  nominal %+.4f ns  from %s" \
              $design_corner $endpoint $slack $nominal $startpoint]
}

set ranked [lmap name [dict keys $path_nets] {list $name [lindex [dict get $coupling $name] 1]}]
foreach pair [lrange [lsort -real -decreasing -index 1 $ranked] 0 14] {
    set name [lindex $pair 0]
    lassign [dict get $coupling $name] kind coupling_ff share aggressors
    puts [format "Victim: %-5s %-44s %-5s on %2d paths  coupling %8.3f fF  share %.3f  %s" \
              $design_corner $name $kind [dict get $path_nets $name] $coupling_ff $share $aggressors]
}

puts "CROSSTALK BOUND DONE"
