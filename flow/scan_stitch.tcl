# ============================================================================
# scan_stitch.tcl: four scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chains 4

# A chain must not end on the first stage of a synchronizer, whose output the
# scan-out pad would then carry unsynchronized.
set first_stage {\.meta\$}

# ----------------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]

# The core is cut into four upright strips of equal flop count, west to east,
# as the scan-in pads stand on the north edge and the scan-out pads on the
# south edge. Each strip is walked in bands from north to south, alternately
# east and west, and a band is about as high as a flop's share of the strip
# is wide, which keeps the chain short.
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set width [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]
    set band  [expr {max(3.78, sqrt(2.0 * $width * $core_height / [llength $strip]))}]
    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set row [expr {int(([$core yMax] / double($dbu) - $y) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

    # A chain that would end on a first stage swaps it with the last flop
    # before it that is not one.
    if {[regexp $first_stage [[lindex $order end] getName]]} {
        for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
            if {![regexp $first_stage [[lindex $order $i] getName]]} break
        }
        set swap [lindex $order $i]
        lset order $i [lindex $order end]
        lset order end $swap
    }
    lappend orders $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
        $pin connect $net
    }
    return $net
}

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

# Chain report
set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %6s %10s  %-40s %-40s" chain flops length_um first last]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]

    # Scan input and links
    set in_pin [[$block findInst u_pad_scan_in$chain] findITerm p2c]
    set source [$in_pin getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block scan_in${chain}_core]
        $in_pin connect $source
    }
    foreach inst $order {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $source
        set source [output_net $inst]
    }

    # The scan-out pads are tied low in the source. Each chain now drives its
    # pad through an AND2 with test_mode, so that the pad stays low outside the
    # test modes, and the tie cell goes once nothing else reads it.
    set out_pin [[$block findInst u_pad_scan_out$chain] findITerm c2p]
    set tie_net [$out_pin getNet]
    $out_pin disconnect
    set gate [odb::dbInst_create $block $and_master scan_out_gate$chain]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $test_mode
    set gate_net [odb::dbNet_create $block scan_out${chain}_core]
    [$gate findITerm X] connect $gate_net
    $out_pin connect $gate_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    # Manhattan length of the links between flop centres
    set length 0.0
    set previous_box ""
    foreach inst $order {
        set box [$inst getBBox]
        if {$previous_box ne ""} {
            set length [expr {$length + (abs([$box xCenter] - [$previous_box xCenter]) \
                                         + abs([$box yCenter] - [$previous_box yCenter])) / double($dbu)}]
        }
        set previous_box $box
    }

    puts $report [format "%-6d %6d %10.0f  %-40s %-40s" $chain [llength $order] $length \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

puts "Scan: $total flops in $chains chains"
