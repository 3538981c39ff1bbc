# Slew and hold ECO on the routed database, run after flow/scripts/eco.tcl.
#
# eco.tcl mends a slew miss only by giving the driver a faster flavour, so that
# no wire moves. A driver that is already in the fastest flavour keeps its miss
# (eq_engine-signoff-4: one pin 0.4 ps over at FF behind a BUFx6f in SLVT that
# drives 42 loads 30 to 75 um away; leshan_eq-signoff-3: 12 pins at SS). This
# stage takes the nets with a pin over the limit less ECO_SLEW_MARGIN_PCT percent
# (default 5, since the flow's corners share one extraction and sign-off
# extracts each corner on its own). A net whose loads lie more than
# ECO_REPEATER_UM (default 25) from its driver gets a repeater; any other
# net's driver takes the next larger drive of its cell and flavour. The new and
# larger cells are legalised with every other cell locked, and only their nets
# are routed again: global routing incrementally, then detailed routing. Hold
# endpoints that the swaps left under their margin get a delay cell the same
# way (below). With nothing to change, the database is written unchanged. It reads and writes
# 5_route.odb.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# eco.tcl only swapped flavours, so the nets and wires are those that
# flow/scripts/eco_extract.tcl extracted
foreach corner {slow fast} {
    read_spef -corner $corner $results/5_3_fillcell.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set margin [expr {[info exists ::env(ECO_SLEW_MARGIN_PCT)] ? $::env(ECO_SLEW_MARGIN_PCT) : 5}]

# the library's limit (320 ps on every ASAP7 pin) less the margin, for this
# session only: the SDC that the later stages read is not changed
set limit [expr {0.320 * (100 - $margin) / 100.0}]
set_max_transition [expr {$limit * 1000}] [current_design]

proc violators {} {
    set file [file join $::results eco_size_slew.rpt]
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [lsort -unique [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text]]
}
set ::results $results

# the cells that the flow may not use
set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
}
proc usable {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

# the next larger drive of the same cell and flavour, with the same pins
proc larger {master} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)f?(_ASAP7_75t_(?:SL|L|R))$} $master -> base drive flavour]} {
        return ""
    }
    set pins [lsort [lmap port [get_lib_pins -quiet */$master/*] {get_property $port name}]]
    set best ""
    set best_drive 1000
    foreach cell [get_lib_cells -quiet */${base}x*$flavour] {
        set name [get_property $cell name]
        if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)f?(_ASAP7_75t_(?:SL|L|R))$} $name -> other_base other_drive]} {
            continue
        }
        if {$other_base ne $base || $other_drive <= $drive || $other_drive >= $best_drive || ![usable $name]} {
            continue
        }
        if {[lsort [lmap port [get_lib_pins -quiet */$name/*] {get_property $port name}]] ne $pins} {
            continue
        }
        set best $name
        set best_drive $other_drive
    }
    return $best
}

# The global router follows every edit from here on: a net that an edit
# creates before -start_incremental gets no guide, and detailed routing then
# leaves it open (an LVS open on the first trial).
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

set pins [violators]
utl::info FLW 980 [format "eco size: %d pins over %.0f ps" [llength $pins] [expr {$limit * 1000}]]

# the nets of the pins over, each with its driver
proc nets_over {pins} {
    set result [dict create]
    foreach name $pins {
        # get_nets takes no port, so a port's net is found by the port's name
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            utl::warn FLW 979 "eco size: pin $name of the slew report not found, left"
            continue
        }
        if {$net eq ""} {
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] == 1} {
            # keyed by the database's name, which a name that STA prints with
            # escaped brackets would not find (the top's bus nets)
            dict set result [[sta::sta_to_db_net $net] getName] [list $net $drivers]
        }
    }
    return $result
}
# where a pin is: its own shapes, not its cell's centre, which for a pin on an
# engine lies far inside the macro (make-signoff-2 and -3 asked for a repeater
# at (216.7, 128.9) and (213.1, 128.9) um, inside an engine, for three loads on
# its edge, and the legaliser put it 72 um away)
proc location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A requested point inside a macro moves to the nearest point outside it and its
# halo (the rows that the floorplan cut around it), so that the legaliser finds
# sites beside the request instead of rows far away. Points in DBU.
proc outside_macros {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo_x [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? round($::env(MACRO_ROWS_HALO_X) * $dbu) : 0}]
    set halo_y [expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? round($::env(MACRO_ROWS_HALO_Y) * $dbu) : 0}]
    # one site row and a little more past the halo
    set step [expr {2 * $dbu}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $halo_x}]
            set x1 [expr {[$box xMax] + $halo_x}]
            set y0 [expr {[$box yMin] - $halo_y}]
            set y1 [expr {[$box yMax] + $halo_y}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set die [$block getCoreArea]
            set best ""
            foreach {cx cy} [list [expr {$x0 - $step}] $y [expr {$x1 + $step}] $y $x [expr {$y0 - $step}] $x [expr {$y1 + $step}]] {
                if {$cx < [$die xMin] || $cx > [$die xMax] || $cy < [$die yMin] || $cy > [$die yMax]} {
                    continue
                }
                set d [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d $cx $cy]
                }
            }
            if {$best ne ""} {
                lassign $best d x y
                set moved 1
            }
        }
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

# A net whose loads lie far from its driver gets a repeater on the way: a wire
# of that length would break the limit behind any driver. It stands at the
# loads' centre where there are several loads, whose pins then hang on short
# wires, and half way to a single load. Other nets' drivers take the next
# larger drive.
set distance [expr {[info exists ::env(ECO_REPEATER_UM)] ? $::env(ECO_REPEATER_UM) : 25}]
set dbu [$block getDbUnitsPerMicron]
set resized {}
set repeaters {}
set new_nets {}
for {set pass 0} {$pass < 3 && [llength $pins]} {incr pass} {
    set done {}
    dict for {net_name objects} [nets_over $pins] {
        lassign $objects sta_net sta_driver
        set net [sta::sta_to_db_net $sta_net]
        set driver_iterm ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_iterm $iterm
            } else {
                lappend loads $iterm
            }
        }
        # An output port's net keeps the port's name, so its driver takes a
        # larger drive and no repeater: the port buffer that the flow puts
        # beside the engine's pin drives the long wire to the port itself
        # (make-signoff-10: output600, a BUFx2 122 um from scan_out[24], 344 ps at SS).
        set port_net [llength [$net getBTerms]]
        if {$driver_iterm eq "" || (![llength $loads] && !$port_net)} {
            continue
        }
        set inst [$driver_iterm getInst]
        set inst_name [$inst getName]
        if {[lsearch -exact $done $inst_name] >= 0} {
            continue
        }
        lassign [location $driver_iterm] dx dy
        set span 0
        if {[llength $loads]} {
            set cx 0
            set cy 0
            foreach iterm $loads {
                lassign [location $iterm] x y
                set cx [expr {$cx + $x}]
                set cy [expr {$cy + $y}]
            }
            set cx [expr {$cx / [llength $loads]}]
            set cy [expr {$cy / [llength $loads]}]
            set span [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}]
        }
        set master [[$inst getMaster] getName]
        if {!$port_net && $span > $distance && [lsearch -exact $repeaters $inst_name] < 0} {
            set share [expr {[llength $loads] > 1 ? 1.0 : 0.5}]
            lassign [outside_macros [expr {round($dx + ($cx - $dx) * $share)}] [expr {round($dy + ($cy - $dy) * $share)}]] x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            set flavour ""
            regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
            if {$flavour eq ""} {
                set flavour SL
            }
            set buffer BUFx8_ASAP7_75t_$flavour
            set index [llength $repeaters]
            set name eco_repeater_$index
            insert_buffer -net $sta_net -buffer_cell [lindex [get_lib_cells */$buffer] 0] \
                -location [list $x $y] -buffer_name $name -net_name eco_repeater_net_$index
            # insert_buffer may add a number to the names given: read them back
            set name ""
            foreach iterm [[[lindex $loads 0] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set name [[$iterm getInst] getName]
                }
            }
            if {$name eq "" || $name eq $inst_name} {
                utl::error FLW 989 "eco size: no repeater found on the loads of $net_name"
            }
            lappend repeaters $name
            lappend done $inst_name
            utl::info FLW 988 [format "eco size: %s (%s) drives %d loads %.1f um away: %s %s at (%.1f, %.1f)" \
                $inst_name $master [llength $loads] $span $name $buffer $x $y]
            continue
        }
        set other [larger $master]
        if {$other eq ""} {
            utl::warn FLW 981 "eco size: $inst_name ($master) drives $net_name and has no larger drive"
            continue
        }
        replace_cell [get_cells -of_objects $sta_driver] $other
        lappend done $inst_name
        utl::info FLW 982 "eco size: $inst_name $master to $other, for $net_name"
    }
    if {![llength $done]} {
        break
    }
    set resized [lsort -unique [concat $resized $done $repeaters]]
    set pins [violators]
    utl::info FLW 983 [format "eco size pass %d: %d cells changed, %d pins over (new nets without parasitics)" \
        $pass [llength $done] [llength $pins]]
}

# Hold: eco.tcl's swaps aim at ECO_HOLD_MARGIN_PS and can run out, where the
# stages of a path are already in the slowest flavour (leshan_eq-eco-3: the ADC
# inputs' hold buffers, +0.5 ps in the flow and -0.55 ps at sign-off). With
# ECO_HOLD_CELL set, an endpoint still under the margin at either corner gets
# that cell in front of its pin, placed at the capturing cell and routed again
# with the rest, if its setup slack spares ECO_HOLD_SETUP_PS (default 50) for
# it. At most ECO_HOLD_MAX_CELLS (default 100) are added; an endpoint that is
# a port, or has no setup slack to spare, is reported and left.
set hold_cell [expr {[info exists ::env(ECO_HOLD_CELL)] ? $::env(ECO_HOLD_CELL) : ""}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 0}]
set hold_setup [expr {[info exists ::env(ECO_HOLD_SETUP_PS)] ? $::env(ECO_HOLD_SETUP_PS) : 50}]
set hold_most [expr {[info exists ::env(ECO_HOLD_MAX_CELLS)] ? $::env(ECO_HOLD_MAX_CELLS) : 100}]
set delay_cells {}
if {$hold_cell ne ""} {
    set cell [lindex [get_lib_cells */$hold_cell] 0]
    if {$cell eq ""} {
        utl::error FLW 991 "eco hold: no cell $hold_cell"
    }
    set skipped {}
    for {set pass 0} {$pass < 3} {incr pass} {
        # read every path before anything else asks the timer, which frees the
        # path ends
        set worst [sta::worst_slack -min]
        set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$hold_margin - 0.0001}]]
        set under {}
        foreach end $ends {
            lappend under [get_property $end endpoint] [get_property $end slack]
        }
        utl::info FLW 992 [format "eco hold pass %d: %d endpoints under %.1f ps, hold %.2f ps" \
            $pass [llength $ends] $hold_margin $worst]
        set added 0
        foreach {pin slack} $under {
            set pin_name [get_full_name $pin]
            if {[lsearch -exact $skipped $pin_name] >= 0} {
                continue
            }
            if {[get_cells -quiet -of_objects $pin] eq ""} {
                utl::warn FLW 993 "eco hold: $pin_name is a port, left at [format %.2f $slack] ps"
                lappend skipped $pin_name
                continue
            }
            set setup [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1]
            set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e9}]
            if {$setup_slack < $hold_setup} {
                utl::warn FLW 994 [format "eco hold: %s has %.1f ps of setup slack, under %s: left at %.2f ps" \
                    $pin_name $setup_slack $hold_setup $slack]
                lappend skipped $pin_name
                continue
            }
            if {[llength $delay_cells] >= $hold_most} {
                utl::warn FLW 995 "eco hold: $hold_most delay cells added, the limit; $pin_name left"
                lappend skipped $pin_name
                continue
            }
            # at the pin: for an engine's pin, the edge of the macro, not its centre
            # (make-signoff-3 asked at (38.4, 165.1) um for u_engine0/scan_in[0],
            # and the legaliser put the cell 108 um away)
            lassign [outside_macros {*}[location [sta::sta_to_db_pin $pin]]] x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            set index [llength $delay_cells]
            set net_before [get_full_name [get_nets -of_objects $pin]]
            insert_buffer -load_pins [list $pin] -buffer_cell $cell -location [list $x $y] \
                -buffer_name eco_hold_$index -net_name eco_hold_net_$index
            # the names may carry a number: read the cell back from the pin's new net
            set name ""
            set db_pin [sta::sta_to_db_pin $pin]
            foreach iterm [[$db_pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set name [[$iterm getInst] getName]
                }
            }
            if {$name eq "" || [[[$block findInst $name] getMaster] getName] ne [get_property $cell name]} {
                utl::error FLW 996 "eco hold: no delay cell found in front of $pin_name"
            }
            lappend delay_cells $name
            incr added
            utl::info FLW 997 [format "eco hold: %s at %.2f ps (setup %.1f ps) gets %s %s on %s at (%.1f, %.1f)" \
                $pin_name $slack $setup_slack $name $hold_cell $net_before $x $y]
        }
        if {!$added} {
            break
        }
    }
    set resized [lsort -unique [concat $resized $delay_cells]]
    utl::info FLW 998 [format "eco hold: %d delay cells; setup %.1f ps, hold %.2f ps (new nets without parasitics)" \
        [llength $delay_cells] [sta::worst_slack -max] [sta::worst_slack -min]]
}

if {![llength $resized]} {
    utl::info FLW 984 "eco size: no cell changed"
    global_route -end_incremental
    write_db $results/5_route.odb
    exit
}

# legalise the larger cells with every other cell held where it is
set fill_cells $::env(FILL_CELLS)
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $resized [$inst getName]] >= 0} {
        continue
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set before [dict create]
foreach name $resized {
    set inst [$block findInst $name]
    dict set before $name [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
# a cell that the legaliser put far from its request is named: its wires are
# then longer than the request assumed
set far_um [expr {[info exists ::env(ECO_FAR_UM)] ? $::env(ECO_FAR_UM) : 15}]
foreach name $resized {
    set inst [$block findInst $name]
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    utl::info FLW 985 [format "eco size: %s %s from %s to %s, %.1f um" $name [[$inst getMaster] getName] \
        [dict get $before $name] [$inst getLocation] $moved]
    if {$moved > $far_um} {
        utl::warn FLW 978 [format "eco size: %s legalised %.1f um from its request, over %s um" $name $moved $far_um]
    }
}
check_placement

# route again the nets of the changed cells
set nets {}
foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[lsearch -exact $nets [$net getName]] < 0} {
            lappend nets [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
# A second attempt, after the detailed router stopped on ERROR DRT-1231 (no
# access point for a pin in one of its search-and-repair boxes), names those
# pins in 5_5_eco_reroute_pins.txt (the Makefile writes it from the first
# attempt's log); their nets are routed again too. The router raises it where
# an existing wire meets the pin's shape inside a box whose edge leaves every
# access point of that pin outside: make-signoff-3's SE pin of
# u_adapt.sum_selected[26] (an SDFHx1 whose SE pin has an M2 bar 1.0 um long)
# had its only access point at x = 239.55 um and the wire of net8623 at its
# other end, and the third iteration's box edge fell at x = 240.54 um. A net
# routed again from its guide meets the pin at an access point.
set reroute_file $results/5_5_eco_reroute_pins.txt
if {[file exists $reroute_file]} {
    set channel [open $reroute_file]
    set reroute_pins [split [string trim [read $channel]] "\n"]
    close $channel
    foreach pin_name $reroute_pins {
        set cut [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
        if {$cut < 0 || $inst eq "NULL"} {
            utl::error FLW 977 "eco size: pin $pin_name of $reroute_file not found"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 977 "eco size: pin $pin_name of $reroute_file not found"
        }
        set net [$iterm getNet]
        utl::info FLW 976 "eco size: [$net getName] of $pin_name is routed again"
        if {[lsearch -exact $nets [$net getName]] < 0} {
            lappend nets [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
utl::info FLW 986 [format "eco size: %d nets to route again" [llength $nets]]
global_route -end_incremental

set arguments {}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         OR_SEED -or_seed OR_K -or_k} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend arguments $flag $::env($variable)
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_size_drc.rpt -verbose 1 {*}$arguments

# every net of a changed cell must be routed
set open {}
foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
}
if {[llength $open]} {
    utl::error FLW 990 "eco size: nets left without wires: [lsort -unique $open]"
}

filler_placement $fill_cells
global_connect
check_placement
utl::info FLW 987 [format "eco size: %d cells changed (%d repeaters, %d delay cells), %d nets routed again" [llength $resized] [llength $repeaters] [llength $delay_cells] [llength $nets]]
write_db $results/5_route.odb
