# openroad -no_init -exit -threads 1 scripts/area_by_kind.tcl
# Cell count and area of a final database by kind of cell, from instance and master names:
# the before and after table of the hold and clock recovery (runs/make-signoff-7.rst).
# AREA_DB   the database (6_final.odb)
# Prints one line a kind ("area KIND COUNT AREA_UM2"), then the placement's repair buffers by what
# they drive ("repair SIDE COUNT AREA_UM2": an input pin of a macro, an engine at the top, or not) and by drive strength
# ("repair_master NAME COUNT"); fails on a database without instances.
set db_file $::env(AREA_DB)
if {![file exists $db_file]} { puts "area: no database $db_file"; exit 1 }
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {}
array set area {}
set total 0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    set mname [$m getName]
    set name [$inst getName]
    if {[$m isBlock]} {
        set k macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $mname] || [$m getType] ne "CORE"} {
        set k physical
    } elseif {[regexp {^(hold\d+)$} $name]} { set k hold_buffer
    } elseif {[regexp {^eco_hold_\d+$} $name]} { set k eco_delay_cell
    } elseif {[regexp {^eco_} $name]} { set k eco_other
    } elseif {[regexp {^(clkbuf|clkload|clkinv|delaybuf|cts_)} $name] || [regexp {^ICG} $mname]} { set k clock
    } elseif {[regexp {^place\d+$} $name]} { set k placement_repair
    } elseif {[regexp {^(rebuffer|split|wire)\d+$} $name]} { set k timing_repair
    } elseif {[regexp {^(input|output)\d+$} $name]} { set k port_buffer
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $mname]} { set k register
    } else { set k logic }
    set a [expr {double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
    if {![info exists count($k)]} { set count($k) 0; set area($k) 0.0 }
    incr count($k)
    set area($k) [expr {$area($k) + $a}]
    incr total
}
if {$total == 0} { puts "area: no instances in $db_file"; exit 1 }
foreach k [lsort [array names count]] {
    puts [format "area %-18s %7d %10.1f" $k $count($k) $area($k)]
}

# the placement's repair buffers: do they drive an engine's input, and how strong are they
array set rc {}
array set rm {}
foreach inst [$block getInsts] {
    if {![regexp {^place\d+$} [$inst getName]]} { continue }
    set m [$inst getMaster]
    set a [expr {double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
    set side other
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq ""} { continue }
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} { set side macro_input }
        }
    }
    if {![info exists rc($side)]} { set rc($side) [list 0 0.0] }
    lassign $rc($side) n s_area
    set rc($side) [list [incr n] [expr {$s_area + $a}]]
    regsub {_ASAP7.*} [$m getName] {} short
    if {![info exists rm($short)]} { set rm($short) 0 }
    incr rm($short)
}
foreach side [lsort [array names rc]] {
    puts [format "repair %-18s %7d %10.1f" $side {*}$rc($side)]
}
foreach short [lsort [array names rm]] {
    puts [format "repair_master %-11s %7d" $short $rm($short)]
}
