# Writes the rehearsal's change patches for flow/scripts/eco_metal.tcl from a level's
# released final database, timed with signoff's SS extraction (ECO_PICK_SPEF) at both
# repair corners:
#   ECO_PICK_OUT/NAME_rehearsal.patch  a register with a wide fan-out cloned onto the nearest
#       spare flop (D from the same net, clock from the original's leaf, half of its loads
#       moved, the nearest first), and one net routed below the held layers rebuffered with
#       a spare buffer (half of its loads, the farthest first); both keep the function
#   ECO_PICK_OUT/NAME_trial.patch      (engine) a spare buffer put in front of one load of a net
#       on a path within 30 ps of the worst setup slack: the measured cost of a spare
# Run through the flow's run target (make eco-pick). Chosen cells and nets, with their slack
# and distances, go to the log as FLW-980 lines.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_PICK_DB)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_PICK_SPEF)
}
set ::clock_tree_built 1
source $::env(ECO_PICK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set held $::env(ECO_PICK_HELD)
set out $::env(ECO_PICK_OUT)
file mkdir $out

proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}
# names as the patch and STA take them
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# a pin as a patch line names it: instance, then pin
proc patch_pin {iterm} {
    return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}
proc slack {iterm kind} {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq ""} {
        return 1e9
    }
    set value [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$value eq "" || $value eq "INF"} {
        return 1e9
    }
    return $value
}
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
        }
    }
    return [lsort -unique $layers]
}

# spares by kind, with their place
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
        dict lappend spares $kind [list $inst [centre $inst]]
    }
}
proc nearest {kind point used} {
    set best ""
    set best_distance 1e18
    foreach entry [dict get $::spares $kind] {
        lassign $entry inst place
        if {[lsearch -exact $used [$inst getName]] >= 0} continue
        set d [distance $place $point]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return [list $best $best_distance]
}

# slack margins that a rehearsal change keeps, at the worst corner of the two; the kit's
# Liberty gives times in ps, so STA's figures here are in ps
set setup_margin 60.0
set hold_margin 15.0
set used {}
set patch {}

# 1. the clone: the scan flop with the widest functional fan-out whose loads all keep the margins
set best ""
set best_loads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set q [$inst findITerm QN]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$q getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= [llength $best_loads] || [llength $loads] < 4} continue
    set fits 1
    foreach iterm $loads {
        if {[slack $iterm max] < $setup_margin || [slack $iterm min] < $hold_margin} {
            set fits 0
            break
        }
    }
    if {$fits && [slack [$inst findITerm D] max] >= $setup_margin && [slack [$inst findITerm D] min] >= $hold_margin} {
        set best $inst
        set best_loads $loads
    }
}
if {$best eq ""} {
    utl::error FLW 981 "eco pick: no register to clone"
}
lassign [nearest flop0 [centre $best] $used] spare spare_distance
lappend used [$spare getName]
set spare_place [centre $spare]
set sorted [lsort -real -index 0 [lmap iterm $best_loads {list [distance [centre [$iterm getInst]] $spare_place] $iterm}]]
set moved [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
set clone_net "eco_clone_[regsub -all {[^A-Za-z0-9_]} [$best getName] _]"
lappend patch "# clone of [$best getName] ([llength $best_loads] functional loads) onto [$spare getName],\
[format %.2f [um $spare_distance]] um away; [llength $moved] loads moved, the nearest to the spare"
lappend patch "connect [$spare getName] D pin:[$best getName]/D"
lappend patch "connect [$spare getName] CLK pin:[$best getName]/CLK"
lappend patch "connect [$spare getName] QN new:$clone_net"
foreach entry $moved {
    lappend patch "connect [patch_pin [lindex $entry 1]] net:$clone_net"
}
utl::info FLW 980 [format "eco pick %s clone: %s, %d loads, worst load slack %.1f ps setup, %.1f ps hold; spare %s %.2f um away" \
    $design [$best getName] [llength $best_loads] \
    [tcl::mathfunc::min {*}[lmap i $best_loads {slack $i max}]] \
    [tcl::mathfunc::min {*}[lmap i $best_loads {slack $i min}]] [$spare getName] [um $spare_distance]]

# 2. the rebuffer: a signal net of 4 to 12 loads, routed below the held layers only, whose
# loads keep the margins, next to a free spare buffer
set below {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq [lindex $held 0]} break
    if {[$layer getType] eq "ROUTING"} {
        lappend below [$layer getName]
    }
}
set choice ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [string match spare_* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || [llength $loads] < 4 || [llength $loads] > 12} continue
    set driver_cell [$driver getInst]
    if {[string match spare_* [$driver_cell getName]] || [[$driver_cell getMaster] isSequential]
        || [string match *clk* [string tolower [$net getName]]]} continue
    set layers [wire_layers $net]
    set high 0
    foreach layer $layers {
        if {[lsearch -exact $below $layer] < 0} {
            set high 1
        }
    }
    if {![llength $layers] || $high} continue
    set fits 1
    foreach iterm $loads {
        if {[slack $iterm max] < $setup_margin || [slack $iterm min] < $hold_margin} {
            set fits 0
            break
        }
    }
    if {!$fits} continue
    lassign [nearest buf [centre $driver_cell] $used] buffer buffer_distance
    if {$buffer eq "" || [um $buffer_distance] > 10.0} continue
    set choice [list $net $driver $loads $buffer $buffer_distance $layers]
    break
}
if {$choice eq ""} {
    utl::error FLW 981 "eco pick: no net to rebuffer"
}
lassign $choice net driver loads buffer buffer_distance layers
lappend used [$buffer getName]
set buffer_place [centre $buffer]
set sorted [lsort -real -decreasing -index 0 [lmap iterm $loads {list [distance [centre [$iterm getInst]] [centre [$driver getInst]]] $iterm}]]
set moved [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
set buffer_net "eco_rebuffer_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]"
lappend patch "# rebuffer of [$net getName] ([llength $loads] loads, wires on [join $layers {, }]) with [$buffer getName],\
[format %.2f [um $buffer_distance]] um from its driver; [llength $moved] loads moved, the farthest from the driver"
lappend patch "connect [$buffer getName] A pin:[pin_name $driver]"
lappend patch "connect [$buffer getName] Y new:$buffer_net"
foreach entry $moved {
    lappend patch "connect [patch_pin [lindex $entry 1]] net:$buffer_net"
}
utl::info FLW 980 [format "eco pick %s rebuffer: %s, %d loads on %s, spare %s %.2f um from the driver" \
    $design [$net getName] [llength $loads] [join $layers {, }] [$buffer getName] [um $buffer_distance]]

set channel [open $out/${design}_rehearsal.patch w]
puts $channel "# generated by flow/scripts/eco_pick.tcl (make eco-pick) from the released $design"
puts $channel [join $patch "\n"]
close $channel

# 3. the trial (engine): a spare buffer in front of the endpoint's data pin on a path within
# 30 ps of the worst setup slack at SS, from the cluster nearest to that pin
if {$design eq "eq_engine"} {
    set worst [sta::worst_slack -max -corner slow]
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
        -slack_max [expr {$worst + 30.0}]]
    utl::info FLW 980 [format "eco pick %s trial: %d paths within 30 ps of the worst setup slack, %.1f ps" $design [llength $paths] $worst]
    # a register's data pin first, the database's names with their brackets escaped; a macro pin
    # only where no register endpoint is near the worst slack
    set trial ""
    foreach pass {register any} {
        foreach path $paths {
            set pin_name [regsub -all {([][])} [get_full_name [get_property $path endpoint]] {\\\1}]
            set cut [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} {
                utl::info FLW 980 "eco pick trial: endpoint $pin_name is not an instance pin"
                continue
            }
            if {$pass eq "register" && [[$inst getMaster] isBlock]} continue
            set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} continue
            lassign [nearest buf [centre $inst] $used] buffer buffer_distance
            set trial [list $iterm $buffer $buffer_distance [get_property $path slack]]
            break
        }
        if {$trial ne ""} break
    }
    if {$trial eq ""} {
        utl::error FLW 981 "eco pick: no path for the trial"
    }
    lassign $trial iterm buffer buffer_distance path_slack
    set net [$iterm getNet]
    set trial_net "eco_trial_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]"
    set channel [open $out/${design}_trial.patch w]
    puts $channel "# generated by flow/scripts/eco_pick.tcl (make eco-pick) from the released $design"
    puts $channel [format "# trial: %s (setup slack %.1f ps at SS, worst %.1f ps) fed through %s, %.2f um away" \
        [pin_name $iterm] $path_slack $worst [$buffer getName] [um $buffer_distance]]
    puts $channel "connect [$buffer getName] A net:[$net getName]"
    puts $channel "connect [$buffer getName] Y new:$trial_net"
    puts $channel "connect [patch_pin $iterm] net:$trial_net"
    close $channel
    utl::info FLW 980 [format "eco pick %s trial: %s, setup slack %.1f ps at SS (worst %.1f ps), spare %s %.2f um away" \
        $design [pin_name $iterm] $path_slack $worst [$buffer getName] [um $buffer_distance]]
}
