# openroad -no_init -exit scripts/check_boundary.tcl   (BOUNDARY_VIEW=top)
# sta -no_init -exit scripts/check_boundary.tcl        (BOUNDARY_VIEW=flat)
# BOUNDARY_VIEW is top (the engines by their views, as the top's sign-off reads it) or flat (both
# netlists, as scripts/check_flat.tcl links them); BOUNDARY_MODE, BOUNDARY_CORNER (SS, FF),
# BOUNDARY_TOP and BOUNDARY_ENGINE (signoff folders), BOUNDARY_EARLY and BOUNDARY_LATE (the engine's
# views, top only; one file given twice is read once), BOUNDARY_SDC (default the top's), BOUNDARY_OUTPUT
# (the table, read by scripts/check_boundary.py) and BOUNDARY_REPORT (engine pins whose worst paths
# are printed after it).

source [file join [file dirname [info script]] handoff_libraries.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set view $::env(BOUNDARY_VIEW)
set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set output $::env(BOUNDARY_OUTPUT)
set sdc [expr {[info exists ::env(BOUNDARY_SDC)] ? $::env(BOUNDARY_SDC) : "$root/constraints/leshan_eq.sdc"}]
set top_dir $::env(BOUNDARY_TOP)

proc fail {message} {
    puts "boundary $::view $::mode $::corner FAIL: $message"
    exit 1
}

proc require {args} {
    foreach file $args {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
}

if {![dict exists {SS slow FF fast} $corner]} {
    fail "unknown corner $corner"
}
set engines [lmap index {0 1 2 3 4 5 6 7} {format u_engine%d $index}]

proc engine_of {name} {
    set head [lindex [split $name /] 0]
    return [expr {$head in $::engines ? $head : ""}]
}

# the top with the engines' views
if {$view eq "top"} {
    if {[info commands ::ord::get_db] eq ""} {
        fail "the top's analysis reads its database and runs in openroad"
    }
    set early $::env(BOUNDARY_EARLY)
    set late $::env(BOUNDARY_LATE)
    require $top_dir/layout/final.odb $top_dir/parasitics/$corner.spef $early $late $sdc
    read_corner_libraries [dict get {SS slow FF fast} $corner]
    # An early view read after the design is linked is ignored, so both go in first.
    if {$early eq $late} {
        read_liberty $late
    } else {
        read_liberty -max $late
        read_liberty -min $early
    }
    read_db $top_dir/layout/final.odb
    read_spef $top_dir/parasitics/$corner.spef
    read_mode_constraints $sdc $mode

# both netlists linked flat
} elseif {$view eq "flat"} {
    set engine_dir $::env(BOUNDARY_ENGINE)
    set early ""
    set late ""
    require $top_dir/layout/final.v $engine_dir/layout/final.v $top_dir/parasitics/$corner.spef \
        $engine_dir/parasitics/$corner.spef $sdc
    read_corner_libraries [dict get {SS slow FF fast} $corner]
    read_sram_library
    read_verilog $engine_dir/layout/final.v
    read_verilog $top_dir/layout/final.v
    link_design leshan_eq
    read_spef $top_dir/parasitics/$corner.spef
    foreach engine $engines {
        read_spef -path $engine $engine_dir/parasitics/$corner.spef
    }

    # The SDC refers its port budgets to the register nearest the mean clock arrival,
    # which in the flat design takes in the engines' registers and falls earlier than
    # over the top's own. The mean is taken over the top's registers here, as in the
    # top's analysis, so that port paths count from the same register in both.
    set top_registers_only 1
    rename source source_as_written
    proc source {args} {
        uplevel 1 [list source_as_written {*}$args]
        if {[file tail [lindex $args end]] ne "sdc.tcl"} {
            return
        }
        if {[info procs ::clock_arrival::latencies] eq ""} {
            fail "sdc.tcl has no ::clock_arrival::latencies to restrict to the top's registers"
        }
        rename ::clock_arrival::latencies ::clock_arrival::all_latencies
        proc ::clock_arrival::latencies {{skip {}}} {
            set found [::clock_arrival::all_latencies $skip]
            if {!$::top_registers_only} {
                return $found
            }
            dict map {clock pins} $found {
                dict filter $pins script {pin corners} {
                    expr {[engine_of [sta::get_full_name $pin]] eq ""}
                }
            }
        }
    }
    read_mode_constraints $sdc $mode
    rename source {}
    rename source_as_written source
    if {[info procs ::clock_arrival::all_latencies] eq ""} {
        fail "$sdc sourced no sdc.tcl, so its port budgets were not referred to the top's registers"
    }

    # what the engine's own constraints add inside each copy, as in check_flat.tcl
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
    if {$mode eq "bist"} {
        set_case_analysis 0 [get_pins u_engine*/u_acc.bist_select*/QN]
    }
} else {
    fail "unknown view $view"
}

# path groups for the summary
set registers {}
foreach cell [all_registers] {
    if {[engine_of [get_full_name $cell]] eq ""} {
        lappend registers $cell
    }
}
group_path -name top_registers -from $registers -to $registers
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

set table [open $output.new w]
set rows 0
proc row {args} {
    puts $::table [join $args \t]
    incr ::rows
}

proc ps {value} {
    return [format %.3f $value]
}

row session $view $mode $corner $sdc $early $late

# mean clock arrival and the register that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set mean [mean_clock_arrival $clock]
    set mean_all ""
    if {$view eq "flat"} {
        set top_registers_only 0
        set mean_all [ps [mean_clock_arrival $clock]]
        set top_registers_only 1
    }
    row reference $clock $label [ps $mean] $mean_all
}

# The leaf pins whose slack is that of the paths through an engine pin: the engine pin
# itself in the top's analysis; in the flat design the loads of its net behind the pin,
# inside the engine for an input and outside it for an output.
proc measured_pins {pin engine direction} {
    if {$::view eq "top"} {
        return [list $pin]
    }
    set found {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_hierarchical] || ![$other is_load]} continue
        set inside [expr {[engine_of [get_full_name $other]] eq $engine}]
        if {$inside == ($direction eq "input")} {
            lappend found $other
        }
    }
    $connected finish
    return $found
}

proc pin_class {pins direction} {
    if {![llength $pins]} {
        return none
    }
    if {$direction eq "input"} {
        set ends [get_fanin -to $pins -startpoints_only -flat]
    } else {
        set ends [get_fanout -from $pins -endpoints_only -flat]
    }
    if {![llength $ends]} {
        return none
    }
    foreach end $ends {
        if {[$end is_top_level_port]} {
            return port
        }
    }
    return register
}

proc worst_slack {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# A group is one engine's bus in one direction and class, register or port by the startpoints of
# an input or the endpoints of an output; it keeps its worst slack with the pin that gives it.
set groups {}
foreach engine $engines {
    foreach pin [get_pins -of_objects [get_cells $engine]] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set name [get_full_name $pin]
        set pins [measured_pins $pin $engine $direction]
        if {[lsearch -exact [lmap leaf $pins {sta::is_clock $leaf}] 1] >= 0} continue
        set bus [regsub {\[\d+\]$} $name ""]
        set key [list $bus $direction [pin_class $pins $direction]]
        if {![dict exists $groups $key]} {
            dict set groups $key [dict create count 0 max {"" "" {}} min {"" "" {}}]
        }
        dict with groups $key {
            incr count
            foreach side {max min} {
                set slack [worst_slack $pins $side]
                set known [lindex [set $side] 0]
                if {[lindex [set $side] 1] eq "" || ($slack ne "" && ($known eq "" || $slack < $known))} {
                    set $side [list $slack $name $pins]
                }
            }
        }
    }
}
if {![dict size $groups]} {
    fail "no engine pins found"
}

# the worst path through each group's worst pin, which must give the pin's slack
proc worst_path {pins side} {
    set path_end [lindex [find_timing_paths -through $pins -path_delay $side -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        return {}
    }
    return [list [expr {[$path_end slack] * 1e12}] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key bus direction class
    foreach {side check} {max setup min hold} {
        lassign [dict get $groups $key $side] slack name pins
        if {$slack eq ""} {
            row pin_group $bus $direction $class $check unconstrained $name "" "" [dict get $groups $key count]
            continue
        }
        set path [worst_path $pins $side]
        if {![llength $path]} {
            fail "$name has slack $slack ps for $check but no path through it"
        }
        lassign $path path_slack start end
        if {abs($path_slack - $slack) > 0.01} {
            fail "$name: pin slack $slack ps, worst path through it $path_slack ps ($check)"
        }
        row pin_group $bus $direction $class $check [ps $slack] $name $start $end [dict get $groups $key count]
    }
}

# the top's own worst paths, between its registers and at its ports
foreach group {top_registers inputs outputs} {
    foreach {side check} {max setup min hold} {
        set path_end [lindex [find_timing_paths -path_group $group -path_delay $side -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq "" || [$path_end is_unconstrained]} {
            row summary $group $check unconstrained "" ""
            continue
        }
        row summary $group $check [ps [expr {[$path_end slack] * 1e12}]] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
    }
}

row end [expr {$rows + 1}]
close $table
file rename -force $output.new $output
puts "boundary $view $mode $corner: [dict size $groups] pin groups in $output"

if {[info exists ::env(BOUNDARY_REPORT)]} {
    foreach name $::env(BOUNDARY_REPORT) {
        set pin [get_pins $name]
        set pins [measured_pins $pin [engine_of $name] [get_property $pin direction]]
        foreach side {max min} {
            puts "boundary path: $name $side"
            report_checks -through $pins -path_delay $side -format full_clock_expanded \
                -fields {slew capacitance input_pin} -digits 3
        }
    }
}
