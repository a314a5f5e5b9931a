# ============================================================================
# observe.tcl: test-mode observation of the SRAM inputs
# ============================================================================

set ::clock_tree_built 1
set previous 5_cts
source flow/setup.tcl
source flow/scenes.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set xor_master [[ord::get_db] findMaster sg13g2_xor2_1]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set test_mode  [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------

# The SRAMs are black boxes to the scan patterns, so the logic and the hold
# cells in front of their inputs would go untested. In test mode each
# read-data register takes, in place of its read data, the XOR of a few of
# the macro's input nets, tapped at the pins after the hold cells of the
# clock tree stage. Nets driven by a tie cell carry nothing to observe. Each
# new net takes its gate's name with _y, because Verilog readers refuse a net
# and a cell of one name.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}

set report [open $results/observe.rpt w]
puts $report [format "%-10s %7s %9s %6s %6s" macro inputs registers xor mux]
set total_xor 0
set total_mux 0

foreach macro $macros {
    set short [lindex [split [$macro getName] .] end-1]
    set inputs {}
    set outputs {}
    set seen [dict create]
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        set net   [$iterm getNet]
        if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[string match *CLK* [$mterm getName]]} continue
        lassign [pin_centre $iterm] x y
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [list $iterm $x $y]
            continue
        }
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set source [$driver getInst]
        set box [$source getBBox]
        lappend inputs [list $net [$box xMin] [$box yMin]]
    }

    # Pins lie along one edge, so groups of neighbouring inputs go to
    # neighbouring read-data registers.
    set inputs  [lsort -integer -index 1 $inputs]
    set outputs [lsort -integer -index 1 $outputs]
    set bits    [llength $outputs]
    set count   [llength $inputs]
    if {$bits == 0 || $count < $bits} {
        error "Observe: [$macro getName] has $count inputs for $bits read-data registers"
    }

    set xor_count 0
    for {set bit 0} {$bit < $bits} {incr bit} {
        lassign [lindex $outputs $bit] out_pin out_x out_y
        set out_net [$out_pin getNet]
        set sinks {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $macro} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] == 0} {
            error "Observe: [$out_net getName] has no load"
        }

        # XOR tree over this register's group, each gate between its inputs
        set group [lrange $inputs [expr {$bit * $count / $bits}] [expr {($bit + 1) * $count / $bits - 1}]]
        set level 0
        while {[llength $group] > 1} {
            set next {}
            foreach {left right} $group {
                if {$right eq ""} {
                    lappend next $left
                    continue
                }
                lassign $left  net_a xa ya
                lassign $right net_b xb yb
                set name observe_${short}_xor${bit}_${level}_[llength $next]
                set gate [odb::dbInst_create $block $xor_master $name]
                set gate_net [odb::dbNet_create $block ${name}_y]
                [$gate findITerm A] connect $net_a
                [$gate findITerm B] connect $net_b
                [$gate findITerm X] connect $gate_net
                set x [expr {($xa + $xb) / 2}]
                set y [expr {($ya + $yb) / 2}]
                place_at $gate $x $y
                lappend next [list $gate_net $x $y]
                incr xor_count
            }
            set group $next
            incr level
        }
        set observed [lindex $group 0 0]

        # Test-mode select on the read data, ahead of any buffer that the
        # layout put in front of the register
        set name observe_${short}_mux${bit}
        set mux [odb::dbInst_create $block $mux_master $name]
        set mux_net [odb::dbNet_create $block ${name}_y]
        foreach sink $sinks {
            $sink disconnect
        }
        [$mux findITerm A0] connect $out_net
        [$mux findITerm A1] connect $observed
        [$mux findITerm S]  connect $test_mode
        [$mux findITerm X]  connect $mux_net
        foreach sink $sinks {
            $sink connect $mux_net
        }
        set box [[[lindex $sinks 0] getInst] getBBox]
        place_at $mux [$box xMin] [$box yMin]
    }

    puts $report [format "%-10s %7d %9d %6d %6d" $short $count $bits $xor_count $bits]
    puts "Observe: $short, $count input nets on $bits read-data registers, $xor_count XOR gates"
    incr total_xor $xor_count
    incr total_mux $bits
}
close $report
puts "Observe: $total_xor XOR gates and $total_mux test-mode muxes added"

# ----------------------------------------------------------------------------
# Legal placement and repair
# ----------------------------------------------------------------------------

# The new gates sit where their inputs are and are legalized among the
# placed cells. test_mode gets a buffer tree for its new loads, and the
# muxes' delay on the read data is repaired like any other path.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin 0.1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes "Observe"
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $results/5_1_observe.odb
write_def $results/5_1_observe.def
