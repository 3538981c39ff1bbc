include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = eq_engine
export DESIGN_NICKNAME = eq_engine
ENGINE_DIR = $(PROJECT_ROOT)/flow/eq_engine

include $(ENGINE_DIR)/units.mk
export VERILOG_FILES ?= $(wildcard $(foreach unit,$(ENGINE_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/eq_engine.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan
export DIE_AREA := $(shell tclsh $(ENGINE_DIR)/outline.tcl die)
export CORE_AREA := $(shell tclsh $(ENGINE_DIR)/outline.tcl core)
export MACRO_ROWS_HALO_X := $(shell tclsh $(ENGINE_DIR)/outline.tcl halo_x)
export MACRO_ROWS_HALO_Y := $(shell tclsh $(ENGINE_DIR)/outline.tcl halo_y)
export FOOTPRINT_TCL = $(ENGINE_DIR)/pins.tcl
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export MACRO_PLACEMENT_TCL = $(ENGINE_DIR)/macros.tcl
export PDN_TCL = $(ENGINE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY_LB_ADDON = 0.20

# The repairs keep a fifth of the slew and capacitance limits in hand: a select
# net of 87 loads met the slew limit at global route and read 334 ps against
# 320 ps once extracted (eq_engine-signoff-3).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Spare clusters after global placement: every logic cell within 20 um of one, and
# within 10 um in the DFE and accumulator strips, where the fixed loops leave the
# least slack. The cover keeps 4 and 1.5 um of that for the cells that legalization,
# the tree and the repairs move or add. 30 clusters are 1% of the placed cells.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_RADIUS = 16
export SPARE_DENSE_RADIUS = 8.5
export SPARE_DENSE_UNITS = ^(u_dfe|u_acc)\.
export SPARE_MIN_CLUSTERS = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# clock tree, routing and views
include $(ENGINE_DIR)/backend.mk
