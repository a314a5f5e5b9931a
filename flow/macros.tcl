# ============================================================================
# macros.tcl: SRAM places, halos and blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_cy [expr {($core_ly + $core_uy) / 2}]

set halo 40.0

# ----------------------------------------------------------------------------
# Macros by name
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_core\.(u_\w+_ram\d?)\.} [$inst getName] -> owner]} {
        error "macros: [$inst getName] is no SRAM of the core"
    }
    dict set macros $owner $inst
}
if {[dict size $macros] != 7} {
    error "macros: found [dict size $macros] SRAMs, the core has 7"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# R0 has the pins on the south edge and MX on the north edge, so each macro
# faces the logic that uses it. Places are lower-left corners.
lassign [macro_size [dict get $macros u_raw_ram]]   ram2p_width ram2p_height
lassign [macro_size [dict get $macros u_dots_ram0]] dots_width  dots_height
lassign [macro_size [dict get $macros u_acc_ram]]   acc_width   acc_height
lassign [macro_size [dict get $macros u_xtab_ram]]  table_width table_height

set north_row [expr {$ram2p_width + 2 * $table_width + 4 * $halo}]
if {$north_row > $core_ux - $core_lx} {
    error [format "macros: the north row needs %.1f um, the core is %.1f um wide" \
        $north_row [expr {$core_ux - $core_lx}]]
}

# The accumulator's centre lies at 0.4 of the core width, so that the front
# end keeps a strip along the west edge.
set acc_centre 0.40

# The grid fitter streams both dot banks for most of a frame, so both stand
# on the east edge with the fitter between them: u_dots_ram1 in the south
# corner and u_dots_ram0 above the accumulator's halo, facing it. The
# position tables take the north-east corner, side by side and two halos
# apart, beside the decoder that reads them.
set places [list \
    u_raw_ram   R0 $core_lx                          [expr {$core_uy - $ram2p_height}] \
    u_dots_ram0 R0 [expr {$core_ux - $dots_width}]   [expr {$core_cy + $acc_height / 2 + 2 * $halo}] \
    u_bkg_ram   MX $core_lx                          $core_ly \
    u_dots_ram1 MX [expr {$core_ux - $dots_width}]   $core_ly \
    u_acc_ram   R0 [expr {$core_lx + $acc_centre * ($core_ux - $core_lx) - $acc_width / 2}] \
                   [expr {$core_cy - $acc_height / 2}] \
    u_xtab_ram  R0 [expr {$core_ux - $table_width}]  [expr {$core_uy - $table_height}] \
    u_ytab_ram  R0 [expr {$core_ux - 2 * $table_width - 2 * $halo}] [expr {$core_uy - $table_height}] \
]

# Places go down onto the site and row grid of the core, so that the cut rows
# end cleanly.
set site_width 0.48
set row_height 3.78
foreach {owner orient x y} $places {
    set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
    set inst [dict get $macros $owner]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro: %-12s %-32s %s at %9.3f %9.3f" $owner [[$inst getMaster] getName] $orient $x $y]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst [dict values $macros] {
    set box [$inst getBBox]
    set margin [expr {int($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}
