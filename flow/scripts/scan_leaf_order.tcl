# Sourced by a level's after_cts.tcl once its clock tree is final. SCAN_CHAINS
# names the chains that start on a scan flop ("32 clk 36 ring_clk"); without it
# every scan_in port starts one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains {}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
    foreach {chain clock} $::env(SCAN_CHAINS) {
        lappend chains $chain
    }
} else {
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        lappend chains $chain
    }
}

# The chains were stitched by location before the tree existed, so three of
# every four links joined flops on different leaves, and half of those
# missed hold by the two branches' skew (2,104 of the 2,558 hold buffers of
# eq_engine-route-10). Links within one leaf met hold with 12 ps to spare.
# Each chain keeps its flops, its first and its last flop, and is laid anew
# leaf by leaf, each step to the nearest flop left on the same leaf and,
# once a leaf is done, to the nearest flop of any other leaf.
proc scan_next {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

proc nearest {members place x y} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $members {
        lassign [dict get $place $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc nearest_leaf {leaves place x y} {
    set best ""
    set best_distance -1
    dict for {leaf members} $leaves {
        foreach inst $members {
            lassign [dict get $place $inst] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    return $best
}

proc link_length {from to} {
    lassign [$from getLocation] x1 y1
    lassign [$to getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set links_before 0
set links_after 0
set length_before 0
set length_after 0
set orphans {}
foreach chain $chains {
    set order {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[llength [set next [scan_next $net]]] == 1} {
        lappend order [lindex $next 0]
        set net [[lindex $next 0] findITerm QN]
        set net [$net getNet]
    }
    if {[llength $next] > 1} {
        utl::error FLW 936 "scan chain $chain forks after [llength $order] flops"
    }
    set head [[[lindex $order 0] findITerm SI] getNet]
    set last [lindex $order end]

    set leaves {}
    set place {}
    foreach inst [lrange $order 0 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        dict set place $inst [$inst getLocation]
    }
    set new_order {}
    set leaf [[[[lindex $order 0] findITerm CLK] getNet] getName]
    lassign [dict get $place [lindex $order 0]] x y
    while {[dict size $leaves]} {
        if {![dict exists $leaves $leaf]} {
            set leaf [nearest_leaf $leaves $place $x $y]
        }
        set members [dict get $leaves $leaf]
        set best [nearest $members $place $x $y]
        lappend new_order [lindex $members $best]
        lassign [dict get $place [lindex $members $best]] x y
        set members [lreplace $members $best $best]
        if {[llength $members]} {
            dict set leaves $leaf $members
        } else {
            dict unset leaves $leaf
        }
    }
    lappend new_order $last

    set previous ""
    foreach inst $order {
        if {$previous ne "" && [[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
            incr links_before
        }
        if {$previous ne ""} {
            incr length_before [link_length $previous $inst]
        }
        set previous $inst
        set si [$inst findITerm SI]
        lappend orphans [[$si getNet] getName]
        $si disconnect
    }
    set previous ""
    foreach inst $new_order {
        if {$previous eq ""} {
            [$inst findITerm SI] connect $head
        } else {
            [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
            incr length_after [link_length $previous $inst]
            if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
                incr links_after
            }
        }
        set previous $inst
    }
}

# buffers and inverters that served only a scan input before
set removed 0
while {[llength $orphans]} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend orphans [$input getName]
    incr removed
}
utl::info FLW 937 [format "scan links across leaves %d before, %d after; link length %.0f um before, %.0f um after; %d scan-only buffers removed" \
    $links_before $links_after [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $removed]

