# ============================================================================
# pdn.tcl: core ring, straps, rails and SRAM grids
# ============================================================================

set previous 1_floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

source flow/supply.tcl

# ----------------------------------------------------------------------------
# Supply pins on the pads
# ----------------------------------------------------------------------------

# Each supply pad gets a pin of its net on TopMetal2 where the bond pad lands
# (70 by 3 um, where a signal pad has its terminal on Metal5), so that the core
# grid is fed from the ten core supply pads alone and the pad ring from its own
# eight.
set die [$block getDieArea]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach {net_name kind type} {VDD vdd POWER VSS vss GROUND IOVDD iovdd POWER IOVSS iovss GROUND} {
    set net [$block findNet $net_name]
    set terminal [odb::dbBTerm_create $net $net_name]
    $terminal setIoType INOUT
    $terminal setSigType $type
    foreach inst [$block getInsts] {
        if {![regexp "^u_pad_\[a-z\]+_${kind}\[0-9\]+$" [$inst getName]]} continue
        set box [$inst getBBox]
        set lx [$box xMin]
        set ly [$box yMin]
        set ux [$box xMax]
        set uy [$box yMax]
        set inset [expr {5 * $dbu}]
        set depth [expr {3 * $dbu}]
        if {$ly == [$die yMin] + 140 * $dbu} {
            set shape [list [expr {$lx + $inset}] $ly [expr {$ux - $inset}] [expr {$ly + $depth}]]
        } elseif {$uy == [$die yMax] - 140 * $dbu} {
            set shape [list [expr {$lx + $inset}] [expr {$uy - $depth}] [expr {$ux - $inset}] $uy]
        } elseif {$lx == [$die xMin] + 140 * $dbu} {
            set shape [list $lx [expr {$ly + $inset}] [expr {$lx + $depth}] [expr {$uy - $inset}]]
        } else {
            set shape [list [expr {$ux - $depth}] [expr {$ly + $inset}] $ux [expr {$uy - $inset}]]
        }
        set pin [odb::dbBPin_create $terminal]
        odb::dbBox_create $pin $top_layer {*}$shape
        $pin setPlacementStatus FIRM
    }
    puts "Grid: $net_name has [llength [$terminal getBPins]] pad pins"
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS

# The ring sits in the 35 um between the pads and the core and is joined to
# every pad's supply rails, which the ten supply pads feed.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 3.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0  -pitch 75.6 -offset 18.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0  -pitch 75.6 -offset 18.0 \
    -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4 across the whole macro, so
# Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS IOVDD IOVSS} {
    if {![check_power_grid -net $net -floorplanning -error_file $results/2_pdn_$net.rpt]} {
        error "grid: $net has shapes that are not joined, see 2_pdn_$net.rpt"
    }
}

write_db  $results/2_pdn.odb
write_def $results/2_pdn.def
