# ============================================================================
# tools.mk: synthesis, layout and equivalence check commands
# ============================================================================

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck

empty       :=
space       := $(empty) $(empty)
comma       := ,

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
# The cells' Liberty is the platform's copy, which the layout and sign-off
# read.
SLOW_LIBS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYN_DIR)/dpd_chip.v: tools/synth.tcl design.json $(RTL_FILES) $(CONSTRAINTS)
	rm -rf $(SYN_DIR)
	mkdir -p $(SYN_DIR)
	SYN_DIR=$(SYN_DIR) SYN_TOP=dpd_chip SYN_THREADS=$(THREADS) SYN_SDC=$(SYN_SDC) \
	SYN_RTL="$(RTL_FILES)" $(SYNTHESIS) tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/units.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# laypnr's extractor keeps no parasitics of a layout with an open net unless
# it gets -allow_connection_faults, and every port net ends on its pad's pin
# shape without a wire.
LAYOUT_ENV := FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(THREADS) \
              FLOW_NETLIST=$(SYN_DIR)/dpd_chip.v FLOW_SDC=$(FLOW_SDC) \
              FLOW_EXTRACT_OPTIONS=-allow_connection_faults

$(FLOW_DIR)/1_floorplan.odb: $(SYN_DIR)/dpd_chip.v flow/setup.tcl flow/supply.tcl flow/floorplan.tcl \
                             flow/scan_swap.tcl flow/pads.tcl flow/macros.tcl
	mkdir -p $(FLOW_DIR)
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/1_floorplan.log; exit 1; }
	grep -E "^(Scan|Floorplan|Macro):" $(FLOW_DIR)/1_floorplan.log

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/pdn.tcl > $(FLOW_DIR)/2_pdn.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/2_pdn.log; exit 1; }
	grep -E "^Grid:" $(FLOW_DIR)/2_pdn.log

$(FLOW_DIR)/3_gplace.odb: $(FLOW_DIR)/2_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/global_place.tcl > $(FLOW_DIR)/3_gplace.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/3_gplace.log; exit 1; }
	grep -E "^(Scan:|worst slack|tns)" $(FLOW_DIR)/3_gplace.log
	cat $(FLOW_DIR)/scan_chains.rpt

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_gplace.odb flow/detail_place.tcl
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/detail_place.tcl > $(FLOW_DIR)/4_place.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/4_place.log; exit 1; }
	grep -E "^(Design area|worst slack|tns|Placement:)" $(FLOW_DIR)/4_place.log

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist and the RTL
# ----------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the build folder's real path with its inputs one folder
# below. Pads are read as plain logic, also in the synthesis stages that
# guide the search, and the scan outputs, which the RTL ties low, are taken
# off both designs. Reads past the end of an array are x in the reference,
# which the netlist may fill with any value. A register clock gate stands
# for the enable that synthesis took from the RTL, and with scan_en low it
# follows that enable whatever test_mode is.
EQ_DIR := $(FLOW_DIR)/eqcheck

$(EQ_DIR)/verdict.txt: $(FLOW_DIR)/3_gplace.odb tools/eq_pads.v tools/eq_supply_pads.v tools/drop_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(SYN_DIR)/hints $(EQ_DIR)/in/hints
	for stage in $(EQ_DIR)/in/hints/*.v; do cat tools/eq_pads.v >> $$stage; done
	cp tools/eq_pads.v $(EQ_DIR)/in/pads.v
	python3 tools/drop_ports.py $(FLOW_DIR)/3_gplace.v $(EQ_DIR)/in/net.v scan_out
	$(SYNTHESIS) ref --top dpd_chip $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --all-boxes --names slang \
	    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v \
	    tools/eq_pads.v tools/eq_supply_pads.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: dpd_chip"; \
	  echo "verilog_design2_top: dpd_chip"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, spi_sck]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "ignored_cells: [sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss]"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep "Verdict:" run.log | tee verdict.txt.part; \
	    if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status"; exit 1; fi
	mv $(EQ_DIR)/verdict.txt.part $(EQ_DIR)/verdict.txt

# ----------------------------------------------------------------------------
# Unit synthesis
# ----------------------------------------------------------------------------

# The grid fitter alone, with its submodules kept, for its area breakdown
GFIT_RTL := rtl/dpd_pkg.sv rtl/gf_feature.sv rtl/recip_unit.sv rtl/gf_fpu.sv rtl/mac_lane.sv rtl/grid_fit.sv
GFIT_DIR := $(BUILD)/gfit

$(GFIT_DIR)/synth/stat.rpt: tools/synth_unit.tcl $(GFIT_RTL)
	rm -rf $(GFIT_DIR)/synth
	mkdir -p $(GFIT_DIR)/synth
	UNIT_DIR=$(GFIT_DIR)/synth UNIT_TOP=grid_fit UNIT_PARAMETERS="LANES=2" UNIT_PERIOD=8.68 \
	UNIT_THREADS=$(THREADS) UNIT_RTL="$(GFIT_RTL)" $(SYNTHESIS) tools/synth_unit.tcl \
	    > $(GFIT_DIR)/synth/synth.log 2>&1 || { tail -20 $(GFIT_DIR)/synth/synth.log; exit 1; }
	grep -E "FLOW-040" $(GFIT_DIR)/synth/synth.log
