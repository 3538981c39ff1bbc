# Views of the placed engine, so that the top can be synthesized and placed before the engine is routed
# (CI and early floorplanning). Clocks are ideal and wires are estimated from placement, so the arcs
# are estimates; the top is signed off only against the views of the routed engine.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set out $::env(EARLY_VIEWS)

source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb

set ::timing_view 1
source $::env(ENGINE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top reads an early and a late view a corner by the delivered views' names. One
# model of the late analysis without derates serves as both, which is an estimate.
foreach side {max min} {
    write_timing_model -library_name eq_engine_${corner}_$side -cell_name eq_engine $out/eq_engine_${corner}_$side.lib
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/eq_engine.lef
}
