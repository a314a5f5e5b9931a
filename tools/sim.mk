# ============================================================================
# sim.mk: scan shift and four-state simulations of the placed netlist
# ============================================================================

SIMULATOR      := poppy
SIM_DIR        ?= build/sig
PLACED_NETLIST ?= $(FLOW_DIR)/4_place.v

# The kit's cell models run in four states with their timing checks off.
# Cells that the layout adds with no connection get empty stubs.
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
NETLIST_SIM := $(SIMULATOR) sim -nospecify +define+FUNCTIONAL --threads 2

.PHONY: check-scan check-four-state

check-scan: place
	mkdir -p $(SIM_DIR)/scan
	python3 scripts/sim/physical_stubs.py $(PLACED_NETLIST) $(SIM_DIR)/scan/stubs.v $(CELL_MODELS)
	$(NETLIST_SIM) --top scan_shift_tb $(CELL_MODELS) $(SIM_DIR)/scan/stubs.v $(SRAM_MODELS) \
	    $(PLACED_NETLIST) scripts/sim/scan_shift_tb.sv \
	    $$(awk 'NR > 1 {printf "+length%d=%d ", $$1, $$2}' $(FLOW_DIR)/scan_chains.rpt) \
	    > $(SIM_DIR)/scan/run.log 2>&1; status=$$?; grep '^SCAN' $(SIM_DIR)/scan/run.log; \
	    scripts/judge.sh check-scan $$status $(SIM_DIR)/scan/run.log '^SCAN PASS'

check-four-state: place
	mkdir -p $(SIM_DIR)/four_state
	python3 scripts/sim/physical_stubs.py $(PLACED_NETLIST) $(SIM_DIR)/four_state/stubs.v $(CELL_MODELS)
	$(NETLIST_SIM) --top four_state_tb $(CELL_MODELS) $(SIM_DIR)/four_state/stubs.v $(SRAM_MODELS) \
	    $(PLACED_NETLIST) tb/spi_host.sv tests/common/chip_host.sv tests/four_state/four_state_tb.sv \
	    > $(SIM_DIR)/four_state/run.log 2>&1; status=$$?; grep 'FOUR-STATE' $(SIM_DIR)/four_state/run.log; \
	    scripts/judge.sh check-four-state $$status $(SIM_DIR)/four_state/run.log 'FOUR-STATE PASS'
