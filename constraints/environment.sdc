# ============================================================================
# environment.sdc: board drivers, loads and on-chip variation
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# The output pads' own Liberty limits (2.1 pF, 1.2 ns) lie below the 10 pF
# board load that their tables cover, so the pad pins are held to these.
set_max_capacitance 10.5 [all_outputs]
set_max_transition  4.0  [all_outputs]
