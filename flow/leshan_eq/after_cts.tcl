set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock sinks far from their leaf
# The tree builder's clustering left a register 131 um from its leaf buffer
# (u_adapt.half[1].far_sum[23], 173 ps of clock slew at TT in
# leshan_eq-signoff-1). Such a sink moves to the nearest leaf of its own tree.
set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName]]} {
        lappend leaves $inst
    }
}
set reach [expr {round(30.0 * $dbu)}]
set moved 0
foreach leaf $leaves {
    regexp {^clkbuf_leaf_\d+_(.*)$} [$leaf getName] -> tree
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        lassign [centre [[$iterm getInst] getBBox]] x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} {
            continue
        }
        set best ""
        set best_distance 0
        foreach other $leaves {
            if {![regexp "^clkbuf_leaf_\\d+_[string map {. \\.} $tree]\$" [$other getName]]} {
                continue
            }
            lassign [centre [$other getBBox]] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best ne "" && $best ne $leaf} {
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            utl::info FLW 962 [format "%s from %s to %s, %.1f um away" [[$iterm getInst] getName] \
                [$leaf getName] [$best getName] [expr {$best_distance / double($dbu)}]]
            incr moved
        }
    }
}
utl::info FLW 963 "$moved clock sinks moved to a nearer leaf"

# a buffer at each engine's clk pin
# The leaves reached the engines' clk pins over long wires, with 339 ps of
# slew at the fast corner, which raised the engines' scan-input hold time to
# 100 ps (leshan_eq-signoff-1). Each pin gets a buffer in the spine below it.
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eq_engine"} {
        lappend engines $inst
    }
}
set engines [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines]
set index 0
foreach inst $engines {
    set pin [$inst findITerm clk]
    set feed [$pin getNet]
    lassign [centre [$pin getBBox]] x y
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_engine_$index]
    set net [odb::dbNet_create $block clknet_engine_$index]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$clock_buffer getWidth] / 2}] [expr {[[$inst getBBox] yMin] - round(3.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect

# engines level with the top's registers
# An engine's registers see its clk pin's arrival plus the tree delay that its
# view states (clock_tree_path arcs, min and max, rise and fall). An engine
# that is early by more than half a buffer gets buffers ahead of its pin
# buffer, at most three, each worth the pin buffer's own delay.
proc view_tree_delay {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set values [regexp -all -inline {clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text]
    set delays {}
    foreach {match rise fall} $values {
        lappend delays $rise $fall
    }
    if {![llength $delays]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
proc pin_arrival {name corner} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set tree [view_tree_delay $::env(ENGINE_LIB_SLOW)]
set mean [mean_clock_arrival clk slow]
set added 0
set index 0
foreach inst $engines {
    set name [$inst getName]
    set arrival [pin_arrival $name/clk slow]
    set step [expr {$arrival - [pin_arrival clkbuf_engine_$index/A slow]}]
    set gap [expr {$mean - $arrival - $tree}]
    set count [expr {max(0, min(3, int(round($gap / $step))))}]
    utl::info FLW 964 [format "%s: registers %.1f ps against the top's %.1f ps at SS, pin buffer %.1f ps, %d more" \
        $name [expr {$arrival + $tree}] $mean $step $count]
    set pin_buffer [$block findInst clkbuf_engine_$index]
    for {set i 0} {$i < $count} {incr i} {
        set input [$pin_buffer findITerm A]
        set feed [$input getNet]
        set buffer [odb::dbInst_create $block $clock_buffer clkbuf_engine_${index}_delay_$i]
        set net [odb::dbNet_create $block clknet_engine_${index}_delay_$i]
        $net setSigType CLOCK
        $input disconnect
        $input connect $net
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        lassign [$pin_buffer getLocation] x y
        $buffer setLocation [expr {$x - ($i + 1) * [$clock_buffer getWidth]}] $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    incr index
}
global_connect
utl::info FLW 965 "$added delay buffers ahead of the engines' pin buffers"

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold at both corners
repair_timing_helper

if {[catch {detailed_placement} message]} {
    write_db $::env(RESULTS_DIR)/4_1_error.odb
    error $message
}
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
    utl::info FLW 960 [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}

# engines against the top's registers
# An engine's registers see its clk pin's arrival plus the tree delay that its
# view states (clock_tree_path arcs, min and max, rise and fall).
foreach corner {slow fast} {
    set tree [view_tree_delay $::env(ENGINE_LIB_[string toupper $corner])]
    set mean [mean_clock_arrival clk $corner]
    foreach inst [get_cells u_engine*] {
        set vertex [lindex [[get_pins [get_full_name $inst]/clk] vertices] 0]
        set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
        utl::info FLW 961 [format "%s %s: clk pin %.1f ps, its registers %.1f ps, top registers %.1f ps" \
            $corner [get_full_name $inst] $arrival [expr {$arrival + $tree}] $mean]
    }
}
