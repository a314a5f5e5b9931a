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
