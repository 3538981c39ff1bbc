# continuous integration: function and coverage at both levels, the engine through placement, early sign-off at both levels
EARLY_VIEWS = $(ENGINE_WORK)/early-views
CI_SIGNOFF_CORES ?= 3

.PHONY: ci ci-function-engine ci-function-top ci-engine ci-top ci-handoff
ci: ci-handoff
	$(MAKE) --no-print-directory -j 3 ci-function-engine ci-function-top ci-engine
	$(MAKE) --no-print-directory ci-top

# the view writer and the view check on a small design, with bad inputs that the check must catch
ci-handoff:
	python3 tests/handoff/selftest.py

ci-function-engine:
	signoff run signoff/eq_engine.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) --out build/signoff/ci.eq_engine

ci-function-top:
	signoff run signoff/leshan_eq.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) --out build/signoff/ci.leshan_eq

ci-engine: engine-check
	SPARE_LEVEL=engine SPARE_ODB=$(ENGINE_RESULTS)/3_place.odb openroad -exit -no_init -no_splash scripts/check_spares.tcl
	signoff run signoff/eq_engine.toml --early $(ENGINE_RESULTS)/3_place.odb -j $(NUM_CORES) \
		--out build/signoff/ci.eq_engine.early

# Views of the placed engine stand in for the routed engine's delivered views, under their
# names (an early and a late view a corner). Their arcs are estimates from placement, and
# the view check does not judge them.
$(ENGINE_STAMPS)/early-views: FORCE
	$(call stamp,flow/eq_engine/early_views.tcl constraints/eq_engine.sdc)
$(EARLY_VIEWS)/eq_engine.lef: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_STAMPS)/early-views
	mkdir -p $(EARLY_VIEWS)
	for corner in fast typ slow; do \
		$(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),run RUN_SCRIPT=$(CURDIR)/flow/eq_engine/early_views.tcl \
			VIEW_CORNER=$$corner EARLY_VIEWS=$(CURDIR)/$(EARLY_VIEWS) RUN_LOG_NAME_STEM=7_early_views_$$corner) || exit 1; \
	done

ci-top: $(EARLY_VIEWS)/eq_engine.lef
	$(MAKE) --no-print-directory top-check ENGINE_VIEWS=$(CURDIR)/$(EARLY_VIEWS)
	signoff run signoff/leshan_eq.toml -D engine=$(EARLY_VIEWS) --early $(TOP_RESULTS)/3_place.odb -j $(NUM_CORES) \
		--out build/signoff/ci.leshan_eq.early
