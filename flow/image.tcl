# ============================================================================
# image.tcl  Picture of the placed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLOW_BUILD)/place.def

# The TopMetal1 straps and their pins would cover the cells, so this
# session's copy of the grid loses them before the picture is drawn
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

save_image -width 2400 $::env(FLOW_BUILD)/place.png
