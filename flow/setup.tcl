# ============================================================================
# setup.tcl: libraries, design and constraints for each stage
# ============================================================================

set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set results $env(FLOW_DIR)
set_thread_count $env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}

# The cells are timed with the Liberty of the kit's OpenROAD platform, which
# sign-off reads. The copy under libs.ref has other delay tables, and on the
# release 1.0 layout it read the slow corner's setup slack 0.12 ns lower
# (run extraction_correlation).
set platform_libs $env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_liberty $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists previous]} {
    read_db $results/$previous.odb
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
    foreach master $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    read_verilog $env(FLOW_NETLIST)
    link_design dpd_chip
}

read_sdc $env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# Per-um values of the kit's own fit, for estimates before extraction. Metal1
# gets a token capacitance because the fit gives it a negative one. The vias
# take the cut resistance of the kit's technology LEF, in kilohms: the fit's
# tenth of it read the routed setup slack 0.8 ns better before extraction
# than after on the trial layouts of the smaller outline.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_layer_rc -via Via1     -resistance 20.0E-3
set_layer_rc -via Via2     -resistance 20.0E-3
set_layer_rc -via Via3     -resistance 20.0E-3
set_layer_rc -via Via4     -resistance 20.0E-3
set_layer_rc -via TopVia1  -resistance 4.0E-3
set_layer_rc -via TopVia2  -resistance 2.2E-3
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock  -layers {Metal4 Metal5}

set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf*}
