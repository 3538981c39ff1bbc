# openroad -exit -no_init scripts/check_top_floorplan.tcl
# TOP_DB (default: the placed top) and TOP_CONFIG (default: flow/leshan_eq/config.mk) name other inputs;
# TOP_LAYER_ADJUSTMENT replaces the global router's layer adjustment, read from the platform's fastroute.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set db_file [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "$root/build/leshan_eq/results/asap7/leshan_eq/base/3_place.odb"}]
set config_file [expr {[info exists ::env(TOP_CONFIG)] ? $::env(TOP_CONFIG) : "$root/flow/leshan_eq/config.mk"}]
source $root/flow/leshan_eq/pin_order.tcl

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}
proc pass {message} {
    puts "pass: $message"
}

read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# die
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 2.0) > 0.01} {
    fail [format "die is %.3f:1, not 2:1" $ratio]
} else {
    pass [format "die %.2f x %.2f um, %.4f:1" [um [$die dx]] [um [$die dy]] $ratio]
}

# engines: one row along the north edge, u_engine0 at the west end
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eq_engine"} {
        lappend engines $inst
    }
}
set engines [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $engines]
set names [lmap inst $engines {$inst getName}]
if {$names ne {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5 u_engine6 u_engine7}} {
    fail "engines west to east are {$names}"
} else {
    pass "eight engines in order west to east"
}
set spine_top [[[lindex $engines 0] getBBox] yMin]
foreach inst $engines {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "[$inst getName] has orientation [$inst getOrient]"
    }
    if {[$box yMin] != $spine_top} {
        fail "[$inst getName] stands at y [um [$box yMin]], not in the row at [um $spine_top]"
    }
    if {[$box yMax] < [$core yMax] - round(0.27 * $dbu)} {
        fail "[$inst getName] ends [um [expr {[$core yMax] - [$box yMax]}]] um below the north row"
    }
}

# engine pins on the top's tracks
set off_track 0
foreach inst $engines {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set tracks [$grid getGridX]
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set tracks [$grid getGridY]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
            incr off_track
            if {$off_track <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] off the [$layer getName] tracks"
            }
        }
    }
}
if {$off_track == 0} {
    pass "every engine pin on a track of the top"
} elseif {$off_track > 5} {
    fail "$off_track engine pins off track in all"
}

# channels between engines and at both ends: at most 12 um, each under a hard placement blockage
set blockages [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set blockage
}]
set edges [list [$die xMin]]
foreach inst $engines {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$die xMax]
set channel_widths {}
set failures_before $failures
foreach {left right} $edges {
    set width [um [expr {$right - $left}]]
    if {$width > 12.0 || $width < 0} {
        fail "channel from [um $left] um is $width um wide"
    }
    set covered 0
    foreach blockage $blockages {
        set box [$blockage getBBox]
        if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $spine_top && [$box yMax] >= [$core yMax]} {
            set covered 1
        }
    }
    if {!$covered && $right > $left} {
        fail "channel from [um $left] um has no hard placement blockage over its full length"
    }
    lappend channel_widths $width
}
if {$failures == $failures_before} {
    pass "channels [lsort -unique -real $channel_widths] um, all under hard blockages"
}

# standard cells only in the spine
set outside 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {[[$inst getBBox] yMax] > $spine_top} {
        incr outside
    }
}
if {$outside} {
    fail "$outside standard cells above the spine"
} else {
    pass "$cells standard cells, all in the spine below [um $spine_top] um"
}

# engines meet the spine: rows run under every engine up to the row halo
set rows_top 0
foreach row [$block getRows] {
    set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
}
set gap [um [expr {$spine_top - $rows_top}]]
if {$rows_top > $spine_top || $gap > 2.5} {
    fail "spine rows end $gap um below the engines"
} else {
    pass "spine rows end $gap um below the engines, which are flush with the spine"
}

# pins: south edge, M5, in the written order
set order [concat $pin_west_end $pin_adc $pin_centre $pin_fec $pin_east_end]
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "[$bterm getName] has no pin"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box yMin] != [$die yMin]} {
        fail "[$bterm getName] is not on the south edge"
    }
    if {$layer ne "M5"} {
        fail "[$bterm getName] is on $layer"
    }
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
}
set placed [lsort -integer -index 0 $placed]
set names [lmap pin $placed {lindex $pin 1}]
set failures_before $failures
if {$names ne $order} {
    set first [lsearch -exact -not [lmap a $names b $order {expr {$a eq $b}}] 1]
    fail "pin order departs from the written one at position $first ([lindex $names $first], expected [lindex $order $first])"
}
foreach pin $placed {
    dict set pin_x [lindex $pin 1] [um [lindex $pin 0]]
}
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set width [um [$die dx]]
proc span {pins} {
    global pin_x
    set xs [lmap pin $pins {dict get $pin_x $pin}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
foreach {bus bits} {adc_data 384 fec_data 128 ring_in_data 8 ring_out_data 8} {
    set xs [lmap i [lrange [lsearch -all -inline -glob $order "$bus\\\[*"] 0 end] {dict get $pin_x $i}]
    if {$xs ne [lsort -real $xs] || [llength $xs] != $bits} {
        fail "$bus is not in index order west to east"
    }
}
lassign [span $pin_adc] adc_west adc_east
lassign [span $pin_fec] fec_west fec_east
lassign [span $pin_centre] centre_west centre_east
if {$adc_east > $centre || $centre - $adc_east > 5.0 || $adc_east - $adc_west > 45.0} {
    fail [format "adc pins from %.1f to %.1f um are no compact group just west of the centre (%.1f)" $adc_west $adc_east $centre]
}
if {$fec_west < $centre || $fec_west - $centre > 5.0} {
    fail [format "fec pins start at %.1f um, not just east of the centre" $fec_west]
}
if {$centre_west < $adc_east || $centre_east > $fec_west} {
    fail "clocks and resets are not between the adc and fec pins"
}
lassign [span [lsearch -all -inline -regexp $order {^ring_(in|out)_}]] ring_west ring_east
if {$ring_east > $width / 4} {
    fail "ring pins reach $ring_east um, beyond the west quarter"
}
set scan_west 0
set scan_east 0
foreach pin [lsearch -all -inline -regexp $order {^scan_(in|out)\[}] {
    set x [dict get $pin_x $pin]
    if {$x < $width / 4} {
        incr scan_west
    } elseif {$x > 3 * $width / 4} {
        incr scan_east
    } else {
        fail "$pin at $x um is at neither end"
    }
}
if {!$scan_west || !$scan_east} {
    fail "scan pins are not at both ends ($scan_west west, $scan_east east)"
}
if {$failures == $failures_before} {
    pass "[llength $names] pins on the south edge in the written order"
    pass [format "adc %.1f to %.1f um, clocks and resets %.1f to %.1f um, fec %.1f to %.1f um, ring below %.1f um, scan %d west and %d east" \
        $adc_west $adc_east $centre_west $centre_east $fec_west $fec_east $ring_east $scan_west $scan_east]
}

# routing layers from the flow's settings
set channel [open $config_file]
set settings [read $channel]
close $channel
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer] || $max_layer ne "M7"} {
    fail "flow's MAX_ROUTING_LAYER is not M7"
} else {
    pass "signal routing stops at M7"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > 7} {
                fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
        fail "signal net [$net getName] has special wires"
    }
}

# power: rails and straps by layer, M7 onto every engine's M6 pins
proc supply_shapes {net} {
    set layers {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
                    [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                dict lappend layers [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return [list $layers $vias]
}
set failures_before $failures
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no $name net"
        continue
    }
    lassign [supply_shapes $net] layers vias
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $layers $layer]} {
            fail "$name has no $layer shapes"
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8 M9}} {
            fail "$name has shapes on $layer"
        }
    }
    foreach inst $engines {
        set box [$inst getBBox]
        set straps 0
        foreach shape [dict get $layers M7] {
            lassign $shape x1 y1 x2 y2
            if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y2 - $y1 > 0.9 * [$box getDY]} {
                incr straps
            }
        }
        set cuts 0
        foreach via $vias {
            lassign $via x1 y1 x2 y2 bottom top
            if {$bottom eq "M6" && $x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
                incr cuts
            }
        }
        if {$straps < 2 || $cuts == 0} {
            fail "$name has $straps M7 straps and $cuts vias over [$inst getName]"
        }
    }
}
if {$failures == $failures_before} {
    pass "supply on M1, M2, M5 to M9; M7 straps with vias over every engine"
}

# every rail, tap and cell on a supply net in one piece with its straps
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name} message]} {
        fail "$name grid is not in one piece: $message"
    } else {
        pass "$name grid in one piece"
    }
}

# spine wires across vertical cuts: every net spans its pins in x
set step [expr {round(1.0 * $dbu)}]
set cut_count [expr {[$die dx] / $step + 1}]
set crossings [lrepeat [expr {$cut_count + 1}] 0]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
        } else {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    incr nets
    set first [expr {[tcl::mathfunc::min {*}$xs] / $step + 1}]
    set last [expr {[tcl::mathfunc::max {*}$xs] / $step}]
    if {$last < $first} continue
    lset crossings $first [expr {[lindex $crossings $first] + 1}]
    lset crossings [expr {$last + 1}] [expr {[lindex $crossings [expr {$last + 1}]] - 1}]
}
set running 0
set worst 0
set worst_x 0
for {set i 0} {$i < $cut_count} {incr i} {
    incr running [lindex $crossings $i]
    if {$running > $worst} {
        set worst $running
        set worst_x $i
    }
}

# routing layers and the global router's layer adjustment, as the flow sets them
set min_layer ""
foreach file [list [file join [file dirname $config_file] .. common.mk] $config_file] {
    set channel [open $file]
    regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} [read $channel] -> min_layer
    close $channel
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set fastroute $flow_home/platforms/asap7/fastroute.tcl
if {[info exists ::env(TOP_LAYER_ADJUSTMENT)]} {
    set adjustment $::env(TOP_LAYER_ADJUSTMENT)
} elseif {[regexp -line {^export FASTROUTE_TCL} $settings]} {
    fail "the top sets its own FASTROUTE_TCL, whose layer adjustment this check does not read"
    set adjustment 1.0
} elseif {[catch {open $fastroute} channel]} {
    fail "no $fastroute for the global router's layer adjustment"
    set adjustment 1.0
} else {
    if {![regexp -line {^set_global_routing_layer_adjustment\s+\S+\s+([0-9.]+)\s*$} [read $channel] -> adjustment]} {
        fail "no layer adjustment in $fastroute"
        set adjustment 1.0
    }
    close $channel
}
set routing_layers {}
if {![info exists max_layer]} {
    set max_layer ""
}
if {[$tech findLayer $min_layer] eq "NULL" || [$tech findLayer $max_layer] eq "NULL"} {
    fail "routing layers '$min_layer' to '$max_layer' are not in the technology"
} else {
    for {set level [[$tech findLayer $min_layer] getRoutingLevel]} {$level <= [[$tech findLayer $max_layer] getRoutingLevel]} {incr level} {
        lappend routing_layers [$tech findRoutingLayer $level]
    }
}

# supply shapes by layer, for the tracks that they cover
set grid_shapes {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lassign [supply_shapes $net] layers vias
    dict for {layer_name boxes} $layers {
        dict lappend grid_shapes $layer_name {*}$boxes
    }
}

# Capacity at one cut: the horizontal tracks of every routing layer in the spine,
# less those that the grid covers there, less the global router's adjustment. A
# vertical layer gets none, because the global router never routes it across the cut.
proc cut_capacity {x} {
    global block die spine_top routing_layers grid_shapes adjustment
    set capacity {}
    foreach layer $routing_layers {
        set name [$layer getName]
        if {[$layer getDirection] ne "HORIZONTAL"} {
            dict set capacity $name [list 0 0 0]
            continue
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            dict set capacity $name [list 0 0 0]
            continue
        }
        set tracks [lmap y [$grid getGridY] {
            if {$y > [$die yMin] && $y < $spine_top} { set y } else continue
        }]
        set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
        set covering {}
        if {[dict exists $grid_shapes $name]} {
            foreach shape [dict get $grid_shapes $name] {
                lassign $shape x1 y1 x2 y2
                if {$x1 <= $x && $x2 >= $x} {
                    lappend covering [list $y1 $y2]
                }
            }
        }
        set blocked 0
        foreach y $tracks {
            foreach shape $covering {
                lassign $shape y1 y2
                if {$y > $y1 - $reach && $y < $y2 + $reach} {
                    incr blocked
                    break
                }
            }
        }
        set free [expr {[llength $tracks] - $blocked}]
        dict set capacity $name [list [llength $tracks] $blocked [expr {int((1 - $adjustment) * $free)}]]
    }
    return $capacity
}

# routed wires in the spine: every segment that runs east-west on any layer,
# wrong-way ones included
set segments {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [$shape getDX] <= [$shape getDY] || [$shape yMin] >= $spine_top} continue
            lappend segments [list [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape xMax]]
        }
    }
}
set routed [expr {[llength $segments] > 0}]

proc cut_wires {x} {
    global segments
    set wires {}
    foreach segment $segments {
        lassign $segment net layer x1 x2
        if {$x1 < $x && $x2 > $x} {
            dict incr wires $layer
            dict set nets $layer $net 1
            dict set all $net 1
        }
    }
    set result {}
    dict for {layer count} $wires {
        dict set result $layer [list $count [dict size [dict get $nets $layer]]]
    }
    return [list $result [expr {[info exists all] ? [dict size $all] : 0}]]
}

set cuts [list $worst_x]
if {$routed} {
    set crossings [lrepeat [expr {$cut_count + 1}] 0]
    foreach segment $segments {
        lassign $segment net layer x1 x2
        set first [expr {$x1 / $step + 1}]
        set last [expr {($x2 - 1) / $step}]
        if {$last < $first} continue
        lset crossings $first [expr {[lindex $crossings $first] + 1}]
        lset crossings [expr {$last + 1}] [expr {[lindex $crossings [expr {$last + 1}]] - 1}]
    }
    set running 0
    set routed_worst 0
    set routed_x 0
    for {set i 0} {$i < $cut_count} {incr i} {
        incr running [lindex $crossings $i]
        if {$running > $routed_worst} {
            set routed_worst $running
            set routed_x $i
        }
    }
    set cuts [lsort -integer -unique [list $routed_x $worst_x]]
}

# each cut against its capacity, layer by layer
foreach cut_x $cuts {
    set x [expr {$cut_x * $step}]
    set capacity [cut_capacity $x]
    lassign [cut_wires $x] wires cut_nets
    set free 0
    set total 0
    set layers_used {}
    foreach layer_name [lsort -unique [concat [dict keys $capacity] [dict keys $wires]]] {
        lassign {0 0 0 0 0} tracks blocked layer_capacity count layer_nets
        if {[dict exists $capacity $layer_name]} {
            lassign [dict get $capacity $layer_name] tracks blocked layer_capacity
        }
        if {[dict exists $wires $layer_name]} {
            lassign [dict get $wires $layer_name] count layer_nets
        }
        if {$tracks} {
            lappend layers_used $layer_name
        }
        incr free [expr {$tracks - $blocked}]
        incr total $layer_capacity
        set line [format "spine %s at x = %d um:" $layer_name $cut_x]
        if {$routed} {
            append line [format " %d wires of %d nets;" $count $layer_nets]
        }
        if {![dict exists $capacity $layer_name]} {
            append line " outside $min_layer to $max_layer, capacity 0"
        } elseif {[[$tech findLayer $layer_name] getDirection] ne "HORIZONTAL"} {
            append line " vertical, capacity 0"
        } else {
            append line [format " %d tracks, %d under the grid, capacity %d" $tracks $blocked $layer_capacity]
        }
        puts $line
        if {[dict exists $capacity $layer_name] && [[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL" && !$tracks} {
            fail "no $layer_name tracks in the spine"
        }
    }
    set basis [format "capacity %d wires (%d free tracks on %s, layer adjustment %s)" $total $free [join $layers_used " "] $adjustment]
    if {!$routed} {
        set count $worst
        set message [format "worst spine cut at x = %d um: %d of %d nets by pin span; %s" $cut_x $worst $nets $basis]
    } else {
        set count 0
        dict for {layer_name figures} $wires {
            incr count [lindex $figures 0]
        }
        set which [expr {$cut_x == $routed_x ? "worst routed spine cut" : "spine cut"}]
        set span [expr {$cut_x == $worst_x ? [format ", %d by pin span" $worst] : ""}]
        set message [format "%s at x = %d um: %d routed wires of %d nets%s; %s" $which $cut_x $count $cut_nets $span $basis]
    }
    if {$total == 0 || $count > $total} {
        fail $message
    } else {
        pass $message
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: all passed"
