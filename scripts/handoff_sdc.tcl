# openroad -no_init -exit scripts/handoff_sdc.tcl
# One mode (HANDOFF_MODE) of a level's constraints (HANDOFF_SDC), resolved on its final database
# (HANDOFF_DB) with the parasitics of all three corners (HANDOFF_SPEF_slow, _typ, _fast) and written
# as one SDC with no variable or sourced file (HANDOFF_OUTPUT)
source [file join [file dirname [info script]] handoff_libraries.tcl]

set corners {slow typ fast}
set spefs [lmap corner $corners { set ::env(HANDOFF_SPEF_$corner) }]
require_files $::env(HANDOFF_DB) $::env(HANDOFF_SDC) {*}$spefs

# The port budgets count from the register whose clock arrival is nearest the mean, and
# the register is chosen once for all three corners.
define_corners {*}$corners
foreach corner $corners {
    read_corner_libraries $corner 1
    if {[info exists ::env(HANDOFF_ENGINE_VIEWS)]} {
        set late $::env(HANDOFF_ENGINE_VIEWS)/eq_engine_${corner}_max.lib
        set early $::env(HANDOFF_ENGINE_VIEWS)/eq_engine_${corner}_min.lib
        require_files $late $early
        read_liberty -corner $corner -max $late
        read_liberty -corner $corner -min $early
    }
}
read_sram_library $corners
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

read_mode_constraints $::env(HANDOFF_SDC) $::env(HANDOFF_MODE)
report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUTPUT)

# the SRAM's derates come once for each reading of its library
set handle [open $::env(HANDOFF_OUTPUT)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set seen {}
set handle [open $::env(HANDOFF_OUTPUT) w]
foreach line $lines {
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    puts $handle $line
}
close $handle
