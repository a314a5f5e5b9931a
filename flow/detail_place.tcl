# ============================================================================
# detail_place.tcl: design repair, legal placement and timing
# ============================================================================

set previous 3_gplace
source flow/setup.tcl

set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, load and fan-out, which also gives the scan enable its buffer tree.
repair_design -slew_margin 10 -cap_margin 10

detailed_placement

# Setup against ideal clocks, mostly by sizing the cells of long logic paths.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
source flow/supply.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area

set placed_cells 0
set placed_area  0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    incr placed_cells
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Placement: %d placed cells, %.0f um2" $placed_cells $placed_area]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $results/4_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/4_place_paths.rpt

# Port paths are timed against ideal clocks here, while their budgets count
# the clock pad and tree on both sides, so register paths are reported alone.
report_checks -path_delay max -from [all_registers] -to [all_registers] \
    -group_path_count 5 -fields {slew cap fanout} > $results/4_place_internal.rpt
set internal_wns 1e30
set internal_tns 0.0
foreach path_end [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path_end slack]
    set internal_wns [expr {min($internal_wns, $slack)}]
    if {$slack < 0} {
        set internal_tns [expr {$internal_tns + $slack}]
    }
}
puts "Placement: register paths worst slack [sta::format_time $internal_wns 3], total negative [sta::format_time $internal_tns 3]"

write_db      $results/4_place.odb
write_def     $results/4_place.def
write_verilog $results/4_place.v

# ----------------------------------------------------------------------------
# Routability
# ----------------------------------------------------------------------------

# A global route of a copy tells whether the floorplan leaves room for the
# wires. Metal2 and Metal3 lose most capacity to cell pins and the grid's vias.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set routable [check_routability -report_file $results/4_place_congestion.rpt]
puts "Placement: global route [expr {$routable ? {clean} : {overflows, see 4_place_congestion.rpt}}]"
