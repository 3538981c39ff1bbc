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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A buffer taken out of the tree leaves its loads on its input net.
proc bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A clock net left without loads goes, with its dummy loads and its driver,
# up to a net that still has loads.
proc prune {net} {
    while {1} {
        set loads [loads_of $net]
        if {[llength [$net getBTerms]]} {
            return
        }
        foreach iterm $loads {
            if {![string match clkload* [[$iterm getInst] getName]]} {
                return
            }
        }
        foreach iterm $loads {
            odb::dbInst_destroy [$iterm getInst]
        }
        set feed [driver_of $net]
        if {$feed eq "" || ![regexp {^(clkbuf|delaybuf)_} [$feed getName]]} {
            return
        }
        set next [[$feed findITerm A] getNet]
        odb::dbInst_destroy $feed
        odb::dbNet_destroy $net
        set net $next
    }
}

# count buffers in front of a clock input, next to its cell
proc buffer_ahead {iterm count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set feed [$iterm getNet]
        set name ${prefix}_$i
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block clknet_$name]
        $net setSigType CLOCK
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$x - ($i + 1) * [$master getWidth]}] $y
        $buffer setPlacementStatus PLACED
        set iterm [$buffer findITerm A]
    }
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set ::timing_fresh 0

# mean of the early and late arrival of a rising clk, in ps
proc arrival {pin {corner slow}} {
    if {!$::timing_fresh} {
        sta::find_timing_cmd 0
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk $corner] * 1e12}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the engines' branch without delay buffers
# The tree builder puts the clock gates on the engines' macro tree, since
# neither is a register, and balances the two with delay buffers there, which
# held the engines' pins back by about 80 ps at SS (leshan_eq-route-9). They are
# taken out: the engines are balanced by the register tree's root delay below,
# and every gate by a tap of its own.
set removed 0
foreach inst $engines {
    set cell [$block findInst clkbuf_engine_[lsearch -exact $engines $inst]]
    while {1} {
        set net [[$cell findITerm A] getNet]
        set upstream [driver_of $net]
        if {[llength [$net getBTerms]] || $upstream eq ""} {
            break
        }
        if {[string match delaybuf_* [$upstream getName]]} {
            bypass $upstream
            incr removed
        } else {
            set cell $upstream
        }
    }
}
utl::info FLW 966 "$removed delay buffers taken out of the engines' branch"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# engines' insertion from their views
# OpenSTA reports a macro pin's clock tree arcs only in report_clock_latency,
# over a whole clock, so each engine's pin gets a clock of its own for the
# reading. It evaluates the arcs of the view linked first (SS) at every scene,
# so the insertion is read at SS only.
proc engine_insertion {pins} {
    set names {}
    foreach pin $pins {
        set name probe_[llength $names]
        create_clock -name $name -period 1000 -add [get_pins $pin]
        set_propagated_clock [get_clocks $name]
        lappend names $name
    }
    set insertion {}
    foreach pin $pins name $names {
        sta::redirect_string_begin
        report_clock_latency -include_internal_latency -clock $name -scene slow -digits 2
        set text [sta::redirect_string_end]
        if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+internal clock latency} $text -> early late]
            || $late <= 0.0} {
            utl::error FLW 967 "$pin has no clock tree arc in its view, so the engine's insertion is unknown"
        }
        dict set insertion $pin [list $early $late]
    }
    foreach name $names {
        delete_clock [get_clocks $name]
    }
    return $insertion
}
set engine_pins [lmap inst $engines {format %s/clk [$inst getName]}]
set ::engine_insertion [engine_insertion $engine_pins]

# An engine's registers are taken at its pin's arrival plus the middle of its
# view's earliest and latest sink, whose derates cancel there.
proc engine_registers {pin} {
    lassign [dict get $::engine_insertion $pin] early late
    return [expr {[arrival [get_pins $pin]] + ($early + $late) / 2.0}]
}

# top registers by clock gate, "" for the ungated
proc register_groups {} {
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] eq "eq_engine"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set gate ""
        set port ""
        while {1} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} {
                set port [[lindex [$net getBTerms] 0] getName]
                break
            }
            set cell [driver_of $net]
            if {$cell eq ""} {
                break
            }
            if {[string match ICG* [[$cell getMaster] getName]] && $gate eq ""} {
                set gate [$cell getName]
            }
            set iterm [$cell findITerm A]
            if {$iterm eq "NULL"} {
                set iterm [$cell findITerm CLK]
            }
            if {$iterm eq "NULL"} {
                break
            }
        }
        if {$port eq "clk"} {
            dict lappend groups $gate $pin
        }
    }
    return $groups
}
proc group_means {} {
    sta::find_timing_cmd 0
    set ::timing_fresh 1
    set means {}
    dict for {gate pins} [register_groups] {
        dict set means $gate [mean [lmap pin $pins {arrival $pin}]]
    }
    set ::timing_fresh 0
    return $means
}

# root delay of the register tree
# The registers' root is held back by a chain of delay buffers until the top's
# ungated registers meet the engines' mean; the chain is shortened or lengthened
# by whole buffers. The tree builder sized it by the latest sink of the view,
# averaged over both edges.
set regs_root ""
foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_*_clk [$inst getName]]} {
        set regs_root $inst
    }
}
if {$regs_root eq ""} {
    utl::error FLW 968 "no root buffer of the register tree"
}
set chain {}
set cell $regs_root
while {1} {
    set net [[$cell findITerm A] getNet]
    set upstream [driver_of $net]
    if {$upstream eq "" || ![string match delaybuf_* [$upstream getName]] || [llength [loads_of $net]] != 1} {
        break
    }
    set chain [linsert $chain 0 $upstream]
    set cell $upstream
}
if {![llength $chain]} {
    utl::error FLW 972 "no delay buffers ahead of [$regs_root getName]"
}
set step [expr {([arrival [get_pins [$regs_root getName]/A]] - [arrival [get_pins [[lindex $chain 0] getName]/A]]) \
    / [llength $chain]}]
set engines_mean [mean [lmap pin $engine_pins {engine_registers $pin}]]
set top_mean [dict get [group_means] ""]
set change [expr {int(round(($engines_mean - $top_mean) / $step))}]
utl::info FLW 969 [format "root delay of %d buffers of %.1f ps, ungated registers at %.1f ps and engines at %.1f ps at SS, %+d buffers" \
    [llength $chain] $step $top_mean $engines_mean $change]
if {$change < 0} {
    foreach inst [lrange $chain 0 [expr {min(-$change, [llength $chain]) - 1}]] {
        bypass $inst
    }
} elseif {$change > 0} {
    buffer_ahead [$regs_root findITerm A] $change clkbuf_root_delay
}
estimate_parasitics -placement

# clock gates
# Each gate moves to the register tree's buffer within 60 um whose arrival, plus
# the gate's own delay to its registers, comes nearest the ungated registers
# without passing them, and whole buffers make up the rest. The delay buffers
# that fed it alone go. The gate's own delay is read where the tree builder put
# it, so the wire to its tap makes it land 20 to 30 ps late (leshan_eq-cts-6).
# An earlier tap would sit on the upper levels and slow half the tree
# (leshan_eq-cts-7).
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_.*clk_regs$} [$inst getName]] || $inst eq $regs_root} {
        lappend tree_buffers $inst
    }
}
set means [group_means]
set top_mean [dict get $means ""]
set reach [expr {60.0 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
set gates [lsort $gates]
foreach name $gates {
    if {![dict exists $means $name]} {
        continue
    }
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set own [expr {[dict get $means $name] - [arrival [sta_pin $clock_pin]]}]
    set target [expr {$top_mean - $own}]
    lassign [centre [$gate getBBox]] x y
    set best ""
    set best_arrival 0
    foreach buffer $tree_buffers {
        lassign [centre [$buffer getBBox]] bx by
        if {abs($x - $bx) + abs($y - $by) > $reach} {
            continue
        }
        set tap [arrival [get_pins [$buffer getName]/Y]]
        if {$tap <= $target + $step / 2 && ($best eq "" || $tap > $best_arrival)} {
            set best $buffer
            set best_arrival $tap
        }
    }
    if {$best eq ""} {
        utl::warn FLW 970 "$name: no register tree buffer within reach, left as built"
        continue
    }
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    prune $old
    set count [expr {max(0, int(round(($target - $best_arrival) / $step)))}]
    buffer_ahead $clock_pin $count clkbuf_gate_[lsearch -exact $gates $name]
    utl::info FLW 971 [format "%s: own delay %.1f ps, tap %s at %.1f ps, %d buffers, aim %.1f ps" \
        $name $own [$best getName] $best_arrival $count $target]
}
global_connect
estimate_parasitics -placement

# engines left early
# An engine early by more than half a buffer gets buffers ahead of its pin
# buffer, at most three.
set top_mean [mean_clock_arrival clk slow]
set added 0
set index 0
foreach inst $engines pin $engine_pins {
    set gap [expr {$top_mean - [engine_registers $pin]}]
    set count [expr {max(0, min(3, int(round($gap / $step))))}]
    utl::info FLW 964 [format "%s: registers %.1f ps against the top's %.1f ps at SS, %d more" \
        [$inst getName] [engine_registers $pin] $top_mean $count]
    buffer_ahead [[$block findInst clkbuf_engine_$index] findITerm A] $count clkbuf_engine_${index}_delay
    incr added $count
    incr index
}
global_connect
utl::info FLW 965 "$added delay buffers ahead of the engines' pin buffers"

# scan chains by leaf, on the final tree
source $::env(FLOW_SCRIPTS)/scan_leaf_order.tcl

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold at both corners
source $::env(TOP_FLOW)/hold_cells.tcl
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
foreach inst $engines pin $engine_pins {
    utl::info FLW 961 [format "slow %s: clk pin %.1f ps, its registers %.1f ps, top registers %.1f ps" \
        [$inst getName] [arrival [get_pins $pin]] [engine_registers $pin] [mean_clock_arrival clk slow]]
    utl::info FLW 961 [format "fast %s: clk pin %.1f ps, top registers %.1f ps" \
        [$inst getName] [arrival [get_pins $pin] fast] [mean_clock_arrival clk fast]]
}

# top registers' own spread, gated groups apart
foreach corner {slow fast} {
    set all {}
    sta::find_timing_cmd 0
    set ::timing_fresh 1
    dict for {gate pins} [register_groups] {
        set times [lmap pin $pins {arrival $pin $corner}]
        lappend all {*}$times
        if {$gate ne ""} {
            utl::info FLW 973 [format "%s %s: %d registers at %.1f ps" $corner $gate [llength $pins] [mean $times]]
        }
    }
    utl::info FLW 974 [format "%s: top registers %.1f to %.1f ps, skew %.1f ps" $corner \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    set ::timing_fresh 0
}
