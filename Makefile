# ============================================================================
# Makefile: every result of the chip from the committed files
# ============================================================================

BUILD       := build
SYN_DIR     := $(BUILD)/syn
FLOW_DIR    := $(BUILD)/flow

# Runs repeat exactly only at a fixed thread count.
THREADS     := 4

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
SYN_SDC     := constraints/func.sdc
FLOW_SDC    := constraints/func.sdc

.PHONY: all synth floorplan place picture ci-flow equivalence clean-flow

all: synth place equivalence picture gds views

include tools/tools.mk
include flow/backend.mk
include scripts/checks.mk
include eco/eco.mk
-include flow/views.mk
-include scripts/bist.mk
-include scripts/docs.mk
include scripts/power.mk

# Last, because its rules take a second expansion of their prerequisites.
include dft/dft.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth: $(SYN_DIR)/dpd_chip.v

floorplan: $(FLOW_DIR)/2_pdn.odb

place: $(FLOW_DIR)/4_place.odb

equivalence: $(EQ_DIR)/verdict.txt

# The flow through global placement and the equivalence check of its
# stitched netlist, as CI runs them.
ci-flow: $(FLOW_DIR)/3_gplace.odb equivalence

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

picture: doc/layout.png doc/layout_wiring.png

PICTURE_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
PICTURE_LEFS  := $(KIT_CELLS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                 $(KIT_CELLS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $(KIT_CELLS)/sg13g2_io/lef/sg13g2_io.lef \
                 $(foreach sram,$(PICTURE_SRAMS),$(KIT_CELLS)/sg13g2_sram/lef/$(sram).lef)

# Placed cells coloured by unit, without wiring
doc/layout.png: $(FLOW_DIR)/final.def flow/unit_picture.py
	$(PYTHON) flow/unit_picture.py --def $(FLOW_DIR)/final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	    --out $(FLOW_DIR)/layout.png > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	grep "^Picture:" $(FLOW_DIR)/picture.log
	cp $(FLOW_DIR)/layout.png $@

# Metal4 wiring of the routed chip
doc/layout_wiring.png: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/layout_wiring.png PICTURE_WIDTH=600 \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture_wiring.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture_wiring.log; exit 1; }
	cp $(FLOW_DIR)/layout_wiring.png $@

# Skew, insertion and trunk wires of clk, once on the flow's extraction and
# once on the maximum-RC extraction of the insertion check
.PHONY: clock-tree-report
clock-tree-report: check-clock-insertion
	CLOCK_DEF=$(FLOW_DIR)/final.def CLOCK_SPEF=$(FLOW_DIR)/final.spef \
	    openroad -exit -no_init -threads $(THREADS) scripts/clock_tree_report.tcl \
	    > $(BACKEND_CHECKS)/clock_tree.log 2>&1 || { tail -20 $(BACKEND_CHECKS)/clock_tree.log; exit 1; }
	CLOCK_DEF=$(FLOW_DIR)/final.def CLOCK_SPEF=$(BACKEND_CHECKS)/insertion.spef \
	    openroad -exit -no_init -threads $(THREADS) scripts/clock_tree_report.tcl \
	    > $(BACKEND_CHECKS)/clock_tree_max_rc.log 2>&1 || { tail -20 $(BACKEND_CHECKS)/clock_tree_max_rc.log; exit 1; }
	grep -h -E "^(Clock|Trunk):" $(BACKEND_CHECKS)/clock_tree.log $(BACKEND_CHECKS)/clock_tree_max_rc.log

# Timing of the routed chip with clk's high phase at 20 to 80% of its period,
# and the duty-cycle range that the pulse widths allow, read from the whole
# sign-off run of the chip (make signoff)
.PHONY: duty-cycle-report
duty-cycle-report: check-clock-insertion
	DUTY_DEF=$(FLOW_DIR)/final.def DUTY_SPEF=$(BACKEND_CHECKS)/insertion.spef \
	    openroad -exit -no_init -threads $(THREADS) scripts/duty_cycle.tcl \
	    > $(BACKEND_CHECKS)/duty_cycle.log 2>&1; status=$$?; grep -E "^Duty|DUTY" $(BACKEND_CHECKS)/duty_cycle.log; \
	    test $$status -eq 0 && grep -q '^DUTY CYCLE REPORT DONE' $(BACKEND_CHECKS)/duty_cycle.log
	python3 scripts/pulse_width_margin.py $(SIGNOFF_DIR)/dpd_chip/report.json --design design.json

# Worst setup and hold slack of each port group at the slow and fast
# corners, on the wires that the whole sign-off run of the chip extracted
PORT_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

.PHONY: port-slack-report
port-slack-report: $(FLOW_DIR)/final.def
	mkdir -p $(BACKEND_CHECKS)
	for pair in $(PORT_CORNERS); do \
	    corner=$${pair%%:*}; spef=$(SIGNOFF_DIR)/dpd_chip/parasitics/$${pair#*:}.spef; \
	    test -f $$spef || { echo "PORT SLACK REPORT FAIL: $$spef is missing (run make signoff)"; exit 1; }; \
	    PORT_CORNER=$$corner PORT_DEF=$(FLOW_DIR)/final.def PORT_SPEF=$$spef \
	        openroad -exit -no_init -threads $(THREADS) scripts/port_slack.tcl \
	        > $(BACKEND_CHECKS)/port_slack_$$corner.log 2>&1; status=$$?; \
	    grep -E "^Port|PORT" $(BACKEND_CHECKS)/port_slack_$$corner.log; \
	    test $$status -eq 0 && grep -q '^PORT SLACK REPORT DONE' $(BACKEND_CHECKS)/port_slack_$$corner.log || exit 1; \
	done

# Worst setup and hold slack with the coupling capacitors grounded at a Miller
# factor: 2 on every net at the slow corner, 0 on data and 2 on clock nets at
# the fast corner. The wires are by default the whole sign-off run's
# extraction, which keeps its coupling capacitors. CROSSTALK_SPEFS can name
# other files of each corner, such as the flow's final_slow.spef and
# final_fast.spef. The layout is only read, so that a report of another build
# can be written elsewhere.
CROSSTALK_DEF         ?= $(FLOW_DIR)/final.def
CROSSTALK_PARASITICS  ?= $(SIGNOFF_DIR)/dpd_chip/parasitics
CROSSTALK_SPEFS       ?= slow:$(CROSSTALK_PARASITICS)/slow_1p08V_125C.spef \
                         fast:$(CROSSTALK_PARASITICS)/fast_1p32V_m40C.spef
CROSSTALK_DIR         ?= $(BACKEND_CHECKS)/crosstalk

.PHONY: crosstalk-report
crosstalk-report:
	mkdir -p $(CROSSTALK_DIR)
	test -f $(CROSSTALK_DEF) || { echo "CROSSTALK REPORT FAIL: $(CROSSTALK_DEF) is missing"; exit 1; }
	for pair in $(CROSSTALK_SPEFS); do \
	    corner=$${pair%%:*}; \
	    XTALK_CORNER=$$corner XTALK_DEF=$(CROSSTALK_DEF) XTALK_SPEF=$${pair#*:} \
	    XTALK_OUT=$(CROSSTALK_DIR) openroad -exit -no_init -threads $(THREADS) scripts/crosstalk_bound.tcl \
	        > $(CROSSTALK_DIR)/crosstalk_$$corner.log 2>&1; status=$$?; \
	    grep -E "^(Crosstalk|Bound|Net|Failing|Victim):|CROSSTALK" $(CROSSTALK_DIR)/crosstalk_$$corner.log; \
	    test $$status -eq 0 && grep -q '^CROSSTALK BOUND DONE' $(CROSSTALK_DIR)/crosstalk_$$corner.log || exit 1; \
	done

clean-flow:
	rm -rf $(SYN_DIR) $(FLOW_DIR)
