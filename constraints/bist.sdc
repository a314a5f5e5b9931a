# ============================================================================
# bist.sdc: at-speed memory BIST mode
# ============================================================================

# BIST differs from function only in the collars' enable registers, which
# the host sets over SPI. The SRAMs' Liberty times the functional and BIST
# ports apart, with no arc that depends on BIST_EN, so a constant on those
# registers would remove no path. The mode therefore keeps the functional
# constraints, and its own report holds the BIST paths at 8.68 ns. Test
# pins are tied low on the board, as in function.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir interfaces.sdc]

# The test pins are constants here. Their input delays only keep the logic
# behind them timed in synthesis, which otherwise puts no clock gate on
# registers cleared through the reset's test bypass.
set_input_delay -clock clk 0.0 [get_ports {test_mode scan_en scan_in[*]}]
