# ============================================================================
# scan_swap.tcl  Flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The kit's twins keep every pin of the plain flop and add SCD and SCE, so
# each flop is built again under its own name with its signal nets. SCD stays
# open until the chains are stitched by placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^sg13g2_d(f[a-z]*_[0-9]+)$} $master_name {sg13g2_sd\1} twin_name]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: $master_name has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    incr swapped
}

# No plain flop may remain
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] is still a plain flop"
    }
}
puts "scan_swap: $swapped flops now scan flops"

save_stage scan_swap
