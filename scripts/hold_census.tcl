# openroad -no_init -exit -threads 1 scripts/hold_census.tcl
# CENSUS_DB           database of eq_engine or leshan_eq
# CENSUS_ENGINE_VIEW  the engine's Liberty view at FF that the top was built with (top only)
# CENSUS_SPEF         parasitics at FF (default: placement estimates)
# CENSUS_DETAIL       a file for one line a chain (optional)
# CENSUS_UNKNOWN_PCT  share of hold cells allowed in chains of no group (default 1)

# A chain of hold buffers (holdN) and ECO delay cells (eco_hold_N) is put in the group of
# every endpoint, up to 200, that its hold paths at FF reach, by the startpoint and endpoint
# of the worst path through its first cell. A chain in several groups is counted once, as
# mixed. The constraints are the flow's view, with scan_en and test_mode free.

# output lines, tab-separated, slack in ps
# census   level, database, hold buffers, eco delay cells, chains
# group    name, chains, hold buffers, eco delay cells, endpoints, worst slack
# mixed    the groups joined by " + ", then as group
# unknown  as group, for chains with an endpoint of no group or with no hold path
# example  first cell, startpoint and endpoint of a chain of no group
# census PASS or census FAIL with the reason (exit 1)
source [file join [file dirname [info script]] handoff_libraries.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
    puts "census FAIL: $message"
    exit 1
}

require_files $::env(CENSUS_DB)
suppress_message STA 1212
read_corner_libraries fast
if {[info exists ::env(CENSUS_ENGINE_VIEW)]} {
    require_files $::env(CENSUS_ENGINE_VIEW)
    read_liberty $::env(CENSUS_ENGINE_VIEW)
} else {
    read_sram_library
}
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {eq_engine leshan_eq}} {
    fail "$::env(CENSUS_DB) holds $level"
}
if {$level eq "leshan_eq" && ![info exists ::env(CENSUS_ENGINE_VIEW)]} {
    fail "the top needs CENSUS_ENGINE_VIEW"
}

# parasitics, then the flow's constraints
if {[info exists ::env(CENSUS_SPEF)]} {
    require_files $::env(CENSUS_SPEF)
    read_spef $::env(CENSUS_SPEF)
} else {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    source $flow_home/platforms/asap7/setRC.tcl
    # clock wires on M5, as the clock tree hooks of both levels set them
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::env(FLOW_SCAN_FREE) 1
unset -nocomplain ::env(SIGNOFF_MODE)
source $root/constraints/$level.sdc
report_worst_slack -min

# hold cells and their chains
proc is_hold {inst} {
    return [regexp {^(hold\d+|eco_hold_\d+)$} [$inst getName]]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set heads {}
set hold_total 0
set eco_total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    if {[string match eco_hold_* [$inst getName]]} {
        incr eco_total
    } else {
        incr hold_total
    }
    set feed [driver [[$inst findITerm A] getNet]]
    if {$feed eq "" || ![is_hold [$feed getInst]]} {
        lappend heads $inst
    }
}
if {$hold_total + $eco_total == 0} {
    fail "no hold buffers or delay cells in $::env(CENSUS_DB)"
}

# the cells of a chain, and its loads outside it
proc chain {head} {
    set cells {}
    set loads {}
    set stack [list $head]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend cells $inst
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_hold [$iterm getInst]]} {
                lappend stack [$iterm getInst]
            } else {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [$bterm getName]
        }
    }
    return [list $cells $loads]
}

# groups by startpoint and endpoint
proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set master [[[$pin instance] cell] name]
    if {$master eq "eq_engine"} {
        return engine
    }
    if {[string match fakeram* $master]} {
        return sram
    }
    if {[string match ICG* $master]} {
        return gate
    }
    return register
}
# a bus pin or port without its index
proc pin_name {pin} {
    regsub {\[\d+\]$} [$pin port_name] {} name
    return $name
}
proc top_group {start end start_clock end_clock} {
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    if {"ring_clk" in [list $start_clock $end_clock]} {
        return "ring domain"
    }
    if {$start_kind eq "port" && [string match adc_* [pin_name $start]]} {
        return "ADC inputs"
    }
    if {$end_kind eq "engine"} {
        switch -glob -- [pin_name $end] {
            bcast_* { return "engine inputs, broadcast" }
            scan_in { return "engine scan inputs" }
            default { return "engine inputs, other" }
        }
    }
    if {$start_kind eq "engine"} {
        return "engine outputs to top registers"
    }
    if {$end_kind eq "register" && [pin_name $end] eq "SI"} {
        return [expr {$start_kind eq "port" ? "top scan links, scan_in to SI" : "top scan links, Q to SI"}]
    }
    if {$start_kind eq "port" && [pin_name $start] eq "scan_en"} {
        return "scan_en to scan enables"
    }
    if {$start_kind eq "register" && $end_kind in {register gate}} {
        return "top register to register"
    }
    if {$start_kind eq "register" && $end_kind eq "port"} {
        return "top output ports"
    }
    return ""
}
proc engine_group {start end start_clock end_clock} {
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    if {$start_kind eq "port"} {
        set port [pin_name $start]
        if {[string match bcast_* $port]} {
            return "inputs, broadcast"
        }
        if {$port eq "scan_in" && $end_kind eq "register" && [pin_name $end] eq "SI"} {
            return "scan links, scan_in to SI"
        }
        if {$port in {scan_en test_mode}} {
            return "scan_en and test_mode"
        }
        return "inputs, other"
    }
    if {$end_kind eq "sram"} {
        return "SRAM input pins"
    }
    if {$end_kind eq "register" && [pin_name $end] eq "SI"} {
        return "scan links, Q to SI"
    }
    if {$end_kind eq "port"} {
        return "output ports"
    }
    if {$start_kind eq "sram"} {
        return "SRAM outputs"
    }
    if {$start_kind eq "register" && $end_kind in {register gate}} {
        return "register to register"
    }
    return ""
}

set classify [dict get {eq_engine engine_group leshan_eq top_group} $level]
set detail ""
if {[info exists ::env(CENSUS_DETAIL)]} {
    set detail [open $::env(CENSUS_DETAIL) w]
    puts $detail [join {head hold eco driver groups endpoints slack_ps startpoint endpoint loads} \t]
}
set rows [dict create]
set examples {}
set unknown_cells 0
foreach head $heads {
    lassign [chain $head] cells loads
    set hold 0
    set eco 0
    foreach inst $cells {
        if {[string match eco_hold_* [$inst getName]]} {
            incr eco
        } else {
            incr hold
        }
    }
    set feed [driver [[$head findITerm A] getNet]]
    if {$feed ne ""} {
        set source "[[$feed getInst] getName]/[[$feed getMTerm] getName]"
    } else {
        set source [lindex [lmap bterm [[[$head findITerm A] getNet] getBTerms] {$bterm getName}] 0]
    }

    # worst hold path through the chain's first cell to each endpoint
    set through [get_pins [$head getName]/A]
    set paths [find_timing_paths -path_delay min -through $through -group_path_count 200 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set groups {}
    set ends 0
    set worst ""
    set first_start ""
    set first_end ""
    set known 1
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_clock [get_property [get_property $path startpoint_clock] name]
        set end_clock [get_property [get_property $path endpoint_clock] name]
        set group [$classify $start $end $start_clock $end_clock]
        incr ends
        set slack [expr {[get_property $path slack]}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set first_start [get_full_name $start]
            set first_end [get_full_name $end]
        }
        if {$group eq ""} {
            set known 0
            if {[llength $examples] < 10} {
                lappend examples [list [$head getName] [get_full_name $start] [get_full_name $end]]
            }
            continue
        }
        if {$group ni $groups} {
            lappend groups $group
        }
    }
    if {!$ends} {
        set known 0
        if {[llength $examples] < 10} {
            lappend examples [list [$head getName] "no hold path" $source]
        }
    }
    if {!$known} {
        set key unknown
        incr unknown_cells [expr {$hold + $eco}]
    } elseif {[llength $groups] == 1} {
        set key [list group [lindex $groups 0]]
    } else {
        set key [list mixed [join [lsort $groups] " + "]]
    }
    if {![dict exists $rows $key]} {
        dict set rows $key {0 0 0 0 {}}
    }
    lassign [dict get $rows $key] row_chains row_hold row_eco row_ends row_worst
    if {$worst ne "" && ($row_worst eq "" || $worst < $row_worst)} {
        set row_worst $worst
    }
    dict set rows $key [list [incr row_chains] [incr row_hold $hold] [incr row_eco $eco] \
        [incr row_ends $ends] $row_worst]
    if {$detail ne ""} {
        puts $detail [join [list [$head getName] $hold $eco $source [join [lsort $groups] " + "] $ends \
            [expr {$worst eq "" ? "" : [format %.1f $worst]}] $first_start $first_end [join $loads " "]] \t]
    }
}
if {$detail ne ""} {
    close $detail
}

puts [join [list census $level [file tail $::env(CENSUS_DB)] $hold_total $eco_total [llength $heads]] \t]
foreach kind {group mixed unknown} {
    foreach key [lsort [dict keys $rows]] {
        if {[lindex $key 0] ne $kind} {
            continue
        }
        lassign [dict get $rows $key] row_chains row_hold row_eco row_ends row_worst
        set slack [expr {$row_worst eq "" ? "" : [format %.1f $row_worst]}]
        puts [join [concat [list $kind] [lrange $key 1 end] [list $row_chains $row_hold $row_eco $row_ends $slack]] \t]
    }
}
foreach example $examples {
    puts [join [concat example $example] \t]
}
set limit [expr {[info exists ::env(CENSUS_UNKNOWN_PCT)] ? $::env(CENSUS_UNKNOWN_PCT) : 1}]
set share [expr {100.0 * $unknown_cells / ($hold_total + $eco_total)}]
if {$share > $limit} {
    fail [format "%d of %d hold cells (%.1f%%) are in chains with an endpoint of no group, over %s%%" \
        $unknown_cells [expr {$hold_total + $eco_total}] $share $limit]
}
puts [format "census PASS: %d of %d hold cells in chains of no group, at most %s%%" \
    $unknown_cells [expr {$hold_total + $eco_total}] $limit]
