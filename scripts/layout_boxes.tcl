# Boxes of a placed or routed level for scripts/layout_picture.py: die, macros, and standard cells
# grouped by the first level of their instance name; spare cells (spare_ prefix) and the layout
# revision's tie cells in groups of their own.
# Usage: LAYOUT_DB=... LAYOUT_BOXES=... openroad -exit -no_init scripts/layout_boxes.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LAYOUT_BOXES) w]

proc microns {box scale} {
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

puts $out "die [microns [$block getDieArea] $scale]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [microns [$inst getBBox] $scale]"
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set name [$inst getName]
    set group [lindex [split $name "."] 0]
    if {[string match spare_* $name]} {
        set group spares
    } elseif {[string match *u_revision.* $name]} {
        set group revision
    } elseif {$group eq $name} {
        set group top
    }
    puts $out "cell $group [microns [$inst getBBox] $scale]"
}
close $out
