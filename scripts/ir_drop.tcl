# ============================================================================
# ir_drop.tcl: static drop per core rail on one load
# ============================================================================

set load    $env(IR_LOAD)
set out_dir $env(IR_DIR)
set_thread_count $env(IR_THREADS)

# ----------------------------------------------------------------------------
# Layout and typical libraries
# ----------------------------------------------------------------------------

source scripts/typical_design.tcl

read_def $env(IR_DEF)
read_sdc $env(IR_SDC)

# A routed layout brings its extracted wires. Before routing, wires are
# estimated from placement with the technology LEF's values.
if {$env(IR_SPEF) ne ""} {
    read_spef $env(IR_SPEF)
} else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock  -layer Metal4
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

if {$load eq "functional"} {
    read_saif -scope $env(IR_SCOPE) $env(IR_SAIF)
    report_activity_annotation -report_unannotated
} elseif {$load eq "scan"} {
    # Random fill leaves each chain holding independent bits, so each scan
    # flop's output changes in half of the shift cycles. The scan inputs do
    # the same, and the tester holds every functional input.
    set_case_analysis 1 [get_ports scan_en]
    set_power_activity -input -activity 0.0 -duty 0.5
    set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
    set_power_activity -pins [all_registers -edge_triggered -output_pins] -activity 0.5 -duty 0.5
} elseif {$load eq "pattern"} {
    # One shift or capture window of the delivered patterns, recorded by
    # the pattern bench at the tester's rate.
    read_saif -scope $env(IR_SCOPE) $env(IR_SAIF)
    report_activity_annotation -report_unannotated
} else {
    error "IR_LOAD must be functional, scan or pattern, not $load"
}

# Output pads draw their drive current from the I/O supply, so their own
# power is left out of the core rails.
set_power_activity -pins [get_pins u_pad_*/pad] -density 0.0 -duty 0.5

report_power

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------

set supply 1.2
set scale  $env(IR_SCALE)
set limit  [expr {$env(IR_LIMIT_PCT) / 100.0 * $supply}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set result [open $out_dir/result.txt.part w]
foreach {net nominal} [list VDD $supply VSS 0.0] {
    analyze_power_grid -net $net -voltage_file $out_dir/$net.csv -error_file $out_dir/$net.err

    # The worst node is found in the node voltages, not in the printed
    # summary, so that its place is known too.
    set worst  -1.0
    set where  ""
    set nodes  0
    set csv [open $out_dir/$net.csv r]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {abs($voltage - $nominal)}]
        incr nodes
        if {$drop > $worst} {
            set worst $drop
            set where "$instance ($x, $y)"
        }
    }
    close $csv
    if {$nodes == 0} {
        error "no node voltages for $net"
    }

    set scaled  [expr {$worst * $scale}]
    set verdict [expr {$scaled <= $limit ? "PASS" : "FAIL"}]
    set line [format "IR %s %s worst %.2f mV scaled %.2f mV (%.2f%% of %.1f V) limit %.1f mV %s at %s" \
        $load $net [expr {$worst * 1e3}] [expr {$scaled * 1e3}] [expr {$scaled / $supply * 100}] \
        $supply [expr {$limit * 1e3}] $verdict $where]
    puts $line
    puts $result $line
}
close $result
file rename -force $out_dir/result.txt.part $out_dir/result.txt
