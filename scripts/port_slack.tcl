# ============================================================================
# port_slack.tcl: worst slack of each port group at one corner
# ============================================================================

# The sign-off report gives the worst port path of each kind alone, so the
# integration notes take each group's margin from here. The wires are the
# sign-off run's own extraction of the same corner.

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $env(PORT_CORNER)

set corner_libs {
    slow {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
    fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
    puts "PORT SLACK REPORT FAIL: unknown corner '$corner'"
    exit 1
}
lassign [dict get $corner_libs $corner] cell_corner pad_corner sram_corner

set sram_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Design and wires
# ----------------------------------------------------------------------------

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_def $env(PORT_DEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $env(PORT_SPEF)

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set groups {
    pixel_inputs  from {pix_d[*] pix_fval pix_lval}
    pixel_outputs to   {pix_exp pix_led pix_rst_n pix_stby}
    spi_inputs    from {spi_cs_n spi_mosi}
    spi_miso      to   {spi_miso}
    rst_n         from {rst_n}
    irq           to   {irq}
}

proc worst_path {direction ports kind} {
    set objects [get_ports -quiet $ports]
    if {[llength $objects] == 0} {
        puts "PORT SLACK REPORT FAIL: no port matches '$ports'"
        exit 1
    }
    set paths [find_timing_paths -$direction $objects -path_delay $kind \
                   -sort_by_slack -group_path_count 1]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set missing 0
foreach {group direction ports} $groups {
    foreach kind {max min} {
        set path [worst_path $direction $ports $kind]
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        if {$path eq ""} {
            puts [format "Port: %-13s %-4s %-5s no timed path" $group $corner $check]
            if {$kind eq "max"} { incr missing }
            continue
        }
        puts [format "Port: %-13s %-4s %-5s %+9.4f ns  %s to %s" $group $corner $check \
                  [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
    }
}

# Every group has a setup or maximum-delay path, so a missing one means the
# constraints or the netlist lost it.
if {$missing > 0} {
    puts "PORT SLACK REPORT FAIL: $missing groups without a timed setup path"
    exit 1
}
puts "PORT SLACK REPORT DONE"
