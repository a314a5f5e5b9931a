# ============================================================================
# pads.tcl: pad ring, corners and fillers in pin order
# ============================================================================

# Each edge lists its pads in placement order: west and east from north to
# south, north and south from west to east. Signal pads are u_pad_<port>, and
# supply pads count up per edge and kind, as u_pad_north_vdd1.
set pad_order {
    west  {pix_rst_n pix_stby pix_exp pix_led pix_d7 pix_d6 pix_d5 pix_d4 pix_clk
           pix_d3 pix_d2 pix_d1 pix_d0 pix_fval pix_lval}
    north {IOVDD IOVSS VDD VSS scan_in0 scan_in1 clk test_mode scan_en scan_in2
           scan_in3 VDD VSS}
    east  {IOVDD VDD spi_cs_n spi_sck spi_mosi spi_miso irq rst_n VSS IOVSS}
    south {IOVDD IOVSS VDD VSS scan_out0 scan_out1 scan_out2 scan_out3 VDD VSS
           IOVDD IOVSS}
}

# The row of make_io_sites runs west to east on the north and south edges and
# south to north on the west and east edges.
set row_of {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH}
set reversed {west 1 north 0 east 1 south 0}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pads by name
# ----------------------------------------------------------------------------

set pads_by_edge {}
set found 0
dict for {edge names} $pad_order {
    set supply_count {}
    set pads {}
    foreach name $names {
        if {[string is upper $name]} {
            set kind [string tolower $name]
            dict incr supply_count $kind
            set inst_name u_pad_${edge}_${kind}[expr {[dict get $supply_count $kind] - 1}]
        } else {
            set inst_name u_pad_$name
        }
        if {[$block findInst $inst_name] eq "NULL"} {
            error "pads: no instance $inst_name for $name on the $edge edge"
        }
        lappend pads $inst_name
        incr found
    }
    if {[dict get $reversed $edge]} {
        set pads [lreverse $pads]
    }
    dict set pads_by_edge $edge $pads
}

set all_pads [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] u_pad_*]]
if {$all_pads != $found} {
    error "pads: the netlist has $all_pads pad instances, the order names $found"
}

# ----------------------------------------------------------------------------
# Ring
# ----------------------------------------------------------------------------

source flow/supply.tcl

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $ring_offset

dict for {edge pads} $pads_by_edge {
    place_pads -row [dict get $row_of $edge] $pads
}
place_corners sg13g2_Corner

# Some supply pads break the kit's rules where they abut another pad, so
# every gap is filled, down to the 1 um filler.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_io_terminals u_pad_*/pad
remove_io_rows

# The terminals land on the pad pin's top layer, TopMetal2, but signals may
# not rise above Metal5. The pin has the same rectangle on every layer, so each
# terminal moves down to Metal5 in place.
set signal_layer [[ord::get_db_tech] findLayer Metal5]
foreach terminal [$block getBTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    foreach pin [$terminal getBPins] {
        set shapes [lmap box [$pin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $terminal]
        foreach shape $shapes {
            odb::dbBox_create $pin $signal_layer {*}$shape
        }
        $pin setPlacementStatus FIRM
    }
}
