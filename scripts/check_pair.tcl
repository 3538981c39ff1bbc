# openroad -no_init -exit scripts/check_pair.tcl
# PAIR_MODE (func, shift, bist) and PAIR_CORNER (SS, FF) pick one session. PAIR_DB is the top's
# final database, PAIR_PARASITICS the folder of signoff's CORNER.spef for it, and PAIR_VIEWS the
# folder of the engine's delivered views that the top was built and signed off with.
source [file join [file dirname [info script]] handoff_libraries.tcl]

set mode $::env(PAIR_MODE)
set corner $::env(PAIR_CORNER)

proc fail {message} {
    global mode corner
    puts "pair $mode $corner FAIL: $message"
    exit 1
}

if {$mode ni {func shift bist}} {
    fail "unknown mode"
}
if {![dict exists {SS slow FF fast} $corner]} {
    fail "unknown corner"
}
set view_corner [dict get {SS slow FF fast} $corner]
set late $::env(PAIR_VIEWS)/eq_engine_${view_corner}_max.lib
set early $::env(PAIR_VIEWS)/eq_engine_${view_corner}_min.lib
set spef $::env(PAIR_PARASITICS)/$corner.spef
foreach file [list $::env(PAIR_DB) $spef $late $early] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# libraries, then the engine's pair, which must be read before the design is linked
suppress_message STA 1212
read_corner_libraries $view_corner
read_liberty -max $late
read_liberty -min $early
foreach {side file} [list max $late min $early] {
    if {![llength [get_libs -quiet eq_engine_${view_corner}_$side]]} {
        fail "$file is not the engine's [dict get {max late min early} $side] view at $corner"
    }
}
read_db $::env(PAIR_DB)
if {[[ord::get_db_block] getName] ne "leshan_eq"} {
    fail "$::env(PAIR_DB) holds no leshan_eq"
}
set engines [get_cells -quiet -filter "ref_name == eq_engine" *]
if {[llength $engines] != 8} {
    fail "[llength $engines] engine instances, not 8"
}
foreach engine $engines {
    if {![llength [get_lib_cells -quiet -of_objects $engine]]} {
        fail "[get_full_name $engine] has no timing view"
    }
}

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

read_mode_constraints [file join [file dirname [info script]] .. constraints leshan_eq.sdc] $mode
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]

set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "pair %s %s: setup %.4f ns, hold %.4f ns %s" $mode $corner $setup $hold $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
