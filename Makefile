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

picture: doc/layout.png

doc/layout.png: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/layout.png PICTURE_WIDTH=600 \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	cp $(FLOW_DIR)/layout.png $@

clean-flow:
	rm -rf $(SYN_DIR) $(FLOW_DIR)
