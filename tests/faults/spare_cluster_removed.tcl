# deliberate layout bug: one spare cluster removed from the engine's final database
read_db build/eq_engine/results/asap7/eq_engine/base/6_final.odb
set block [ord::get_db_block]
set removed 0
# the cluster's cells and tie net are dont_touch, which the database keeps from being destroyed
set net [$block findNet spare_010_lo]
if {$net ne "NULL"} {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[string match spare_010_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    puts "no cluster spare_010 to remove"
    exit 1
}
puts "removed the $removed cells of spare_010"
write_db build/eq_engine/results/asap7/eq_engine/base/6_final.odb
