# ============================================================================
# views.mk: hand-off views of the chip and of the LED ECO
# ============================================================================

VIEWS_DIR     := $(BUILD)/views
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift bist
VIEWS_SDC     := $(VIEWS_DIR)/model_sdc

.PHONY: views views-chip views-eco views-commit check-views check-views-chip check-views-eco

views: views-chip views-eco

# ----------------------------------------------------------------------------
# Constraints of the timing models
# ----------------------------------------------------------------------------

# The board's driving cell would be counted into every arc of a model, the
# clock's included, so the models are written from copies of the
# constraints without it. The driver is the integrator's to give.
$(VIEWS_SDC)/func.sdc: $(CONSTRAINTS)
	rm -rf $(VIEWS_SDC)
	mkdir -p $(VIEWS_SDC)
	for sdc in $(CONSTRAINTS); do grep -v '^[[:space:]]*set_driving_cell' $$sdc > $(VIEWS_SDC)/$$(basename $$sdc); done
	! grep -n 'set_driving_cell' $(VIEWS_SDC)/*.sdc

# ----------------------------------------------------------------------------
# Views of one routed chip
# ----------------------------------------------------------------------------

# $(1) is the name of the views' folder, $(2) the folder of the routed chip
# with its final.def, final.odb and final.gds.
define chip_views

views-$(1): $(VIEWS_DIR)/$(1)/dpd_chip.gds $(VIEWS_DIR)/$(1)/dpd_chip.v $(VIEWS_DIR)/$(1)/dpd_chip_pg.v \
            $(VIEWS_DIR)/$(1)/dpd_chip.lef \
            $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/dpd_chip_$(corner).spef) \
            $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/dpd_chip_$(mode).sdc) \
            $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/dpd_chip_$(corner).lib)

# A hard link, so that the GDS is not copied; a copy where links fail.
$(VIEWS_DIR)/$(1)/dpd_chip.gds: $(2)/final.gds
	mkdir -p $$(@D)
	ln -f $$< $$@ 2>/dev/null || cp $$< $$@

$(VIEWS_DIR)/$(1)/dpd_chip.v $(VIEWS_DIR)/$(1)/dpd_chip_pg.v $(VIEWS_DIR)/$(1)/dpd_chip.lef \
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/dpd_chip_$(corner).spef) \
$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/dpd_chip_$(mode).sdc) &: \
        $(2)/final.def flow/views.tcl flow/wires.tcl $(CONSTRAINTS)
	mkdir -p $(VIEWS_DIR)/$(1)
	VIEWS_DB=$(2)/final.odb VIEWS_DIR=$(VIEWS_DIR)/$(1) $(LAYOUT_ENV) \
	    $(LAYOUT) -exit flow/views.tcl > $(VIEWS_DIR)/$(1)/layout.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$(1)/layout.log; exit 1; }
	grep -E "^Views:" $(VIEWS_DIR)/$(1)/layout.log

# One session for each corner, because a session with several corners
# loaded mixes their delays in the model.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/dpd_chip_$(corner).lib): \
$(VIEWS_DIR)/$(1)/dpd_chip_%.lib: $(VIEWS_DIR)/$(1)/dpd_chip_%.spef $(VIEWS_SDC)/func.sdc
	VIEWS_DB=$(2)/final.odb VIEWS_DIR=$(VIEWS_DIR)/$(1) VIEWS_CORNER=$$* VIEWS_MODEL_SDC=$(VIEWS_SDC)/func.sdc \
	    $(LAYOUT_ENV) $(LAYOUT) -exit flow/views.tcl > $(VIEWS_DIR)/$(1)/model_$$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$(1)/model_$$*.log; exit 1; }
	grep -E "^Views:" $(VIEWS_DIR)/$(1)/model_$$*.log

check-views-$(1): $(VIEWS_DIR)/$(1)/dpd_chip.lef $(2)/final.def $(2)/final.gds
	$(PYTHON) scripts/check_views.py --lef $(VIEWS_DIR)/$(1)/dpd_chip.lef --def $(2)/final.def \
	    --gds $(2)/final.gds --bondpad-cell bondpad_70x70 --pads $(VIEWS_BOND_PADS) \
	    > $(VIEWS_DIR)/$(1)/check.log 2>&1; status=$$$$?; cat $(VIEWS_DIR)/$(1)/check.log; \
	    test $$$$status -eq 0 && grep -q '^VIEWS CHECK PASS' $(VIEWS_DIR)/$(1)/check.log

endef

# Every pad of the ring has a bond pad: 32 signal, ten core and eight I/O
# supply pads.
VIEWS_BOND_PADS := 50

$(eval $(call chip_views,chip,$(FLOW_DIR)))
$(eval $(call chip_views,eco,$(ECO_DIR)))

check-views: check-views-chip check-views-eco

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract and the timing models are committed under views/, and the
# sign-off's rebuilt check compares them with a fresh build.
VIEWS_COMMITTED := dpd_chip.lef $(foreach corner,$(VIEWS_CORNERS),dpd_chip_$(corner).lib)

views-commit: views
	for variant in chip eco; do \
	    mkdir -p views/$$variant; \
	    for view in $(VIEWS_COMMITTED); do cp $(VIEWS_DIR)/$$variant/$$view views/$$variant/$$view; done; \
	done
