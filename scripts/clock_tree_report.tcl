# ============================================================================
# clock_tree_report.tcl: skew, insertion and trunk wires of clk
# ============================================================================

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

set design_def $env(CLOCK_DEF)
source scripts/routed_design.tcl
read_spef $env(CLOCK_SPEF)
puts "Clock: parasitics from $env(CLOCK_SPEF)"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock pins of clk
# ----------------------------------------------------------------------------

set flop_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
        lappend flop_pins $pin
    }
}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
            lappend sram_pins $pin
        }
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The spread is taken between the late arrivals of the pins, because the
# late-minus-early figure of the timer adds the derates of both sides.
proc arrivals {title pins} {
    set late {}
    set early {}
    set names {}
    set slew 0.0
    set slew_pin ""
    foreach pin $pins {
        set arrival_late  [get_property $pin arrival_max_rise]
        set arrival_early [get_property $pin arrival_min_rise]
        if {$arrival_late eq "" || $arrival_late > 1e20 || $arrival_early eq ""} {
            puts "Clock: no clk arrival at [get_full_name $pin]"
            exit 1
        }
        lappend late $arrival_late
        lappend early $arrival_early
        lappend names [get_full_name $pin]
        set pin_slew [get_property $pin slew_max_rise]
        if {$pin_slew > $slew} {
            set slew $pin_slew
            set slew_pin [get_full_name $pin]
        }
    }
    if {[llength $late] == 0} {
        puts "Clock: no $title clocked by clk"
        exit 1
    }
    set order   [lsort -real -indices $late]
    set first   [lindex $order 0]
    set last    [lindex $order end]
    set minimum [lindex $late $first]
    set maximum [lindex $late $last]
    set mean    [expr {[::tcl::mathop::+ {*}$late] / [llength $late]}]
    set derated [expr {$maximum - [::tcl::mathfunc::min {*}$early]}]
    puts [format "Clock: %-10s %5d pins, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns (%.3f ns late minus early)" \
        $title [llength $late] $minimum $maximum $mean [expr {$maximum - $minimum}] $derated]
    puts [format "Clock: %-10s earliest %s, latest %s" $title [lindex $names $first] [lindex $names $last]]
    puts [format "Clock: %-10s slew at most %.3f ns, at %s" $title $slew $slew_pin]
    return [list $maximum [lindex $names $last] $mean]
}

arrivals flops $flop_pins
arrivals SRAMs $sram_pins
lassign [arrivals all [concat $flop_pins $sram_pins]] worst worst_pin mean
puts [format "Clock: insertion from the clk pin, worst %.3f ns at %s, mean %.3f ns" $worst $worst_pin $mean]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Routed length of a net by layer, and its longest straight segment. A path
# continues on the far layer of each via, and a junction starts from the
# point that it names.
proc wire_lengths {net} {
    global dbu
    set lengths [dict create]
    set longest [list 0.0 ""]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $lengths $longest]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    set points [dict create]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous [dict get $points [$decoder getJunctionValue]]
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set points [$decoder getJunctionId] $point
            if {[llength $previous] == 2} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
                if {$length > [lindex $longest 0]} {
                    set longest [list $length $layer]
                }
            }
            set previous $point
        }
    }
    return [list $lengths $longest]
}

# The tree is walked from the clk pad through buffers and clock gates. A net
# is part of the trunk while every load on it is another cell of the tree, so
# the trunk ends at the first nets that reach a register or an SRAM.
set tree_masters {sg13g2_IOPad* sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}
set port_net [[$block findBTerm clk] getNet]
set front {}
foreach iterm [$port_net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ni [list NULL $port_net]} {
            lappend front [list [$output getNet] 0]
        }
    }
}
set trunk {}
set visited [dict create]
while {[llength $front] > 0} {
    set next {}
    foreach item $front {
        lassign $item net level
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        set driver ""
        set driver_pin ""
        set tree_loads {}
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver [$inst getName]
                set driver_pin [get_pins $driver/[[$iterm getMTerm] getName]]
                continue
            }
            set master [[$inst getMaster] getName]
            set tree_cell 0
            foreach pattern $tree_masters {
                if {[string match $pattern $master]} {
                    set tree_cell 1
                }
            }
            if {$tree_cell && ![[$inst getMaster] isBlock]} {
                lappend tree_loads $iterm
            } else {
                incr sinks
            }
        }
        if {$sinks > 0} continue

        lassign [wire_lengths $net] lengths longest
        set total [::tcl::mathop::+ 0.0 {*}[dict values $lengths]]
        set slew 0.0
        set arrival 0.0
        foreach iterm $tree_loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
        }
        set delay [expr {$arrival - [get_property $driver_pin arrival_max_rise]}]
        lappend trunk [list $level [$net getName] $driver [llength $tree_loads] $total $lengths $longest $slew $delay]
        foreach iterm $tree_loads {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    set front $next
}

if {[llength $trunk] == 0} {
    puts "Trunk: no net found below the clk pad"
    exit 1
}

proc describe {item} {
    lassign $item level name driver loads length lengths longest slew delay
    set layers {}
    dict for {layer layer_length} $lengths {
        lappend layers [format "%s %.1f" $layer $layer_length]
    }
    return [format "%s (level %d, from %s, %d loads), %.1f um (%s), longest segment %.1f um on %s, slew %.3f ns, wire delay %.3f ns" \
        $name $level $driver $loads $length [join $layers ", "] {*}$longest $slew $delay]
}

set total_length 0.0
set upper_length 0.0
set worst_slew {0.0 ""}
foreach item [lsort -integer -index 0 $trunk] {
    lassign $item level name driver loads length lengths longest slew delay
    puts "Trunk net: [describe $item]"
    set total_length [expr {$total_length + $length}]
    foreach layer {Metal4 Metal5} {
        if {[dict exists $lengths $layer]} {
            set upper_length [expr {$upper_length + [dict get $lengths $layer]}]
        }
    }
    if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew $name]
    }
}
puts [format "Trunk: %d nets reach no register, %.0f um of wire, %.1f%% of it on Metal4 and Metal5" \
    [llength $trunk] $total_length [expr {100.0 * $upper_length / $total_length}]]

# The chain from the pad runs down to the first net that branches.
set chain {}
foreach item [lsort -integer -index 0 $trunk] {
    lassign $item level name driver loads length lengths longest slew delay
    if {$level != [llength $chain]} break
    lappend chain [format "%s %.1f um %.3f ns" $name $length $delay]
    if {$loads > 1} break
}
puts "Trunk: pad to first branch: [join $chain {, }]"

puts "Trunk: longest net [describe [lindex [lsort -real -decreasing -index 4 $trunk] 0]]"
set segment_item [lindex [lsort -real -decreasing -index {6 0} $trunk] 0]
puts [format "Trunk: longest segment %.1f um on %s, net %s" {*}[lindex $segment_item 6] [lindex $segment_item 1]]
puts [format "Trunk: slew at most %.3f ns, into the loads of %s" {*}$worst_slew]
