# Spare clusters go in after global placement, fixed where flow/scripts/spare_sites.py
# puts them, so that every logic cell has one within SPARE_RADIUS (SPARE_DENSE_RADIUS
# in the strips of the units that SPARE_DENSE_UNITS names). Every input is tied to the
# cluster's TIELO and every output left open. Gates and ties are dont_touch, so no
# repair moves, sizes or removes them. The flops are left free of dont_touch, since
# the tree builder stops on a dont_touch flop, and their clock, scan enable and scan
# input are tied, so they are off the tree and on no chain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work [file join $::env(RESULTS_DIR) spares]
file mkdir $work

set spare_masters [dict create \
    inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 \
    aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 xnor2 XNOR2x1 \
    flop0 SDFHx1 flop1 SDFHx1 tielo TIELOx1 tiehi TIEHIx1]

# floorplan and placed logic for the cover
set out [open $work/placement.txt w]
set core [$block getCoreArea]
puts $out "param core_x0 [$core xMin]"
puts $out "param core_y0 [$core yMin]"
puts $out "param core_x1 [$core xMax]"
puts $out "param core_y1 [$core yMax]"
set row [lindex [$block getRows] 0]
puts $out "param site_width [[$row getSite] getWidth]"
puts $out "param row_height [[$row getSite] getHeight]"
puts $out "param radius $::env(SPARE_RADIUS)"
puts $out "param dense_radius $::env(SPARE_DENSE_RADIUS)"
puts $out "param min_clusters $::env(SPARE_MIN_CLUSTERS)"
puts $out "param step 2"
puts $out "param cover_rows [expr {[info exists ::env(SPARE_COVER_ROWS)] ? $::env(SPARE_COVER_ROWS) : 0}]"

foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out "row [$box yMin] [$box xMin] [$box xMax] [$row getOrient]"
}

# hard blockages only; soft and partial ones take cells
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    puts $out "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# revision pairs: each bit's two ties side by side, next to the load of the one that drives
set pair_cells [dict create]
if {[info exists ::env(REVISION_CELLS)]} {
    foreach inst [$block getInsts] {
        if {[regexp $::env(REVISION_CELLS) [$inst getName] -> bit]} {
            dict lappend pair_cells $bit $inst
        }
    }
    if {[dict size $pair_cells] != 8} {
        utl::error FLW 944 "[dict size $pair_cells] revision bits found, 8 expected"
    }
    dict for {bit insts} $pair_cells {
        if {[llength $insts] != 2} {
            utl::error FLW 945 "revision bit $bit has [llength $insts] cells"
        }
        set driver ""
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    set driver $inst
                }
            }
        }
        if {$driver eq ""} {
            utl::error FLW 946 "revision bit $bit has no driving tie"
        }
        set box [$driver getBBox]
        puts $out "pair $bit [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
}

set dense_regex [expr {[info exists ::env(SPARE_DENSE_UNITS)] ? $::env(SPARE_DENSE_UNITS) : ""}]
set dense_x {}
set dense_y {}
set logic 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed]} {
        puts $out "block [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "cell $x $y"
    incr logic
    if {$dense_regex ne "" && [regexp $dense_regex [$inst getName] -> unit]} {
        dict lappend dense_x $unit $x
        dict lappend dense_y $unit $y
    }
}

# Cells that the tree's hooks put at fixed places later are covered where they will be:
# each SRAM's clock buffer west of the SRAM's keep-out at the clock pin's height, and the
# clock port's root buffer at the port (flow/eq_engine/after_cts.tcl). Without them an
# SRAM buffer lay 21.9 um from the nearest cluster in make-signoff-8's engine.
if {[info exists ::env(ENGINE_SRAM_HALO_X)]} {
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne "clk"} continue
            set pin [$iterm getBBox]
            set x [expr {[[$inst getBBox] xMin] - round(($::env(ENGINE_SRAM_HALO_X) + 1.0) * $dbu)}]
            set y [expr {min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - round(0.54 * $dbu))}]
            puts $out "cell $x $y"
            incr logic
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "CLOCK" && [$bterm getName] ni {clk ring_clk}} continue
        set box [$bterm getBBox]
        puts $out "cell [expr {max([$core xMin], ([$box xMin] + [$box xMax]) / 2)}] [$core yMin]"
        incr logic
    }
}

# a strip is the box of its unit's registers, 2nd to 98th percentile, 3 um wider
proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set margin [expr {3 * $dbu}]
set strips {}
dict for {unit xs} $dense_x {
    set ys [dict get $dense_y $unit]
    set strip [list [expr {[percentile $xs 0.02] - $margin}] [expr {[percentile $ys 0.02] - $margin}] \
                    [expr {[percentile $xs 0.98] + $margin}] [expr {[percentile $ys 0.98] + $margin}]]
    puts $out "dense [join $strip]"
    lappend strips $unit $strip
    utl::info FLW 941 "spare strip $unit: [lmap v $strip {format %.2f [expr {double($v) / $dbu}]}] um"
}
close $out

exec python3 $::env(FLOW_SCRIPTS)/spare_sites.py $work/placement.txt $work/slots.txt >@ stdout

# build the clusters
set vt [expr {[info exists ::env(SPARE_VT)] ? $::env(SPARE_VT) : "L"}]
set clusters 0
set spares 0
set kept {}
set flops {}
set slots [open $work/slots.txt]
while {[gets $slots line] >= 0} {
    set words [split $line]
    if {[lindex $words 0] eq "pair"} {
        lassign $words - bit x y orient
        foreach inst [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} [dict get $pair_cells $bit]] {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr x [[$inst getMaster] getWidth]
        }
        continue
    }
    if {[lindex $words 0] eq "cluster"} {
        set index [format %03d [lindex $words 1]]
        set tie_net [odb::dbNet_create $block "spare_${index}_lo"]
        lappend kept $tie_net
        incr clusters
        continue
    }
    lassign $words - - kind x y orient
    set master [$db findMaster "[dict get $spare_masters $kind]_ASAP7_75t_$vt"]
    if {$master eq "NULL"} {
        utl::error FLW 942 "no master for spare $kind"
    }
    set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![string match flop* $kind]} {
        lappend kept $inst
    } else {
        lappend flops $inst
    }
    if {$kind eq "tielo"} {
        [$inst findITerm L] connect $tie_net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
        }
    }
    incr spares
}
close $slots

# dont_touch goes on once every pin is connected, supply pins too, since the database then
# refuses a connection and global_connect skips the cell. The revision ties are dont_touch
# from the floorplan on, so the grid's global_connect skipped them: the mark comes off for
# their supply pins and goes back on.
dict for {bit insts} $pair_cells {
    foreach inst $insts {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach object $kept {
    $object setDoNotTouch 1
}
# every spare and revision tie on the supplies
set cells $flops
dict for {bit insts} $pair_cells {
    lappend cells {*}$insts
}
foreach object $kept {
    if {[string match spare_*_lo [$object getName]]} continue
    lappend cells $object
}
foreach inst [lsort -unique $cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {POWER GROUND})} {
            utl::error FLW 959 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
utl::info FLW 943 "spares: $clusters clusters, $spares cells for $logic logic cells"
