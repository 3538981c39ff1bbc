# Metal-only change on a level's released final database:
#   make eco-metal ECO_LEVEL=engine|top ECO_PATCH=eco/NAME.patch
# The flow variant takes the patch's name. The start must be the database whose
# fingerprint the release note records. The stage runs on a pinned thread count and
# restarts from the step whose inputs changed (content stamps, as the build's): the
# start's check, the routed change, the report, the GDS and the mask comparison.
# The detailed route is retried on ERROR DRT-1231 as the routing ECO does, at most
# twice, each retry recorded in the variant's eco_metal_retries.txt.
ECO_LEVEL ?= engine
ECO_PATCH ?=
ECO_NOTE ?= doc/release_1.3.rst
ECO_METAL_CORES = 4
ECO_DESIGN = $(if $(filter top,$(ECO_LEVEL)),leshan_eq,eq_engine)
ECO_METAL_CONFIG = $(if $(filter top,$(ECO_LEVEL)),$(TOP_CONFIG),$(ENGINE_CONFIG))
ECO_METAL_WORK = build/$(ECO_DESIGN)
ECO_VARIANT = $(basename $(notdir $(ECO_PATCH)))
ECO_START = $(ECO_METAL_WORK)/results/asap7/$(ECO_DESIGN)/base
ECO_OUT = $(ECO_METAL_WORK)/results/asap7/$(ECO_DESIGN)/$(ECO_VARIANT)
ECO_METAL_LOGS = $(ECO_METAL_WORK)/logs/asap7/$(ECO_DESIGN)/$(ECO_VARIANT)
ECO_STAMPS = $(ECO_METAL_WORK)/stamps/eco_$(ECO_VARIANT)

eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_METAL_CONFIG) \
    WORK_HOME=$(CURDIR)/$(ECO_METAL_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_METAL_CORES) \
    DONT_USE_CELLS='$(DONT_USE_CELLS)' ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS)) $(1)
eco_route = $(call eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal.tcl RUN_LOG_NAME_STEM=$(1) \
    ECO_START=$(CURDIR)/$(ECO_START)/6_final.odb ECO_PATCH=$(abspath $(ECO_PATCH)))
eco_stopped_pins = sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(ECO_METAL_LOGS)/$(1).log
# $(call eco_retry,STOPPED_LOG_STEM,NEW_LOG_STEM)
eco_retry = grep -q '^\[ERROR DRT-1231\]' $(ECO_METAL_LOGS)/$(1).log && \
    $(call eco_stopped_pins,$(1)) >>$(ECO_OUT)/eco_metal_reroute_pins.txt && \
    echo "$(2): detailed route again after ERROR DRT-1231 in $(1) on $$($(call eco_stopped_pins,$(1)) | tr '\n' ' ')" \
        >>$(ECO_OUT)/eco_metal_retries.txt && \
    $(call eco_route,$(2))

.PHONY: eco-metal eco-check
eco-check:
	@test -n "$(ECO_PATCH)" -a -f "$(ECO_PATCH)" || { echo "eco-metal: no patch '$(ECO_PATCH)'"; exit 1; }
	@test "$(ECO_VARIANT)" != base || { echo "eco-metal: a patch may not be named base"; exit 1; }

eco-metal: eco-check
	$(MAKE) --no-print-directory $(ECO_OUT)/masks.txt

# the start: refused unless its fingerprint is the release note's; the stamp holds the fingerprint
$(ECO_STAMPS)/start: FORCE
	@mkdir -p $(@D)
	python3 scripts/fingerprint.py $(ECO_DESIGN) $(ECO_START)/6_final.odb --release-note $(ECO_NOTE) >$@.log || \
	    { cat $@.log; rm -f $@.log; exit 1; }
	@cat $@.log; grep '^fingerprint $(ECO_DESIGN) ' $@.log >$@.new; rm $@.log; \
	    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
$(ECO_STAMPS)/patch: FORCE
	$(call stamp,$(ECO_PATCH) flow/scripts/eco_metal.tcl,$(ECO_METAL_CORES))
$(ECO_STAMPS)/gds: FORCE
	$(call stamp,flow/scripts/def_ends.py scripts/mask_diff.py)

$(ECO_OUT)/6_1_fill.odb: $(ECO_STAMPS)/start $(ECO_STAMPS)/patch
	rm -rf $(ECO_OUT) $(ECO_METAL_LOGS); mkdir -p $(ECO_OUT) $(ECO_METAL_LOGS)
	cp $(ECO_START)/6_final.sdc $(ECO_OUT)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_OUT)/6_final.sdc
	cp $(ECO_START)/1_2_yosys.v $(ECO_START)/1_2_yosys.sdc $(ECO_OUT)/
	echo "start $(ECO_START)/6_final.odb, patch $(ECO_PATCH), $(ECO_METAL_CORES) threads" >$(ECO_OUT)/eco_metal_retries.txt
	$(call eco_route,6_0_eco_metal) || { $(call eco_retry,6_0_eco_metal,6_0_eco_metal_retry) || \
	    { $(call eco_retry,6_0_eco_metal_retry,6_0_eco_metal_retry2); }; }
	echo "routed: $$(grep -c 'detailed route again' $(ECO_OUT)/eco_metal_retries.txt) retries" >>$(ECO_OUT)/eco_metal_retries.txt

$(ECO_OUT)/6_final.odb: $(ECO_OUT)/6_1_fill.odb
	$(call eco_orfs,do-6_report)

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.odb $(ECO_STAMPS)/gds
	python3 flow/scripts/def_ends.py $(TECH_LEF) $(ECO_OUT)/6_final.def
	$(call eco_orfs,do-gds)

# every GDS layer compared with the start's; a change of a base layer fails
$(ECO_OUT)/masks.txt: $(ECO_OUT)/6_final.gds
	$(PYTHON_EXE) scripts/mask_diff.py $(ECO_START)/6_final.gds $(ECO_OUT)/6_final.gds >$@.new; \
	    status=$$?; cat $@.new; if [ $$status = 0 ]; then mv $@.new $@; else mv $@.new $(@:.txt=.failed.txt); fi; \
	    exit $$status

# A changed engine in the unchanged top:
#   make eco-engine-into-top ENGINE_VARIANT=NAME
# NAME is an engine flow variant made by eco-metal and signed off into
# build/signoff/eco.NAME (its own configuration, signoff/eco/NAME.toml). The target
# writes the variant's abstract and views into build/eco/engine_NAME/handoff, copies
# the released top's final database into the top's flow variant engine_NAME, streams
# its GDS again with the changed engine's, and signs off that top with the new views
# and [frozen] against the released top (signoff/eco/engine_NAME.toml); flat timing
# and the paired-view check run on the pair, with their logs in the same folder.
# Nothing of the released top is rebuilt or written: its stamps, views and
# parasitics stay as they are.
ENGINE_VARIANT ?=
INTO_NAME = engine_$(ENGINE_VARIANT)
INTO_OUT = build/eco/$(INTO_NAME)
INTO_ENGINE = $(ENGINE_WORK)/results/asap7/eq_engine/$(ENGINE_VARIANT)
INTO_ENGINE_SIGNOFF = build/signoff/eco.$(ENGINE_VARIANT)
INTO_VIEWS = $(INTO_OUT)/handoff/eq_engine
INTO_TOP = $(TOP_WORK)/results/asap7/leshan_eq/$(INTO_NAME)
INTO_TOP_SIGNOFF = build/signoff/eco.$(INTO_NAME)
INTO_HANDOFF = HANDOFF_OUT=$(INTO_OUT)/handoff HANDOFF_ENGINE=$(INTO_ENGINE) HANDOFF_ENGINE_SIGNOFF=$(INTO_ENGINE_SIGNOFF)

.PHONY: eco-engine-into-top
eco-engine-into-top:
	@test -n "$(ENGINE_VARIANT)" -a -f "$(INTO_ENGINE)/6_final.odb" -a -f "$(INTO_ENGINE)/6_final.gds" || \
	    { echo "eco-engine-into-top: no changed engine '$(INTO_ENGINE)'"; exit 1; }
	@test "$$(cat $(INTO_ENGINE_SIGNOFF).status 2>/dev/null)" = 0 || \
	    { echo "eco-engine-into-top: the changed engine has no passing sign-off ($(INTO_ENGINE_SIGNOFF).status)"; exit 1; }
	@test -f signoff/eco/$(INTO_NAME).toml || { echo "eco-engine-into-top: no signoff/eco/$(INTO_NAME).toml"; exit 1; }
	$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),run FLOW_VARIANT=$(ENGINE_VARIANT) \
	    RUN_SCRIPT=$(CURDIR)/flow/eq_engine/views.tcl RUN_LOG_NAME_STEM=7_abstract)
	@cmp -s $(INTO_ENGINE)/eq_engine.lef $(ENGINE_RESULTS)/eq_engine.lef && \
	    echo "eco-engine-into-top: the changed engine's abstract equals the released one" || \
	    { echo "eco-engine-into-top: the changed engine's abstract differs from the released one"; \
	      diff $(ENGINE_RESULTS)/eq_engine.lef $(INTO_ENGINE)/eq_engine.lef | head -20; exit 1; }
	$(MAKE) --no-print-directory $(INTO_HANDOFF) $(HANDOFF_ENGINE_VIEWS:$(HANDOFF_ENGINE_DIR)/%=$(INTO_VIEWS)/%) \
	    $(INTO_VIEWS)/view_check.txt
	rm -rf $(INTO_TOP); mkdir -p $(INTO_TOP)
	cp $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_1_fill.odb 6_1_fill.sdc 1_2_yosys.v 1_2_yosys.sdc) $(INTO_TOP)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
	    FLOW_VARIANT=$(INTO_NAME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	    ENGINE_VIEWS=$(abspath $(INTO_VIEWS)) do-gds
	mkdir -p $(dir $(INTO_TOP_SIGNOFF)); rm -f $(INTO_TOP_SIGNOFF).status; \
	signoff run signoff/eco/$(INTO_NAME).toml -j $(NUM_CORES) -D engine=$(INTO_VIEWS) -D top=$(INTO_TOP) \
	    --out $(INTO_TOP_SIGNOFF); echo $$? >$(INTO_TOP_SIGNOFF).status
	@status=0; test "$$(cat $(INTO_TOP_SIGNOFF).status)" = 0 || { echo "eco-engine-into-top: the top did not pass"; status=1; }; \
	mkdir -p $(INTO_OUT)/checks; \
	$(MAKE) --no-print-directory check-flat FLAT_ENGINE=$(INTO_ENGINE_SIGNOFF) FLAT_TOP=$(INTO_TOP_SIGNOFF) \
	    FLAT_LOGS=$(INTO_OUT)/checks || status=1; \
	$(MAKE) --no-print-directory check-pair PAIR_DB=$(INTO_TOP)/6_final.odb PAIR_PARASITICS=$(INTO_TOP_SIGNOFF)/parasitics \
	    PAIR_VIEWS=$(INTO_VIEWS) PAIR_LOGS=$(INTO_OUT)/checks || status=1; \
	exit $$status

# a change's sign-off, its own configuration (signoff/eco/NAME.toml, NAME the variant), on the
# variant's folder, into build/signoff/eco.NAME, the exit code kept beside it
#   make eco-signoff ECO_LEVEL=engine|top ECO_TOML=signoff/eco/NAME.toml
ECO_TOML ?=
ECO_SIGNOFF_VARIANT = $(basename $(notdir $(ECO_TOML)))
ECO_SIGNOFF = build/signoff/eco.$(ECO_SIGNOFF_VARIANT)
ECO_SIGNOFF_DEFINES = $(if $(filter top,$(ECO_LEVEL)),-D top=$(TOP_WORK)/results/asap7/leshan_eq/$(ECO_SIGNOFF_VARIANT) \
    -D engine=$(ENGINE_VIEWS),-D engine=$(ENGINE_WORK)/results/asap7/eq_engine/$(ECO_SIGNOFF_VARIANT))
.PHONY: eco-signoff
eco-signoff:
	@test -f "$(ECO_TOML)" || { echo "eco-signoff: no configuration '$(ECO_TOML)'"; exit 1; }
	@mkdir -p build/signoff; rm -f $(ECO_SIGNOFF).status; \
	signoff run $(ECO_TOML) $(ECO_SIGNOFF_DEFINES) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF); status=$$?; \
	echo $$status >$(ECO_SIGNOFF).status; exit $$status

# the rehearsal's patches from a level's released final database and its sign-off's SS
# extraction (flow/scripts/eco_pick.tcl), written to eco/
#   make eco-pick ECO_LEVEL=engine|top
ECO_PICK_SIGNOFF = $(if $(filter top,$(ECO_LEVEL)),$(SIGNOFF_TOP),$(SIGNOFF_ENGINE))
ECO_PICK_HELD = $(if $(filter top,$(ECO_LEVEL)),M6 M7,M5 M6)
.PHONY: eco-pick
eco-pick:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_METAL_CONFIG) \
	    WORK_HOME=$(CURDIR)/$(ECO_METAL_WORK) NUM_CORES=$(ECO_METAL_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	    ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_pick.tcl \
	    RUN_LOG_NAME_STEM=7_eco_pick ECO_PICK_DB=$(CURDIR)/$(ECO_START)/6_final.odb \
	    ECO_PICK_SPEF=$(CURDIR)/$(ECO_PICK_SIGNOFF)/parasitics/SS.spef ECO_PICK_SDC=$(CURDIR)/constraints/$(ECO_DESIGN).sdc \
	    ECO_PICK_HELD='$(ECO_PICK_HELD)' ECO_PICK_OUT=$(CURDIR)/eco
	grep -h 'FLW-0980' $(ECO_METAL_WORK)/logs/asap7/$(ECO_DESIGN)/base/7_eco_pick.log

# setup and hold at SS and FF of the cells that a change used (flow/scripts/eco_timing.tcl), on the variant
# with its sign-off's extraction:  make eco-timing ECO_LEVEL=engine ECO_PATCH=eco/NAME.patch ECO_TIMING_CELLS='...'
ECO_TIMING_CELLS ?=
.PHONY: eco-timing
eco-timing:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_METAL_CONFIG) \
	    WORK_HOME=$(CURDIR)/$(ECO_METAL_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_METAL_CORES) \
	    DONT_USE_CELLS='$(DONT_USE_CELLS)' ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=7_eco_timing \
	    ECO_TIMING_DB=$(CURDIR)/$(ECO_OUT)/6_final.odb ECO_TIMING_SIGNOFF=$(CURDIR)/build/signoff/eco.$(ECO_VARIANT) \
	    ECO_TIMING_SDC=$(CURDIR)/constraints/$(ECO_DESIGN).sdc ECO_TIMING_CELLS='$(ECO_TIMING_CELLS)'
	grep -h 'FLW-0990' $(ECO_METAL_LOGS)/7_eco_timing.log
