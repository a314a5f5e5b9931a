# ============================================================================
# verify.mk: test-mode, netlist and power checks
# ============================================================================

VERIFY_DIR     ?= build/verify
VERIFY_STAGE   ?= final
VERIFY_NETLIST ?= $(FLOW_DIR)/$(VERIFY_STAGE).v
VERIFY_DEF     ?= $(FLOW_DIR)/$(VERIFY_STAGE).def
VERIFY_SPEF    ?= $(if $(filter final,$(VERIFY_STAGE)),$(FLOW_DIR)/final.spef)
VERIFY_CHAINS  ?= $(FLOW_DIR)/scan_chains.rpt

# The specification's limit: 2% of 1.2 V per core rail at 1.25 times the
# higher of the two loads.
IR_LIMIT_PCT := 2.0
IR_SCALE     := 1.25

.PHONY: verify verify-four-state verify-bist-netlist verify-ir

verify: verify-four-state verify-scan verify-bist-netlist verify-ir

include tools/verify.mk

# The netlist and DEF of each stage are written with its database.
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def
	test -f $@

$(FLOW_DIR)/4_place.v $(FLOW_DIR)/4_place.def: $(FLOW_DIR)/4_place.odb
	test -f $@

# ----------------------------------------------------------------------------
# Netlist bench for the workload's activity
# ----------------------------------------------------------------------------
# The chip bench runs on the netlist in Verilator, with cell models made
# from the platform's typical Liberty, which sign-off reads, and the kit's
# SRAM and pad models.
NETLIST_SIM_DIR := $(VERIFY_DIR)/netlist
NETLIST_BENCH   := $(NETLIST_SIM_DIR)/obj/netlist_tb
BENCH_FILES     := tb/spi_host.sv tb/sensor_model.sv tb/pin_monitor.sv tb/dpd_tb.sv

$(NETLIST_SIM_DIR)/cells.v:
	mkdir -p $(NETLIST_SIM_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    write_verilog -noattr $@"

$(NETLIST_BENCH): $(NETLIST_SIM_DIR)/cells.v $(VERIFY_NETLIST) $(BENCH_FILES) tests/netlist/netlist_tb.sv \
                  tests/models/sg13g2_slgcp_1.v
	verilator --binary --timing --trace-saif --trace-underscore -j $(THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN +define+FUNCTIONAL --timescale 1ns/1ps \
	    --top-module netlist_tb -Mdir $(NETLIST_SIM_DIR)/obj -o netlist_tb \
	    $(NETLIST_SIM_DIR)/cells.v tests/models/sg13g2_slgcp_1.v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	    $(SRAM_MODELS) $(VERIFY_NETLIST) $(BENCH_FILES) tests/netlist/netlist_tb.sv \
	    > $(NETLIST_SIM_DIR)/build.log 2>&1 || { tail -20 $(NETLIST_SIM_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# IR drop on both loads
# ----------------------------------------------------------------------------
# The functional load is the activity of the workload run on the netlist,
# the scan load the shift of random-fill patterns at 25 MHz.
IR_DIR      := $(VERIFY_DIR)/ir
IR_ACTIVITY := $(NETLIST_SIM_DIR)/workload.saif
IR_ENV       = IR_DEF=$(VERIFY_DEF) IR_SPEF=$(VERIFY_SPEF) IR_THREADS=$(IR_THREADS) IR_SCALE=$(IR_SCALE) \
               IR_LIMIT_PCT=$(IR_LIMIT_PCT)
IR_THREADS  ?= 2

$(IR_ACTIVITY): $(NETLIST_BENCH)
	$(NETLIST_BENCH) +test=workload +period_ns=8.68 +activity=$@.part > $(NETLIST_SIM_DIR)/workload.log 2>&1; \
	    status=$$?; grep -E "^(BENCH|bench:|FIGURE)" $(NETLIST_SIM_DIR)/workload.log; \
	    test $$status -eq 0 && grep -q '^BENCH PASS' $(NETLIST_SIM_DIR)/workload.log
	mv $@.part $@

$(IR_DIR)/functional/result.txt: $(IR_ACTIVITY) $(VERIFY_DEF) $(VERIFY_SPEF) scripts/ir_drop.tcl scripts/typical_design.tcl
	mkdir -p $(IR_DIR)/functional
	$(IR_ENV) IR_LOAD=functional IR_DIR=$(IR_DIR)/functional IR_SDC=constraints/func.sdc \
	    IR_SAIF=$(IR_ACTIVITY) IR_SCOPE=netlist_tb/bench/dut \
	    openroad -exit -no_init -threads $(IR_THREADS) scripts/ir_drop.tcl > $(IR_DIR)/functional/run.log 2>&1 \
	    || { tail -20 $(IR_DIR)/functional/run.log; exit 1; }

$(IR_DIR)/scan/result.txt: $(VERIFY_DEF) $(VERIFY_SPEF) scripts/ir_drop.tcl scripts/typical_design.tcl
	mkdir -p $(IR_DIR)/scan
	$(IR_ENV) IR_LOAD=scan IR_DIR=$(IR_DIR)/scan IR_SDC=constraints/shift.sdc \
	    openroad -exit -no_init -threads $(IR_THREADS) scripts/ir_drop.tcl > $(IR_DIR)/scan/run.log 2>&1 \
	    || { tail -20 $(IR_DIR)/scan/run.log; exit 1; }

# Both loads are judged at the same factor, so the higher drop of each rail
# binds.
verify-ir: $(IR_DIR)/functional/result.txt $(IR_DIR)/scan/result.txt
	cat $^ > $(IR_DIR)/results.txt
	awk '{ drop = $$8 + 0; if (drop > worst[$$3]) { worst[$$3] = drop; load[$$3] = $$2 } } \
	     END { for (net in worst) printf "IR %s binds on %s: %.2f mV\n", load[net], net, worst[net] }' \
	    $(IR_DIR)/results.txt | sort > $(IR_DIR)/binding.txt
	cat $(IR_DIR)/results.txt $(IR_DIR)/binding.txt
	lines=$$(grep -c "^IR " $(IR_DIR)/results.txt); failed=$$(grep -c " FAIL " $(IR_DIR)/results.txt); \
	    if [ $$lines -eq 4 ] && [ $$failed -eq 0 ]; then echo "IR PASS" > $(IR_DIR)/verdict.txt; \
	    else echo "IR FAIL: $$lines results, $$failed over the limit" > $(IR_DIR)/verdict.txt; fi; \
	    cat $(IR_DIR)/verdict.txt; \
	    scripts/judge.sh verify-ir 0 $(IR_DIR)/verdict.txt '^IR PASS'
