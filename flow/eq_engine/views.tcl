# The engine's abstract for the top. Its timing views are the delivered pair a corner
# (make handoff), written from the routed engine with signoff's parasitics.
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/eq_engine.lef
