# ============================================================================
# check_clock_insertion.tcl: core clock insertion delay from its pad
# ============================================================================

# The specification caps the core clock's insertion delay, from the clk pin
# through its pad and tree to every register and SRAM clock pin, at 3.5 ns
# at the slow corner. The routed DEF is extracted here and timed with the
# functional SDC, derates included.

set limit_ns 3.5

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

set design_def $env(CHECK_DEF)
source scripts/routed_design.tcl

# The flow's extraction rules hold one nominal corner, and the slow corner's
# maximum RC is taken as its capacitance times 1.12, as sign-off takes it.
# The wires go to the timer through SPEF, which the extractor alone does not
# hand over.
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $env(CHECK_SPEF)
read_spef $env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Clock pins of clk
# ----------------------------------------------------------------------------

# The registers of clk include the SRAMs' clock pins where the timer sees
# them as registers, so each pin is taken once by name.
set clock_pins [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        lappend clock_pins $pin
    }
}
set unique_pins [dict create]
foreach pin $clock_pins {
    dict set unique_pins [get_full_name $pin] $pin
}
set clock_pins [dict values $unique_pins]

set count   0
set worst   -1.0
set worst_pin ""
set missing 0
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
        incr missing
        puts "Insertion: no clk arrival at [get_full_name $pin]"
        continue
    }
    incr count
    if {$arrival > $worst} {
        set worst $arrival
        set worst_pin [get_full_name $pin]
    }
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Printed for the record only: sign-off judges the spread of these arrivals.
# Clocks, the asynchronous reset and the test pins, which case analysis
# holds, are no data ports in function.
set port_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|spi_sck|rst_n|test_mode|scan_en|scan_in.*)$} [get_full_name $port]]} {
        lappend port_inputs $port
    }
}
set port_pins {}
foreach path_end [find_timing_paths -from $port_inputs -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [[$path_end vertex] pin]
}
# An output path's pins run back from the port and through the launching
# clock's tree, so its register is the last one met on the way back.
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_property $pin is_register_clock]} {
            lappend port_pins $pin
            break
        }
    }
}

set port_arrivals {}
foreach port_pin $port_pins {
    foreach pin [get_pins -of_objects [get_cells -of_objects $port_pin] -filter "is_clock"] {
        set clock_names {}
        foreach clock [get_property $pin clocks] {
            lappend clock_names [get_full_name $clock]
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e20 && "clk" in $clock_names} {
            dict set port_arrivals [get_full_name $pin] $arrival
        }
    }
}
set port_arrivals [dict values $port_arrivals]
if {[llength $port_arrivals] > 0} {
    set mean [expr {[::tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    set spread 0.0
    foreach arrival $port_arrivals {
        set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    puts [format "Insertion: %d port registers on clk, mean %.3f ns, furthest %.3f ns from it" \
        [llength $port_arrivals] $mean $spread]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "Insertion: %d clock pins of clk, largest %.3f ns at %s, limit %.1f ns" \
    $count $worst $worst_pin $limit_ns]
if {$count == 0 || $missing > 0 || $worst > $limit_ns} {
    puts "CLOCK INSERTION CHECK FAIL"
    exit 1
}
puts "CLOCK INSERTION CHECK PASS"
