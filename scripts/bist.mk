# ============================================================================
# bist.mk: memory BIST over SPI on the final netlists
# ============================================================================

BIST_RECORD_DIR   ?= $(BUILD)/bist
BIST_RECORD_BENCH := tb/spi_host.sv tests/common/chip_host.sv tests/bist/bist_port_probe.sv tests/bist/bist_record_tb.sv
BIST_TABLE        := scripts/sim/bist_table.py

# Planted fault: one cell of u_dots_ram1 stuck at 0. Its twin u_dots_ram0
# shares the macro model and must still pass.
BIST_FAULT_SRAM    ?= u_dots_ram1
BIST_FAULT_ADDRESS ?= 90
BIST_FAULT_BIT     ?= 17
BIST_FAULT_VALUE   ?= 0

# The copies lie in a folder named after the fault, so that another fault
# given on the command line makes new copies and a new run.
BIST_FAULT_NAME  := $(BIST_FAULT_SRAM)_$(BIST_FAULT_ADDRESS)_$(BIST_FAULT_BIT)_$(BIST_FAULT_VALUE)
BIST_KIT_CORES   := $(filter %_core_behavioral_bm_bist.v %_core_behavioral_bm_bist_ideal.v,$(SRAM_MODELS))
BIST_FAULT_CORES := $(patsubst %.v,$(BIST_RECORD_DIR)/fault_models/$(BIST_FAULT_NAME)/%.sv,$(notdir $(BIST_KIT_CORES)))
BIST_FAULT_SRAMS := $(filter-out $(BIST_KIT_CORES),$(SRAM_MODELS)) $(BIST_FAULT_CORES)

.PHONY: bist-record bist-fault

bist-record: $(BIST_RECORD_DIR)/frozen/record.verdict $(BIST_RECORD_DIR)/eco/record.verdict

bist-fault: $(BIST_RECORD_DIR)/frozen/fault.verdict $(BIST_RECORD_DIR)/eco/fault.verdict

# The ECO stage writes its netlist with its database.
$(ECO_DIR)/final.v: $(ECO_DIR)/final.def
	test -f $@

# ----------------------------------------------------------------------------
# Fault copies of the kit's SRAM core models
# ----------------------------------------------------------------------------
$(BIST_FAULT_CORES) &: $(BIST_KIT_CORES) scripts/sim/plant_fault.py
	python3 scripts/sim/plant_fault.py --instance $(BIST_FAULT_SRAM) --address $(BIST_FAULT_ADDRESS) \
	    --bit $(BIST_FAULT_BIT) --value $(BIST_FAULT_VALUE) $(BIST_RECORD_DIR)/fault_models/$(BIST_FAULT_NAME) \
	    $(BIST_KIT_CORES)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(call bist_run,NETLIST,FOLDER,RUN,SRAM MODELS,TARGET,TABLE OPTIONS)
# The verdict is written only from the printed lines, and the simulator's
# exit status is handed to the judge beside it.
define bist_run
	mkdir -p $(2)
	python3 scripts/sim/physical_stubs.py $(1) $(2)/stubs.v $(CELL_MODELS) $(4)
	start=$$(date +%s); \
	$(NETLIST_SIM) --top bist_record_tb $(CELL_MODELS) $(4) $(2)/stubs.v $(1) $(BIST_RECORD_BENCH) \
	    > $(2)/$(3).log 2>&1; status=$$?; \
	echo "BIST TIME $$(( $$(date +%s) - start )) s" >> $(2)/$(3).log; \
	python3 $(BIST_TABLE) --log $(2)/$(3).log --netlist $(1) --command "make $(5)" \
	    --table $(2)/$(3).rst $(6) > $(2)/$(3).verdict.part; \
	cat $(2)/$(3).verdict.part; grep "^BIST TIME" $(2)/$(3).log; \
	scripts/judge.sh $(5)-$(notdir $(2)) $$status $(2)/$(3).verdict.part '^BIST PASS'
	mv $(2)/$(3).verdict.part $(2)/$(3).verdict
endef

$(BIST_RECORD_DIR)/frozen/record.verdict: $(FLOW_DIR)/final.v $(BIST_RECORD_BENCH) $(BIST_TABLE)
	$(call bist_run,$(FLOW_DIR)/final.v,$(@D),record,$(SRAM_MODELS),bist-record,)

$(BIST_RECORD_DIR)/eco/record.verdict: $(ECO_DIR)/final.v $(BIST_RECORD_BENCH) $(BIST_TABLE)
	$(call bist_run,$(ECO_DIR)/final.v,$(@D),record,$(SRAM_MODELS),bist-record,)

$(BIST_RECORD_DIR)/frozen/fault.verdict: $(FLOW_DIR)/final.v $(BIST_RECORD_BENCH) $(BIST_TABLE) $(BIST_FAULT_CORES)
	$(call bist_run,$(FLOW_DIR)/final.v,$(@D),fault,$(BIST_FAULT_SRAMS),bist-fault,--faulty $(BIST_FAULT_SRAM))

$(BIST_RECORD_DIR)/eco/fault.verdict: $(ECO_DIR)/final.v $(BIST_RECORD_BENCH) $(BIST_TABLE) $(BIST_FAULT_CORES)
	$(call bist_run,$(ECO_DIR)/final.v,$(@D),fault,$(BIST_FAULT_SRAMS),bist-fault,--faulty $(BIST_FAULT_SRAM))
