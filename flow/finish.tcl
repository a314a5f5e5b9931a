# ============================================================================
# finish.tcl: filled rows, final checks and the routed views
# ============================================================================

set ::clock_tree_built 1
set previous 6_2_eco
source flow/setup.tcl
source flow/scenes.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Decap and fill were placed before detailed routing. A gap left now would
# be a cell moved by the ECO, and only plain fill may go in after routing.
filler_placement -prefix FILLER_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set block [ord::get_db_block]
set fill_count  0
set decap_count 0
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        sg13g2_decap_* { incr decap_count }
        sg13g2_fill_*  { incr fill_count }
    }
}
puts "Finish: $decap_count decap cells, $fill_count fill cells"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set wiring_faults [check_wiring]
set antenna_count [check_antennas -report_file $results/7_finish_antennas.rpt]
puts "Finish: $wiring_faults wiring faults, $antenna_count antenna violations"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Port nets end on the pads' own pin shapes without a wire, which the
# extractor counts as open, so it only warns here.
extract_scenes $results/final.spef
report_scenes "Finish"
report_tns
report_clock_latency -clock clk
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/7_finish_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $results/7_finish_hold.rpt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db      $results/7_finish.odb
write_def     $results/7_finish.def
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v
foreach mode $modes {
    write_sdc -mode $mode $results/final_$mode.sdc
}
