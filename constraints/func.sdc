# ============================================================================
# func.sdc: functional mode
# ============================================================================

# Test pins are tied low on the board, so the clock mux gives spi_sck to
# the SPI registers and every scan flop takes its functional input.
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
