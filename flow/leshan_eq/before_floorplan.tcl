source $::env(TOP_FLOW)/outline.tcl

# The floorplan's dead-logic sweep would take the idle tie of each revision bit,
# which drives nothing until a metal-only change connects it.
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::env(REVISION_CELLS) [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_cells
    }
}
if {$revision_cells != 16} {
    utl::error FLW 958 "$revision_cells revision ties found, 16 expected"
}
