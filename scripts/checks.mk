# the project's own checks, beside what signoff judges

SIGNOFF_ENGINE = build/signoff/eq_engine
SIGNOFF_TOP = build/signoff/leshan_eq
FLAT_ENGINE ?= build/checks/so-engine
FLAT_TOP ?= build/checks/so-top
FLAT_MODES = func shift bist
FLAT_CORNERS = SS FF
FLAT_LOGS ?= build/checks

.PHONY: check-fourstate check-eepp check-scan check-spares check-pins check-targets check-flat check-flat-parasitics check-pair check-boundary \
	boundary-tables power-activity checks signoff

check-fourstate:
	scripts/check_fourstate.sh

check-eepp:
	scripts/check_eepp.sh

check-scan:
	python3 scripts/check_scan.py engine
	python3 scripts/check_scan.py top

# spares: count, mix and distances on each level's final database, and as placed
check-spares: check-spares-engine check-spares-top
check-spares-%: | build/checks
	@SPARE_LEVEL=$* openroad -exit -no_init -no_splash scripts/check_spares.tcl >build/checks/spares_$*.log 2>&1; \
	    status=$$?; grep -h '^FAIL\|^spare check' build/checks/spares_$*.log || \
	    { echo "spare check $*: FAIL: no verdict, see build/checks/spares_$*.log"; status=1; }; exit $$status

# outline, pins, pin order and macro places of both levels, and the engine's abstract, against
# make-signoff-10's (runs/pins-make-signoff-10, written by scripts/pin_table.tcl from that run's final databases)
PINS_BEFORE = runs/pins-make-signoff-10
check-pins: | build/checks
	@status=0; mkdir -p build/checks/pins; \
	for table in engine:$(ENGINE_RESULTS)/6_final.odb top:$(TOP_RESULTS)/6_final.odb; do \
	    level=$${table%%:*}; db=$${table#*:}; \
	    PIN_DB=$$db PIN_TABLE=build/checks/pins/$$level.tsv openroad -exit -no_init -no_splash scripts/pin_table.tcl \
	        >build/checks/pins/$$level.log 2>&1 || { echo "pins $$level: FAIL, no table, see build/checks/pins/$$level.log"; status=1; continue; }; \
	    python3 scripts/compare_pins.py $$level $(PINS_BEFORE)/$$level.tsv build/checks/pins/$$level.tsv || status=1; \
	done; \
	PIN_LEF=$(ENGINE_RESULTS)/eq_engine.lef PIN_TABLE=build/checks/pins/abstract.tsv openroad -exit -no_init -no_splash \
	    scripts/pin_table.tcl >build/checks/pins/abstract.log 2>&1 || { echo "pins abstract: FAIL, no table"; status=1; }; \
	python3 scripts/compare_pins.py engine-abstract $(PINS_BEFORE)/engine.tsv build/checks/pins/abstract.tsv --pins-only || status=1; \
	exit $$status

check-targets:
	ENGINE_SIGNOFF=$(SIGNOFF_ENGINE) TOP_SIGNOFF=$(SIGNOFF_TOP) python3 scripts/check_targets.py

# power of the whole block under the workload and the virus, from both routed netlists simulated in the top bench
POWER_WORK ?= build/checks/power
power-activity:
	POWER_WORK=$(POWER_WORK) POWER_THREADS=$(NUM_CORES) python3 scripts/power_activity.py
	@for run in workload virus; do \
	    for level in top engine; do \
	        POWER_WORK=$(POWER_WORK) POWER_RUN=$$run POWER_LEVEL=$$level POWER_SIGNOFF=$(SIGNOFF_ENGINE) \
	            POWER_TOP_SIGNOFF=$(SIGNOFF_TOP) POWER_ENGINE_LIB=$(abspath $(ENGINE_VIEWS))/eq_engine_typ_max.lib openroad -exit -no_init -threads $(NUM_CORES) scripts/power_report.tcl \
	            >$(POWER_WORK)/$$run.$$level.log 2>&1 || { tail -1 $(POWER_WORK)/$$run.$$level.log; exit 1; }; \
	    done; \
	done
	POWER_WORK=$(POWER_WORK) python3 scripts/power_activity.py --ratio

# final netlists and parasitics of both levels, as signoff extracts them
check-flat-parasitics:
	signoff run signoff/eq_engine.toml -j $(NUM_CORES) --only parasitics --out $(FLAT_ENGINE)
	signoff run signoff/leshan_eq.toml -j $(NUM_CORES) --only parasitics --out $(FLAT_TOP)

# one sta session a mode and corner
check-flat:
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ENGINE=$(FLAT_ENGINE) FLAT_TOP=$(FLAT_TOP) \
	            sta -no_init -exit -threads $(NUM_CORES) scripts/check_flat.tcl >$(FLAT_LOGS)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	        grep -h '^flat ' $(FLAT_LOGS)/flat_$${mode}_$${corner}.log || { echo "flat $$mode $$corner FAIL: no verdict, see $(FLAT_LOGS)/flat_$${mode}_$${corner}.log"; status=1; }; \
	    done; \
	done; \
	exit $$status
check-flat: | build/checks

# Signoff reads one engine view a corner, so the top is timed here with the engine's early and
# late views together, on the final database with signoff's parasitics, one session a mode and corner.
PAIR_DB ?= $(TOP_RESULTS)/6_final.odb
PAIR_PARASITICS ?= $(SIGNOFF_TOP)/parasitics
PAIR_VIEWS ?= $(ENGINE_VIEWS)
PAIR_LOGS ?= build/checks
check-pair:
	@mkdir -p $(PAIR_LOGS); status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(PAIR_LOGS)/pair_$${mode}_$${corner}.log; \
	        PAIR_MODE=$$mode PAIR_CORNER=$$corner PAIR_DB=$(PAIR_DB) PAIR_PARASITICS=$(PAIR_PARASITICS) PAIR_VIEWS=$(PAIR_VIEWS) \
	            openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_pair.tcl >$$log 2>&1 || status=1; \
	        grep -h '^pair ' $$log || { echo "pair $$mode $$corner FAIL: no verdict, see $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# The top's own analysis, with the engine's early and late views, against flat timing, through
# every engine pin: one session a view, mode and corner (make -j3 runs three side by side).
BOUNDARY_WORK ?= build/checks/boundary
BOUNDARY_VIEWS ?= $(ENGINE_VIEWS)
BOUNDARY_TABLES = $(foreach view,top flat,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
    $(BOUNDARY_WORK)/$(view)_$(mode)_$(corner).tsv)))
boundary_mode = $(word 2,$(subst _, ,$(1)))
boundary_corner = $(word 3,$(subst _, ,$(1)))
boundary_role = $(if $(filter SS,$(call boundary_corner,$(1))),slow,fast)
boundary_session = BOUNDARY_VIEW=$(word 1,$(subst _, ,$(1))) BOUNDARY_MODE=$(call boundary_mode,$(1)) \
    BOUNDARY_CORNER=$(call boundary_corner,$(1)) BOUNDARY_TOP=$(FLAT_TOP) BOUNDARY_ENGINE=$(FLAT_ENGINE) \
    BOUNDARY_EARLY=$(BOUNDARY_VIEWS)/eq_engine_$(call boundary_role,$(1))_min.lib \
    BOUNDARY_LATE=$(BOUNDARY_VIEWS)/eq_engine_$(call boundary_role,$(1))_max.lib BOUNDARY_OUTPUT=$(2)

check-boundary:
	@mkdir -p $(BOUNDARY_WORK); status=0; \
	$(MAKE) --no-print-directory -k boundary-tables || status=1; \
	python3 scripts/check_boundary.py $(BOUNDARY_WORK) $(BOUNDARY_WORK) >$(BOUNDARY_WORK)/compare.txt || status=1; \
	grep -h '^boundary' $(BOUNDARY_WORK)/compare.txt; \
	exit $$status

boundary-tables: $(BOUNDARY_TABLES)

$(BOUNDARY_WORK)/top_%.tsv: FORCE $(foreach role,slow fast,$(BOUNDARY_VIEWS)/eq_engine_$(role)_min.lib \
		$(BOUNDARY_VIEWS)/eq_engine_$(role)_max.lib)
	@mkdir -p $(@D); rm -f $@
	@env $(call boundary_session,top_$*,$@) openroad -no_init -exit -threads $(NUM_CORES) \
	    scripts/check_boundary.tcl >$(@:.tsv=.log) 2>&1 || { grep -h '^boundary' $(@:.tsv=.log) || \
	    echo "boundary: top $* failed, see $(@:.tsv=.log)"; exit 1; }

$(BOUNDARY_WORK)/flat_%.tsv: FORCE
	@mkdir -p $(@D); rm -f $@
	@env $(call boundary_session,flat_$*,$@) sta -no_init -exit -threads $(NUM_CORES) \
	    scripts/check_boundary.tcl >$(@:.tsv=.log) 2>&1 || { grep -h '^boundary' $(@:.tsv=.log) || \
	    echo "boundary: flat $* failed, see $(@:.tsv=.log)"; exit 1; }

build/checks:
	mkdir -p $@

checks:
	@status=0; \
	for check in check-fourstate check-eepp check-scan check-spares check-pins power-activity check-targets check-flat check-pair check-boundary; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# every level to GDS, the top against the engine's delivered views once they pass their check,
# signoff on each, then the checks above on the same builds. The engine's sign-off needs only the
# routed engine, so under make -j it runs beside the top's build, on SIGNOFF_ENGINE_CORES cores;
# each sign-off's exit code is kept in a file and judged at the end. SIGNOFF_ARGS goes to both
# runs (--record renews runs/signoff.csv from these runs).
SIGNOFF_ARGS ?=
SIGNOFF_ENGINE_CORES ?= $(NUM_CORES)
.PHONY: signoff-engine signoff-top
signoff-engine: engine-finish engine-abstract
	@mkdir -p $(dir $(SIGNOFF_ENGINE)); rm -f $(SIGNOFF_ENGINE).status; \
	signoff run signoff/eq_engine.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_ENGINE_CORES) --out $(SIGNOFF_ENGINE); \
	echo $$? >$(SIGNOFF_ENGINE).status
signoff-top: top-finish $(TOP_ENGINE_CHECK) | signoff-engine
	@mkdir -p $(dir $(SIGNOFF_TOP)); rm -f $(SIGNOFF_TOP).status; \
	signoff run signoff/leshan_eq.toml $(SIGNOFF_ARGS) -j $(NUM_CORES) -D engine=$(ENGINE_VIEWS) --out $(SIGNOFF_TOP); \
	echo $$? >$(SIGNOFF_TOP).status
signoff: signoff-engine signoff-top
	@status=0; \
	for level in $(SIGNOFF_ENGINE) $(SIGNOFF_TOP); do \
	    test "$$(cat $$level.status 2>/dev/null)" = 0 || { echo "signoff: $$level did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory checks FLAT_ENGINE=$(SIGNOFF_ENGINE) FLAT_TOP=$(SIGNOFF_TOP) || status=1; \
	exit $$status
