# deliberate scan bug: a functional flop taken off its chain, the chain closed around it,
# in the engine's placed and final databases (whichever are built), for the floorplan
# check (3_place) and the scan check (the newest database)
set results build/eq_engine/results/asap7/eq_engine/base
set damaged 0
foreach stage {3_place 6_final} {
    set file $results/$stage.odb
    if {![file exists $file]} {
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    # a functional flop whose output feeds the next flop's scan input directly
    set done 0
    foreach inst [$block getInsts] {
        if {$done || [string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set scan_in [[$inst findITerm SI] getNet]
        if {$scan_in eq "NULL"} {
            continue
        }
        foreach load [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                $load disconnect
                $load connect $scan_in
                [$inst findITerm SI] disconnect
                puts "$stage: flop [$inst getName] taken off its chain"
                set done 1
                break
            }
        }
    }
    if {!$done} {
        puts "$stage: no flop to take off a chain"
        exit 1
    }
    odb::write_db $db $file
    odb::dbDatabase_destroy $db
    incr damaged
}
if {!$damaged} {
    puts "no engine database to damage"
    exit 1
}
