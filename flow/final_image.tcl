# ============================================================================
# final_image.tcl  Small picture of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLOW_BUILD)/final.def

# The TopMetal1 straps would hide the cells and wires below them
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getTechLayer] eq $top_layer} {
                odb::dbSBox_destroy $shape
            }
        }
    }
}

save_image -width 1200 $::env(FLOW_BUILD)/final.png
