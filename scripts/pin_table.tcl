# Outline, pins and macro places of a database, or the pins of an abstract, as a table for
# scripts/compare_pins.py:
#   PIN_DB=X.odb PIN_TABLE=OUT.tsv openroad -exit -no_init scripts/pin_table.tcl
#   PIN_LEF=X.lef PIN_TABLE=OUT.tsv openroad -exit -no_init scripts/pin_table.tcl
# Lines: die, core, pin NAME LAYER X0 Y0 X1 Y1 (one per shape), macro NAME MASTER X Y ORIENT;
# coordinates in database units, 1/1000 um in ASAP7.
set out [open $::env(PIN_TABLE) w]
if {[info exists ::env(PIN_LEF)]} {
    # the abstract's pins: its single macro
    set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $tech_lef
    read_lef $::env(PIN_LEF)
    set found 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock]} continue
            incr found
            puts $out "die 0 0 [$master getWidth] [$master getHeight]"
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        puts $out "pin [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                    }
                }
            }
        }
    }
    if {$found != 1} {
        puts "pin table: $found block macros in $::env(PIN_LEF), one expected"
        exit 1
    }
} else {
    read_db $::env(PIN_DB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set origin [$inst getOrigin]
            puts $out "macro [$inst getName] [[$inst getMaster] getName] [lindex $origin 0] [lindex $origin 1] [$inst getOrient]"
        }
    }
}
close $out
puts "pin table: $::env(PIN_TABLE)"
