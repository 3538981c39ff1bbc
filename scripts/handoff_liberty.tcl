# openroad -no_init -exit scripts/handoff_liberty.tcl
# The top's timing view at one corner (HANDOFF_CORNER: slow, typ or fast) from its final database
# (HANDOFF_DB), that corner's parasitics (HANDOFF_SPEF) and the engine's view of the corner
# (HANDOFF_ENGINE_VIEWS), written to HANDOFF_OUTPUT. One corner a session: with several
# loaded, every corner's view gets the slow clock-to-output.
source [file join [file dirname [info script]] handoff_libraries.tcl]

set corner $::env(HANDOFF_CORNER)
set engine_view $::env(HANDOFF_ENGINE_VIEWS)/eq_engine_$corner.lib
require_files $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) $engine_view
read_corner_libraries $corner
read_liberty $engine_view
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The SDC drives every input with a BUFx4, and write_timing_model would count that
# driver into every arc, the clock port's too. The view is written without it, as the
# engine's is, and the retimer's own drivers are timed where it uses the view.
rename set_driving_cell set_driving_cell_as_written
proc set_driving_cell {args} {}
read_mode_constraints $::env(HANDOFF_SDC) func
rename set_driving_cell {}
rename set_driving_cell_as_written set_driving_cell

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name leshan_eq_$corner -cell_name leshan_eq $::env(HANDOFF_OUTPUT)
