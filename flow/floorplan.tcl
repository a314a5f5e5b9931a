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
# Die size
# ----------------------------------------------------------------------------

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

# Repair and scan buffers add about 2.8% to the cell area by legal placement,
# so the core is sized at 52.2%, which puts both the floorplan and the placed
# design within a point of 53%.
set utilization 0.522
set site_width  0.48
set row_height  3.78
set core_side   [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_sites  [expr {int(round($core_side / $site_width))}]
set core_rows   [expr {int(round($core_side / $row_height))}]
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# The pad ring takes 320 um a side (70 um seal ring offset, 70 um bond pad,
# 180 um pad) and the core ring 35 um more. The core's corner goes up to the
# next site in x and the next row in y, where the rows need it to stand.
set ring_offset 140.0
set pad_depth   180.0
set core_ring   35.0
set core_space  [expr {$ring_offset + $pad_depth + $core_ring}]
set margin_x    [expr {ceil($core_space / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_space / $row_height) * $row_height}]
set die_side    [expr {ceil(max($core_width + 2 * $margin_x, $core_height + 2 * $margin_y))}]

# The west edge holds 15 pads of 80 um with a filler of at least 1 um beside
# each. Where that needs the larger die, the core grows to fill it.
set pad_side [expr {2 * ($ring_offset + $pad_depth) + 15 * 80.0 + 16 * 1.0}]
if {$pad_side > $die_side} {
    set die_side    [expr {ceil($pad_side)}]
    set core_sites  [expr {int(($die_side - 2 * $margin_x) / $site_width)}]
    set core_rows   [expr {int(($die_side - 2 * $margin_y) / $row_height)}]
    set core_width  [expr {$core_sites * $site_width}]
    set core_height [expr {$core_rows * $row_height}]
    puts "Floorplan: the pad ring sets the die"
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
