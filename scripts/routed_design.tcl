# ============================================================================
# routed_design.tcl: routed chip at one corner, functional mode
# ============================================================================

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The cells are timed with the Liberty of the kit's OpenROAD platform, as in
# the flow and sign-off. The copy under libs.ref has other delay tables.
set platform_libs $env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# The kit's fast SRAM views are characterised at -55 C, the nearest to the
# cells' -40 C.
set corner_libs {
    slow {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
    fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}
if {![info exists design_corner]} {
    set design_corner slow
}
if {![dict exists $corner_libs $design_corner]} {
    puts "ROUTED DESIGN FAIL: unknown corner '$design_corner'"
    exit 1
}
lassign [dict get $corner_libs $design_corner] cell_corner pad_corner sram_corner

set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_liberty $platform_libs/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_def $design_def

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
