# ============================================================================
# check_floorplan.tcl: placed design against the floorplan and scan plan
# ============================================================================

set kit      $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $env(CHECK_DEF)
set failures 0

# A rule listed in the pending file as check-floorplan/RULE is printed as open
# and lets the run pass. A listed rule that passes fails the run instead.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^check-floorplan/(\S+)} $line -> rule]} {
            dict set pending $rule 0
        }
    }
    close $file
}

proc report {name ok text} {
    global failures pending
    if {$ok} {
        puts "PASS $name: $text"
    } elseif {[dict exists $pending $name]} {
        puts "OPEN $name: $text"
        dict set pending $name 1
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box_area {box} {
    expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set utilization_target 53.0
set utilization_margin 1.0

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
    } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap)_} $name]} {
        set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
        incr cell_count
    }
}
# The target holds for the placement. Clock tree, hold repair and spares add
# to a routed layout, whose figure is printed and not judged.
set utilization [expr {100.0 * ($cell_area + $macro_area) / [box_area $core]}]
set utilization_text [format "%.2f%% of the core (%d cells, %.0f um2 of cells, %.0f um2 of SRAM), target %.0f%% +- %.0f" \
    $utilization $cell_count $cell_area $macro_area $utilization_target $utilization_margin]
if {[info exists env(CHECK_ROUTED)] && $env(CHECK_ROUTED)} {
    puts "NOTE utilization: $utilization_text, judged at placement only"
} else {
    report utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] $utilization_text
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline of release 1.2 (Chitinar-DPD Specification, section 9.1): a
# 2,212 um square die, and a core of 3,126 sites by 397 rows whose lower left
# corner stands 355.20 um and 355.32 um in from the die's. The figures are
# written out here rather than read from the floorplan script, so that a
# changed script shows as a failure.
set frozen_die  {0.0 0.0 2212.0 2212.0}
set frozen_core {355.20 355.32 1855.68 1855.98}
set die_now  [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_now [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
proc same_box {a b} {
    foreach x $a y $b {
        if {abs($x - $y) > 0.0005} { return 0 }
    }
    return 1
}
report outline_die [same_box $die_now $frozen_die] \
    [format "die (%.3f %.3f) to (%.3f %.3f) um, frozen (%.3f %.3f) to (%.3f %.3f) um" {*}$die_now {*}$frozen_die]
report outline_core [same_box $core_now $frozen_core] \
    [format "core (%.3f %.3f) to (%.3f %.3f) um, frozen (%.3f %.3f) to (%.3f %.3f) um" {*}$core_now {*}$frozen_core]

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------
# Each edge in placement order: west and east from north to south, north and
# south from west to east.
set pad_order {
    west  {pix_rst_n pix_stby pix_exp pix_led pix_d7 pix_d6 pix_d5 pix_d4 pix_clk
           pix_d3 pix_d2 pix_d1 pix_d0 pix_fval pix_lval}
    north {IOVDD IOVSS VDD VSS scan_in0 scan_in1 clk test_mode scan_en scan_in2
           scan_in3 VDD VSS}
    east  {IOVDD VDD spi_cs_n spi_sck spi_mosi spi_miso irq rst_n VSS IOVSS}
    south {IOVDD IOVSS VDD VSS scan_out0 scan_out1 scan_out2 scan_out3 VDD VSS
           IOVDD IOVSS}
}
set output_pads {pix_rst_n pix_stby pix_exp pix_led pix_clk spi_miso irq
                 scan_out0 scan_out1 scan_out2 scan_out3}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

set found {west {} north {} east {} south {}}
set wrong_master {}
set wrong_edge_name {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_pad_(.+)$} $name -> label]} continue
    set master [[$inst getMaster] getName]

    # The routing stages put an antenna diode beside each output pad's
    # input, named after its pad. It stands in the core, not in the ring.
    if {[string match *_diode $label] && $master eq "sg13g2_antennanp"} continue

    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set gaps [list \
        west  [expr {$x - $die_lx}] \
        east  [expr {$die_ux - $x}] \
        south [expr {$y - $die_ly}] \
        north [expr {$die_uy - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]

    if {[regexp {^(west|north|east|south)_(vdd|vss|iovdd|iovss)\d+$} $label -> named_edge kind]} {
        set label [string toupper $kind]
        if {$named_edge ne $edge} {
            lappend wrong_edge_name "$name on $edge"
        }
        set expected [dict get $supply_masters $label]
    } elseif {$label in $output_pads} {
        set expected sg13g2_IOPadOut16mA
    } else {
        set expected sg13g2_IOPadIn
    }
    if {$master ne $expected} {
        lappend wrong_master "$name is $master"
    }
    set along [expr {$edge in {west east} ? -$y : $x}]
    dict lappend found $edge [list $along $label]
}

set pad_count 0
dict for {edge expected} $pad_order {
    set placed [lmap pad [lsort -real -index 0 [dict get $found $edge]] {lindex $pad 1}]
    incr pad_count [llength $placed]
    report pad_order_$edge [expr {$placed eq [lrange $expected 0 end]}] \
        "[llength $placed] pads: [join $placed { }]"
}
report pad_count [expr {$pad_count == 50}] "$pad_count pads"
report pad_cells [expr {![llength $wrong_master] && ![llength $wrong_edge_name]}] \
    [expr {[llength $wrong_master] || [llength $wrong_edge_name] ?
        [join [concat $wrong_master $wrong_edge_name] {, }] : "inputs IOPadIn, outputs IOPadOut16mA, supplies on their named edges"}]

# ----------------------------------------------------------------------------
# Macro places, orientations and pin sides
# ----------------------------------------------------------------------------
# Place: which core edges the macro touches. Pins: the side of its signal pins.
set macro_plan {
    u_raw_ram   {orient R0 edges {north west} pins south}
    u_dots_ram0 {orient R0 edges {east}       pins south}
    u_bkg_ram   {orient MX edges {south west} pins north}
    u_dots_ram1 {orient MX edges {south east} pins north}
    u_acc_ram   {orient R0 edges {}           pins south}
    u_xtab_ram  {orient R0 edges {north east} pins south}
    u_ytab_ram  {orient R0 edges {north}      pins south}
}
# Macros go down onto the row grid, so an edge counts within one row.
set edge_tolerance 3.78
set halo           40.0

set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_cx [expr {($core_lx + $core_ux) / 2}]
set core_cy [expr {($core_ly + $core_uy) / 2}]

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_core\.(u_\w+_ram\d?)\.} [$inst getName] -> owner]} {
        dict set macros $owner $inst
    } else {
        report macro_names 0 "[$inst getName] is no SRAM of the plan"
    }
}
report macro_count [expr {[dict size $macros] == 7}] "[dict size $macros] SRAMs"

dict for {owner plan} $macro_plan {
    if {![dict exists $macros $owner]} {
        report macro_$owner 0 "not found"
        continue
    }
    set inst [dict get $macros $owner]
    set box [$inst getBBox]
    set lx [microns [$box xMin]]
    set ly [microns [$box yMin]]
    set ux [microns [$box xMax]]
    set uy [microns [$box yMax]]

    set touching {}
    if {abs($uy - $core_uy) <= $edge_tolerance} { lappend touching north }
    if {abs($ly - $core_ly) <= $edge_tolerance} { lappend touching south }
    if {abs($lx - $core_lx) <= $edge_tolerance} { lappend touching west }
    if {abs($ux - $core_ux) <= $edge_tolerance} { lappend touching east }
    set orient [$inst getOrient]
    report orientation_$owner [expr {$orient eq [dict get $plan orient]}] \
        "$orient, plan [dict get $plan orient]"
    report place_$owner [expr {[lsort $touching] eq [lsort [dict get $plan edges]]}] \
        [format "at %.1f %.1f, touches {%s}, plan {%s}" $lx $ly $touching [dict get $plan edges]]

    # Signal pins' mean height against the macro's middle
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([microns [$pin_box yMin]] + [microns [$pin_box yMax]]) / 2}]
        incr count
    }
    set side [expr {$count && $sum / $count < ($ly + $uy) / 2 ? "south" : "north"}]
    report pin_side_$owner [expr {$count && $side eq [dict get $plan pins]}] \
        "$count signal pins on the $side side, plan [dict get $plan pins]"
}

# Relative places that the edges alone do not fix
if {[dict size $macros] == 7} {
    proc centre {inst axis} {
        set box [$inst getBBox]
        if {$axis eq "x"} {
            return [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        }
        expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}
    }
    set acc   [dict get $macros u_acc_ram]
    set dots0 [dict get $macros u_dots_ram0]
    set xtab  [dict get $macros u_xtab_ram]
    set ytab  [dict get $macros u_ytab_ram]
    report place_acc_west [expr {[centre $acc x] < $core_cx}] \
        [format "accumulator centre at x %.1f, core centre %.1f" [centre $acc x] $core_cx]
    # The upper dot bank stands above the accumulator's halo, in the upper
    # half of the east edge, facing the grid fitter below it.
    set dots_gap [expr {[microns [[$dots0 getBBox] yMin]] - [microns [[$acc getBBox] yMax]]}]
    report place_dots0 [expr {$dots_gap >= 2 * $halo - $edge_tolerance && [centre $dots0 y] > $core_cy
                             && [centre $dots0 y] < $core_cy + 0.25 * ($core_uy - $core_ly)}] \
        [format "u_dots_ram0 %.1f um above the accumulator, centre at y %.1f, core centre %.1f" \
            $dots_gap [centre $dots0 y] $core_cy]
    # The tables stand side by side, two halos apart, so that their NWell
    # columns never meet.
    set table_gap [expr {[microns [[$xtab getBBox] xMin]] - [microns [[$ytab getBBox] xMax]]}]
    report place_tables [expr {abs($table_gap - 2 * $halo) <= 0.48 + 0.001}] \
        [format "xtab %.2f um east of ytab, plan %.0f" $table_gap [expr {2 * $halo}]]
}

# ----------------------------------------------------------------------------
# Macro legality and supplies
# ----------------------------------------------------------------------------
set grid [expr {int(round(0.005 * $dbu))}]
set illegal {}
set placed_macros [dict values $macros]
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
    }
    foreach other $placed_macros {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMax] > [$far xMin] && [$box xMin] < [$far xMax] && [$box yMax] > [$far yMin] && [$box yMin] < [$far yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
report macro_legal [expr {![llength $illegal]}] \
    [expr {[llength $illegal] ? [join $illegal {; }] : "every SRAM fixed inside the core, on the grid, with no overlap"}]

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report supplies [expr {![llength $open_supplies]}] \
    [expr {[llength $open_supplies] ? "[llength $open_supplies] supply pins open or on the wrong net, first [lrange $open_supplies 0 4]"
                                    : "every supply pin on a supply net of its kind"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows stop 40 um short of every SRAM, so that no cell is placed in a halo
# once it is legalized, and no cell may lie on an SRAM before that either.
set margin [expr {int($halo * $dbu)}]
set crossing_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {owner macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin
            && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            lappend crossing_rows "[$row getName] by $owner"
        }
    }
}
set covering {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    dict for {owner macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]
            && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            lappend covering "[$inst getName] on $owner"
        }
    }
}
report keep_outs [expr {![llength $crossing_rows] && ![llength $covering]}] \
    [expr {[llength $crossing_rows] || [llength $covering]
        ? "[llength $crossing_rows] rows within $halo um of an SRAM, [llength $covering] cells on one, first [lrange [concat $crossing_rows $covering] 0 3]"
        : "no row within $halo um of an SRAM, and no cell on one"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain runs from a scan_in pad through SCD and Q of each scan flop to a
# scan_out pad. Buffers, delay cells, inverters (in pairs) and the test-mode
# gate at its end are followed, and nothing else.
set chain_count  4
set balance      0.02
set passing_cell {^sg13g2_(buf|dlygate|inv|and2)}

proc next_links {net} {
    global passing_cell
    set found {}
    set visited {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list $inst $parity]
            } elseif {[string match u_pad_scan_out* [$inst getName]] && $pin eq "c2p"} {
                lappend found [list $inst $parity]
            } elseif {[regexp $passing_cell $master -> kind]} {
                set next [expr {$kind eq "inv" ? !$parity : $parity}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [list [$out getNet] $next]
                    }
                }
            }
        }
    }
    return $found
}

# Spare groups hold scan flops with tied inputs, which belong to no chain.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}

set lengths {}
set chain_faults {}
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pad [$block findInst u_pad_scan_in$chain]
    if {$pad eq "NULL"} {
        lappend chain_faults "no pad scan_in$chain"
        continue
    }
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set last ""
    while 1 {
        set links [next_links $net]
        if {[llength $links] != 1} {
            lappend chain_faults "chain $chain splits or stops after [expr {$last eq "" ? "scan_in$chain" : $last}] ([llength $links] successors)"
            break
        }
        lassign [lindex $links 0] inst parity
        set name [$inst getName]
        if {$parity} {
            lappend chain_faults "chain $chain is inverted before $name"
        }
        if {[string match u_pad_scan_out* $name]} {
            if {$name ne "u_pad_scan_out$chain"} {
                lappend chain_faults "chain $chain ends at $name"
            }
            break
        }
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend chain_faults "chain $chain reaches $name twice or a cell that is no scan flop"
            break
        }
        dict set scan_flops $name 1
        incr length
        set last $name
        set q [$inst findITerm Q]
        set net [expr {$q eq "NULL" ? "NULL" : [$q getNet]}]
    }
    lappend lengths $length
    lappend chain_ends $last
}

set unchained [lmap {name seen} $scan_flops { if {$seen} continue; set name }]
if {[llength $unchained]} {
    lappend chain_faults "[llength $unchained] scan flops on no chain, first [lrange $unchained 0 2]"
}
report scan_chains [expr {![llength $chain_faults] && [llength $lengths] == $chain_count}] \
    [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "$chain_count chains hold all [dict size $scan_flops] scan flops"}]
if {[llength $lengths] == $chain_count && [tcl::mathfunc::min {*}$lengths] > 0} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    report scan_balance [expr {$longest <= (1.0 + $balance) * $shortest}] \
        "lengths [join $lengths { }], at most [expr {int($balance * 100)}]% apart"
} else {
    report scan_balance 0 "lengths [join $lengths { }]"
}

# A synchronizer's first stage feeds its second stage alone, so no chain may
# end on one, where it would also drive a scan-out pad.
set bad_ends [lsearch -all -inline -regexp $chain_ends {\.meta($|[$\[]|_reg)}]
report scan_chain_ends [expr {![llength $bad_ends] && [llength $chain_ends] == $chain_count}] \
    "last flops [join $chain_ends { }]"

# Every scan enable pin hangs on the scan_en pad through buffers, delay cells
# and an even number of inverters, and so does the test enable of every
# register clock gate, so that capture tests the gates' enables. The unit
# gates' test enables hang on the test_mode pad in the same way.
proc test_pins {block pad} {
    set found {}
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
        return $found
    }
    set queue [list [list [[$inst findITerm p2c] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCE"} {
                dict set found [$inst getName] $parity
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
                set next [expr {$kind eq "inv" ? !$parity : $parity}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [list [$out getNet] $next] }
                }
            }
        }
    }
    return $found
}

set on_scan_en   [test_pins $block u_pad_scan_en]
set on_test_mode [test_pins $block u_pad_test_mode]
set unit_gate_pattern {u_core.u_clkrst.u_*_gate.u_cell}
set enabled   0
set inverted  0
set gates     0
set unit_gates 0
set gate_faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_flops $name]} {
        if {[dict exists $on_scan_en $name]} {
            incr enabled
            incr inverted [dict get $on_scan_en $name]
        }
    } elseif {$master eq "sg13g2_slgcp_1"} {
        if {[string match $unit_gate_pattern $name]} {
            incr unit_gates
            set want $on_test_mode
            set other $on_scan_en
            set pad test_mode
        } else {
            incr gates
            set want $on_scan_en
            set other $on_test_mode
            set pad scan_en
        }
        if {![dict exists $want $name] || [dict get $want $name] || [dict exists $other $name]} {
            lappend gate_faults "$name not on $pad alone"
        }
    }
}
set stray [expr {[dict size $scan_flops] - $enabled}]
report scan_enable [expr {[dict size $scan_flops] && $stray == 0 && !$inverted}] \
    "$enabled of [dict size $scan_flops] scan enables on the scan_en tree, $inverted inverted"
report gate_test_enable [expr {$gates + $unit_gates > 0 && ![llength $gate_faults]}] \
    [expr {[llength $gate_faults] ? "[llength $gate_faults] clock gates misplaced, first [lrange $gate_faults 0 2]"
           : "$gates register clock gates on scan_en, $unit_gates unit gates on test_mode"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals route on Metal2 to Metal5. The grid uses TopMetal1, TopMetal2, the
# Metal1 follow-pins and Metal5 over and beside the SRAMs.
set signal_range Metal2-Metal5
set settings {}
foreach script [glob -nocomplain flow/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_routing_layers\s+.*-signal\s+(\S+)} $line -> range]} {
            lappend settings "[file tail $script] $range"
        }
    }
    close $file
}
set ranges [lsort -unique [lmap setting $settings {lindex $setting 1}]]
report signal_layers [expr {$ranges eq [list $signal_range]}] \
    [expr {[llength $settings] ? [join $settings {, }] : "the flow sets no signal layers"}]

set supply_layers {}
set stray_metal5 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            dict set supply_layers $layer 1
            # Metal5 pieces shorter than 20 um belong to via stacks.
            if {$layer ne "Metal5" || max([$wire xMax] - [$wire xMin], [$wire yMax] - [$wire yMin]) < 20 * $dbu} continue
            set near 0
            dict for {owner macro} $macros {
                set keep [$macro getBBox]
                if {[$wire xMax] > [$keep xMin] - $margin && [$wire xMin] < [$keep xMax] + $margin
                    && [$wire yMax] > [$keep yMin] - $margin && [$wire yMin] < [$keep yMax] + $margin} {
                    set near 1
                }
            }
            if {!$near} { incr stray_metal5 }
        }
    }
}
set grid_layers [lsort [dict keys $supply_layers]]
set allowed {Metal1 Metal5 TopMetal1 TopMetal2}
set others [lmap layer $grid_layers { if {$layer in $allowed} continue; set layer }]
report grid_layers [expr {"TopMetal1" in $grid_layers && "TopMetal2" in $grid_layers
                          && ![llength $others] && $stray_metal5 == 0}] \
    "supply wires on [join $grid_layers { }], $stray_metal5 Metal5 wires away from the SRAMs"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
dict for {rule seen} $pending {
    if {!$seen} {
        puts "FAIL pending: check-floorplan/$rule is listed as pending but did not fail"
        incr failures
    }
}
if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures failed"
    exit 1
}
set open [llength [lsearch -all [dict values $pending] 1]]
puts "FLOORPLAN CHECK PASS[expr {$open ? ", $open pending" : ""}]"
exit 0
