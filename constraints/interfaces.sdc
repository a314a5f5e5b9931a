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

# Before the clock tree is built the clocks are ideal, and pix_clk would lack
# the divider register and output pad (5.1 ns at the slow corner) that the
# pixel data paths carry. That delay stands in as its source latency until
# the tree exists, and is then measured.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 5.1 [get_clocks pix_clk]
}

# ----------------------------------------------------------------------------
# SPI clock
# ----------------------------------------------------------------------------
set spi_period 100.0
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]

# test_mode selects spi_sck at the SPI clock mux, and the mux's clk arc is cut
# too, because the timer's clock search does not follow the constant and
# would give the SPI registers both clocks.
set_disable_timing -from A1 -to X [get_cells u_core.u_clkrst.u_spi_clk_mux.u_cell]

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

# The front end's sampling registers load only on the phase-0 edge that
# follows the sensor's launch, a full pixel period later (assertion
# sampled_on_phase0 in pix_capture). Setup moves to the fourth core edge, and
# hold stays on the launch edge.
set_multicycle_path 4 -setup -end -from $pixel_inputs -to [get_clocks clk]
set_multicycle_path 3 -hold  -end -from $pixel_inputs -to [get_clocks clk]

# The sensor outputs are registers that load only on phase-1 edges, one core
# cycle after pix_clk rises (assertion outputs_on_phase1 in pix_strobe, and
# the testbench's pin monitor). Setup runs from the phase-1 edge to the next
# pix_clk edge, and hold is judged against the pix_clk edge one core cycle
# before the launch.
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
set spi_registers [all_registers -clock spi_sck]
set_max_delay $core_period -ignore_clock_latency -from $spi_registers -to [get_clocks clk]
set_false_path -hold -from $spi_registers -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# spi_cs_n also reaches the core through sync_2ff, which arms the SPI reset.
# It is bounded to half an SCK period from the falling edge that it is timed
# against, its input delay included, and has no hold check there.
set_max_delay [expr {$spi_period / 2}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Reset and interrupt
# ----------------------------------------------------------------------------
set host_budget [expr {0.4 * $core_period}]

set_input_delay  -clock clk -max $host_budget [get_ports rst_n]
set_input_delay  -clock clk -min 0.0          [get_ports rst_n]
set_output_delay -clock clk -max $host_budget [get_ports irq]
set_output_delay -clock clk -min 0.0          [get_ports irq]

# rst_n is asynchronous, and its release is resynchronized by sync_2ff,
# whose first stage may go metastable. It is bounded to one core period from
# the board's edge at the synchronizer's clear pins, its input delay
# included, and has no removal check. The bound names those pins because
# one from rst_n alone would also cover every path through the flops' clear
# pins, where synthesis then keeps each hold multiplexer instead of a clock
# gate. Synthesis keeps the synchronizer as a module, finds no such pin and
# drops the line.
set rst_sync_clears [get_pins -hierarchical *u_rst_sync*/RESET_B]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $rst_sync_clears
set_false_path -hold -from [get_ports rst_n]

# The irq register loads only on phase-0 edges (assertion irq_on_phase0 in
# host_regs, and the testbench's pin monitor), so the output has four core
# cycles and hold stays on the launch edge.
set_multicycle_path 4 -setup -to [get_ports irq]
set_multicycle_path 3 -hold  -to [get_ports irq]
