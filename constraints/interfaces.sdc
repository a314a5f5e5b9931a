# ============================================================================
# interfaces.sdc: functional clocks, port budgets and crossings
# ============================================================================

# Every port is at a pad, so each budget counts from its clock at the pin and
# the clock pad and tree stand inside it.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set core_period 8.68
create_clock -name clk -period $core_period [get_ports clk]

# ----------------------------------------------------------------------------
# Pixel clock
# ----------------------------------------------------------------------------
# pix_clk is defined on its output port, so its latency holds the clock pad,
# tree, divider register and output pad, and pixel data counts from that pin.
create_generated_clock -name pix_clk -source [get_ports clk] -divide_by 4 [get_ports pix_clk]

# ----------------------------------------------------------------------------
# SPI clock
# ----------------------------------------------------------------------------
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Pixel interface
# ----------------------------------------------------------------------------
set pixel_inputs  [get_ports {pix_d[*] pix_fval pix_lval}]
set pixel_outputs [get_ports {pix_exp pix_led pix_rst_n pix_stby}]
set pixel_budget  22.5

set_input_delay  -clock pix_clk -max $pixel_budget $pixel_inputs
set_input_delay  -clock pix_clk -min 0.0           $pixel_inputs
set_output_delay -clock pix_clk -max $pixel_budget $pixel_outputs
set_output_delay -clock pix_clk -min 0.0           $pixel_outputs

# The front end's input registers load only with phase0, on the core edge
# that raises pix_clk next, a full pixel period after the sensor's launch, and
# an RTL assertion in pix_fe holds them to it. Setup moves to the fourth core
# edge, and hold stays on the launch edge.
set_multicycle_path 4 -setup -end -from $pixel_inputs -to [get_clocks clk]
set_multicycle_path 3 -hold  -end -from $pixel_inputs -to [get_clocks clk]

# The sensor outputs are registers that load only on phase-1 edges, one core
# cycle after pix_clk rises, and the bench's pin monitor fails a run on any
# other change. Setup is launched from the phase-1 edge and captured by the
# next pix_clk edge, and hold is judged against the pix_clk edge one core
# cycle before the launch.
set_multicycle_path 3 -setup -start -from [get_clocks clk] -to $pixel_outputs
set_multicycle_path 3 -hold  -start -from [get_clocks clk] -to $pixel_outputs

# ----------------------------------------------------------------------------
# SPI interface
# ----------------------------------------------------------------------------
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set spi_budget 45.0

set_input_delay  -clock spi_sck -clock_fall -max $spi_budget $spi_inputs
set_input_delay  -clock spi_sck -clock_fall -min 0.0         $spi_inputs
set_output_delay -clock spi_sck -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0         [get_ports spi_miso]

# Requests, addresses and data cross between the SPI and core registers as
# held words qualified by a sync_2ff level, so each path is bounded to one
# core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# ----------------------------------------------------------------------------
# Reset and interrupt
# ----------------------------------------------------------------------------
set host_budget [expr {0.4 * $core_period}]

set_input_delay  -clock clk -max $host_budget [get_ports rst_n]
set_input_delay  -clock clk -min 0.0          [get_ports rst_n]
set_output_delay -clock clk -max $host_budget [get_ports irq]
set_output_delay -clock clk -min 0.0          [get_ports irq]

# The release of rst_n is resynchronized by sync_2ff, whose first stage may
# go metastable, so only recovery is timed.
set_false_path -hold -from [get_ports rst_n]

# The irq register loads only on phase-0 edges, and the bench's pin monitor
# fails a run on any other change, so the output has four core cycles and
# hold stays on the launch edge.
set_multicycle_path 4 -setup -to [get_ports irq]
set_multicycle_path 3 -hold  -to [get_ports irq]
