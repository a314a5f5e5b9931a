# ============================================================================
# cts.tcl: clock trees, then timing repair on propagated clocks
# ============================================================================

set previous 4_place
source flow/setup.tcl
source flow/scenes.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

source flow/spares.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so no leaf buffer
# takes more than 8 sinks. Plain buffers only: inverters would turn the
# gated branches' edges, which the clock gates' latch timing forbids.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
    -buf_list             $clock_buffers \
    -root_buf             sg13g2_buf_16 \
    -sink_clustering_size 8 \
    -no_inverters \
    -apply_ndr            none \
    -max_skew             0.25

report_cts -out_file $results/5_cts_tree.rpt

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Until the tree exists the SDC gives pix_clk a stand-in latency for its
# divider and pad, so every mode's SDC is read again with the tree flagged,
# and its clocks are propagated.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# SRAM inputs need up to 0.9 ns of hold at the slow corner, and the
# estimate before routing misses part of it, so hold is repaired with
# 0.1 ns in hand.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin 0.1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes "CTS"
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $results/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $results/5_cts_hold.rpt
report_clock_skew
report_clock_latency -clock clk
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $results/5_cts.odb
write_def $results/5_cts.def
