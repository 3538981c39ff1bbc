# openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_ODB and CHECK_STAT name another database or synthesis report.

set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/eq_engine/results/asap7/eq_engine/base
set reports $root/build/eq_engine/reports/asap7/eq_engine/base
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set stat_file [expr {[info exists ::env(CHECK_STAT)] ? $::env(CHECK_STAT) : "$reports/synth_stat.txt"}]
source $root/flow/eq_engine/outline.tcl

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

# a miss that signoff/pending lists under KEY is reported and counted apart: it lets the check
# exit 0, and the last line names it as an open target
set listed {}
proc listed_fail {key message} {
    global root listed
    set pending [expr {[file readable $root/signoff/pending] ? [read [open $root/signoff/pending]] : ""}]
    if {[regexp -line "^$key\\s" $pending]} {
        puts "FAIL $message (a listed miss, signoff/pending: $key)"
        lappend listed $key
    } else {
        fail $message
    }
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

foreach file [list $odb_file $stat_file $root/flow/eq_engine/config.mk] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization of the synthesized netlist
set stat [read [open $stat_file]]
if {![regexp {Chip area for module '\\eq_engine': ([0-9.]+)} $stat -> chip_area]} {
    fail "no chip area in $stat_file"
    set chip_area 0
}
set sram_area 0.0
foreach line [split $stat \n] {
    if {[regexp {^\s*(\d+)\s+([0-9.Ee+]+)\s+fakeram7_64x256\s*$} $line -> count area]} {
        set sram_area $area
    }
}
set netlist_area [expr {$chip_area - $sram_area}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams $inst
    }
}
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set stack_height [expr {[llength $srams] * $sram_height + ([llength $srams] - 1) * $sram_gap + $halo_south}]
set keepout_um2 [expr {($sram_width + $halo_west) * $stack_height}]
set measured [expr {$netlist_area / ($core_um2 - $keepout_um2)}]
set line [format "utilization %.1f%% (%.0f um2 over %.0f um2), target %.0f%%" \
    [expr {100 * $measured}] $netlist_area [expr {$core_um2 - $keepout_um2}] [expr {100 * $utilization}]]
if {abs($measured - $utilization) > 0.03} {
    listed_fail engine_utilization $line
} else {
    pass $line
}
puts [format "     the outline was sized for %.0f um2" $std_cell_area]

# SRAMs: two, R0, stacked against the east edge with the top one at the north edge,
# sram_gap apart to within an M4 track
if {[llength $srams] != $sram_count} {
    fail "[llength $srams] fakeram7_64x256 instances, expected $sram_count"
}
set srams [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $srams]
set expected_top [$core yMax]
set grid [expr {round(0.048 * $dbu)}]
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set before $failures
    if {[$inst getOrient] ne "R0"} {
        fail "$name is [$inst getOrient], its pins must face west (R0)"
    }
    if {[$core xMax] - [$box xMax] > round(0.054 * $dbu) || [$box xMax] > [$core xMax]} {
        fail "$name ends at x [um [$box xMax]], not at the east core edge [um [$core xMax]]"
    }
    if {$expected_top - [$box yMax] >= $grid || [$box yMax] > $expected_top} {
        fail "$name top at y [um [$box yMax]], expected [um $expected_top]"
    }
    if {[$box yMin] < [$core yMin] + [$core dy] / 2} {
        fail "$name lies in the south half"
    }
    if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    set expected_top [expr {[$box yMin] - round($sram_gap * $dbu)}]
    if {$failures > $before} {
        continue
    }
    pass [format "%s at (%.3f, %.3f) %s" $name [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

# keep-outs west and south of the stack hold no standard cell
if {[llength $srams]} {
    set west [[[lindex $srams 0] getBBox] xMin]
    set bottom [[[lindex $srams end] getBBox] yMin]
    set keepouts [list \
        [list [expr {$west - round($halo_west * $dbu)}] $bottom $west [$core yMax]] \
        [list [expr {$west - round($halo_west * $dbu)}] [expr {$bottom - round($halo_south * $dbu)}] [$core xMax] $bottom]]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend intruders [$inst getName]
            }
        }
    }
    if {[llength $intruders]} {
        fail "[llength $intruders] cells in the SRAM keep-outs, such as [lrange $intruders 0 4]"
    } else {
        pass "keep-outs of $halo_west um west and $halo_south um south of the SRAMs are empty"
    }
}

# pins: south edge, slow buses also in the lowest 30 um of the side edges
set misplaced {}
set counts {south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "[$bterm getName] (no pin)"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set side ""
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin] && [$box yMax] <= [$die yMin] + round(30 * $dbu)} {
        set side west
    } elseif {[$box xMax] == [$die xMax] && [$box yMax] <= [$die yMin] + round(30 * $dbu)} {
        set side east
    }
    set slow [regexp {^(tap|acc|bist)_} [$bterm getName]]
    if {$side eq "" || ($side ne "south" && !$slow)} {
        lappend misplaced [$bterm getName]
    } else {
        dict incr counts $side
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] ports off their edges, such as [lrange $misplaced 0 4]"
} else {
    pass "pins: [dict get $counts south] south, [dict get $counts west] west, [dict get $counts east] east"
}

# routing layers: the flow setting and every shape in the database
set config [read [open $root/flow/eq_engine/config.mk]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer] || $top_layer ne "M6"} {
    fail "MAX_ROUTING_LAYER is not M6 in flow/eq_engine/config.mk"
}
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer M6] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend above [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
                lappend above [$net getName]
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend above [$bterm getName]
            }
        }
    }
}
if {[llength $above]} {
    fail "shapes above M6 on [lsort -unique $above]"
} else {
    pass "nothing above M6"
}

# scan chains
proc scan_loads {net} {
    # SI pins and ports reached through buffers and inverters
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_root {inst} {
    # walk the CLK pin back through buffers, inverters and clock gates to a port
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set pin [$driver findITerm $input]
        if {$pin eq "NULL"} {
            return ""
        }
        set net [$pin getNet]
    }
    return ""
}

set scan_failures $failures
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    set clocks {}
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] > 1} {
            fail "chain $chain forks after $length flops"
            break
        }
        if {![llength $flops]} {
            set end [lindex $ports 0 1]
            break
        }
        set flop [lindex $flops 0 1]
        if {[dict exists $on_chain [$flop getName]]} {
            fail "chain $chain loops at [$flop getName]"
            break
        }
        dict set on_chain [$flop getName] $chain
        dict set clocks [clock_root $flop] 1
        incr length
        set net [[$flop findITerm QN] getNet]
        set last $flop
    }
    lappend lengths $length
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] ends at '$end' after $length flops"
    }
    if {[dict keys $clocks] ne "clk"} {
        fail "chain $chain is clocked from [dict keys $clocks]"
    }
    if {$length && [regexp {(^|\.)stage1(\[\d+\])?\$} [$last getName]]} {
        fail "chain $chain ends on a synchronizer's first stage"
    }
}
set scan_flops 0
set spare_flops 0
set off_chain {}
set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
    # spare flops stay off the chains, every input on a tie cell
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        incr spare_flops
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                fail "spare flop [$inst getName] has [[$iterm getMTerm] getName] off a tie cell"
            }
        }
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
        set se [[$inst findITerm SE] getNet]
        if {$se eq "NULL"} {
            fail "[$inst getName] has SE open"
        }
    }
}
if {$chains != 4} {
    fail "$chains scan chains, expected 4"
}
if {[llength $plain]} {
    fail "[llength $plain] flops without scan, such as [lrange $plain 0 4]"
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] scan flops on no chain, such as [lrange $off_chain 0 4]"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths [join $lengths {, }] are not balanced"
}
if {$failures == $scan_failures} {
    pass "scan: $chains chains of [join $lengths {, }] flops, $scan_flops scan flops, $spare_flops spare flops tied off the chains"
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
if {[llength $listed]} {
    puts "floorplan check: open targets, listed in signoff/pending: [join $listed {, }]"
    exit 0
}
puts "floorplan check: pass"
