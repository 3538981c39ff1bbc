source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams $inst
    }
}
if {[llength $srams] != $sram_count} {
    utl::error FLW 901 "expected $sram_count fakeram7_64x256 instances, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# stack against the east and north core edges, R0 so the pins face the strip,
# with a gap of sram_gap between them
# y steps of 0.048 keep the SRAM pins on the M4 tracks
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {round($sram_width * $dbu)}]
set height [expr {round($sram_height * $dbu)}]
set track [expr {round(0.048 * $dbu)}]
set x [expr {[$core xMax] - $width}]
set y [expr {([$core yMax] - $height) / $track * $track}]
# a whole number of tracks between the SRAMs (sram_gap in outline.tcl)
set gap [expr {int(ceil(round($sram_gap * $dbu) / double($track))) * $track}]

foreach inst $srams {
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation R0
    set y [expr {$y - $height - $gap}]
}

# density screen over the south-west corner
# The broadcast inputs, their registers and later the hold buffers crowd this
# corner. The screen is soft, so only global placement sees its 70% limit: a
# hard partial blockage there left the legalizer without room.
set screen [expr {round(21.0 * $dbu)}]
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $screen $screen]
$blockage setMaxDensity 70
$blockage setSoft
