# openroad -no_init -exit -threads 1 scripts/clock_census.tcl
# CLOCK_DB           final database of eq_engine or leshan_eq
# CLOCK_CORNER       slow or fast
# CLOCK_SPEF         signoff's parasitics of the corner
# CLOCK_ENGINE_VIEW  the engine's delivered late view of the corner (top only)

# The clock trees of one level in mode func, propagated, with every derate removed.

# output lines, tab-separated, times in ps
# arrival  early or late, branch, clock pins, min, mean, max of the rising edge; a branch
#          is a unit, the free tree, all clock gates or one clock gate
# skew     early or late, branch, max less min
# engine   instance, clk pin arrival early and late, slew there, the view's min and max
#          tree arcs at that slew, early arrival plus min arc, late arrival plus max arc
# root     buffers from the clk port to the first net with more than one load: instance,
#          cell, arrival at its output early and late; each chain starts with its input
# early    the five earliest register and SRAM clock pins on clk, early and late arrival,
#          the cell that drives each
# late     the five latest, likewise
# cells    kind of clock tree cell, count
source [file join [file dirname [info script]] handoff_libraries.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CLOCK_CORNER)
require_files $::env(CLOCK_DB) $::env(CLOCK_SPEF)

suppress_message STA 1212
read_corner_libraries $corner
if {[info exists ::env(CLOCK_ENGINE_VIEW)]} {
    require_files $::env(CLOCK_ENGINE_VIEW)
    read_liberty $::env(CLOCK_ENGINE_VIEW)
} else {
    read_sram_library
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set level [$block getName]
if {$level eq "leshan_eq" && ![info exists ::env(CLOCK_ENGINE_VIEW)]} {
    puts "clock census FAIL: the top needs CLOCK_ENGINE_VIEW"
    exit 1
}
read_spef $::env(CLOCK_SPEF)

# the SDC's derates, the engine's and the SRAM's included, are all removed
read_mode_constraints $root/constraints/$level.sdc func
unset_timing_derate
# the path iterators below need the timing brought up to date first
report_worst_slack -max

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}
proc driver_name {pin} {
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        return "[get_full_name [get_cells -of_objects $other]] [get_property [get_cells -of_objects $other] ref_name]"
    }
    return ""
}

# rising-edge latency at every register and macro clock pin, early and late
# Without derates the two still differ, because the kit's pins have a range of
# capacitance and the early analysis takes its low end.
proc arrival {vertex edge side} {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        if {[lindex $key 2] eq "rise"} {
            lappend times $time
        }
    }
    return [expr {[llength $times] ? [tcl::mathfunc::$side {*}$times] : ""}]
}
set pins {}
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        continue
    }
    set early [arrival $vertex $edge min]
    if {$early eq ""} {
        continue
    }
    set clock [lindex [dict keys [::clock_arrival::at_vertex $vertex $edge]] 0]
    lappend pins [list [get_full_name $pin] $clock $early [arrival $vertex $edge max] $pin]
}
if {![llength $pins]} {
    puts "clock census FAIL: no clock reaches a register"
    exit 1
}

# branch of each clock pin
proc branch {name clock master} {
    if {$clock eq "ring_clk"} {
        return "ring side"
    }
    if {$master eq "eq_engine"} {
        return "engine clk pins"
    }
    if {[string match fakeram* $master]} {
        return "SRAM clk pins"
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return other
}
# the clock gate that drives the pin's tree, if any
proc gate_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    return ""
}
set branches [dict create]
foreach entry $pins {
    lassign $entry name clock early late pin
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set names [list [branch $name $clock $master]]
    if {$clock eq "clk" && $master ne "eq_engine" && ![string match fakeram* $master]} {
        lappend names "all registers on clk"
        set gate [gate_of $pin]
        if {$gate eq ""} {
            lappend names "registers on the free tree"
        } else {
            lappend names "registers behind clock gates" "gate $gate"
        }
    }
    foreach name $names {
        dict lappend branches $name [list $early $late]
    }
}
dict for {name pairs} $branches {
    foreach side {early late} index {0 1} {
        set times [lmap pair $pairs {lindex $pair $index}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [join [list arrival $side $name [llength $times] [ps $low] [ps $mean] [ps $high]] \t]
        puts [join [list skew $side $name [ps [expr {$high - $low}]]] \t]
    }
}

# engines: pin arrival and the view's clock tree arcs at the pin's slew
proc view_arcs {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {pin \(clk\) \{(.*?)\n    \}} $text -> body]} {
        puts "clock census FAIL: no clk pin in $file"
        exit 1
    }
    set arcs {}
    foreach side {min max} {
        set pattern {timing_type : SIDE_clock_tree_path;.*?cell_rise \(insertion_template\) \{\s*values \("([^"]+)"\)}
        if {![regexp [string map [list SIDE $side] $pattern] $body -> values]} {
            puts "clock census FAIL: no ${side}_clock_tree_path rise arc in $file"
            exit 1
        }
        dict set arcs $side [lmap value [split $values ,] {string trim $value}]
    }
    regexp {lu_table_template \(insertion_template\) \{[^\}]*index_1 \("([^"]+)"\)} $text -> index
    dict set arcs index [lmap value [split $index ,] {string trim $value}]
    return $arcs
}
proc lookup {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
if {$level eq "leshan_eq"} {
    set arcs [view_arcs $::env(CLOCK_ENGINE_VIEW)]
    foreach entry $pins {
        lassign $entry name clock early late pin
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "eq_engine"} {
            continue
        }
        set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
        set tree_early [lookup [dict get $arcs index] [dict get $arcs min] $slew]
        set tree_late [lookup [dict get $arcs index] [dict get $arcs max] $slew]
        puts [join [list engine $name [ps $early] [ps $late] [format %.1f $slew] [format %.1f $tree_early] \
            [format %.1f $tree_late] [format %.1f [expr {$early * 1e12 + $tree_early}]] \
            [format %.1f [expr {$late * 1e12 + $tree_late}]]] \t]
    }
}

# root chain from the clk port
set net [[$block findBTerm clk] getNet]
foreach start [$net getITerms] {
    if {![$start isInputSignal]} {
        continue
    }
    set inst [$start getInst]
    set vertex [lindex [[get_pins [$inst getName]/A] vertices] 0]
    puts [join [list root [$inst getName]/A port [ps [arrival $vertex rise min]] [ps [arrival $vertex rise max]]] \t]
    while {1} {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            break
        }
        set vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0]
        puts [join [list root [$inst getName] [[$inst getMaster] getName] [ps [arrival $vertex rise min]] \
            [ps [arrival $vertex rise max]]] \t]
        set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
    }
}

# earliest and latest clock pins on clk, engines left out
set ordered {}
foreach entry $pins {
    if {[lindex $entry 1] eq "clk" && [get_property [get_cells -of_objects [lindex $entry 4]] ref_name] ne "eq_engine"} {
        lappend ordered $entry
    }
}
set ordered [lsort -real -index 3 $ordered]
foreach {kind list} [list early [lrange $ordered 0 4] late [lreverse [lrange $ordered end-4 end]]] {
    foreach entry $list {
        lassign $entry name clock early late pin
        puts [join [list $kind $name [ps $early] [ps $late] [driver_name $pin]] \t]
    }
}

# clock tree cells by kind
set kinds [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict incr kinds "clock gates ($master)"
    } elseif {[string match clkload* $name]} {
        dict incr kinds "clkload dummy loads"
    } elseif {[regexp {^(clkbuf_(leaf|regs|engine|sram|gate|port)|delaybuf)} $name -> kind]} {
        dict incr kinds "$kind $master"
    } elseif {[regexp {^clkbuf_\d} $name]} {
        dict incr kinds "clkbuf_N $master"
    }
}
dict for {kind count} $kinds {
    puts [join [list cells $kind $count] \t]
}
puts "clock census $level $corner done"
