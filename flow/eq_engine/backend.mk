# clock tree
# The repairs keep 10 ps of hold. At 6 ps, routing and extraction took up to
# 7 ps of it (-1.2 ps before the ECO in eq_engine-route-5) and sign-off read
# +0.63 ps (eq_engine-signoff-11), short of the 3 ps that it must keep. The
# 15 ps of common.mk asked for 6,338 hold buffers while the scan chains still
# ran across the tree's leaves.
export HOLD_SLACK_MARGIN = 10
export ENGINE_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list $(ENGINE_CLOCK_BUFFER)
export PRE_CTS_TCL = $(ENGINE_DIR)/before_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_DIR)/after_cts.tcl
export ENGINE_SDC = $(PROJECT_ROOT)/constraints/eq_engine.sdc
export ECO_SDC = $(ENGINE_SDC)
export ENGINE_SRAM_HALO_X = $(MACRO_ROWS_HALO_X)
# fast-corner delay of one tree buffer after a clock gate
export ENGINE_GATE_STEP_PS = 9

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_DIR)/fastroute.tcl

# setup margin
# Routed and extracted, the SRAM write-data paths read up to 50 ps worse than
# at global route (eq_engine-route-3), and flat timing with the top needs 10 to
# 15 ps more. The repairs at the clock tree and global route keep 30 ps, and
# the ECO's threshold-voltage swaps keep 15 ps on the routed database.
export SETUP_SLACK_MARGIN = 30
export ECO_SETUP_MARGIN_PS = 15
