# ============================================================================
# synth_unit.tcl: synthesis of one unit with its submodules kept
# ============================================================================

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $env(UNIT_DIR)
set_thread_count $env(UNIT_THREADS)

# The cells' Liberty is the copy of the kit's OpenROAD platform, which the
# layout and sign-off read, because its delay tables differ from the kit's.
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Same cells and register rules as the chip's synthesis
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every submodule stays a module of its own, so that cells count by module.
set_keep_hierarchy -all

set parameters {}
foreach parameter $env(UNIT_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $env(UNIT_TOP) {*}$parameters -arrays bits {*}$env(UNIT_RTL)
link_design

# The unit's ports are timed as register ends of the core clock.
create_clock -name clk -period $env(UNIT_PERIOD) [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

synthesize
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
stat > $out/stat.rpt
write_netlist -paths $out/$env(UNIT_TOP).v
