# ============================================================================
# shift.sdc: scan shift and capture mode
# ============================================================================

# test_mode gives clk to the SPI registers, opens every clock gate and
# bypasses the reset synchronizer. scan_en stays free, so both the shift
# paths and the capture paths (scan_en low) are timed.
set_case_analysis 1 [get_ports test_mode]

# The tester holds spi_sck low, and the clock mux gives clk to the SPI
# registers in its place.
set_case_analysis 0 [get_ports spi_sck]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir environment.sdc]

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------
set test_period 40.0
create_clock -name clk -period $test_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------
# The tester drives every input and strobes every output against clk at its
# pin, and pix_clk is forwarded data here.
set tester_inputs  [get_ports {scan_en scan_in[*] rst_n pix_d[*] pix_fval pix_lval spi_cs_n spi_mosi}]
set tester_outputs [get_ports {scan_out[*] irq pix_clk pix_exp pix_led pix_rst_n pix_stby spi_miso}]
set tester_settle  [expr {0.4 * $test_period}]
set tester_hold    [expr {0.1 * $test_period}]

set_input_delay  -clock clk -max $tester_settle $tester_inputs
set_input_delay  -clock clk -min $tester_hold   $tester_inputs
set_output_delay -clock clk -max $tester_settle $tester_outputs
set_output_delay -clock clk -min 0.0            $tester_outputs
