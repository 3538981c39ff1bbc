# openroad -no_init -exit scripts/handoff_ports.tcl
# The routed top's own timing at its ports at one corner, as signoff times it (func mode,
# the SDC's drivers, loads and derates), in the terms of a timing view: per input, the
# setup and hold margins against the capturing clock at the port; per output, the late and
# early clock-to-output. Same inputs as handoff_liberty.tcl; table to HANDOFF_OUTPUT.
source [file join [file dirname [info script]] handoff_libraries.tcl]

set corner $::env(HANDOFF_CORNER)
set engine_view $::env(HANDOFF_ENGINE_VIEWS)/eq_engine_$corner.lib
require_files $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $engine_view
read_corner_libraries $corner
read_liberty $engine_view
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_mode_constraints $::env(HANDOFF_SDC) func
report_worst_slack -max
report_worst_slack -min

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# the cell at the far end of a path, for paths that end or start inside an engine
proc pin_cell {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [get_name [[$pin instance] cell]]
}

set table [open $::env(HANDOFF_OUTPUT) w]
puts $table "figure\tport\tclock\tps\tcell\trole"
set clock_ports {clk ring_clk}

# inputs: margin = port-to-register delay - capture clock latency + library check,
# for the path of least slack, which is the one of largest margin for one clock
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach {side figure} {max setup min hold} {
        set path_end [lindex [find_timing_paths -from $port -path_delay $side -sort_by_slack -group_path_count 1] 0]
        if {$path_end eq "" || [$path_end is_unconstrained]} continue
        set path [$path_end path]
        set delay [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
        set latency [$path_end target_clk_delay]
        set check [$path_end margin]
        set margin [expr {$side eq "max" ? $delay - $latency + $check : $latency - $delay + $check}]
        puts $table [join [list $figure $name [get_name [$path_end target_clk]] [ps $margin] \
            [pin_cell [$path_end pin]] [$path_end check_role]] \t]
    }
}

# outputs: arrival at the port from the launching edge, which is at time 0 for every
# register of both clocks
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {side figure} {max clock_to_output_late min clock_to_output_early} {
        set path_end [lindex [find_timing_paths -to $port -path_delay $side -sort_by_slack -group_path_count 1] 0]
        if {$path_end eq "" || [$path_end is_unconstrained]} continue
        set path [$path_end path]
        set tag [$path tag]
        if {![regexp {(clk|ring_clk) \^ clk_src} $tag -> clock]} {
            puts "handoff: $name is launched by no rising clock edge ($tag)"
            exit 1
        }
        puts $table [join [list $figure $name $clock [ps [$path_end data_arrival_time]] \
            [pin_cell [[$path start_path] pin]] [$path_end check_role]] \t]
    }
}

# insertion delay of each clock, its earliest and latest sink
foreach clock {clk ring_clk} {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 2
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
        puts "handoff: no latency line for $clock in:\n$text"
        exit 1
    }
    puts $table [join [list insertion_early $clock $clock $early "" ""] \t]
    puts $table [join [list insertion_late $clock $clock $late "" ""] \t]
}
close $table
