# openroad -no_init -exit scripts/handoff_timing.tcl
# One level's routed timing at its ports, at one corner, for its Liberty views and their check.
#
# HANDOFF_LEVEL      eq_engine or leshan_eq
# HANDOFF_CORNER     slow, typ or fast
# HANDOFF_DB         the level's final database
# HANDOFF_SPEF       signoff's parasitics of the corner
# HANDOFF_SDC        the level's constraints
# HANDOFF_ENGINE_VIEWS  (top only) the folder with the engine's delivered views, early and late,
#                    that the top was built and signed off with
# HANDOFF_PHASE      ports: with the SDC as written (its BUFx4 drivers), the slew that the driver
#                    gives at each input, the capacitance of each input and the block's area;
#                    timing: the port timing of one mode (HANDOFF_MODE), with HANDOFF_PORTS from
#                    the ports phase
# HANDOFF_OUTPUT     the table written
#
# The timing phase reads the SDC of its mode as signoff does (propagated clocks, signoff's
# parasitics, the 5% derates, and at the top the engines' pair of views without derates), with two changes:
# clock uncertainty is set to 0, since it is the user's, and every input, the clock ports too,
# is driven by its transition instead of a driving cell, so that each figure counts from the
# pin, as a Liberty arc does. The user's own driver into the pin's capacitance is the user's.
#
# Figures, in ps, for each port against the clock that times it, for each transition (rise,
# fall) at the port:
#   setup, hold       input constraint at the port: port-to-register delay less the capture
#                     clock's latency from its port, plus the library check (setup), or the
#                     capture clock's latency plus the library check less the delay (hold);
#                     recovery checks of the resets are counted as setup
#   late, early       output arrival after the launching clock's edge at its port (clock-to-output)
#   slew_late, slew_early   transition at the output port (grid only)
#   insertion_early, insertion_late (_fall)   the clock's smallest and largest latency to its
#                     sinks for a rising (falling) edge at its port; at the top, an engine's sinks
#                     count with the insertion that its view gives
# Rows 'routed' hold the figures by path at the routed conditions (each input at the slews that
# the SDC's BUFx4 gives it, the SDC's 4 fF on each output) with the far cell of the path, the
# clock's and the port's slews (max rise, max fall, min rise, min fall) and the load; rows
# 'probe' the same at transitions and a load between the views' index points; rows 'grid' the
# figures on the index points. The grid comes from the ports' worst slack of each transition,
# with each port's reference (the slack plus or less the figure) taken by path, where every
# enumerated path of the port must share it.
source [file join [file dirname [info script]] handoff_libraries.tcl]

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set phase $::env(HANDOFF_PHASE)
set output $::env(HANDOFF_OUTPUT)
require_files $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)

# index points of the views: clock and data transitions, output loads
set clock_index {5 20 50 100}
set data_index {5 20 50 100 200 320}
set load_index {0.5 2 4 8 16 32}
set routed_load 4
# the probe: clock and data transitions and a load between the index points
set probe_clock 35
set probe_data 70
set probe_load 11

read_corner_libraries $corner
if {$level eq "leshan_eq"} {
    # the pair before the design is linked, since a later read is ignored
    set late $::env(HANDOFF_ENGINE_VIEWS)/eq_engine_${corner}_max.lib
    set early $::env(HANDOFF_ENGINE_VIEWS)/eq_engine_${corner}_min.lib
    require_files $late $early
    read_liberty -max $late
    read_liberty -min $early
} else {
    read_sram_library
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "handoff: $::env(HANDOFF_DB) holds [$block getName], not $level"
    exit 1
}
read_spef $::env(HANDOFF_SPEF)

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc fail {message} {
    puts "handoff: $message"
    exit 1
}

set table [open $output.new w]

if {$phase eq "ports"} {
    read_mode_constraints $::env(HANDOFF_SDC) func
    puts $table [join {row port direction capacitance slew_max_rise slew_max_fall slew_min_rise slew_min_fall} \t]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    puts $table [join [list area $level "" [format %.3f $area] "" "" "" ""] \t]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction in {power ground}} {
            puts $table [join [list supply $name $direction "" "" "" "" ""] \t]
            continue
        }
        if {$direction ni {input output}} {
            fail "$name has direction $direction"
        }
        set slews {}
        set capacitance ""
        if {$direction eq "input"} {
            foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
                lappend slews [format %.3f [get_property $port $property]]
            }
            # the pins and wire on the port's net, the larger of rise and fall
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                fail "input $name has no net"
            }
            sta::redirect_string_begin
            report_net -digits 4 [[$bterm getNet] getName]
            set text [sta::redirect_string_end]
            if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
                fail "no capacitance line for $name in:\n$text"
            }
            set capacitance [expr {$high eq "" ? $low : $high}]
        } else {
            set slews {"" "" "" ""}
        }
        puts $table [join [concat [list port $name $direction $capacitance] $slews] \t]
    }
    close $table
    file rename -force $output.new $output
    exit 0
}

# timing phase
set mode $::env(HANDOFF_MODE)
require_files $::env(HANDOFF_PORTS)
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}
# The SDC refers its port budgets to a register's clock pin (at_mean_arrival), whose
# arrival moves with the clock port's transition. The figures here do not depend on the
# budgets, and the grid takes each port's reference as constant, so the budgets refer to
# the clock's edge instead.
rename source source_as_written
proc source {args} {
    uplevel 1 [list source_as_written {*}$args]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
            return [list -clock $clock]
        }
    }
}
read_mode_constraints $::env(HANDOFF_SDC) $mode
rename source {}
rename source_as_written source
rename set_driving_cell {}
rename set_driving_cell_as_written set_driving_cell
if {[info procs ::at_mean_arrival] eq "" || [::at_mean_arrival clk] ne "-clock clk"} {
    fail "the SDC's port budgets do not refer to the clock edge"
}
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
set slews {}
set handle [open $::env(HANDOFF_PORTS)]
gets $handle header
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "port"} continue
    lassign $fields - name direction capacitance max_rise max_fall min_rise min_fall
    dict set slews $name [list $max_rise $max_fall $min_rise $min_fall]
    if {$direction eq "input" && $name ni $clock_ports} {
        lappend inputs $name
    } elseif {$direction eq "output"} {
        lappend outputs $name
    }
}
close $handle
set signals [lsearch -all -inline -not -regexp [lmap port [get_ports *] {get_property $port direction}] {power|ground}]
if {[llength $inputs] + [llength $outputs] != [llength $signals] - [llength $clock_ports]} {
    fail "the ports table $::env(HANDOFF_PORTS) does not list every port of $level"
}

# the routed conditions: every input at its driver's slews
proc routed_slews {ports} {
    foreach name $ports {
        lassign [dict get $::slews $name] max_rise max_fall min_rise min_fall
        set port [get_ports $name]
        set_input_transition -rise -max $max_rise $port
        set_input_transition -fall -max $max_fall $port
        set_input_transition -rise -min $min_rise $port
        set_input_transition -fall -min $min_fall $port
    }
}

proc pin_cell {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [get_name [[$pin instance] cell]]
}

# A figure is the port's reference less its worst slack for one transition at the port
# (setup, hold, late) or the reference plus that slack (early). The reference is the
# same for every path of the port, which the routed point checks.
set sign {setup -1 hold -1 late -1 early 1}
proc figure_from_slack {name figure edge} {
    lassign [dict get $::references $name $figure] reference clock
    set side [expr {$figure in {setup late} ? "max" : "min"}]
    set slack [get_property [get_ports $name] slack_${side}_$edge]
    if {abs($slack) > 1e6} {
        return ""
    }
    return [expr {$reference + [dict get $::sign $figure] * $slack}]
}

# Measure every port at the present slews and loads by its paths, and write one row for
# each port, figure and transition; the first call sets each port's reference.
set references {}
proc measure {row load} {
    upvar #0 table table
    foreach name $::inputs {
        foreach {side figure} {max setup min hold} {
            foreach edge {rise fall} {
                set path_ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side \
                    -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
                set path_ends [lsearch -all -inline -not -exact $path_ends ""]
                if {![llength $path_ends] || [[lindex $path_ends 0] is_unconstrained]} continue
                set reference ""
                foreach path_end $path_ends {
                    if {[$path_end is_unconstrained]} continue
                    set path [$path_end path]
                    if {![regexp { \^ \(clock prop\)} [[$path_end target_clk_path] tag]]} {
                        fail "$::mode: $name is captured on no rising clock edge ([[$path_end target_clk_path] tag])"
                    }
                    set delay [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
                    set latency [$path_end target_clk_delay]
                    set check [$path_end margin]
                    set margin [expr {$side eq "max" ? $delay - $latency + $check : $latency - $delay + $check}]
                    set this [expr {($margin + [$path_end slack]) * 1e12}]
                    if {$reference eq ""} {
                        set reference $this
                        set value [expr {$margin * 1e12}]
                        set clock [get_name [$path_end target_clk]]
                        set cell [pin_cell [$path_end pin]]
                        set role [$path_end check_role]
                    } elseif {abs($this - $reference) > 0.01} {
                        fail "$::mode: $name has paths of different references ($reference and $this ps) for $figure"
                    } elseif {[get_name [$path_end target_clk]] ne $clock} {
                        fail "$::mode: $name is timed against two clocks for $figure"
                    }
                }
                # the path ends are not used after this
                set slack [get_property [get_ports $name] slack_${side}_$edge]
                if {abs($reference - $value - $slack) > 0.01} {
                    fail "$::mode: $name: port slack $slack ps, path slack [expr {$reference - $value}] ps ($edge)"
                }
                if {[dict exists $::references $name $figure]} {
                    lassign [dict get $::references $name $figure] known known_clock
                    if {abs($known - $reference) > 0.01 || $known_clock ne $clock} {
                        fail "$::mode: $name has the reference $reference ps for $figure here and $known ps before"
                    }
                } else {
                    dict set ::references $name $figure [list $reference $clock]
                }
                set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
                puts $table [join [list $row ${figure}_$edge $name $clock [format %.3f $value] \
                    [port_slews $clock_port] [port_slews $name] "" $cell $role] \t]
            }
        }
    }
    # outputs: arrival from the launching edge, at time 0 for every clock
    foreach name $::outputs {
        foreach {side figure} {max late min early} {
            foreach edge {rise fall} {
                set path_end [lindex [find_timing_paths -${edge}_to [get_ports $name] -path_delay $side \
                    -sort_by_slack -group_path_count 1] 0]
                if {$path_end eq "" || [$path_end is_unconstrained]} continue
                set path [$path_end path]
                if {![regexp {(\S+) \^ clk_src} [$path tag] -> clock] || [get_name [$path_end target_clk]] ne $clock} {
                    fail "$::mode: $name is launched by no rising clock edge ([$path tag])"
                }
                set start [[$path start_path] pin]
                if {[$start is_top_level_port]} {
                    fail "$::mode: $name is reached from the input [get_full_name $start] through logic alone"
                }
                set value [expr {[$path_end data_arrival_time] * 1e12}]
                set path_slack [expr {[$path_end slack] * 1e12}]
                set reference [expr {$value - [dict get $::sign $figure] * $path_slack}]
                set cell [pin_cell $start]
                # the path end is not used after this
                set slack [get_property [get_ports $name] slack_${side}_$edge]
                if {abs($path_slack - $slack) > 0.01} {
                    fail "$::mode: $name: port slack $slack ps, path slack $path_slack ps ($edge)"
                }
                if {[dict exists $::references $name $figure]} {
                    lassign [dict get $::references $name $figure] known known_clock
                    if {abs($known - $reference) > 0.01 || $known_clock ne $clock} {
                        fail "$::mode: $name has the reference $reference ps for $figure here and $known ps before"
                    }
                } else {
                    dict set ::references $name $figure [list $reference $clock]
                }
                set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
                puts $table [join [list $row ${figure}_$edge $name $clock [format %.3f $value] \
                    [port_slews $clock_port] "" $load $cell output] \t]
            }
        }
    }
    foreach clock $::clocks {
        set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        foreach figure {insertion_early insertion_late insertion_early_fall insertion_late_fall} \
                value [latencies $clock] {
            puts $table [join [list $row $figure $clock $clock $value [port_slews $clock_port] "" "" "" ""] \t]
        }
    }
}

# a port's present slews: max rise, max fall, min rise, min fall
proc port_slews {name} {
    set port [get_ports $name]
    return [join [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        format %.3f [get_property $port $property]
    }] ,]
}

proc latencies {clock} {
    sta::redirect_string_begin
    # a partition's own insertion (its view's clock tree arcs) counts from its clock pin
    report_clock_latency -clock $clock -digits 3 -include_internal_latency
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency.*fall -> fall.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} \
            $text -> early late early_fall late_fall]} {
        fail "no latency lines for $clock in:\n$text"
    }
    return [list $early $late $early_fall $late_fall]
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
puts $table [join {row figure port clock ps clock_slews data_slews load far_cell role} \t]

# the routed point: each input at its driver's slews, the SDC's load on each output
routed_slews [concat $inputs $clock_ports]
set_load $routed_load [all_outputs]
measure routed $routed_load

# OpenSTA keeps a net's reduced parasitics, made with the port's load at the time, when the
# load changes later: another set_load leaves the delays at the old load or drops the wire
# altogether. Each new load on the outputs therefore reads the parasitics again.
proc output_load {load} {
    set_load $load [all_outputs]
    read_spef $::env(HANDOFF_SPEF)
}

# a probe off the index points, to hold the tables against paths away from the routed point
set_input_transition $probe_clock [get_ports $clock_ports]
set_input_transition $probe_data [get_ports $inputs]
output_load $probe_load
measure probe $probe_load

# the grid
puts $table [join {row figure port clock clock_slew index ps} \t]
set constrained {}
foreach name [concat $inputs $outputs] {
    if {[dict exists $references $name]} {
        lappend constrained $name
    }
}
# clocks and inputs at the routed load
output_load $routed_load
foreach clock_slew $clock_index {
    set_input_transition $clock_slew [get_ports $clock_ports]
    foreach clock $clocks {
        foreach figure {insertion_early insertion_late insertion_early_fall insertion_late_fall} \
                value [latencies $clock] {
            puts $table [join [list grid $figure $clock $clock $clock_slew "" $value] \t]
        }
    }
    if {[llength $inputs]} {
        foreach data_slew $data_index {
            set_input_transition $data_slew [get_ports $inputs]
            foreach name $constrained {
                foreach figure {setup hold} {
                    if {![dict exists $references $name $figure]} continue
                    set clock [lindex [dict get $references $name $figure] 1]
                    foreach edge {rise fall} {
                        set value [figure_from_slack $name $figure $edge]
                        if {$value eq ""} continue
                        puts $table [join [list grid ${figure}_$edge $name $clock $clock_slew $data_slew \
                            [format %.3f $value]] \t]
                    }
                }
            }
        }
    }
}
# outputs, one reading of the parasitics for each load
foreach load $load_index {
    output_load $load
    foreach clock_slew $clock_index {
        set_input_transition $clock_slew [get_ports $clock_ports]
        foreach name $outputs {
            foreach {side figure} {max late min early} {
                if {![dict exists $references $name $figure]} continue
                set clock [lindex [dict get $references $name $figure] 1]
                set port [get_ports $name]
                foreach edge {rise fall} {
                    set value [figure_from_slack $name $figure $edge]
                    if {$value eq ""} continue
                    puts $table [join [list grid ${figure}_$edge $name $clock $clock_slew $load [format %.3f $value]] \t]
                    puts $table [join [list grid slew_${figure}_$edge $name $clock $clock_slew $load \
                        [format %.3f [get_property $port slew_${side}_$edge]]] \t]
                }
            }
        }
    }
}
close $table
file rename -force $output.new $output
