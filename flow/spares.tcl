# ============================================================================
# spares.tcl: spare gate groups on a grid over the core
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The core is cut into equal squares no wider than the pitch, with a group
# at the centre of each, so no point of a square lies further than one
# pitch (Manhattan) from its group.
set spare_pitch 150.0
set spare_halo  40.0

set spare_cells {
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
    nand0 sg13g2_nand2_1   nand1 sg13g2_nand2_1   nand2 sg13g2_nand2_1   nand3 sg13g2_nand2_1
    nor0  sg13g2_nor2_1    nor1  sg13g2_nor2_1
    inv0  sg13g2_inv_1     inv1  sg13g2_inv_1
    mux0  sg13g2_mux2_1
}

# ----------------------------------------------------------------------------
# Grid points out of macros and their halos
# ----------------------------------------------------------------------------

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_uy - $core_ly) / $spare_pitch))}]
set step_x  [expr {($core_ux - $core_lx) / $columns}]
set step_y  [expr {($core_uy - $core_ly) / $rows}]

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {double([$box xMin]) / $dbu - $spare_halo}] [expr {double([$box yMin]) / $dbu - $spare_halo}] \
        [expr {double([$box xMax]) / $dbu + $spare_halo}] [expr {double([$box yMax]) / $dbu + $spare_halo}]]
}

# A point inside a keep-out moves to the nearest free point, searched on
# growing Manhattan circles in 5 um steps, with room left for the group.
proc spare_point_free {x y} {
    global keepouts core_lx core_ly core_ux core_uy
    if {$x < $core_lx || $x > $core_ux - 40 || $y < $core_ly || $y > $core_uy - 10} {
        return 0
    }
    foreach keepout $keepouts {
        lassign $keepout lx ly ux uy
        if {$x + 40 > $lx && $x < $ux && $y + 10 > $ly && $y < $uy} {
            return 0
        }
    }
    return 1
}

proc spare_point {x y} {
    for {set radius 0.0} {$radius <= 600.0} {set radius [expr {$radius + 5.0}]} {
        for {set dx [expr {-$radius}]} {$dx <= $radius} {set dx [expr {$dx + 5.0}]} {
            set dy [expr {$radius - abs($dx)}]
            foreach py [list [expr {$y + $dy}] [expr {$y - $dy}]] {
                if {[spare_point_free [expr {$x + $dx}] $py]} {
                    return [list [expr {$x + $dx}] $py]
                }
            }
        }
    }
    error "spares: no free point near $x $y"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set tie_master  [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout  8
set spare_count 0
set spare_insts {}
set spare_nets  {}

for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lassign [spare_point [expr {$core_lx + ($column + 0.5) * $step_x}] \
                             [expr {$core_ly + ($row + 0.5) * $step_y}]] x y
        set prefix spare_${row}_${column}

        # Cells side by side from the point, in one or two rows; the
        # legalizer takes them to the nearest free sites.
        set inputs {}
        set offset 0.0
        foreach {name master_name} $spare_cells {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setLocation [expr {int(($x + $offset) * $dbu)}] [expr {int($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
            set offset [expr {$offset + double([$master getWidth]) / $dbu}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }

        # Every input, clocks and resets included, is tied low, at most
        # eight to a tie cell for the kit's fanout limit.
        set tie_index 0
        for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$tie_index]
            $tie setLocation [expr {int(($x + $offset) * $dbu)}] [expr {int($y * $dbu)}]
            $tie setPlacementStatus PLACED
            set offset [expr {$offset + double([$tie_master getWidth]) / $dbu}]
            lappend spare_insts $tie
            set net [odb::dbNet_create $block ${prefix}_low$tie_index]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend spare_nets $net
            incr tie_index
        }
        incr spare_count
    }
}

global_connect
detailed_placement

# The tree builder stops at a flop under dont_touch, and the flops' clocks
# are tied anyway, so only the gates, ties and tie nets are held.
foreach inst $spare_insts {
    if {![string match *_flop* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net $spare_nets {
    set_dont_touch [get_nets [$net getName]]
}

puts "Spares: $spare_count groups on a $columns x $rows grid of [format %.1f $step_x] x [format %.1f $step_y] um"
