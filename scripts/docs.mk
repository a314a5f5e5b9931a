# ============================================================================
# docs.mk: documents generated from the layout
# ============================================================================

PINOUT_DEF       ?= $(FLOW_DIR)/final.def
PINOUT_GDS       ?= $(FLOW_DIR)/final.gds
PINOUT_COMMITTED ?= doc/pinout.rst
PINOUT_FRESH     ?= $(CHECK_DIR)/pinout.rst

.PHONY: pinout check-pinout

# ----------------------------------------------------------------------------
# Pinout
# ----------------------------------------------------------------------------
pinout: doc/pinout.rst

doc/pinout.rst: $(PINOUT_DEF) $(PINOUT_GDS) scripts/pinout.py
	$(PYTHON) scripts/pinout.py --def $(PINOUT_DEF) --gds $(PINOUT_GDS) --out $@

# The committed table must equal one written afresh from the layout.
check-pinout: $(PINOUT_DEF) $(PINOUT_GDS) scripts/pinout.py
	mkdir -p $(dir $(PINOUT_FRESH))
	$(PYTHON) scripts/pinout.py --def $(PINOUT_DEF) --gds $(PINOUT_GDS) --out $(PINOUT_FRESH)
	@if diff -u $(PINOUT_COMMITTED) $(PINOUT_FRESH); then \
	    echo "PINOUT CHECK PASS: $(PINOUT_COMMITTED) matches the layout"; \
	else \
	    echo "PINOUT CHECK FAIL: $(PINOUT_COMMITTED) differs from the layout, run make pinout"; exit 1; \
	fi
