# hand-off views of both levels, from the routed databases that signoff judged
HANDOFF_OUT ?= build/handoff
HANDOFF_ENGINE ?= $(ENGINE_RESULTS)
HANDOFF_TOP ?= $(TOP_RESULTS)
HANDOFF_ENGINE_SIGNOFF ?= $(ENGINE_PARASITICS)
HANDOFF_TOP_SIGNOFF ?= build/signoff/leshan_eq

# The engine's views are made before the top is built, so they take signoff's extraction of the
# routed engine from a run of the parasitics alone, in a folder of its own, since every run
# empties its folder. The engine's whole sign-off extracts the same layout with the same rules.
ENGINE_PARASITICS = build/signoff/eq_engine.parasitics
$(ENGINE_PARASITICS)/report.json: $(HANDOFF_ENGINE)/6_final.odb
	signoff run signoff/eq_engine.toml --only parasitics -j $(NUM_CORES) -D engine=$(HANDOFF_ENGINE) \
		--out $(ENGINE_PARASITICS)

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift bist
HANDOFF_ENGINE_DIR = $(HANDOFF_OUT)/eq_engine
HANDOFF_TOP_DIR = $(HANDOFF_OUT)/leshan_eq
HANDOFF_LOGS = $(HANDOFF_OUT)/logs

# signoff's extraction corner of each view corner
handoff_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))

# $(call handoff_session,SCRIPT,LOG,ENVIRONMENT): one openroad session, its output removed if it fails
handoff_session = @mkdir -p $(HANDOFF_LOGS); \
    env FLOW_HOME=$(FLOW_HOME) $(3) openroad -no_init -no_splash -exit -threads 1 scripts/$(1) \
        >$(HANDOFF_LOGS)/$(2).log 2>&1 || { rm -f $@; grep -h '^handoff:' $(HANDOFF_LOGS)/$(2).log; \
        echo "handoff: $(2) failed, see $(HANDOFF_LOGS)/$(2).log"; exit 1; }

# $(call handoff_record,LEVEL,RESULTS,SIGNOFF[,ENGINE_VIEWS]): the inputs and their checksums, rewritten
# only when they change, so that the views are rebuilt only then
handoff_record = @mkdir -p $(@D); \
    python3 scripts/handoff_inputs.py $(1) $(2) $(3) $(4) >$@.new || { rm -f $@.new; exit 1; }; \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

HANDOFF_ENGINE_VIEWS = $(addprefix $(HANDOFF_ENGINE_DIR)/eq_engine,.gds .lef .v \
    $(HANDOFF_CORNERS:%=_%_min.lib) $(HANDOFF_CORNERS:%=_%_max.lib) $(HANDOFF_CORNERS:%=_%.spef) \
    $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP_DIR)/leshan_eq,.gds .lef .v \
    $(HANDOFF_CORNERS:%=_%_min.lib) $(HANDOFF_CORNERS:%=_%_max.lib) $(HANDOFF_CORNERS:%=_%.spef) \
    $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_CHECKS = $(HANDOFF_ENGINE_DIR)/view_check.txt $(HANDOFF_TOP_DIR)/view_check.txt

.PHONY: handoff
handoff: $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_CHECKS)
	@tail -n 1 $(HANDOFF_CHECKS)
	@echo "handoff: views of eq_engine and leshan_eq in $(HANDOFF_OUT)"

# eq_engine
# the routed engine, its abstract and its extraction come first
$(HANDOFF_ENGINE_DIR)/inputs.txt: FORCE $(addprefix $(HANDOFF_ENGINE)/,6_final.odb 6_final.gds eq_engine.lef) \
		$(HANDOFF_ENGINE_SIGNOFF)/report.json
	$(call handoff_record,eq_engine,$(HANDOFF_ENGINE),$(HANDOFF_ENGINE_SIGNOFF))

$(HANDOFF_ENGINE_DIR)/eq_engine.gds: $(HANDOFF_ENGINE_DIR)/inputs.txt
	cp $(HANDOFF_ENGINE)/6_final.gds $@

# the abstract is the flow's own (make engine-abstract)
$(HANDOFF_ENGINE_DIR)/eq_engine.lef: $(HANDOFF_ENGINE_DIR)/inputs.txt
	cp $(HANDOFF_ENGINE)/eq_engine.lef $@

$(HANDOFF_ENGINE_DIR)/eq_engine_%.spef: $(HANDOFF_ENGINE_DIR)/inputs.txt
	cp $(HANDOFF_ENGINE_SIGNOFF)/parasitics/$(call handoff_tag,$*).spef $@

$(HANDOFF_ENGINE_DIR)/eq_engine.v: $(HANDOFF_ENGINE_DIR)/inputs.txt scripts/handoff_views.tcl
	$(call handoff_session,handoff_views.tcl,eq_engine_views,HANDOFF_LEVEL=eq_engine \
		HANDOFF_DB=$(HANDOFF_ENGINE)/6_final.odb HANDOFF_DIR=$(HANDOFF_ENGINE_DIR))

$(HANDOFF_ENGINE_DIR)/eq_engine_%.sdc: $(HANDOFF_ENGINE_DIR)/inputs.txt constraints/eq_engine.sdc \
		scripts/handoff_sdc.tcl scripts/handoff_libraries.tcl
	$(call handoff_session,handoff_sdc.tcl,eq_engine_sdc_$*,HANDOFF_MODE=$* HANDOFF_SDC=constraints/eq_engine.sdc \
		HANDOFF_DB=$(HANDOFF_ENGINE)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS), \
		HANDOFF_SPEF_$(corner)=$(HANDOFF_ENGINE_SIGNOFF)/parasitics/$(call handoff_tag,$(corner)).spef) \
		HANDOFF_OUTPUT=$@)

# leshan_eq
# The top's sessions read the engine's views that the top was built and signed off
# with (ENGINE_VIEWS), checked by inputs.txt.
$(HANDOFF_TOP_DIR)/inputs.txt: FORCE
	$(call handoff_record,leshan_eq,$(HANDOFF_TOP),$(HANDOFF_TOP_SIGNOFF),$(ENGINE_VIEWS))

$(HANDOFF_TOP_DIR)/leshan_eq.gds: $(HANDOFF_TOP_DIR)/inputs.txt
	cp $(HANDOFF_TOP)/6_final.gds $@

$(HANDOFF_TOP_DIR)/leshan_eq_%.spef: $(HANDOFF_TOP_DIR)/inputs.txt
	cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_tag,$*).spef $@

# the netlist and the abstract, whose supply pins are the M9 straps
$(HANDOFF_TOP_DIR)/leshan_eq.lef: $(HANDOFF_TOP_DIR)/leshan_eq.v ;
$(HANDOFF_TOP_DIR)/leshan_eq.v: $(HANDOFF_TOP_DIR)/inputs.txt scripts/handoff_views.tcl
	$(call handoff_session,handoff_views.tcl,leshan_eq_views,HANDOFF_LEVEL=leshan_eq HANDOFF_ABSTRACT=1 \
		HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb HANDOFF_DIR=$(HANDOFF_TOP_DIR))

$(HANDOFF_TOP_DIR)/leshan_eq_%.sdc: $(HANDOFF_TOP_DIR)/inputs.txt constraints/leshan_eq.sdc \
		scripts/handoff_sdc.tcl scripts/handoff_libraries.tcl
	$(call handoff_session,handoff_sdc.tcl,leshan_eq_sdc_$*,HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb \
		HANDOFF_SDC=constraints/leshan_eq.sdc HANDOFF_ENGINE_VIEWS=$(ENGINE_VIEWS) \
		$(foreach corner,$(HANDOFF_CORNERS), \
		HANDOFF_SPEF_$(corner)=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_tag,$(corner)).spef) \
		HANDOFF_OUTPUT=$@)

# Liberty views of both levels: the routed level's timing at its ports (scripts/handoff_timing.tcl),
# one session for each corner and mode, written as a pair of libraries a corner, for the early
# and the late analysis (scripts/handoff_liberty.py), and checked against the same timing
# (scripts/handoff_check.py). $(1) is the level, $(2) its folder, $(3) the session's inputs.
handoff_comma := ,
handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)
HANDOFF_TIMING_SCRIPTS = scripts/handoff_timing.tcl scripts/handoff_libraries.tcl
HANDOFF_ENGINE_TIMING = HANDOFF_LEVEL=eq_engine HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_ENGINE)/6_final.odb \
    HANDOFF_SDC=constraints/eq_engine.sdc HANDOFF_SPEF=$(HANDOFF_ENGINE_SIGNOFF)/parasitics/$(call handoff_tag,$*).spef
HANDOFF_TOP_TIMING = HANDOFF_LEVEL=leshan_eq HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb \
    HANDOFF_SDC=constraints/leshan_eq.sdc HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_tag,$*).spef \
    HANDOFF_ENGINE_VIEWS=$(ENGINE_VIEWS)

# $(call handoff_modes,DIR,CORNER): the check's and the writer's list of mode tables
handoff_modes = $(subst $(handoff_space),$(handoff_comma),$(foreach mode,$(HANDOFF_MODES),$(mode)=$(1)/timing/$(2)/$(mode).tsv))

define handoff_level_rules
$(2)/timing/%/ports.tsv: $(2)/inputs.txt constraints/$(1).sdc $$(HANDOFF_TIMING_SCRIPTS)
	@mkdir -p $$(@D)
	$$(call handoff_session,handoff_timing.tcl,$(1)_ports_$$*,HANDOFF_PHASE=ports $$($(3)) HANDOFF_OUTPUT=$$@)

$(foreach mode,$(HANDOFF_MODES),
$(2)/timing/%/$(mode).tsv: $(2)/timing/%/ports.tsv
	$$(call handoff_session,handoff_timing.tcl,$(1)_$(mode)_$$*,HANDOFF_PHASE=timing HANDOFF_MODE=$(mode) \
		HANDOFF_PORTS=$$< $$($(3)) HANDOFF_OUTPUT=$$@)
)

$(2)/$(1)_%_min.lib $(2)/$(1)_%_max.lib: scripts/handoff_liberty.py $(2)/timing/%/ports.tsv \
		$(foreach mode,$(HANDOFF_MODES),$(2)/timing/%/$(mode).tsv)
	python3 scripts/handoff_liberty.py $(1) $$* $(2)/timing/$$*/ports.tsv $(2)/$(1)_$$*_min.lib \
		$(2)/$(1)_$$*_max.lib $(foreach mode,$(HANDOFF_MODES),$(mode)=$(2)/timing/$$*/$(mode).tsv)

$(2)/view_check.txt: scripts/handoff_check.py $(HANDOFF_CORNERS:%=$(2)/$(1)_%_min.lib) \
		$(HANDOFF_CORNERS:%=$(2)/$(1)_%_max.lib)
	python3 scripts/handoff_check.py $$@.new $(1) $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(2)/$(1)_$(corner)_min.lib:$(2)/$(1)_$(corner)_max.lib:$(2)/timing/$(corner)/ports.tsv:$(call handoff_modes,$(2),$(corner))) >/dev/null \
		|| { mv $$@.new $$@.failed; tail -n 4 $$@.failed; exit 1; }
	mv $$@.new $$@
endef
# the timing tables are kept: the view check reads them, and so does a check of other views
.SECONDARY: $(foreach dir,$(HANDOFF_ENGINE_DIR) $(HANDOFF_TOP_DIR),$(foreach corner,$(HANDOFF_CORNERS), \
    $(dir)/timing/$(corner)/ports.tsv $(HANDOFF_MODES:%=$(dir)/timing/$(corner)/%.tsv)))
$(eval $(call handoff_level_rules,eq_engine,$(HANDOFF_ENGINE_DIR),HANDOFF_ENGINE_TIMING))
$(eval $(call handoff_level_rules,leshan_eq,$(HANDOFF_TOP_DIR),HANDOFF_TOP_TIMING))
