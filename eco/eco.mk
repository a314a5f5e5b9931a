# ============================================================================
# eco.mk: metal-only ECO of the active-low LED strobe
# ============================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SYN     := $(ECO_DIR)/syn
ECO_PATCHES := eco/led_active_low_rtl.patch eco/led_active_low_tb.patch
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_CONFIG  := signoff/dpd_chip_eco.toml

ECO_SIGNOFF_JOBS   ?= 3
ECO_SIGNOFF_RECORD ?= --record

.PHONY: led-eco eco-sources signoff-eco

led-eco: eco-sources $(ECO_SYN)/synth.done $(ECO_DIR)/final.gds

eco-sources: $(ECO_DIR)/design.json

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen RTL and bench stay as they are. Both are copied and patched
# under the build folder, and the ECO's design file names the copies.
$(ECO_DIR)/design.json: design.json $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    patch --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $@

# The changed RTL is synthesized by the frozen design's own rule, in a
# folder of its own. Its netlist is what the ECO's layout is proved against.
$(ECO_SYN)/synth.done: $(ECO_DIR)/design.json tools/synth.tcl $(CONSTRAINTS)
	$(MAKE) --no-print-directory SYN_DIR=$(ECO_SYN) RTL_FILES="$(ECO_RTL)" $(ECO_SYN)/dpd_chip.v
	touch $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stage reads the frozen build/flow/final.odb and writes only here.
$(ECO_DIR)/final.def: $(FLOW_DIR)/final.def eco/eco_led.tcl $(BACKEND_TCL)
	mkdir -p $(ECO_DIR)
	ECO_DIR=$(ECO_DIR) $(LAYOUT_ENV) $(LAYOUT) -exit eco/eco_led.tcl > $(ECO_DIR)/eco_led.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_led.log; exit 1; }
	grep -E "^ECO" $(ECO_DIR)/eco_led.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The frozen design's recipe, step for step, so that the seal ring and the
# front-end fill come out as in the frozen GDS.
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(FLOW_DIR)/bondpad_70x70.gds flow/gds_merge.py flow/fill.py
	$(call merge_gds,$(ECO_DIR))

# ----------------------------------------------------------------------------
# Layers against the frozen GDS
# ----------------------------------------------------------------------------

# Only the routing layers may differ from the frozen GDS: Metal1 to Metal5
# and Via1 to Via4, with their fill. Every other layer, the front-end fill
# and the seal ring among them, must be equal. The XOR tool exits with 1 both
# for a difference and for an unreadable file, so its summary is required.
ECO_FROZEN_GDS     ?= $(FLOW_DIR)/final.gds
ECO_ROUTING_LAYERS := 8 19 10 29 30 49 50 66 67

.PHONY: check-eco-layers

check-eco-layers: $(ECO_DIR)/final.gds $(ECO_FROZEN_GDS)
	strmxor -u -n 2 $(ECO_FROZEN_GDS) $(ECO_DIR)/final.gds > $(ECO_DIR)/layers.log 2>&1; \
	    status=$$?; cat $(ECO_DIR)/layers.log; test $$status -le 1 \
	    && grep -q -E "^(Result summary|No differences found)" $(ECO_DIR)/layers.log
	awk -v routing="$(ECO_ROUTING_LAYERS)" ' \
	    BEGIN { count = split(routing, list); for (i = 1; i <= count; i++) allowed[list[i]] = 1 } \
	    $$1 ~ /^[0-9]+\/[0-9]+$$/ { split($$1, layer, "/"); if (!(layer[1] in allowed)) { print "ECO LAYER CHECK: " $$1 " differs"; failed = 1 } } \
	    END { if (failed) exit 1; print "ECO LAYER CHECK PASS: only routing layers differ from the frozen GDS" }' \
	    $(ECO_DIR)/layers.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run of the ECO, then its layer check and the check of
# its views. Each always runs, and any failing fails the target.
signoff-eco: led-eco views-eco
	status=0; signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS) $(ECO_SIGNOFF_RECORD) --out $(ECO_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory check-eco-layers || status=1; \
	$(MAKE) --no-print-directory check-views-eco || status=1; exit $$status
