# hold repair with the kit's delay cells
# The platform bars every *xp* cell to ease congestion, and the HB delay cells
# with them, which left hold repair with BUFx2_ASAP7_75t_R. The top's spine is
# about 7% standard cells, so the reason does not apply here. Setup repair runs
# first with the HB cells still barred, so that only hold repair can take one.
# Global route applies DONT_USE_CELLS again after this hook, so the override
# of repair_timing_helper, not the hook itself, lifts the bar there.
set ::hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {![llength $::hold_cells]} {
    utl::error FLW 940 "no HB delay cells in the libraries read"
}

if {[info commands repair_timing_both] eq ""} {
    rename repair_timing_helper repair_timing_both
}
proc repair_timing_helper {args} {
    repair_timing_both -setup {*}$args
    unset_dont_use $::hold_cells
    repair_timing_both -hold {*}$args
    set_dont_use $::hold_cells
}
