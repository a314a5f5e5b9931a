# ============================================================================
# power.mk: power by window, group, unit and hold multiplexer
# ============================================================================

POWER_DIR      ?= $(BUILD)/power
POWER_DEF      ?= $(FLOW_DIR)/final.def
POWER_NETLIST  ?= $(VERIFY_NETLIST)
POWER_SPEF     ?= $(SIGNOFF_DIR)/dpd_chip/parasitics/typ_1p20V_25C.spef
POWER_THREADS  ?= 1
POWER_SCOPE    := netlist_tb/bench/dut
POWER_PERIOD   := 8.68
POWER_FRAME    ?= 2
POWER_WINDOWS  := whole decode frame idle
POWER_SIGNOFF  ?= $(SIGNOFF_DIR)/dpd_chip/power/instances.tsv
POWER_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# The specification's 500 frames/s at 115.2 MHz
POWER_RATE_CYCLES := 230400

.PHONY: power-windows power-correlation

power-windows: $(POWER_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Window edges
# ----------------------------------------------------------------------------
# Runs without a record print the events on which the edges are placed, in
# a twentieth of a recorded run's time.
$(POWER_DIR)/events/%.log: $(NETLIST_BENCH)
	mkdir -p $(@D)
	$(NETLIST_BENCH) +test=$* +period_ns=$(POWER_PERIOD) > $@.part 2>&1; status=$$?; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $@.part || { tail -5 $@.part; exit 1; }
	mv $@.part $@

$(POWER_DIR)/windows.tsv: $(POWER_DIR)/events/workload.log $(POWER_DIR)/events/irq.log scripts/power_edges.py
	python3 scripts/power_edges.py --workload $(POWER_DIR)/events/workload.log --irq $(POWER_DIR)/events/irq.log \
	    --period $(POWER_PERIOD) --frame $(POWER_FRAME) --edges $(POWER_DIR)/edges.tsv --windows $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# A whole run and runs that stop at each window edge. Each is single
# threaded, so make -j runs them side by side. A stopped run must print the
# same events as its run without a record up to its stop.
POWER_RECORDS := $(POWER_DIR)/records

$(POWER_RECORDS)/workload.saif $(POWER_RECORDS)/irq.saif: $(POWER_RECORDS)/%.saif: $(NETLIST_BENCH)
	mkdir -p $(@D)
	$(NETLIST_BENCH) +test=$* +period_ns=$(POWER_PERIOD) +activity=$@.part > $(@D)/$*.log 2>&1; status=$$?; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(@D)/$*.log || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.part $@

$(POWER_RECORDS)/%.saif: $(POWER_DIR)/windows.tsv $(NETLIST_BENCH)
	mkdir -p $(@D)
	run=$$(awk -F'\t' '$$1 == "$*" {print $$2}' $(POWER_DIR)/edges.tsv); \
	stop=$$(awk -F'\t' '$$1 == "$*" {print $$3}' $(POWER_DIR)/edges.tsv); \
	    test -n "$$run" && test -n "$$stop" || { echo "POWER RECORD FAIL: no edge $* in $(POWER_DIR)/edges.tsv"; exit 1; }; \
	    $(NETLIST_BENCH) +test=$$run +period_ns=$(POWER_PERIOD) +stop_ns=$$stop +activity=$@.part \
	        > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }; \
	    grep -q '^ACTIVITY stopped at' $(@D)/$*.log || { echo "POWER RECORD FAIL: $* did not stop at $$stop ns"; exit 1; }; \
	    grep '^ACTIVITY' $(@D)/$*.log | grep -v -e '^ACTIVITY stopped' -e '^ACTIVITY run ends' > $(@D)/$*.events; \
	    grep '^ACTIVITY' $(POWER_DIR)/events/$$run.log | head -n $$(wc -l < $(@D)/$*.events) \
	        | cmp -s - $(@D)/$*.events || { echo "POWER RECORD FAIL: $* differs from run $$run before its stop"; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
# The whole window is the workload's record itself. The others subtract the
# record stopped at the window's start from the one that ends it.
$(POWER_DIR)/windows/whole.saif: $(POWER_RECORDS)/workload.saif
	mkdir -p $(@D)
	ln -sf $(abspath $<) $@

$(POWER_DIR)/windows/decode.saif: $(POWER_RECORDS)/decode_start.saif $(POWER_RECORDS)/decode_end.saif
$(POWER_DIR)/windows/frame.saif: $(POWER_RECORDS)/decode_end.saif $(POWER_RECORDS)/frame_end.saif
$(POWER_DIR)/windows/idle.saif: $(POWER_RECORDS)/idle_start.saif $(POWER_RECORDS)/irq.saif

$(POWER_DIR)/windows/decode.saif $(POWER_DIR)/windows/frame.saif $(POWER_DIR)/windows/idle.saif: scripts/saif_window.py
	mkdir -p $(@D)
	python3 scripts/saif_window.py $(filter %.saif,$^) $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Power of each window and of scan shift
# ----------------------------------------------------------------------------
POWER_ENV = POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_THREADS=$(POWER_THREADS) POWER_SCOPE=$(POWER_SCOPE)

$(POWER_DIR)/%/instances.tsv: $(POWER_DIR)/windows/%.saif $(POWER_DEF) $(POWER_SPEF) scripts/power_window.tcl scripts/typical_design.tcl
	mkdir -p $(@D)
	$(POWER_ENV) POWER_WINDOW=$* POWER_OUT=$(@D) POWER_SDC=constraints/func.sdc POWER_SAIF=$< \
	    openroad -exit -no_init -threads $(POWER_THREADS) scripts/power_window.tcl > $(@D)/power.log 2>&1 \
	    || { tail -20 $(@D)/power.log; exit 1; }
	grep -q '^POWER WINDOW DONE $*' $(@D)/power.log

$(POWER_DIR)/scan/instances.tsv: $(POWER_DEF) $(POWER_SPEF) scripts/power_window.tcl scripts/typical_design.tcl
	mkdir -p $(@D)
	$(POWER_ENV) POWER_WINDOW=scan POWER_OUT=$(@D) POWER_SDC=constraints/shift.sdc POWER_SAIF= \
	    openroad -exit -no_init -threads $(POWER_THREADS) scripts/power_window.tcl > $(@D)/power.log 2>&1 \
	    || { tail -20 $(@D)/power.log; exit 1; }
	grep -q '^POWER WINDOW DONE scan' $(@D)/power.log

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --dir $(POWER_DIR) --windows $(POWER_WINDOWS) scan \
                  --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) --events $(POWER_DIR)/events/workload.log \
                  --scope $(POWER_SCOPE) --rate-cycles $(POWER_RATE_CYCLES)

$(POWER_DIR)/summary.txt: $(foreach window,$(POWER_WINDOWS) scan,$(POWER_DIR)/$(window)/instances.tsv) \
                          $(POWER_NETLIST) scripts/power_breakdown.py
	$(POWER_BREAKDOWN) --out $@.part > $(POWER_DIR)/summary.log 2>&1; status=$$?; \
	    grep -E '^(Problem|POWER)' $(POWER_DIR)/summary.log; test $$status -eq 0 || exit 1
	mv $@.part $@

# The whole window against the instances of sign-off's own power run
power-correlation: $(POWER_DIR)/summary.txt
	test -f $(POWER_SIGNOFF) || { echo "POWER CORRELATION FAIL: $(POWER_SIGNOFF) is missing (run make signoff)"; exit 1; }
	$(POWER_BREAKDOWN) --signoff $(POWER_SIGNOFF) --signoff-report $(dir $(POWER_SIGNOFF))../report.json \
	    --out $(POWER_DIR)/correlation.txt > $(POWER_DIR)/correlation.log 2>&1; status=$$?; \
	    sed -n '/^Whole run against/,$$p' $(POWER_DIR)/correlation.txt; test $$status -eq 0

# ----------------------------------------------------------------------------
# IR drop of a window
# ----------------------------------------------------------------------------
# The static drop of each rail at 1.25 times a window's load, for the
# integration notes, on the same wires as the IR-drop check of make verify.
POWER_IR_WINDOWS ?= decode

.PHONY: power-window-ir

power-window-ir: $(foreach window,$(POWER_IR_WINDOWS),$(POWER_DIR)/ir/$(window)/result.txt)
	cat $^

$(POWER_DIR)/ir/%/result.txt: $(POWER_DIR)/windows/%.saif $(POWER_DEF) scripts/ir_drop.tcl scripts/typical_design.tcl
	mkdir -p $(@D)
	IR_DEF=$(POWER_DEF) IR_SPEF=$(VERIFY_SPEF) IR_THREADS=$(IR_THREADS) IR_SCALE=$(IR_SCALE) \
	IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_LOAD=functional IR_DIR=$(@D) IR_SDC=constraints/func.sdc \
	IR_SAIF=$< IR_SCOPE=$(POWER_SCOPE) \
	    openroad -exit -no_init -threads $(IR_THREADS) scripts/ir_drop.tcl > $(@D)/run.log 2>&1 \
	    || { tail -20 $(@D)/run.log; exit 1; }
	test $$(grep -c '^IR functional' $@) -eq 2 || { echo "POWER IR FAIL: $@ holds no result of each rail"; exit 1; }
	! grep ' FAIL' $@ || { echo "POWER IR FAIL: a rail of window $* is over the limit"; exit 1; }
