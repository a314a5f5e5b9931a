# ============================================================================
# scan_swap.tcl: replace every flip-flop by its scan twin
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The scan enable reaches the core from its pad. The core does not read it,
# so its net is made here if synthesis left the pad output open.
set enable_pin [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_enable [$enable_pin getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en_core]
    $enable_pin connect $scan_enable
}

# A scan twin has the flop's pins and names plus SCD and SCE, so the swap
# makes a new instance of the same name and moves the connections over.
set swapped 0
set left    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        if {[regexp {^sg13g2_dl[hl]} $master_name]} {
            incr left
        }
        continue
    }
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $links {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan: $swapped flops swapped to scan flops, $left latches left out"

# ----------------------------------------------------------------------------
# Test enables of the register clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of each clock gate that it puts in low,
# through a tree of buffers from one tie cell. Each is taken to scan_en, so
# that every gate is open while the chains shift and follows its enable in
# a capture, where the enable logic is then tested. The unit gates keep
# test_mode. The tie cell and buffers that are left without a load go.
proc tied_low {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tielo* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set retied 0
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq "NULL" || ![tied_low $net]} {
        continue
    }
    $enable disconnect
    $enable connect $scan_enable
    if {[lsearch -exact $ties [$net getName]] < 0} {
        lappend ties [$net getName]
    }
    incr retied
}

set removed 0
while {[llength $ties] > 0} {
    set net [$block findNet [lindex $ties 0]]
    set ties [lrange $ties 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq ""} {
        continue
    }
    if {![regexp {^sg13g2_(buf|tielo)} [[$driver getMaster] getName]]} {
        error "clock gate test enable driven by [[$driver getMaster] getName] [$driver getName]"
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]
            && [lsearch -exact $ties [$input getName]] < 0} {
            lappend ties [$input getName]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}

puts "Scan: $retied clock gates take scan_en as test enable, $removed tie cells and buffers removed"
