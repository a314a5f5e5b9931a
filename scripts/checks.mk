# ============================================================================
# checks.mk: integration checks, early sign-off and floorplan rules
# ============================================================================

SIGNOFF_CONFIG ?= signoff/dpd_chip.toml
PLACED_DEF     ?= build/flow/4_place.def
CHECK_DIR      ?= build/sig

.PHONY: ci ci-sources early check-floorplan

include tools/sim.mk

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
ci: ci-sources ci-flow place early check-floorplan check-scan check-four-state

ci-sources:
	python3 model/gen_cases.py --check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: place
	mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(PLACED_DEF) openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/floorplan.log 2>&1; status=$$?; cat $(CHECK_DIR)/floorplan.log; \
	    test $$status -eq 0 && grep -q '^FLOORPLAN CHECK PASS' $(CHECK_DIR)/floorplan.log
