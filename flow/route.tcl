# ============================================================================
# route.tcl: global route, repair, decap, antennas and detailed route
# ============================================================================

set ::clock_tree_built 1
set previous 5_cts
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
# Decap
# ----------------------------------------------------------------------------

# Decap goes into the filler gaps before detailed routing, where the router
# sees it. Put in after routing, its Metal1 breaks the kit's M1.b spacing
# to the wires. Plain fill closes what is left of each gap, because the
# placer leaves no gap half filled.
filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The pads' LEF has no antenna values, so wires into an output pad are
# judged by the GDS alone. A margin keeps them clear of the limit.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental
check_antennas -report_file $results/6_1_antennas.rpt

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
