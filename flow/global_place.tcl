# ============================================================================
# global_place.tcl: timing-driven global placement and scan stitching
# ============================================================================

set previous 2_pdn
source flow/setup.tcl

set_routing_layers -signal Metal2-Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The target density keeps about two fifths of the rows beside the macros
# and halos free for buffers, the clock tree and repair.
global_placement -timing_driven -density 0.62 -random_seed 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
source flow/supply.tcl
global_placement -incremental -density 0.62 -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db      $results/3_gplace.odb
write_def     $results/3_gplace.def
write_verilog $results/3_gplace.v
