# ============================================================================
# eco_led.tcl: LED strobe made active low from a spare inverter
# ============================================================================

set ::clock_tree_built 1
set previous final
source flow/setup.tcl
source flow/scenes.tcl

set eco_dir $env(ECO_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# ----------------------------------------------------------------------------
# Frozen timing and placement
# ----------------------------------------------------------------------------

extract_scenes $eco_dir/eco_led_before.spef
report_scenes "ECO before"
report_checks -to [get_ports pix_led] -scenes func_slow -path_delay min_max -fields {slew cap fanout} > $eco_dir/eco_led_before.rpt
report_checks -to [get_ports pix_led] -scenes func_fast -path_delay min_max -fields {slew cap fanout} >> $eco_dir/eco_led_before.rpt

# Every instance keeps its master, place and orientation, which is checked
# again after routing.
set frozen_cells [dict create]
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Pad input and its driver
# ----------------------------------------------------------------------------

set pad     [$block findInst u_pad_pix_led]
set pad_pin [$pad findITerm c2p]
set strobe  [$pad_pin getNet]

set driver_pin NULL
foreach iterm [$strobe getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set driver_pin $iterm
    }
}
if {$driver_pin eq "NULL"} {
    error "ECO: net [$strobe getName] at u_pad_pix_led/c2p has no driver"
}

# The flow's antenna diode at the core edge guards the pad's input, so it
# follows the pad pin onto the new net.
set pad_loads [list $pad_pin]
foreach iterm [$strobe getITerms] {
    if {[[$iterm getInst] getName] eq "[$pad getName]_diode"} {
        lappend pad_loads $iterm
    }
}
puts "ECO: pad u_pad_pix_led/c2p on [$strobe getName], driven by [[$driver_pin getInst] getName]/[[$driver_pin getMTerm] getName]"

# ----------------------------------------------------------------------------
# Nearest free spare inverter
# ----------------------------------------------------------------------------

# A spare is free while its input hangs on its group's tie net and its
# output on nothing. Distance is Manhattan to the pad pin.
set pad_box [$pad_pin getBBox]
set pad_x   [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set pad_y   [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

set spare    NULL
set distance 1e30
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_inv_1" || ![string match spare_*_inv* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || [[$inst findITerm Y] getNet] ne "NULL"} continue
    if {![string match spare_*_low* [$input_net getName]]} continue
    lassign [$inst getLocation] x y
    set length [expr {double(abs($x - $pad_x) + abs($y - $pad_y)) / $dbu}]
    if {$length < $distance} {
        set spare    $inst
        set distance $length
    }
}
if {$spare eq "NULL"} {
    error "ECO: no free spare inverter"
}
set tie_net [[$spare findITerm A] getNet]
puts [format "ECO: spare %s, %.1f um from the pad pin, input tied by %s" [$spare getName] $distance [$tie_net getName]]

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

# The spare and its tie net were held under dont_touch since placement.
global_route -start_incremental

unset_dont_touch [get_cells [$spare getName]]
unset_dont_touch [get_nets [$tie_net getName]]

set inverted [odb::dbNet_create $block eco_pix_led_n]
foreach iterm $pad_loads {
    $iterm disconnect
    $iterm connect $inverted
}
[$spare findITerm A] disconnect
[$spare findITerm A] connect $strobe
[$spare findITerm Y] connect $inverted

# Old wires of every touched net would short or dangle, so they go and the
# router lays each net anew.
set touched [list $strobe $inverted $tie_net]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental

set_dont_touch [get_cells [$spare getName]]
set_dont_touch [get_nets [$tie_net getName]]

puts "ECO: rerouted [join [lmap net $touched {$net getName}] {, }]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Antennas are mended by metal bridges alone, because a repeater or diode
# would be a new cell.
detailed_route \
    -output_drc             $eco_dir/eco_led_drc.rpt \
    -bottom_routing_layer   Metal2 \
    -top_routing_layer      Metal5 \
    -bridge_antennas \
    -or_seed                1 \
    -verbose                1

set wiring_faults [check_wiring]
set antenna_count [check_antennas -report_file $eco_dir/eco_led_antennas.rpt]
puts "ECO: $wiring_faults wiring faults, $antenna_count antenna violations"

# ----------------------------------------------------------------------------
# Metal only
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $frozen_cells $name] || [dict get $frozen_cells $name] ne $now} {
        lappend changed $name
    }
}
set cell_count [llength [$block getInsts]]
if {[llength $changed] > 0 || $cell_count != [dict size $frozen_cells]} {
    error "ECO: cells added, moved or changed: [lrange $changed 0 9]"
}
puts "ECO: $cell_count cells, none added, moved or resized"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_scenes $eco_dir/final.spef
report_scenes "ECO after"
report_tns
report_checks -to [get_ports pix_led] -scenes func_slow -path_delay min_max -fields {slew cap fanout} > $eco_dir/eco_led_after.rpt
report_checks -to [get_ports pix_led] -scenes func_fast -path_delay min_max -fields {slew cap fanout} >> $eco_dir/eco_led_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v
