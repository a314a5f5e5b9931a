# ============================================================================
# verify.mk: simulator runs of the chip RTL and netlist
# ============================================================================

FOUR_STATE_DIR   := $(VERIFY_DIR)/four_state
FOUR_STATE_SIM   := poppy sim -nospecify +define+FUNCTIONAL --threads 1 --top four_state_tb
FOUR_STATE_BENCH := tb/spi_host.sv tests/common/chip_host.sv tests/four_state/four_state_tb.sv

# The kit's cell models serve the RTL's clock gates and muxes, and the whole
# netlist. Every run starts with each register unknown.
FOUR_STATE_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v $(SRAM_MODELS)

.PHONY: verify-four-state-rtl verify-four-state-netlist verify-scan verify-bist-netlist

verify-four-state: verify-four-state-rtl verify-four-state-netlist

verify-four-state-rtl:
	mkdir -p $(FOUR_STATE_DIR)
	$(FOUR_STATE_SIM) $(FOUR_STATE_MODELS) $(RTL_FILES) $(FOUR_STATE_BENCH) \
	    > $(FOUR_STATE_DIR)/rtl.log 2>&1; status=$$?; grep "FOUR-STATE" $(FOUR_STATE_DIR)/rtl.log; \
	    scripts/judge.sh verify-four-state-rtl $$status $(FOUR_STATE_DIR)/rtl.log 'FOUR-STATE PASS'

verify-four-state-netlist: $(VERIFY_NETLIST)
	mkdir -p $(FOUR_STATE_DIR)
	python3 scripts/sim/physical_stubs.py $(VERIFY_NETLIST) $(FOUR_STATE_DIR)/stubs.v $(FOUR_STATE_MODELS)
	$(FOUR_STATE_SIM) $(FOUR_STATE_MODELS) $(FOUR_STATE_DIR)/stubs.v $(VERIFY_NETLIST) $(FOUR_STATE_BENCH) \
	    > $(FOUR_STATE_DIR)/netlist.log 2>&1; status=$$?; grep "FOUR-STATE" $(FOUR_STATE_DIR)/netlist.log; \
	    scripts/judge.sh verify-four-state-netlist $$status $(FOUR_STATE_DIR)/netlist.log 'FOUR-STATE PASS'

# ----------------------------------------------------------------------------
# Scan shift through the layout's chains
# ----------------------------------------------------------------------------
SCAN_DIR := $(VERIFY_DIR)/scan

verify-scan: $(VERIFY_NETLIST) $(VERIFY_CHAINS)
	mkdir -p $(SCAN_DIR)
	python3 scripts/sim/physical_stubs.py $(VERIFY_NETLIST) $(SCAN_DIR)/stubs.v $(FOUR_STATE_MODELS)
	poppy sim -nospecify +define+FUNCTIONAL --threads 1 --top scan_shift_tb $(FOUR_STATE_MODELS) \
	    $(SCAN_DIR)/stubs.v $(VERIFY_NETLIST) scripts/sim/scan_shift_tb.sv \
	    $$(awk 'NR > 1 {printf "+length%d=%d ", $$1, $$2}' $(VERIFY_CHAINS)) \
	    > $(SCAN_DIR)/run.log 2>&1; status=$$?; grep '^SCAN' $(SCAN_DIR)/run.log; \
	    scripts/judge.sh verify-scan $$status $(SCAN_DIR)/run.log '^SCAN PASS'

# ----------------------------------------------------------------------------
# Memory BIST on the netlist
# ----------------------------------------------------------------------------
BIST_DIR := $(VERIFY_DIR)/bist

verify-bist-netlist: $(VERIFY_NETLIST)
	mkdir -p $(BIST_DIR)
	python3 scripts/sim/physical_stubs.py $(VERIFY_NETLIST) $(BIST_DIR)/stubs.v $(FOUR_STATE_MODELS)
	poppy sim -nospecify +define+FUNCTIONAL --threads 1 --top dpd_tb $(FOUR_STATE_MODELS) \
	    $(BIST_DIR)/stubs.v $(VERIFY_NETLIST) $(BENCH_FILES) +test=bist +period_ns=8.68 \
	    > $(BIST_DIR)/run.log 2>&1; status=$$?; grep -E '^(BENCH|bench:)' $(BIST_DIR)/run.log; \
	    scripts/judge.sh verify-bist-netlist $$status $(BIST_DIR)/run.log '^BENCH PASS'
