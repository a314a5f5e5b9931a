# ============================================================================
# eco.tcl: timing repair on extracted wires of the routed design
# ============================================================================

set ::clock_tree_built 1
set previous 6_route
source flow/setup.tcl
source flow/scenes.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Port nets end on the pads' own pin shapes without a wire, which the
# extractor counts as open, so it only warns here. check_wiring and the
# router's check judge the wiring.
extract_scenes $results/6_2_eco_before.spef
report_scenes "ECO before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Decap and fill leave no room for new cells, so they come out for the
# repair and go back before the changed nets are routed.
remove_fillers
global_route -start_incremental

# Slew and capacitance are repaired on the nominal wires. On the factor-2
# wires the long reset and SPI nets read slews that the repair met with chains
# of buffers in series, which cost the nominal setup 1.5 to 2.3 ns in the
# trial layouts of the smaller outline.
repair_design -slew_margin 5 -cap_margin 5

# Setup and hold are repaired on the coupling bound, so that they still close
# with every aggressor switching. The repair prices new and moved nets on
# global routes without coupling, and the bound lost up to 0.06 ns to the
# detailed routes that followed, so both keep a margin.
bound_scenes $results/6_2_eco_before.spef
report_bounds "ECO bound before"
report_tns
repair_timing -setup -setup_margin 0.1
repair_timing -hold  -hold_margin 0.05
detailed_placement
global_route -end_incremental

filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route \
    -output_drc             $results/6_2_eco_drc.rpt \
    -bottom_routing_layer   Metal2 \
    -top_routing_layer      Metal5 \
    -or_seed                1 \
    -verbose                1
check_antennas -report_file $results/6_2_eco_antennas.rpt
check_wiring

extract_scenes $results/6_2_eco.spef
report_scenes "ECO after"
bound_scenes $results/6_2_eco.spef
report_bounds "ECO bound after"
report_tns

write_db  $results/6_2_eco.odb
write_def $results/6_2_eco.def
