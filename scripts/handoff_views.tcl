# openroad -no_init -exit scripts/handoff_views.tcl
# HANDOFF_LEVEL names the level, HANDOFF_DB its final database; writes the netlist, and
# the abstract when HANDOFF_ABSTRACT is set, into HANDOFF_DIR
source [file join [file dirname [info script]] handoff_libraries.tcl]

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)
require_files $::env(HANDOFF_DB)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "handoff: $::env(HANDOFF_DB) holds [$block getName], not $level"
    exit 1
}

# netlist without the cells that have no signal pin (taps, fill, end caps)
set used {}
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
    set signals 0
    foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical $name
    }
}
write_verilog -remove_cells $physical $out/$level.v

if {![info exists ::env(HANDOFF_ABSTRACT)]} {
    exit 0
}

# supply pins
# The grid generator leaves the supplies with pins where straps meet the die edge.
# The block is fed from bumps over its M9 straps, so those straps become the pins.
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        puts "handoff: no supply net or port $name"
        exit 1
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set bpin [odb::dbBPin_create $bterm]
            $bpin setPlacementStatus FIRM
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    if {!$straps} {
        puts "handoff: $name has no M9 strap"
        exit 1
    }
    puts "handoff: $name pins on $straps M9 straps"
}

write_abstract_lef -bloat_occupied_layers $out/$level.lef
