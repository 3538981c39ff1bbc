set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eq_engine"} {
        lappend engines [$inst getName] $inst
    }
}
if {[dict size $engines] != 8} {
    utl::error FLW 954 "expected 8 eq_engine instances, found [dict size $engines]"
}

# one row along the north edge, u_engine0 at the west end, all R0, with a channel
# between engines and one at each end of the row; the pitch is the one multiple of
# 0.432 um that fits the die with end channels on that grid (outline.tcl)
# A mirrored copy can't keep both its M3 and M5 pins on the top's tracks, and
# every cut of the spine carries one copy of each bus whichever way the engines face.
set master [[dict get $engines u_engine0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set grid [expr {round(0.432 * $dbu)}]
set pitch [expr {([$die dx] + $width + 9 * $grid - 1) / (9 * $grid) * $grid}]
set end_channel [expr {([$die dx] - $width - 7 * $pitch) / 2}]
set core [$block getCoreArea]
set track [expr {round(0.048 * $dbu)}]
set y [expr {([$core yMax] - $height) / $track * $track}]
for {set k 0} {$k < 8} {incr k} {
    set x [expr {[$die xMin] + $end_channel + $k * $pitch}]
    place_macro -macro_name u_engine$k -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation R0 -exact
    [dict get $engines u_engine$k] setPlacementStatus FIRM
}

# channels hold no cells, because rows under 14 um beside an engine get no taps
set edges [list [$die xMin]]
for {set k 0} {$k < 8} {incr k} {
    set box [[dict get $engines u_engine$k] getBBox]
    lappend edges [$box xMin] [$box xMax]
}
lappend edges [$die xMax]
foreach {left right} $edges {
    odb::dbBlockage_create $block $left $y $right [$core yMax]
}

# no bottom row
# The grid's M5 straps end at the core's edge, too close to the bottom rail for
# a via, so that rail is fed by none; its row held the worst VSS drop, 3.26% at
# (251.3, 0.27) um (leshan_eq-signoff-1). The row goes before the taps are
# placed, and the first rail left lies a row above the straps' ends.
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [$core yMin]} {
        odb::dbRow_destroy $row
    }
}
