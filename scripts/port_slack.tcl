# ============================================================================
# port_slack.tcl: worst slack of each port group at one corner
# ============================================================================

# The sign-off report gives the worst port path of each kind alone, so the
# integration notes take each group's margin from here. The wires are the
# sign-off run's own extraction of the same corner.

# ----------------------------------------------------------------------------
# Design and wires
# ----------------------------------------------------------------------------

set design_corner $env(PORT_CORNER)
set design_def    $env(PORT_DEF)
source scripts/routed_design.tcl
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
            puts [format "Port: %-13s %-4s %-5s no timed path" $group $design_corner $check]
            if {$kind eq "max"} { incr missing }
            continue
        }
        puts [format "Port: %-13s %-4s %-5s %+9.4f ns  %s to %s" $group $design_corner $check \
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
