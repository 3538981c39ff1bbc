set block [ord::get_db_block]

# the net that a leaf buffer's tree starts from, through buffers only
proc tree_root {inst} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set inst $driver
    }
    return ""
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clocks on the register tree
# The nearest leaf of the free tree can stand far from an SRAM, and its long
# wire clocked the SRAM 100 ps after the flops. Each SRAM gets a buffer of its
# own beside its clock pin instead, fed from the net that feeds that leaf.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry pin root
    lassign [centre [$pin getBBox]] x y
    set best ""
    set best_distance 0
    foreach inst $leaves {
        if {[tree_root $inst] ne $root} {
            continue
        }
        lassign [centre [$inst getBBox]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 931 "no leaf of the $root tree for [[$pin getInst] getName]"
    }
    set feed [[$best findITerm A] getNet]
    set sram [[$pin getInst] getName]

    # west of the SRAM's keep-out, at the pin's height
    set core [$block getCoreArea]
    set location_x [expr {[[[$pin getInst] getBBox] xMin] - round(($::env(ENGINE_SRAM_HALO_X) + 1.0) * $dbu)}]
    set location_y [expr {min($y, [$core yMax] - round(0.54 * $dbu))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ENGINE_CLOCK_BUFFER)] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $location_x $location_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 932 [format "%s/clk on clkbuf_sram_%d, fed from %s (%s, %.1f um away)" \
        $sram $index [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
global_connect

# one load on the clk port
# The tree builder hung a delay buffer and its root buffer on the port, 7 um
# apart; behind the top's long clock wire their arrivals parted by 18 ps
# (check-flat-1). A root buffer at the pin takes every load of the port, so
# the top sees one pin load and every register sits behind the same wire.
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_loads [$port_net getITerms]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ENGINE_CLOCK_BUFFER)] clkbuf_port_clk]
set root_net [odb::dbNet_create $block clknet_port_clk]
$root_net setSigType CLOCK
foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set core [$block getCoreArea]
lassign [centre [$port getBBox]] px py
$root setLocation [expr {max([$core xMin], $px - round(1.0 * $dbu))}] [$core yMin]
$root setPlacementStatus PLACED
global_connect
utl::info FLW 935 [format "clk port drives clkbuf_port_clk at (%.2f, %.2f) um, which takes the port's %d loads" \
    [expr {[lindex [$root getLocation] 0] / double($dbu)}] [expr {[lindex [$root getLocation] 1] / double($dbu)}] [llength $port_loads]]

# gated branches level with the free tree
# The tree builder leaves the registers behind clock gates about 10 ps ahead
# of the free ones. Scan links and port paths between the two then need hold
# buffers, which crowd the south end. A buffer after each early gate (two
# where it is far ahead) brings its registers to the free tree's mean.
proc gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set free {}
set gated {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set time [expr {[dict get $corners fast] * 1e12}]
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} {
        lappend free $time
    } else {
        dict lappend gated $gate $time
    }
}
set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
set step $::env(ENGINE_GATE_STEP_PS)
set added 0
dict for {gate times} $gated {
    set gap [expr {$free_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {min(2, int(round($gap / $step)))}]
    for {set i 0} {$i < $count} {incr i} {
        set gclk [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm getInst] ne $gate} {
                lappend loads $iterm
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ENGINE_CLOCK_BUFFER)] clkbuf_gate_$added]
        set net [odb::dbNet_create $block clknet_gate_$added]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $gclk
        [$buffer findITerm Y] connect $net
        $buffer setLocation [[$gate getBBox] xMax] [[$gate getBBox] yMin]
        $buffer setPlacementStatus PLACED
        incr added
    }
}
global_connect
utl::info FLW 934 [format "free tree at %.1f ps (fast), %d buffers after %d clock gates" $free_mean $added [dict size $gated]]

# scan chains by leaf of the tree
source $::env(FLOW_SCRIPTS)/scan_leaf_order.tcl

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup and hold at both corners
repair_timing_helper

# Hold buffers crowd the port buffers along the south edge, beyond the
# placer's default reach of 500 sites and 100 rows.
if {[catch {detailed_placement -max_displacement {80 40}} message]} {
    write_db $::env(RESULTS_DIR)/4_1_error.odb
    error $message
}
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
    utl::info FLW 933 [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
