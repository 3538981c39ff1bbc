FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# the platform sets DONT_USE_CELLS itself, so the list goes on the command line;
# DFFHQx4 has no scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# SLVT is barred in synthesis only and left to the repairs, which keeps its share low
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

# Content stamps: a stage reruns when the content of its own inputs changes or the stage
# before it is rebuilt, not when a checkout laid anew gives its files new dates. A stamp
# holds its inputs' checksums and the settings given as text; make reads its date after
# the recipe, so an unchanged stamp keeps its old date and rebuilds nothing.
# $(call stamp,FILES,TEXT)
.PHONY: FORCE
FORCE:
# Only the checksums are kept, not the paths, so views of the same content in
# another folder count as the same input.
stamp = @mkdir -p $(@D); sha256sum $(1) >$@.sums || exit 1; \
        { cut -d' ' -f1 $@.sums; echo '$(2)'; } >$@.new; rm $@.sums; \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi

# $(call orfs,CONFIG,WORK,TARGETS[,DONT_USE]); the top's configuration reads ENGINE_VIEWS
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(1) WORK_HOME=$(CURDIR)/$(2) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(if $(4),$(4),$(DONT_USE_CELLS))' ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS)) $(3)

.PHONY: all
all: engine-place

# eq_engine
ENGINE_CONFIG = flow/eq_engine/config.mk
ENGINE_WORK = build/eq_engine
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/eq_engine/base
include flow/eq_engine/units.mk
ENGINE_RTL = $(wildcard $(ENGINE_UNITS:%=rtl/%.sv))
ENGINE_SETTINGS = flow/common.mk $(ENGINE_CONFIG) flow/eq_engine/units.mk constraints/eq_engine.sdc
ENGINE_STAMPS = $(ENGINE_WORK)/stamps

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-finish engine-abstract engine-check
engine-synth: $(ENGINE_RESULTS)/1_synth.odb
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb
engine-place: $(ENGINE_RESULTS)/3_place.odb
engine-cts: $(ENGINE_RESULTS)/4_cts.odb
engine-route: $(ENGINE_RESULTS)/5_route.odb
engine-finish: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.gds
engine-abstract: $(ENGINE_RESULTS)/eq_engine.lef

# each stage reruns when its own scripts, settings or the stage before it change
$(ENGINE_STAMPS)/synth: FORCE
	$(call stamp,$(ENGINE_RTL) $(ENGINE_SETTINGS),$(SYNTH_DONT_USE_CELLS))
$(ENGINE_STAMPS)/floorplan: FORCE
	$(call stamp,flow/eq_engine/outline.tcl flow/eq_engine/pins.tcl flow/eq_engine/macros.tcl \
		flow/eq_engine/pdn.tcl flow/scripts/scan_swap.tcl,$(DONT_USE_CELLS))
$(ENGINE_STAMPS)/place: FORCE
	$(call stamp,flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl flow/scripts/spare_sites.py \
		flow/scripts/place_repair.tcl)
$(ENGINE_STAMPS)/cts: FORCE
	$(call stamp,flow/eq_engine/backend.mk flow/eq_engine/before_cts.tcl flow/eq_engine/after_cts.tcl flow/scripts/scan_leaf_order.tcl)
$(ENGINE_STAMPS)/route: FORCE
	$(call stamp,flow/eq_engine/fastroute.tcl flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_size.tcl)
$(ENGINE_STAMPS)/views: FORCE
	$(call stamp,flow/eq_engine/views.tcl)

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_STAMPS)/synth
	$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),clean_synth synth,$(SYNTH_DONT_USE_CELLS))

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_STAMPS)/floorplan
	$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),do-floorplan)

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_STAMPS)/place
	$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),do-place)

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_STAMPS)/cts
	$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),do-cts)

# routing, then the timing ECO on the routed database (flow/scripts/eco.tcl), then
# the slew and hold ECO for what a swap cannot mend (flow/scripts/eco_size.tcl).
# Where the slew and hold ECO's detailed routing stops on ERROR DRT-1231 (a pin
# without an access point in one of the router's boxes), the stage runs again
# from the same database with the nets of the pins named there routed again
# (see eco_size.tcl), at most twice, each time with the pins of every stop so far;
# a third stop, or a stop on another error, ends the build. make-signoff-4's top
# and leshan_eq-route-7's each stopped once, on different pins.
ECO_LOGS = $(2)/logs/asap7/$(3)/base
ECO_RESULTS = $(2)/results/asap7/$(3)/base
ECO_SIZE = $(call orfs,$(1),$(2),run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_size.tcl RUN_LOG_NAME_STEM=$(4))
# $(call ECO_RETRY,CONFIG,WORK,DESIGN,STOPPED_LOG_STEM,NEW_LOG_STEM)
ECO_RETRY = grep -q '^\[ERROR DRT-1231\]' $(ECO_LOGS)/$(4).log && \
      sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(ECO_LOGS)/$(4).log \
          >>$(ECO_RESULTS)/5_5_eco_reroute_pins.txt && \
      cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb && \
      $(call ECO_SIZE,$(1),$(2),$(3),$(5))
ECO = $(call orfs,$(1),$(2),run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract) && \
      $(call orfs,$(1),$(2),run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) && \
      rm -f $(ECO_RESULTS)/5_5_eco_reroute_pins.txt $(ECO_LOGS)/5_5_eco_size_retry.log $(ECO_LOGS)/5_5_eco_size_retry2.log && \
      cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_4_eco.odb && \
      { $(call ECO_SIZE,$(1),$(2),$(3),5_5_eco_size) || \
        { $(call ECO_RETRY,$(1),$(2),$(3),5_5_eco_size,5_5_eco_size_retry) || \
          { $(call ECO_RETRY,$(1),$(2),$(3),5_5_eco_size_retry,5_5_eco_size_retry2); }; }; }

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_STAMPS)/route
	$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),do-route)
	$(call ECO,$(ENGINE_CONFIG),$(ENGINE_WORK),eq_engine)

$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/5_route.odb
	$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),do-finish)

# the GDS is streamed from the DEF once flow/scripts/def_ends.py has dropped the
# wire ends that KLayout would draw shorter than the database holds them
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
$(ENGINE_STAMPS)/gds: FORCE
	$(call stamp,flow/scripts/def_ends.py)

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_STAMPS)/gds
	python3 flow/scripts/def_ends.py $(TECH_LEF) $(ENGINE_RESULTS)/6_final.def
	$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),do-gds)

$(ENGINE_RESULTS)/eq_engine.lef: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.gds $(ENGINE_STAMPS)/views
	$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),run RUN_SCRIPT=$(CURDIR)/flow/eq_engine/views.tcl RUN_LOG_NAME_STEM=7_abstract)

engine-check: $(ENGINE_RESULTS)/3_place.odb
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: engine-signoff-early
engine-signoff-early: $(ENGINE_RESULTS)/3_place.odb
	signoff run signoff/eq_engine.toml -j $(NUM_CORES) --out $(ENGINE_WORK)/signoff-early --early $(ENGINE_RESULTS)/3_place.odb

# the delivered views of both levels; the top is built against the engine's
include flow/handoff.mk

# metal-only changes on a released database
include flow/eco.mk

# leshan_eq
-include flow/leshan_eq/targets.mk

# the project's own checks, make signoff, and continuous integration
include scripts/checks.mk
include ci.mk

# layout pictures for the documents: each placed level by unit, spares in a colour of their own,
# and each level's final GDS
.PHONY: pictures
pictures:
	mkdir -p build/pictures
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_BOXES=build/pictures/leshan_eq.boxes \
		openroad -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/leshan_eq.boxes doc/leshan_eq_place.png 900
	LAYOUT_DB=$(ENGINE_RESULTS)/6_final.odb LAYOUT_BOXES=build/pictures/eq_engine.boxes \
		openroad -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/eq_engine.boxes doc/eq_engine_place.png 600
	$(PYTHON_EXE) scripts/gds_picture.py $(ENGINE_RESULTS)/6_final.gds doc/eq_engine_route.png 260
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP_RESULTS)/6_final.gds doc/leshan_eq_route.png 900
