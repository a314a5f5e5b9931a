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
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $results/4_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/4_place_paths.rpt

write_db      $results/4_place.odb
write_def     $results/4_place.def
write_verilog $results/4_place.v
