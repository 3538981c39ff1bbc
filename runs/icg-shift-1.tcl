# openroad -no_init -exit -threads 1 runs/icg-shift-1.tcl
# COUNT_LIBRARIES  the handoff_libraries.tcl to read the kit with (the mended or an earlier one)
# COUNT_SIGNOFF    a level's signoff folder (layout/final.odb, parasitics/FF.spef)
# COUNT_SDC        the level's constraints
# COUNT_MODE       func, shift or bist
# COUNT_VIEWS      the engine's delivered views (top only)

source $::env(COUNT_LIBRARIES)
set mode $::env(COUNT_MODE)

suppress_message STA 1212
read_corner_libraries fast
if {[info exists ::env(COUNT_VIEWS)]} {
    read_liberty -max $::env(COUNT_VIEWS)/eq_engine_fast_max.lib
    read_liberty -min $::env(COUNT_VIEWS)/eq_engine_fast_min.lib
} else {
    read_sram_library
}
read_db $::env(COUNT_SIGNOFF)/layout/final.odb
read_spef $::env(COUNT_SIGNOFF)/parasitics/FF.spef
read_mode_constraints $::env(COUNT_SDC) $mode
report_worst_slack -max

# every register in both netlists is clocked on the rising edge
set pins [all_registers -clock_pins]
set unclocked {}
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        lappend unclocked $pin
    }
}

# the gate that clocks each unclocked register
set gates {}
foreach pin $unclocked {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
            set gate port
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set gate [get_full_name $cell]
            break
        }
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} {
            set gate "[get_full_name $cell] ([get_property $cell ref_name])"
            break
        }
        set net [get_nets -of_objects $inputs]
    }
    dict incr gates $gate
}

puts "count $mode: [llength $unclocked] of [llength $pins] register clock pins without a rising clock edge"
dict for {gate count} $gates {
    puts "gate $gate $count"
}
report_disabled_edges
