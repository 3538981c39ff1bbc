# openroad -exit -no_init scripts/check_spares.tcl, with SPARE_LEVEL engine or top;
# SPARE_ODB and SPARE_PLACE_ODB name other databases than the level's final and placed ones

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(SPARE_LEVEL)
set design [dict get {engine eq_engine top leshan_eq} $level]
set results $root/build/$design/results/asap7/$design/base
set final_file [expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : "$results/6_final.odb"}]
set place_file [expr {[info exists ::env(SPARE_PLACE_ODB)] ? $::env(SPARE_PLACE_ODB) : "$results/3_place.odb"}]

# the plan's rules: distance to a complete cluster, and the strips that need half of it
set limit_um 20.0
set strip_limit_um 10.0
set strip_units [dict get {engine {u_dfe u_acc} top {}} $level]
set share_min 0.01
set cluster_kinds {inv buf nand2 nor2 aoi21 oai21 aoi22 oai22 xor2 xnor2 flop0 flop1 tielo tiehi}
set cluster_masters {inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1
    aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 xnor2 XNOR2x1 flop0 SDFHx1 flop1 SDFHx1 tielo TIELOx1 tiehi TIEHIx1}
set revision_regex {^u_csr\.u_revision\.g_bit\\?\[(\d)\\?\]\.}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

foreach file [list $final_file $place_file] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        puts "spare check $level: FAIL"
        exit 1
    }
}

# spares and revision ties of the placement, as placed
proc kept_cells {block regex} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] || [regexp $regex $name]} {
            dict set cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}
set place_db [odb::dbDatabase_create]
odb::read_db $place_db $place_file
set placed_cells [kept_cells [[$place_db getChip] getBlock] $revision_regex]

read_db $final_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# spares by cluster, and the rest of the placed cells
set clusters [dict create]
set placed 0
set logic {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    incr placed
    if {[$master isBlock]} {
        lappend blocks [$inst getBBox]
        continue
    }
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(\w+)$} $name -> index kind]} {
        dict set clusters $index $kind $inst
    } elseif {$type eq "CORE" && ![regexp $revision_regex $name]} {
        lappend logic $inst
    }
}

# a cluster is complete when every cell is there, fixed, kept as it should be, inputs tied and outputs open
set complete {}
set spare_count 0
array set by_kind {}
dict for {index cells} $clusters {
    set problems {}
    if {![dict exists $cells tielo]} {
        lappend problems "no tielo"
        set tie_net NULL
    } else {
        set tie_net [[[dict get $cells tielo] findITerm L] getNet]
    }
    foreach kind $cluster_kinds {
        if {![dict exists $cells $kind]} {
            lappend problems "no $kind"
            continue
        }
        set inst [dict get $cells $kind]
        if {![string match "[dict get $cluster_masters $kind]_ASAP7_75t_*" [[$inst getMaster] getName]]} {
            lappend problems "$kind is [[$inst getMaster] getName]"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend problems "$kind is [$inst getPlacementStatus]"
        }
        set flop [string match flop* $kind]
        if {$flop == [$inst isDoNotTouch]} {
            lappend problems "$kind [expr {$flop ? {is} : {is not}}] dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] in {POWER GROUND}} {
                if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                    lappend problems "$kind/[[$iterm getMTerm] getName] is on no supply net"
                }
                continue
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
                lappend problems "$kind/[[$iterm getMTerm] getName] is not on the cluster's tie"
            }
            if {[$iterm isOutputSignal] && $kind ne "tielo" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend problems "$kind/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
        if {![string match tie* $kind]} {
            incr spare_count
            incr by_kind([regsub {^flop\d$} $kind flop])
        }
    }
    foreach box $blocks {
        foreach inst [dict values $cells] {
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
                lappend problems "[$inst getName] lies under a block"
            }
        }
    }
    if {[llength $problems]} {
        fail "cluster $index incomplete: [join [lrange $problems 0 3] {, }]"
    } else {
        set box [[dict get $cells flop0] getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        foreach inst [dict values $cells] {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        lappend complete [list $x0 $y0 $x1 $y1]
    }
}

# count and mix: at least 1% of the placed cells, ties not counted
set share [expr {$placed ? double($spare_count) / $placed : 0}]
set mix [join [lmap kind [lsort [array names by_kind]] {format "%s %d" $kind $by_kind($kind)}] {, }]
if {![llength $complete]} {
    fail "no complete cluster"
} elseif {$share < $share_min} {
    fail [format "%d spares are %.2f%% of %d placed cells, under %.0f%%" $spare_count [expr {100 * $share}] $placed [expr {100 * $share_min}]]
} else {
    pass [format "%d complete clusters of %d; %d spares, %.2f%% of %d placed cells (%s)" \
        [llength $complete] [dict size $clusters] $spare_count [expr {100 * $share}] $placed $mix]
}

# strips: the box of each unit's registers, 2nd to 98th percentile
proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set strips {}
foreach unit $strip_units {
    set xs {}
    set ys {}
    foreach inst $logic {
        if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        fail "no registers of $unit"
        continue
    }
    set strip [list [percentile $xs 0.02] [percentile $ys 0.02] [percentile $xs 0.98] [percentile $ys 0.98]]
    lappend strips $strip
    puts [format "     strip %s: %.2f %.2f %.2f %.2f um" $unit {*}[lmap v $strip {um $v}]]
}

# distance of every logic cell's centre to the nearest complete cluster's box
set bucket [expr {20 * $dbu}]
array set near {}
foreach box $complete {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket - 2}]} {$bx <= $x1 / $bucket + 2} {incr bx} {
        for {set by [expr {$y0 / $bucket - 2}]} {$by <= $y1 / $bucket + 2} {incr by} {
            lappend near($bx,$by) $box
        }
    }
}
set worst 0.0
set worst_strip 0.0
set far 0
set far_strip 0
set example ""
set in_strips 0
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dense 0
    foreach strip $strips {
        lassign $strip sx0 sy0 sx1 sy1
        if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
            set dense 1
        }
    }
    set key "[expr {$x / $bucket}],[expr {$y / $bucket}]"
    set best Inf
    if {[info exists near($key)]} {
        foreach cluster $near($key) {
            lassign $cluster x0 y0 x1 y1
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            set best [expr {min($best, hypot($dx, $dy))}]
        }
    }
    set best [expr {$best / double($dbu)}]
    if {$dense} {
        incr in_strips
        set worst_strip [expr {max($worst_strip, $best)}]
        if {$best > $strip_limit_um} {
            incr far_strip
            if {$example eq ""} { set example [format "%s at %.2f um in a strip" [$inst getName] $best] }
        }
    } else {
        set worst [expr {max($worst, $best)}]
        if {$best > $limit_um} {
            incr far
            if {$example eq ""} { set example [format "%s at %.2f um" [$inst getName] $best] }
        }
    }
}
if {$far || $far_strip} {
    fail "$far logic cells beyond $limit_um um and $far_strip strip cells beyond $strip_limit_um um of a complete cluster, such as $example"
} else {
    set line [format "%d logic cells, the farthest %.2f um from a complete cluster (limit %.0f)" [llength $logic] $worst $limit_um]
    if {[llength $strips]} {
        append line [format "; %d in the strips, the farthest %.2f um (limit %.0f)" $in_strips $worst_strip $strip_limit_um]
    }
    pass $line
}

# spares and revision ties where the placement put them
set final_cells [kept_cells $block $revision_regex]
set moved {}
dict for {name where} $placed_cells {
    if {![dict exists $final_cells $name]} {
        lappend moved "$name removed"
    } elseif {[dict get $final_cells $name] ne $where} {
        lappend moved "$name changed from $where to [dict get $final_cells $name]"
    }
}
dict for {name where} $final_cells {
    if {![dict exists $placed_cells $name]} {
        lappend moved "$name added after placement"
    }
}
if {[llength $moved]} {
    fail "[llength $moved] spares or revision ties differ from the placement, such as [lindex $moved 0]"
} else {
    pass "[dict size $final_cells] spares and revision ties as placed: same cells, places and orientations"
}

# revision: each bit's driving tie beside its idle twin
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set layer [$shape cget -layer]
            if {$layer ne "NULL"} {
                lappend layers [$layer getName]
            }
            set box [$shape cget -shape]
            if {[$box isVia] && [$box getTechVia] ne "NULL"} {
                foreach via_box [[$box getTechVia] getBoxes] {
                    lappend layers [[$via_box getTechLayer] getName]
                }
            }
        }
    }
    return [lsort -unique $layers]
}
if {$level eq "top"} {
    set bits [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $revision_regex [$inst getName] -> bit]} {
            dict lappend bits $bit $inst
        }
    }
    if {[dict size $bits] != 8} {
        fail "[dict size $bits] revision bits, 8 expected"
    }
    set value 0
    foreach bit [lsort -integer [dict keys $bits]] {
        set insts [dict get $bits $bit]
        set driver ""
        set idle ""
        foreach inst $insts {
            set role idle
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    set role driver
                    set net [$iterm getNet]
                }
            }
            set $role $inst
        }
        if {[llength $insts] != 2 || $driver eq "" || $idle eq ""} {
            fail "revision bit $bit: [llength $insts] ties, driver '$driver', idle '$idle'"
            continue
        }
        if {![$driver isDoNotTouch] || ![$idle isDoNotTouch]} {
            fail "revision bit $bit: ties are not dont_touch"
        }
        foreach inst [list $driver $idle] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType])} {
                    fail "revision bit $bit: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                }
            }
        }
        if {[string match TIEHI* [[$driver getMaster] getName]]} {
            set value [expr {$value | (1 << $bit)}]
        }
        set a [$driver getBBox]
        set b [$idle getBBox]
        set gap [um [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], 0)}]]
        set rows [expr {[$a yMin] == [$b yMin]}]
        set distance [um [expr {hypot(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0, ([$a yMin] - [$b yMin]))}]]
        if {!$rows || $gap > 0} {
            fail [format "revision bit %d: ties %.3f um apart, %s" $bit $gap [expr {$rows ? "same row" : "different rows"}]]
        } else {
            puts [format "     revision bit %d: %s drives %s, %s beside it, centres %.3f um apart; the net's wire uses %s" \
                $bit [[$driver getMaster] getName] [$net getName] [[$idle getMaster] getName] $distance [join [wire_layers $net] {, }]]
        }
    }
    pass [format "revision reads 0x%02x from eight tie pairs" $value]
}

if {$failures} {
    puts "spare check $level: FAIL ($failures)"
    exit 1
}
puts "spare check $level: PASS"
