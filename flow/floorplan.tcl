# ============================================================================
# floorplan.tcl: die, pad ring, tracks and macros
# ============================================================================

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap comes before the die is sized, so that the size follows from the
# scanned netlist, and before the power grid, which the swap cannot follow.
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was derived from the scanned netlist of release 1.2, whose
# register clock gates took the place of most hold multiplexers, at 52.2%
# starting utilization, which puts the placed design within a point of 53%
# (Chitinar-DPD Specification, section 9.1). It is an input of the layout:
# the core is 3,126 sites by 397 rows. The pad
# ring stands 140 um in from the die edge (70 um seal ring offset and 70 um
# bond pad) with pads 180 um deep, and the core ring takes 35 um more, so the
# core's lower left corner lies 355 um in, rounded up to the next site in x
# and the next row in y. The floorplan check holds the placed design to the
# same outline and to 53% +- 1 point.
set ring_offset 140.0
set site_width  0.48
set row_height  3.78
set core_sites  3126
set core_rows   397
set margin_x    [expr {740 * $site_width}]
set margin_y    [expr {94 * $row_height}]
set die_side    2212.0
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $margin_x $margin_y \
                    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core_area [expr {$core_width * $core_height}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, utilization %.3f" \
    $cell_area $macro_area [expr {($cell_area + $macro_area) / $core_area}]]
puts [format "Floorplan: core %.2f x %.2f um (%d rows of %d sites), die %.0f um square" \
    $core_width $core_height $core_rows $core_sites $die_side]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ----------------------------------------------------------------------------
# Pad ring and macros
# ----------------------------------------------------------------------------

source flow/pads.tcl
source flow/macros.tcl

write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
