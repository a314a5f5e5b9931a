# ============================================================================
# dft.mk: simulator commands of the scan pattern bench
# ============================================================================

# Four-state runs start from unknown, with the kit's cell and SRAM models
# and empty models of the physical cells. {netlist} is replaced by the
# netlist under test.
STIL_SIM       := poppy sim -nospecify +define+FUNCTIONAL --threads 1 --top stil_tb
STIL_MODELS     = $(CELL_MODELS) $(SRAM_MODELS)
STIL_BENCH_CMD  = $(STIL_SIM) $(STIL_MODELS) $(DFT_STUBS) {netlist} dft/stil_tb.sv

# The record starts at a tick of 1 ps, so the window's first cycle is
# converted at the tester period of 40 ns. It starts one tick early,
# because the simulator leaves out changes at the record's first instant,
# and the inputs of a cycle change at its 0 ns. The run stops at +saif_to.
STIL_ACTIVITY   = --activity $(1) --activity-scope stil_tb.dut --activity-from $$(( $(2) * 40000 - 1 )) +saif_to=$(3)

$(DFT_STUBS): $(DFT_NETLIST)
	mkdir -p $(dir $@)
	python3 scripts/sim/physical_stubs.py $(DFT_NETLIST) $@ $(CELL_MODELS)

# SAT prover of the redundancy proofs: exit 10 with a model, 20 with a
# binary LRAT proof of none
SAT_PROVER := eqcheck sat
