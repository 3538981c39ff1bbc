# sta -no_init -exit scripts/check_flat.tcl
# FLAT_MODE (func, shift, bist) and FLAT_CORNER (SS, FF) pick one session; FLAT_TOP and
# FLAT_ENGINE are signoff output folders holding layout/final.v and parasitics/CORNER.spef.
# FLAT_NO_SPEF=1 times the netlists without parasitics, which is no sign-off figure.

source [file join [file dirname [info script]] handoff_libraries.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "$root/build/checks/so-top"}]
set engine_dir [expr {[info exists ::env(FLAT_ENGINE)] ? $::env(FLAT_ENGINE) : "$root/build/checks/so-engine"}]
set with_spef [expr {!([info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF))}]

proc fail {message} {
    global mode corner
    puts "flat $mode $corner FAIL: $message"
    exit 1
}

set engines {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5 u_engine6 u_engine7}
set inputs [list $top_dir/layout/final.v $engine_dir/layout/final.v]
if {$with_spef} {
    lappend inputs $top_dir/parasitics/$corner.spef $engine_dir/parasitics/$corner.spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# libraries of the corner, all three Vt flavours
if {![dict exists {SS slow FF fast} $corner]} {
    fail "unknown corner $corner"
}
read_corner_libraries [dict get {SS slow FF fast} $corner]
read_sram_library

# both levels linked flat
read_verilog $engine_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design leshan_eq
if {$with_spef} {
    read_spef $top_dir/parasitics/$corner.spef
    foreach engine $engines {
        read_spef -path $engine $engine_dir/parasitics/$corner.spef
    }
}

# the top's constraints of the mode, with the built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
source $root/constraints/leshan_eq.sdc

# What the engine's own constraints add inside each copy: the SRAM's typical-only view
# gets twice the derate, and the BIST select register holds in the bist mode.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
if {$mode eq "bist"} {
    set_case_analysis 0 [get_pins u_engine*/u_acc.bist_select*/QN]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]

set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "flat %s %s: setup %.3f ns, hold %.3f ns%s %s" $mode $corner $setup $hold \
    [expr {$with_spef ? "" : " (no parasitics)"}] $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
