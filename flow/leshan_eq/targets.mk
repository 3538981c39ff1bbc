TOP_CONFIG = flow/leshan_eq/config.mk
TOP_WORK = build/leshan_eq
TOP_RESULTS = $(TOP_WORK)/results/asap7/leshan_eq/base
include flow/leshan_eq/units.mk
TOP_RTL = $(TOP_UNITS:%=rtl/%.sv)

# the engine's delivered views and abstract (flow/handoff.mk), or views kept elsewhere
ENGINE_VIEWS ?= $(HANDOFF_ENGINE_DIR)
TOP_ENGINE_VIEWS = $(addprefix $(ENGINE_VIEWS)/,eq_engine.lef \
    $(foreach corner,slow typ fast,eq_engine_$(corner)_max.lib eq_engine_$(corner)_min.lib))
# the delivered views pass their check before the top reads them, and bring the engine's GDS
TOP_ENGINE_DELIVERED = $(filter $(abspath $(HANDOFF_ENGINE_DIR)),$(abspath $(ENGINE_VIEWS)))
TOP_ENGINE_CHECK = $(if $(TOP_ENGINE_DELIVERED),$(HANDOFF_ENGINE_DIR)/view_check.txt)
TOP_ENGINE_GDS = $(if $(TOP_ENGINE_DELIVERED),$(HANDOFF_ENGINE_DIR)/eq_engine.gds)
TOP_SETTINGS = flow/common.mk $(TOP_CONFIG) flow/leshan_eq/units.mk flow/leshan_eq/synth_keep.tcl constraints/leshan_eq.sdc
TOP_FLOORPLAN = $(addprefix flow/leshan_eq/,before_floorplan.tcl outline.tcl pin_order.tcl pins.tcl macros.tcl bump_plan.tcl pdn.tcl)
TOP_STAMPS = $(TOP_WORK)/stamps

.PHONY: top-synth top-floorplan top-place top-cts top-route top-finish top-timing top-check top-bumps top-signoff-early
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-finish: $(TOP_RESULTS)/6_final.gds

# each stage reruns when its own scripts, settings or the stage before it change
# Synthesis and the floorplan see only the engine's outline and ports (its LEF);
# placement is timing-driven, so it and the stages after it also follow the
# engine's Liberty views.
$(TOP_STAMPS)/synth: FORCE $(ENGINE_VIEWS)/eq_engine.lef $(TOP_ENGINE_CHECK)
	$(call stamp,$(TOP_RTL) $(TOP_SETTINGS) $(ENGINE_VIEWS)/eq_engine.lef,$(DONT_USE_CELLS))
$(TOP_STAMPS)/floorplan: FORCE
	$(call stamp,$(TOP_FLOORPLAN) flow/scripts/scan_swap.tcl)
$(TOP_STAMPS)/place: FORCE $(TOP_ENGINE_VIEWS) $(TOP_ENGINE_CHECK)
	$(call stamp,flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl flow/scripts/spare_sites.py $(TOP_ENGINE_VIEWS))
$(TOP_STAMPS)/cts: FORCE
	$(call stamp,flow/leshan_eq/before_cts.tcl flow/leshan_eq/after_cts.tcl flow/leshan_eq/hold_cells.tcl flow/scripts/scan_leaf_order.tcl)
$(TOP_STAMPS)/finish: FORCE
	$(call stamp,flow/leshan_eq/final_rc.tcl flow/scripts/def_ends.py)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),clean_synth synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),do-floorplan)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),do-place)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),do-cts)

$(TOP_STAMPS)/route: FORCE
	$(call stamp,flow/leshan_eq/hold_cells.tcl flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_size.tcl)

# routing, then the timing ECO on the routed database (flow/scripts/eco.tcl)
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),do-route)
	$(call ECO,$(TOP_CONFIG),$(TOP_WORK),leshan_eq)

# the ECO stages alone, from the routed database that do-route left
# (5_3_fillcell.odb), when only they changed; make's dates are not touched
.PHONY: top-eco
top-eco:
	$(call ECO,$(TOP_CONFIG),$(TOP_WORK),leshan_eq)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/finish $(TOP_ENGINE_GDS)
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),do-finish)
	python3 flow/scripts/def_ends.py $(TECH_LEF) $(TOP_RESULTS)/6_final.def
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),do-gds)

# slack at both corners with placement parasitics, in logs/.../3_place_timing.log
top-timing: $(TOP_RESULTS)/3_place.odb
	$(call orfs,$(TOP_CONFIG),$(TOP_WORK),run RUN_SCRIPT=$(CURDIR)/flow/leshan_eq/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing)

top-check: $(TOP_RESULTS)/3_place.odb
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_top_floorplan.tcl

# signoff's power sources under the bumps, from the grid as built
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	TOP_DB=$(CURDIR)/$(TOP_RESULTS)/2_floorplan.odb openroad -exit -no_init flow/leshan_eq/bumps.tcl

top-signoff-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/leshan_eq.toml -j $(NUM_CORES) -D engine=$(ENGINE_VIEWS) --early $(TOP_RESULTS)/3_place.odb \
		--out build/signoff/leshan_eq.early
