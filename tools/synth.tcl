# ============================================================================
# synth.tcl: synthesis of the chip for the layout
# ============================================================================

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $env(SYN_DIR)
set top $env(SYN_TOP)
set_thread_count $env(SYN_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}

# The cells' Liberty is the copy of the kit's OpenROAD platform, which the
# layout and sign-off read, because its delay tables differ from the kit's.
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads would otherwise serve as buffers, and scan flops are put in by the
# layout's scan step, so synthesis uses neither. Register clock gates are
# the scan-ready latch gate alone.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and count, so that the sign-off tools can pair
# them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across the units, and each cell is then given to the unit
# that it serves, so that the flat netlist names cells by unit.
set_keep_hierarchy -all -across

# Bits of unpacked arrays are named as the sign-off RTL reader names them: a
# memory by row and bit, any other array by its bit over the whole array, so
# that the RTL comparison pairs every register by name.
read_rtl -top $top -arrays bits {*}$env(SYN_RTL)
link_design

# Pads of inputs that only the scan chains read are kept as well.
set_dont_touch [get_cells u_pad_*]
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set_dont_touch $gate
}

read_sdc -read_dir /opt/signoff $env(SYN_SDC)

# Registers that share an enable get a clock gate instead of their hold
# multiplexers, from four bits up. The gate's test enable is tied low here
# and taken to scan_en by the layout's scan step.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage > $out/cells.rpt
write_netlist -flat -paths $out/$top.v

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Units are the instances of the core, read from the netlist's cell names.
# Cells of the core's own level count as core, and the pad ring and the
# macros are left out.
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^  (sg13g2_\w+) \\?(\S+)} $line -> ref name]} continue
    if {[string match u_pad_* $name]} continue
    set path [split [regsub {^u_core\.} $name {}] .]
    if {[llength $path] == 1} {
        set unit core
    } else {
        set unit [regsub {\[[0-9]+\]$} [lindex $path 0] {}]
    }
    if {![info exists count($unit)]} {
        set count($unit) 0
        set flops($unit) 0
        set area($unit) 0.0
    }
    incr count($unit)
    set area($unit) [expr {$area($unit) + [get_property [get_lib_cells $ref] area]}]
    if {[string match sg13g2_df* $ref]} {
        incr flops($unit)
    }
}
close $netlist

set report [open $out/units.rpt w]
puts $report [format "%-16s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [array names count]] {
    puts $report [format "%-16s %8d %8d %12.1f" $unit $count($unit) $flops($unit) $area($unit)]
    incr total_cells $count($unit)
    incr total_flops $flops($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-16s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
close $report
