# ============================================================================
# dft.mk: scan patterns, coverage and test power of the final netlists
# ============================================================================

DFT_DIR      := $(BUILD)/dft
DFT_THREADS  := 8
DFT_SEED     := 1
DFT_DESIGNS  := chip eco
DFT_FILLS    := random adjacent
DFT_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The delivered set takes the low-power fill (Chitinar-DPD Specification,
# section 7.2).
DFT_DELIVERED := adjacent

.PHONY: dft-engine dft-tests patterns patterns-chip patterns-eco

# Prerequisites below name the design, the first word of the stem. The
# Makefile includes this file last, as the second expansion then applies to
# every rule that follows.
.SECONDEXPANSION:

# Every step's result is kept, though later steps are made from it.
.PRECIOUS: $(DFT_DIR)/%/circuit.txt $(DFT_DIR)/%/patterns.txt $(DFT_DIR)/%/faults.tsv $(DFT_DIR)/%/proofs.tsv \
           $(DFT_DIR)/%/coverage.txt $(DFT_DIR)/%/dpd_chip.stil $(DFT_DIR)/%/vectors.vec $(DFT_DIR)/%/bench.log

# ----------------------------------------------------------------------------
# Test generator
# ----------------------------------------------------------------------------

ATPG         := $(DFT_DIR)/bin/atpg
ATPG_SOURCES := $(wildcard dft/atpg/*.cpp)
ATPG_OBJECTS := $(patsubst dft/atpg/%.cpp,$(DFT_DIR)/obj/%.o,$(ATPG_SOURCES))
CADICAL_LIB  := /usr/lib/x86_64-linux-gnu/libcadical.a

dft-engine: $(ATPG)

$(DFT_DIR)/obj/%.o: dft/atpg/%.cpp $(wildcard dft/atpg/*.hpp)
	mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -c -o $@ $<

$(ATPG): $(ATPG_OBJECTS)
	mkdir -p $(@D)
	g++ -pthread -o $@ $^ $(CADICAL_LIB)

# Hand-worked circuits of the generator, the proof step and the shift
# figures, which CI runs.
dft-tests: $(ATPG)
	mkdir -p $(DFT_DIR)/tests
	status=0; \
	python3 tests/atpg/run_tests.py --engine $(ATPG) --out $(DFT_DIR)/tests/atpg \
	    > $(DFT_DIR)/tests/atpg.log 2>&1; result=$$?; \
	    scripts/judge.sh dft-tests-atpg $$result $(DFT_DIR)/tests/atpg.log '^ATPG TESTS PASS' || status=1; \
	python3 tests/proof/run_proof_tests.py --prover "$(SAT_PROVER)" --work $(DFT_DIR)/tests/proof \
	    > $(DFT_DIR)/tests/proof.log 2>&1; result=$$?; \
	    scripts/judge.sh dft-tests-proof $$result $(DFT_DIR)/tests/proof.log '^PROOF TESTS PASS' || status=1; \
	python3 tests/power/run_power_tests.py --work $(DFT_DIR)/tests/power \
	    > $(DFT_DIR)/tests/power.log 2>&1; result=$$?; \
	    scripts/judge.sh dft-tests-power $$result $(DFT_DIR)/tests/power.log '^POWER TESTS PASS' || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Circuits of the final netlists
# ----------------------------------------------------------------------------

# The ECO changes metal alone, so its chains are the chip's.
DFT_NETLIST_chip := $(FLOW_DIR)/final.v
DFT_NETLIST_eco  := $(ECO_DIR)/final.v
DFT_CHAINS       := $(FLOW_DIR)/scan_chains.rpt

$(DFT_DIR)/%/circuit.txt: $$(DFT_NETLIST_$$*) $(DFT_CHAINS) dft/netlist_circuit.py dft/protocol.json
	mkdir -p $(@D)
	python3 dft/netlist_circuit.py $(DFT_NETLIST_$*) $(DFT_LIBERTY) dft/protocol.json $@.part \
	    --chains $(DFT_CHAINS) --order $(@D)/chain_order.txt > $(@D)/circuit.log 2>&1 \
	    || { tail -20 $(@D)/circuit.log; exit 1; }
	grep '^CIRCUIT PASS' $(@D)/circuit.log
	mv $@.part $@

# ----------------------------------------------------------------------------
# Patterns, proofs and coverage
# ----------------------------------------------------------------------------

# $(DFT_DIR)/DESIGN/FILL holds one generator run. Its thread count is
# pinned, so a run repeats byte for byte.
$(DFT_DIR)/%/patterns.txt: $$(DFT_DIR)/$$(firstword $$(subst /, ,$$*))/circuit.txt $(ATPG) dft/protocol.json
	mkdir -p $(@D)
	$(ATPG) run $< dft/protocol.json $(@D) --fill $(lastword $(subst /, ,$*)) --seed $(DFT_SEED) \
	    --threads $(DFT_THREADS) > $(@D)/atpg.log 2>&1 || { tail -20 $(@D)/atpg.log; exit 1; }
	sed -n '/^class/,/^fault coverage/p' $(@D)/summary.txt

$(DFT_DIR)/%/faults.tsv: $(DFT_DIR)/%/patterns.txt
	test -f $@

DFT_PROOF_JOBS   ?= 8
DFT_PROOF_BUDGET ?= 600

$(DFT_DIR)/%/proofs.tsv: $(DFT_DIR)/%/faults.tsv dft/proof.py
	python3 dft/proof.py $(@D)/cnf --prover "$(SAT_PROVER)" --jobs $(DFT_PROOF_JOBS) \
	    --budget $(DFT_PROOF_BUDGET) --out $@ > $(@D)/proofs.log 2>&1 || { tail -5 $(@D)/proofs.log; exit 1; }
	head -1 $(@D)/proofs.log

$(DFT_DIR)/%/coverage.txt: $(DFT_DIR)/%/faults.tsv $(DFT_DIR)/%/proofs.tsv \
                           $$(DFT_DIR)/$$(firstword $$(subst /, ,$$*))/circuit.txt dft/coverage_report.py
	python3 dft/coverage_report.py $< --proofs $(@D)/proofs.tsv --circuit $(word 3,$^) --out $(@D) \
	    --name $* --target 98 > $(@D)/coverage.log 2>&1; status=$$?; \
	    grep -E '^COVERAGE' $(@D)/coverage.log; test $$status -eq 0

# ----------------------------------------------------------------------------
# STIL files and the pattern bench
# ----------------------------------------------------------------------------

# The physical cells get empty models. Both netlists hold the same kinds.
DFT_NETLIST := $(FLOW_DIR)/final.v
DFT_STUBS   := $(DFT_DIR)/stubs.v

include tools/dft.mk

$(DFT_DIR)/%/dpd_chip.stil: $(DFT_DIR)/%/patterns.txt $$(DFT_DIR)/$$(firstword $$(subst /, ,$$*))/circuit.txt \
                            dft/stil_write.py dft/protocol.json
	python3 dft/stil_write.py $< $(word 2,$^) dft/protocol.json $@.part > $(@D)/stil_write.log 2>&1 \
	    || { tail -5 $(@D)/stil_write.log; exit 1; }
	mv $@.part $@
	cat $(@D)/stil_write.log

# The bench reads the vectors of the STIL file, never the generator's own
# files.
$(DFT_DIR)/%/vectors.vec: $(DFT_DIR)/%/dpd_chip.stil dft/stil_read.py
	python3 dft/stil_read.py $< $(@D)/vectors > $(@D)/stil_read.log 2>&1 || { tail -5 $(@D)/stil_read.log; exit 1; }
	grep '^STIL READ' $(@D)/stil_read.log

# Every pattern of the delivered set runs in four states on the final
# netlist, so that an unknown value at an unmasked strobe fails too.
$(DFT_DIR)/%/bench.log: $(DFT_DIR)/%/vectors.vec $(DFT_STUBS) dft/stil_tb.sv \
                        $$(DFT_NETLIST_$$(firstword $$(subst /, ,$$*)))
	$(subst {netlist},$(DFT_NETLIST_$(firstword $(subst /, ,$*))),$(STIL_BENCH_CMD)) \
	    +vectors=$(@D)/vectors.vec +cells=$(@D)/vectors.cells > $@.part 2>&1; status=$$?; \
	    mv $@.part $@; grep -E '^STIL (PASS|FAIL)' $@; \
	    scripts/judge.sh patterns-bench-$(subst /,-,$*) $$status $@ '^STIL PASS [0-9]* patterns, [0-9]* strobes compared$$'

# Hand-off: the delivered set of each chip beside its views
$(BUILD)/views/%/dpd_chip.stil: $(DFT_DIR)/%/$(DFT_DELIVERED)/bench.log $(DFT_DIR)/%/$(DFT_DELIVERED)/coverage.txt
	mkdir -p $(@D)
	cp $(DFT_DIR)/$*/$(DFT_DELIVERED)/dpd_chip.stil $@
	cd $(@D) && sha256sum dpd_chip.stil > dpd_chip.stil.sha256 && cat dpd_chip.stil.sha256

patterns-chip: $(BUILD)/views/chip/dpd_chip.stil $(DFT_DIR)/chip/random/coverage.txt
patterns-eco:  $(BUILD)/views/eco/dpd_chip.stil $(DFT_DIR)/eco/random/coverage.txt
patterns: patterns-chip patterns-eco

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------

.PHONY: patterns-self-check patterns-cross-check patterns-power

# The front end refuses a chain with one link skipped, and the bench fails
# on the delivered file with one expected bit flipped.
patterns-self-check: $(DFT_DIR)/chip/circuit.txt $(DFT_DIR)/chip/$(DFT_DELIVERED)/dpd_chip.stil $(DFT_STUBS)
	python3 dft/break_chain.py $(FLOW_DIR)/final.v $(DFT_DIR)/chip/chain_order.txt 2 100 $(DFT_DIR)/broken_chain.v
	if python3 dft/netlist_circuit.py $(DFT_DIR)/broken_chain.v $(DFT_LIBERTY) dft/protocol.json \
	        $(DFT_DIR)/broken.circuit --chains $(DFT_CHAINS) > $(DFT_DIR)/broken_chain.log 2>&1; then \
	    echo "PATTERNS SELF-CHECK FAIL: the broken chain was read"; exit 1; fi
	grep -m1 -i 'chain' $(DFT_DIR)/broken_chain.log
	python3 dft/stil_read.py $(DFT_DIR)/chip/$(DFT_DELIVERED)/dpd_chip.stil $(DFT_DIR)/flip --flip 0:scan_out[2]:5
	if $(subst {netlist},$(FLOW_DIR)/final.v,$(STIL_BENCH_CMD)) +vectors=$(DFT_DIR)/flip.vec \
	        +cells=$(DFT_DIR)/flip.cells +max_cycles=3200 > $(DFT_DIR)/flip.log 2>&1; then \
	    echo "PATTERNS SELF-CHECK FAIL: the flipped bit passed"; exit 1; fi
	grep -m2 '^STIL' $(DFT_DIR)/flip.log
	echo "PATTERNS SELF-CHECK PASS"

# A fixed-seed sample of 100 detected, 20 not detected and 20 untestable
# faults of each chip, planted one at a time (about 90 minutes a chip).
DFT_CROSS_JOBS ?= 6
patterns-cross-check: $(foreach design,$(DFT_DESIGNS),$(DFT_DIR)/$(design)/$(DFT_DELIVERED)/cross_check.log)

$(DFT_DIR)/%/cross_check.log: $(DFT_DIR)/%/dpd_chip.stil $(DFT_DIR)/%/faults.tsv $(DFT_STUBS) dft/cross_check.py \
                              dft/plant_fault.py
	python3 dft/cross_check.py $(@D)/faults.tsv $< --netlist $(DFT_NETLIST_$(firstword $(subst /, ,$*))) \
	    --circuit $(DFT_DIR)/$(firstword $(subst /, ,$*))/circuit.txt --bench "$(STIL_BENCH_CMD)" \
	    --out $(@D)/cross_check --seed 1 --jobs $(DFT_CROSS_JOBS) > $@.part 2>&1; status=$$?; \
	    mv $@.part $@; tail -3 $@; test $$status -eq 0

# Weighted transitions of loads and unloads and capture toggles of both
# fills, with the worst windows
patterns-power: $(foreach design,$(DFT_DESIGNS),$(foreach fill,$(DFT_FILLS),$(DFT_DIR)/$(design)/$(fill)/activity/worst.tsv))

$(DFT_DIR)/%/activity/worst.tsv: $(DFT_DIR)/%/patterns.txt $$(DFT_DIR)/$$(firstword $$(subst /, ,$$*))/circuit.txt \
                                 dft/test_power.py
	mkdir -p $(@D)
	python3 dft/test_power.py activity $< --circuit $(word 2,$^) --out $(@D) > $(@D)/activity.log 2>&1 \
	    || { tail -5 $(@D)/activity.log; exit 1; }
	grep '^SHIFT LOAD' $(@D)/activity.log
