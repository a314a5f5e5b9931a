# ============================================================================
# checks.mk: integration checks, early sign-off and floorplan rules
# ============================================================================

SIGNOFF_CONFIG ?= signoff/dpd_chip.toml
PLACED_DEF     ?= build/flow/4_place.def
CHECK_DIR      ?= build/sig

.PHONY: ci ci-cases ci-model ci-sources ci-units early check-floorplan checks-final signoff

include tools/sim.mk
-include scripts/verify.mk

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# .ci/run makes these with -k and several jobs. The sign-off run of the
# sources takes longest, so it is named first and starts at once, and the
# flow, the unit benches and the checks of the placed design run beside it.
ci: ci-sources ci-cases ci-model ci-flow ci-units dft-tests verify-four-state-rtl place early check-floorplan check-scan check-four-state

# The mutant runs repeat the bench about fifty times, so they take most of
# the CI time. The run gets every core but those of one flow step and one
# unit bench.
SIGNOFF_JOBS ?= $(shell jobs=$$(( $$(nproc) - $(THREADS) - 2 )); echo $$(( jobs > 2 ? jobs : 2 )))
SOURCES_DIR  ?= $(BUILD)/signoff/dpd_chip.sources

# A stale case fails on its own, so that the sign-off run still goes on.
ci-cases:
	python3 model/gen_cases.py --check

# The grid fitter must read every symbol of 20,000 exact clean dot lists
# (Chitinar-DPD Specification, section 2.3.11).
ci-model:
	python3 model/clean_frames.py dotlists --require-exact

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
# record and cannot write it, so it runs without --record. The scan patterns
# of both final netlists are built and run on them in the STIL bench last.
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
	$(MAKE) -k patterns patterns-self-check patterns-power || status=1; \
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

# ----------------------------------------------------------------------------
# Antennas on the final GDS
# ----------------------------------------------------------------------------
# The kit's antenna deck counts a diode that only a higher metal joins, and
# the sign-off check does not see the output pads' inputs. A strict copy of
# the kit's deck, edited at run time, clears a layer's ratio only where a
# diode is joined at that layer or below, and judges every gate by the rule
# without diode. The run takes about 45 minutes on the chip's GDS. The GDS is
# only read, so that another build's GDS can be named.
ANTENNA_DECKS     := $(KIT_KLAYOUT)/tech/drc/rule_decks
ANTENNA_GDS       ?= $(FLOW_DIR)/final.gds
ANTENNA_ECO_GDS   ?= $(ECO_DIR)/final.gds
ANTENNA_TOP       ?= dpd_chip
ANTENNA_DIR       ?= $(BACKEND_CHECKS)/antenna
ANTENNA_ECO_DIR   ?= $(ECO_DIR)/checks/antenna
ANTENNA_TEST_DIR  ?= $(BUILD)/antenna_test
ANTENNA_KLAYOUT   := nice klayout -b

.PHONY: antenna-report antenna-report-eco antenna-report-selftest

antenna-report: $(ANTENNA_DIR)/antenna.lyrdb
	python3 scripts/antenna_report.py $< --top $(ANTENNA_TOP)

antenna-report-eco:
	$(MAKE) --no-print-directory antenna-report ANTENNA_GDS=$(ANTENNA_ECO_GDS) ANTENNA_DIR=$(ANTENNA_ECO_DIR)

# Each edit must take, or the copy would be the kit's own deck again.
# KLayout exits with 0 even where it cannot write the report, so its log is
# searched for errors too. A relative report path is taken from the GDS's
# folder, so both paths are made absolute.
$(ANTENNA_DIR)/antenna.lyrdb: $(ANTENNA_GDS) $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(ANTENNA_DIR)
	rm -f $@ $@.tmp
	deck_dir=$$(mktemp -d); deck=$$deck_dir/strict.drc; \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $$deck; \
	for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	        "script_dir = '$(ANTENNA_DECKS)'"; do \
	    grep -q -F -e "$$edit" $$deck || { echo "ANTENNA REPORT FAIL: the kit's deck did not take the edit $$edit"; \
	        rm -rf $$deck_dir; exit 1; }; \
	done; \
	start=$$(date +%s); \
	$(ANTENNA_KLAYOUT) -r $$deck -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $@).tmp -rd threads=$(THREADS) > $(ANTENNA_DIR)/antenna.log 2>&1; status=$$?; \
	rm -rf $$deck_dir; \
	echo "Antenna: KLayout status $$status after $$(( $$(date +%s) - start )) s on $(ANTENNA_GDS)" | tee -a $(ANTENNA_DIR)/antenna.log; \
	test $$status -eq 0 || { tail -20 $(ANTENNA_DIR)/antenna.log; echo "ANTENNA REPORT FAIL: KLayout exited with status $$status"; exit 1; }
	! grep -m 5 "ERROR" $(ANTENNA_DIR)/antenna.log || { echo "ANTENNA REPORT FAIL: KLayout reported errors"; exit 1; }
	mv $@.tmp $@

# An inverter input on a long wire must fail, and on a short wire, or at a
# ratio of 210, pass.
ANTENNA_TEST_CASES := long:fail short:pass margin:pass

antenna-report-selftest:
	mkdir -p $(ANTENNA_TEST_DIR)
	$(PYTHON) scripts/antenna_test_gds.py --cells $(KIT_CELLS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --top antenna_test --out-dir $(ANTENNA_TEST_DIR)
	status=0; for pair in $(ANTENNA_TEST_CASES); do \
	    case=$${pair%%:*}; expected=$${pair#*:}; \
	    if $(MAKE) --no-print-directory antenna-report ANTENNA_GDS=$(ANTENNA_TEST_DIR)/$$case.gds \
	            ANTENNA_DIR=$(ANTENNA_TEST_DIR)/$$case ANTENNA_TOP=antenna_test; then result=pass; else result=fail; fi; \
	    if [ $$result = $$expected ]; then echo "Antenna test: $$case gave $$result as expected"; \
	    else echo "Antenna test: $$case gave $$result, expected $$expected"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "ANTENNA SELFTEST PASS"; else echo "ANTENNA SELFTEST FAIL"; fi; exit $$status
