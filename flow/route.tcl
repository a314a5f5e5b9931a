# ============================================================================
# route.tcl: global route, repair, antennas, decap and detailed route
# ============================================================================

set ::clock_tree_built 1
set previous 5_1_observe
source flow/setup.tcl
source flow/scenes.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 carries the pin access of every cell, so the global router leaves
# part of it and of Metal3 free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

global_route -congestion_report_file $results/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing

report_scenes "Global route before repair"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_scenes "Global route"
report_tns

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The pads' LEF gives their inputs no gate area, so neither the repair nor
# the check sees the long wire from the core to an output pad. Each such net
# gets a diode at the point of the core nearest its pad pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set pad_diodes 0

global_route -start_incremental
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadOut16mA"} continue
    set pin [$inst findITerm c2p]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set box [$pin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4 * $dbu)}]
    set diode [odb::dbInst_create $block $diode_master [$inst getName]_diode]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr pad_diodes
}
global_connect
detailed_placement
puts "Antennas: $pad_diodes diodes at output pad inputs"

# A margin keeps the repaired nets clear of the limit, which the GDS check
# judges on drawn shapes.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental
check_antennas -report_file $results/6_1_antennas.rpt

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

# Decap goes into the filler gaps before detailed routing, where the router
# sees it. Put in after routing, its Metal1 breaks the kit's M1.b spacing
# to the wires. Plain fill closes what is left of each gap, because the
# placer leaves no gap half filled.
filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db  $results/6_1_grt.odb
write_def $results/6_1_grt.def

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc             $results/6_route_drc.rpt \
    -bottom_routing_layer   Metal2 \
    -top_routing_layer      Metal5 \
    -or_seed                1 \
    -verbose                1

check_antennas -report_file $results/6_route_antennas.rpt
check_wiring

write_db  $results/6_route.odb
write_def $results/6_route.def
