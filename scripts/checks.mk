# ============================================================================
# checks.mk: integration checks, early sign-off and floorplan rules
# ============================================================================

SIGNOFF_CONFIG ?= signoff/dpd_chip.toml
PLACED_DEF     ?= build/flow/4_place.def
CHECK_DIR      ?= build/sig

.PHONY: ci ci-cases ci-sources ci-units early check-floorplan checks-final signoff

include tools/sim.mk
-include scripts/verify.mk

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# .ci/run makes these with -k and several jobs. The sign-off run of the
# sources takes longest, so it is named first and starts at once, and the
# flow, the unit benches and the checks of the placed design run beside it.
ci: ci-sources ci-cases ci-flow ci-units verify-four-state-rtl place early check-floorplan check-scan check-four-state

# The mutant runs repeat the bench about fifty times, so they take most of
# the CI time. The run gets every core but those of one flow step and one
# unit bench.
SIGNOFF_JOBS ?= $(shell jobs=$$(( $$(nproc) - $(THREADS) - 2 )); echo $$(( jobs > 2 ? jobs : 2 )))
SOURCES_DIR  ?= $(BUILD)/signoff/dpd_chip.sources

# A stale case fails on its own, so that the sign-off run still goes on.
ci-cases:
	python3 model/gen_cases.py --check

ci-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SOURCES_DIR)

# Each unit bench ends with a line 'N passed, N failed'.
UNIT_BENCHES := $(wildcard tb/unit/*/run.sh)

ci-units:
	mkdir -p $(CHECK_DIR)/units
	status=0; for bench in $(UNIT_BENCHES); do \
	    unit=$$(basename $$(dirname $$bench)); \
	    bash $$bench > $(CHECK_DIR)/units/$$unit.log 2>&1; result=$$?; \
	    scripts/judge.sh unit-$$unit $$result $(CHECK_DIR)/units/$$unit.log '^[0-9]* passed, 0 failed$$' || status=1; \
	done; exit $$status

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

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# Checks of the routed design, which CI does not build.
checks-final: check-clock-insertion check-spares verify check-views-chip
	mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(FLOW_DIR)/final.def CHECK_ROUTED=1 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/floorplan_final.log 2>&1; status=$$?; cat $(CHECK_DIR)/floorplan_final.log; \
	    test $$status -eq 0 && grep -q '^FLOORPLAN CHECK PASS' $(CHECK_DIR)/floorplan_final.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off run of the rebuilt layout, the project's checks of it
# and of its placement, and the LED ECO's build, whole run, layer and view
# checks, then memory BIST over SPI on both final netlists. The chip's run
# goes on in the background while the project's checks and the ECO run
# beside it; neither writes what the other reads. Each always runs, and any
# failing fails the target. The runs record their figures in
# runs/signoff.csv, which is committed after a deciding run, and
# SIGNOFF_RECORD= leaves the record out. The ECO's run starts once the
# project's checks and the ECO's build are done, so the chip's run, of about
# the same length, records first. SIGNOFF_RELEASE=--release applies the
# release bars to both runs. A release run compares its figures with the
# record and cannot write it, so it runs without --record.
SIGNOFF_JOBS_FULL ?= 3
SIGNOFF_RELEASE   ?=
SIGNOFF_RECORD    ?= $(if $(SIGNOFF_RELEASE),,--record)
signoff: gds views-chip
	mkdir -p $(CHECK_DIR)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS_FULL) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	    > $(CHECK_DIR)/signoff_chip.log 2>&1 & chip=$$!; \
	$(MAKE) -k checks-final check-floorplan check-pinout || status=1; \
	$(MAKE) signoff-eco ECO_SIGNOFF_RECORD="$(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)" || status=1; \
	$(MAKE) -k bist-record bist-fault || status=1; \
	wait $$chip || status=1; \
	echo "Sign-off run of the chip (log $(CHECK_DIR)/signoff_chip.log):"; tail -60 $(CHECK_DIR)/signoff_chip.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Grid fitter area by function
# ----------------------------------------------------------------------------
# The unit synthesis counts cells by module and names the own level's
# registers. An elaboration by the open synthesis tool gives each source
# line's operators, by which the own level's other cells are shared out.
.PHONY: gfit-breakdown
gfit-breakdown: $(GFIT_DIR)/breakdown.txt

# The open tool's reader takes no property implication, so it reads copies
# with the assertions blanked.
$(GFIT_DIR)/words.json: $(GFIT_RTL) scripts/gfit_breakdown.py
	mkdir -p $(GFIT_DIR)
	python3 scripts/gfit_breakdown.py --strip-assertions $(GFIT_DIR)/rtl $(GFIT_RTL)
	TMPDIR=/tmp yosys -q -l $(GFIT_DIR)/elaborate.log -p "read_slang -G LANES=2 --top grid_fit \
	    $(addprefix $(GFIT_DIR)/rtl/,$(notdir $(GFIT_RTL))); \
	    hierarchy -top grid_fit; proc; opt -full; wreduce; peepopt; opt_clean; write_json $@" > /dev/null

$(GFIT_DIR)/breakdown.txt: $(GFIT_DIR)/synth/stat.rpt $(GFIT_DIR)/words.json scripts/gfit_breakdown.py
	python3 scripts/gfit_breakdown.py --stat $(GFIT_DIR)/synth/stat.rpt --netlist $(GFIT_DIR)/synth/grid_fit.v \
	    --words $(GFIT_DIR)/words.json --source rtl/grid_fit.sv \
	    $(if $(wildcard $(SYN_DIR)/units.rpt),--units $(SYN_DIR)/units.rpt) > $@.tmp
	mv $@.tmp $@
	cat $@

# Cells of the fitter by kind in the chip's synthesis and in the unit
# synthesis, for comparing how each builds the multiplexers
.PHONY: gfit-cell-types
gfit-cell-types: $(SYN_DIR)/dpd_chip.v $(GFIT_DIR)/synth/stat.rpt scripts/cell_types.py
	python3 scripts/cell_types.py $(SYN_DIR)/dpd_chip.v --unit u_gfit --masters > $(GFIT_DIR)/cell_types_chip.txt
	python3 scripts/cell_types.py $(GFIT_DIR)/synth/grid_fit.v --top grid_fit --masters > $(GFIT_DIR)/cell_types_unit.txt
	paste $(GFIT_DIR)/cell_types_chip.txt $(GFIT_DIR)/cell_types_unit.txt | grep -E "^(Cells|Kind)"
