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

.PHONY: patterns-self-check patterns-cross-check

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

# Weighted transitions of loads and unloads and capture toggles of a set,
# with its worst windows

$(DFT_DIR)/%/activity/worst.tsv: $(DFT_DIR)/%/patterns.txt $$(DFT_DIR)/$$(firstword $$(subst /, ,$$*))/circuit.txt \
                                 dft/test_power.py
	mkdir -p $(@D)
	python3 dft/test_power.py activity $< --circuit $(word 2,$^) --out $(@D) > $(@D)/activity.log 2>&1 \
	    || { tail -5 $(@D)/activity.log; exit 1; }
	grep '^SHIFT LOAD' $(@D)/activity.log

# ----------------------------------------------------------------------------
# Test power on the layout
# ----------------------------------------------------------------------------
# The worst shift window, the worst capture cycle and the reset capture of
# each pattern set, by the timer's groups and as static drop per rail at
# IR_SCALE times the load, beside the scan IR case of the same layout.

.PHONY: patterns-power

DFT_POWER_SETS   ?= chip/adjacent chip/random eco/adjacent
DFT_WINDOWS      := shift capture reset
DFT_POWER_SCOPE  := stil_tb/dut
DFT_POWER_LIMIT  := 0.99

DFT_DEF_chip     := $(FLOW_DIR)/final.def
DFT_DEF_eco      := $(ECO_DIR)/final.def
DFT_SPEF_chip    := $(POWER_SPEF)
DFT_SPEF_eco     := $(ECO_DIR)/final.spef
DFT_IR_SPEF_chip := $(FLOW_DIR)/final.spef
DFT_IR_SPEF_eco  := $(ECO_DIR)/final.spef

patterns-power: $(foreach set,$(DFT_POWER_SETS),$(DFT_DIR)/$(set)/power/timer.txt)

.PRECIOUS: $(DFT_DIR)/%/activity/excerpt.patterns $(DFT_DIR)/%/activity/excerpt.vec $(DFT_DIR)/%/activity/cycles.tsv \
           $(DFT_DIR)/%/window.saif $(DFT_DIR)/%/groups.tsv $(DFT_DIR)/%/ir/result.txt

# Window folders are DESIGN/FILL/power/WINDOW, so the design is the first
# word of the stem and the set the first two.
dft_design = $(word 1,$(subst /, ,$(1)))
dft_set    = $(word 1,$(subst /, ,$(1)))/$(word 2,$(subst /, ,$(1)))

$(DFT_DIR)/%/activity/excerpt.patterns: $(DFT_DIR)/%/activity/worst.tsv
	test -f $@

# The simulator pays the recording rate from time 0 up to the window, so
# each window is run on a short excerpt of its own set (the chain test, the
# reset capture and the worst patterns).
$(DFT_DIR)/%/activity/excerpt.vec: $(DFT_DIR)/%/activity/excerpt.patterns \
                                   $$(DFT_DIR)/$$(firstword $$(subst /, ,$$*))/circuit.txt \
                                   dft/stil_write.py dft/stil_read.py dft/protocol.json
	python3 dft/stil_write.py $< $(word 2,$^) dft/protocol.json $(@D)/excerpt.stil > $(@D)/excerpt_write.log 2>&1 \
	    || { tail -5 $(@D)/excerpt_write.log; exit 1; }
	python3 dft/stil_read.py $(@D)/excerpt.stil $(@D)/excerpt > $(@D)/excerpt_read.log 2>&1 \
	    || { tail -5 $(@D)/excerpt_read.log; exit 1; }
	grep '^STIL READ' $(@D)/excerpt_read.log

# First and stop cycle of each window, as the STIL reader counts them
$(DFT_DIR)/%/activity/cycles.tsv: $(DFT_DIR)/%/activity/excerpt.vec $(DFT_DIR)/%/activity/worst.tsv
	printf 'window\tpattern\tfirst_cycle\tstop_cycle\n' > $@.part
	awk 'BEGIN { kind["shift"] = "load_unload"; kind["capture"] = "capture"; kind["reset"] = "reset_capture"; OFS = "\t" } \
	     FNR == NR { if (FNR > 1) { key = kind[$$1] " " $$3; name[key] = $$1; pattern[key] = $$2 }; next } \
	     ($$1 " " $$2) in name { print name[$$1 " " $$2], pattern[$$1 " " $$2], $$3, $$4 + 1; found++ } \
	     END { if (found != 3) { print "TEST POWER FAIL: " found + 0 " of 3 windows found" > "/dev/stderr"; exit 1 } }' \
	    $(@D)/worst.tsv $(@D)/excerpt.windows >> $@.part
	mv $@.part $@

# The bench must pass every strobe up to the window's end, or the record is
# not used. The simulator records the scope's nets, and the timer reads
# pins, so each net's record is copied onto the pins on it. Each window must
# hold its own clock pulses and the change that starts it.
DFT_EXPECT_shift   = --expect clk=$$(( 2 * ($$stop - $$first) ))
DFT_EXPECT_capture = --expect clk=2 --expect scan_en=1
DFT_EXPECT_reset   = --expect clk=0 --expect rst_n=1

$(DFT_DIR)/%/window.saif: $$(DFT_DIR)/$$(call dft_set,$$*)/activity/cycles.tsv $(DFT_STUBS) dft/stil_tb.sv \
                          dft/saif_cells.py $$(DFT_NETLIST_$$(call dft_design,$$*))
	mkdir -p $(@D)
	first=$$(awk -F'\t' '$$1 == "$(notdir $*)" {print $$3}' $<); \
	stop=$$(awk -F'\t' '$$1 == "$(notdir $*)" {print $$4}' $<); \
	    test -n "$$first" && test -n "$$stop" || { echo "TEST POWER FAIL: no window $(notdir $*) in $<"; exit 1; }; \
	    $(subst {netlist},$(DFT_NETLIST_$(call dft_design,$*)),$(STIL_BENCH_CMD)) \
	        +vectors=$(<D)/excerpt.vec +cells=$(<D)/excerpt.cells \
	        $(call STIL_ACTIVITY,$(@D)/nets.saif,$$first,$$stop) > $(@D)/record.log 2>&1; status=$$?; \
	    test $$status -eq 0 && grep -q "^STIL PASS .*(prefix of $$stop of" $(@D)/record.log \
	        || { echo "TEST POWER FAIL: the bench did not pass up to cycle $$stop"; tail -5 $(@D)/record.log; exit 1; }; \
	    python3 dft/saif_cells.py $(DFT_NETLIST_$(call dft_design,$*)) $(@D)/nets.saif $@.part \
	        --duration $$(( ($$stop - $$first) * 40000 )) $(DFT_EXPECT_$(notdir $*)) > $(@D)/cells.log 2>&1 \
	        || { tail -5 $(@D)/cells.log; exit 1; }
	mv $@.part $@

# Power by group of a window on the final layout at the typical corner
$(DFT_DIR)/%/groups.tsv: $(DFT_DIR)/%/window.saif $$(DFT_DEF_$$(call dft_design,$$*)) \
                         scripts/power_window.tcl scripts/typical_design.tcl
	POWER_DEF=$(DFT_DEF_$(call dft_design,$*)) POWER_SPEF=$(DFT_SPEF_$(call dft_design,$*)) POWER_THREADS=1 \
	POWER_SCOPE=$(DFT_POWER_SCOPE) POWER_WINDOW=$(notdir $*) POWER_OUT=$(@D) POWER_SDC=constraints/shift.sdc \
	POWER_SAIF=$< \
	    openroad -exit -no_init -threads 1 scripts/power_window.tcl > $(@D)/power.log 2>&1 \
	    || { tail -20 $(@D)/power.log; exit 1; }
	grep -q '^POWER WINDOW DONE $(notdir $*)$$' $(@D)/power.log
	awk '$$1 == "saif" { annotated = $$2 } $$1 == "unannotated" { missing = $$2 } \
	     END { share = annotated / (annotated + missing + 0.0001); printf "annotated %d of %d pins\n", annotated, annotated + missing; \
	           exit !(share >= $(DFT_POWER_LIMIT)) }' $(@D)/power.log \
	    || { echo "TEST POWER FAIL: window $* annotates too few pins"; exit 1; }

# Static drop per rail at IR_SCALE times the window's load, on the wires of
# the IR-drop check of make verify
$(DFT_DIR)/%/ir/result.txt: $(DFT_DIR)/%/window.saif $$(DFT_DEF_$$(call dft_design,$$*)) \
                            scripts/ir_drop.tcl scripts/typical_design.tcl
	mkdir -p $(@D)
	IR_DEF=$(DFT_DEF_$(call dft_design,$*)) IR_SPEF=$(DFT_IR_SPEF_$(call dft_design,$*)) IR_THREADS=1 \
	IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_LOAD=pattern IR_DIR=$(@D) IR_SDC=constraints/shift.sdc \
	IR_SAIF=$< IR_SCOPE=$(DFT_POWER_SCOPE) \
	    openroad -exit -no_init -threads 1 scripts/ir_drop.tcl > $(@D)/run.log 2>&1 \
	    || { tail -20 $(@D)/run.log; exit 1; }
	test $$(grep -c '^IR pattern' $@) -eq 2 || { echo "TEST POWER FAIL: $@ holds no result of each rail"; exit 1; }

# The scan IR case of each layout, as make verify runs it, and its power
$(DFT_DIR)/%/scan/groups.tsv: $$(DFT_DEF_$$*) scripts/power_window.tcl scripts/typical_design.tcl
	mkdir -p $(@D)
	POWER_DEF=$(DFT_DEF_$*) POWER_SPEF=$(DFT_SPEF_$*) POWER_THREADS=1 POWER_SCOPE=$(DFT_POWER_SCOPE) \
	POWER_WINDOW=scan POWER_OUT=$(@D) POWER_SDC=constraints/shift.sdc POWER_SAIF= \
	    openroad -exit -no_init -threads 1 scripts/power_window.tcl > $(@D)/power.log 2>&1 \
	    || { tail -20 $(@D)/power.log; exit 1; }
	grep -q '^POWER WINDOW DONE scan$$' $(@D)/power.log

$(DFT_DIR)/%/scan/ir/result.txt: $$(DFT_DEF_$$*) scripts/ir_drop.tcl scripts/typical_design.tcl
	mkdir -p $(@D)
	IR_DEF=$(DFT_DEF_$*) IR_SPEF=$(DFT_IR_SPEF_$*) IR_THREADS=1 IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	IR_LOAD=scan IR_DIR=$(@D) IR_SDC=constraints/shift.sdc \
	    openroad -exit -no_init -threads 1 scripts/ir_drop.tcl > $(@D)/run.log 2>&1 \
	    || { tail -20 $(@D)/run.log; exit 1; }
	test $$(grep -c '^IR scan' $@) -eq 2 || { echo "TEST POWER FAIL: $@ holds no result of each rail"; exit 1; }

# Table of the windows against the scan IR case. It fails when a window is
# over the limit on a rail.
$(DFT_DIR)/%/power/timer.txt: $(foreach window,$(DFT_WINDOWS),$(DFT_DIR)/%/power/$(window)/groups.tsv \
                                                                 $(DFT_DIR)/%/power/$(window)/ir/result.txt) \
                              $$(DFT_DIR)/$$(call dft_design,$$*)/scan/groups.tsv \
                              $$(DFT_DIR)/$$(call dft_design,$$*)/scan/ir/result.txt dft/test_power.py
	python3 dft/test_power.py timer --scan-power $(DFT_DIR)/$(call dft_design,$*)/scan/groups.tsv \
	    --scan-ir $(DFT_DIR)/$(call dft_design,$*)/scan/ir/result.txt \
	    $(foreach window,$(DFT_WINDOWS),--window $(window)=$(@D)/$(window)) --scale $(IR_SCALE) --out $@
