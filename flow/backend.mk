# ============================================================================
# backend.mk: clock tree, routing, finishing and GDS
# ============================================================================

KIT_ROOT     := $(PDK_ROOT)/ihp-sg13g2
KIT_KLAYOUT  := $(KIT_ROOT)/libs.tech/klayout
KIT_SCRIPTS  := $(KIT_KLAYOUT)/tech/scripts
KIT_CELLS    := $(KIT_ROOT)/libs.ref
PYTHON       ?= $(or $(PYTHON_EXE),python3)
KLAYOUT      := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

BACKEND_TCL  := flow/setup.tcl flow/scenes.tcl flow/wires.tcl $(CONSTRAINTS)
SIGNOFF_DIR  := $(BUILD)/signoff

.PHONY: cts observe route eco finish gds backend signoff-timing

cts:     $(FLOW_DIR)/5_cts.odb
observe: $(FLOW_DIR)/5_1_observe.odb
route:   $(FLOW_DIR)/6_route.odb
eco:     $(FLOW_DIR)/6_2_eco.odb
finish:  $(FLOW_DIR)/final.def
gds:     $(FLOW_DIR)/final.gds
backend: gds

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(BACKEND_TCL)
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/cts.tcl > $(FLOW_DIR)/5_cts.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/5_cts.log; exit 1; }
	grep -E "^CTS:|^tns|CTS-0901" $(FLOW_DIR)/5_cts.log

$(FLOW_DIR)/5_1_observe.odb: $(FLOW_DIR)/5_cts.odb flow/observe.tcl $(BACKEND_TCL)
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/observe.tcl > $(FLOW_DIR)/5_1_observe.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/5_1_observe.log; exit 1; }
	grep -E "^Observe|^tns" $(FLOW_DIR)/5_1_observe.log

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_1_observe.odb flow/route.tcl $(BACKEND_TCL)
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/route.tcl > $(FLOW_DIR)/6_route.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/6_route.log; exit 1; }
	grep -E "^Global route|GRT-9011|DRT-0199|DRT-9905|ANT-0002" $(FLOW_DIR)/6_route.log | tail -20

$(FLOW_DIR)/6_2_eco.odb: $(FLOW_DIR)/6_route.odb flow/eco.tcl scripts/crosstalk_spef.py $(BACKEND_TCL)
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/eco.tcl > $(FLOW_DIR)/6_2_eco.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/6_2_eco.log; exit 1; }
	grep -E "^ECO|DRT-0199|DRT-9905|ANT-0002" $(FLOW_DIR)/6_2_eco.log | tail -40

$(FLOW_DIR)/final.def: $(FLOW_DIR)/6_2_eco.odb flow/finish.tcl $(BACKEND_TCL)
	$(LAYOUT_ENV) $(LAYOUT) -exit flow/finish.tcl > $(FLOW_DIR)/7_finish.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/7_finish.log; exit 1; }
	grep -E "^Finish|^tns" $(FLOW_DIR)/7_finish.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

GDS_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
GDS_LEFS  := $(KIT_CELLS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
             $(KIT_CELLS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(KIT_CELLS)/sg13g2_io/lef/sg13g2_io.lef \
             $(foreach sram,$(GDS_SRAMS),$(KIT_CELLS)/sg13g2_sram/lef/$(sram).lef)
GDS_CELLS := $(KIT_CELLS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT_CELLS)/sg13g2_io/gds/sg13g2_io.gds \
             $(foreach sram,$(GDS_SRAMS),$(KIT_CELLS)/sg13g2_sram/gds/$(sram).gds)

# The seal ring spans the whole die, whose size the DEF gives. The kit's
# filler takes only TopMetal1 and TopMetal2, because its lower-metal
# squares, 1.5 to 2 um from the wires, left 800 um windows of the wired core
# under the 25% local minimum. flow/fill.py fills Activ, GatPoly and
# Metal1 to Metal5.
die_side = $(shell awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(1)/final.def)

# The kit gives the 70 um bond pad as a generator only.
$(FLOW_DIR)/bondpad_70x70.gds:
	$(KLAYOUT) -r $(KIT_SCRIPTS)/bondpad.py -rd diameter=70.0 -rd shape=square -rd output=$@ \
	    > $(FLOW_DIR)/bondpad.log 2>&1 || { tail -20 $(FLOW_DIR)/bondpad.log; exit 1; }

# Merged GDS of the routed chip in folder $(1), from its final.def. The LED
# ECO builds its GDS with the same steps.
define merge_gds
	$(PYTHON) flow/gds_merge.py --tech $(KIT_KLAYOUT)/tech/sg13g2.lyt --top dpd_chip \
	    --def $(1)/final.def $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --bondpad $(FLOW_DIR)/bondpad_70x70.gds --out $(1)/8_merged.gds > $(1)/8_gds.log 2>&1 \
	    || { grep -v BLOCKAGE $(1)/8_gds.log | tail -20; exit 1; }
	$(KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(call die_side,$(1)) -rd height=$(call die_side,$(1)) \
	    -rd input=$(1)/8_merged.gds -rd output=$(1)/8_sealed.gds >> $(1)/8_gds.log 2>&1 \
	    || { tail -20 $(1)/8_gds.log; exit 1; }
	$(PYTHON) flow/fill.py --top dpd_chip --input $(1)/8_sealed.gds --output $(1)/8_filled.gds \
	    >> $(1)/8_gds.log 2>&1 || { tail -20 $(1)/8_gds.log; exit 1; }
	$(KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(1)/final.gds \
	    $(1)/8_filled.gds >> $(1)/8_gds.log 2>&1 || { tail -20 $(1)/8_gds.log; exit 1; }
	grep -E "^(GDS|Fill):" $(1)/8_gds.log
endef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/bondpad_70x70.gds flow/gds_merge.py flow/fill.py
	$(call merge_gds,$(FLOW_DIR))

# ----------------------------------------------------------------------------
# Timing sign-off between layouts
# ----------------------------------------------------------------------------

signoff-timing: $(FLOW_DIR)/final.def
	signoff run signoff/dpd_chip.toml --only slack,electrical,clocks -j $(THREADS) \
	    --out $(SIGNOFF_DIR)/timing

# ----------------------------------------------------------------------------
# Own checks of the routed design
# ----------------------------------------------------------------------------

BACKEND_CHECKS := $(FLOW_DIR)/checks

.PHONY: check-clock-insertion check-spares

check-clock-insertion: $(FLOW_DIR)/final.def
	mkdir -p $(BACKEND_CHECKS)
	CHECK_DEF=$(FLOW_DIR)/final.def CHECK_SPEF=$(BACKEND_CHECKS)/insertion.spef \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_clock_insertion.tcl \
	    > $(BACKEND_CHECKS)/insertion.log 2>&1; status=$$?; grep -E "^Insertion|CHECK" $(BACKEND_CHECKS)/insertion.log; \
	    test $$status -eq 0 && grep -q '^CLOCK INSERTION CHECK PASS' $(BACKEND_CHECKS)/insertion.log

check-spares: $(FLOW_DIR)/final.def
	mkdir -p $(BACKEND_CHECKS)
	CHECK_DEF=$(FLOW_DIR)/final.def openroad -exit -no_init -threads 1 scripts/check_spares.tcl \
	    > $(BACKEND_CHECKS)/spares.log 2>&1; status=$$?; grep -E "^Spares|CHECK" $(BACKEND_CHECKS)/spares.log; \
	    test $$status -eq 0 && grep -q '^SPARE CHECK PASS' $(BACKEND_CHECKS)/spares.log
