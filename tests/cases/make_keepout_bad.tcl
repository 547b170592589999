# ============================================================================
# make_keepout_bad.tcl  Cell, wire and via moved into the keep-out
# ============================================================================
#
# Run as a script of the layout tool, with CHECK_DEF
# naming the layout to copy and BAD_DEF the copy to write.

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set core  [$block getCoreArea]

# A point well inside the corner, a fifth of the way up its height
set x [expr {[$core xMax] - round(0.05 * [$core dx])}]
set y [expr {[$core yMin] + round(0.07 * [$core dy])}]

# One inverter moved into the corner
foreach inst [$block getInsts] {
    if {[string match sg13g2_inv_1 [[$inst getMaster] getName]]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts "moved [$inst getName] to $x $y"
        break
    }
}

# A Metal3 wire across the corner on a net of its own, ending in a via up
# to Metal4
foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "Metal3"} {
        break
    }
}
set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {$x - 20000}] $y
$encoder addPoint [expr {$x + 20000}] $y
$encoder addTechVia $via
$encoder end
puts "routed keepout_probe on Metal3 with via [$via getName]"

write_def $::env(BAD_DEF)
