# ============================================================================
# check_spares.tcl: spare groups, their ties and their reach
# ============================================================================

# Every placed logic cell must lie within 150 um (Manhattan, cell centre to
# the group's outline) of a spare group. A group holds two scan flops, four
# NAND2, two NOR2, two inverters and one MUX2, and every input of these,
# clocks included, is driven by a tie-low cell.

set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reach_um 150.0

set group_needs {
    sg13g2_sdfrbpq_1 2
    sg13g2_nand2_1   4
    sg13g2_nor2_1    2
    sg13g2_inv_1     2
    sg13g2_mux2_1    1
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
    global faults
    incr faults
    if {$faults <= 20} {
        puts "Spares: $text"
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set groups {}
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    } elseif {![string match sg13g2_fill_* [$master getName]]
              && ![string match sg13g2_decap_* [$master getName]]} {
        lappend logic_cells $inst
    }
}

set outlines {}
dict for {group insts} $groups {
    set kinds {}
    set lx 1e30
    set ly 1e30
    set ux -1e30
    set uy -1e30
    foreach inst $insts {
        set master_name [[$inst getMaster] getName]
        dict incr kinds $master_name
        set box [$inst getBBox]
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set uy [expr {max($uy, [$box yMax])}]
        if {$master_name eq "sg13g2_tielo"} continue
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
            fault "[$inst getName] is not placed"
        }

        # Each input is held low by a tie cell.
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [[$driver getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_tielo]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                fault "[$inst getName]/[$mterm getName] is not tied low"
            }
        }
    }
    foreach {kind count} $group_needs {
        set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        if {$found != $count} {
            fault "$group has $found $kind, needs $count"
        }
    }
    lappend outlines [list [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] \
                           [expr {double($ux) / $dbu}] [expr {double($uy) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

set worst 0.0
set worst_cell ""
foreach inst $logic_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e30
    foreach outline $outlines {
        lassign $outline lx ly ux uy
        set distance [expr {max($lx - $x, 0.0, $x - $ux) + max($ly - $y, 0.0, $y - $uy)}]
        set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
    if {$nearest > $reach_um} {
        fault [format "%s at (%.1f, %.1f) is %.1f um from the nearest group" [$inst getName] $x $y $nearest]
    }
}

puts [format "Spares: %d groups, %d logic cells, furthest %.1f um (%s), limit %.0f um" \
    [dict size $groups] [llength $logic_cells] $worst $worst_cell $reach_um]
if {[dict size $groups] == 0 || [llength $logic_cells] == 0 || $faults > 0} {
    puts "Spares: $faults faults"
    puts "SPARE CHECK FAIL"
    exit 1
}
puts "SPARE CHECK PASS"
