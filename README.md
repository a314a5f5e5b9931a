# Chitinar-DPD

Chitinar-DPD is the position decoder of a camera pen. It takes 128x128 8-bit
frames from the pen's tip camera, extracts the printed dots, fits their grid
and perspective, reads one 2-bit symbol per dot and decodes the symbols into
the absolute page position of each frame, as 20-bit x and y. A host reads
results, registers and memory BIST over an SPI slave and gets one interrupt per
decoded frame. The chip, `dpd_chip`, is built in IHP SG13G2 at 115.2 MHz: one
flat core with seven SRAMs inside a 50-pad ring.

![Placed chip, drawn by make picture at commit 0e248ec](doc/layout.png)

## Status

The design is **not signed off**. The one whole run of the sign-off command
(on the layout that `make gds` built from commit f4e2d28) ended SIGNOFF FAIL:
every timing, layout, LVS, power, IR, bench, coverage and gate-level check
passed, and DRC, the RTL-to-netlist comparison, the mutant check and the run
record failed. The mutant check has passed since (commit 9950025), and each
remaining miss stands in `signoff/pending` with its figure. The figures below
come from that whole run unless the table names another run. `runs/runs.csv`
lists every layout run.

**RTL freeze** is declared at commit 79ce8c1, the last commit that touched
`rtl/`. From here on an RTL change needs a reason from a report, a review or
a failing test.

The following table gives each target of the specification against the
measured result.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.68 ns (115.2 MHz) | setup slack +1.452 ns, slow corner, all modes | whole sign-off |
| Hold | met at the fast corner | +0.104 ns (fast), +0.271 ns (slow) | whole sign-off |
| Port budgets (pixel 22.5 ns, SPI 45 ns, `rst_n`/`irq` 40%) | met in every mode | met (slack check 63 of 63 items) | whole sign-off |
| Clock insertion from the `clk` pad | at most 3.5 ns | 2.09 ns mean arrival, slow corner | whole sign-off |
| Back-end cycles x lanes | at most 48,000 | 22,838 x 2 = 45,676 | `+test=workload` |
| Frame rate | at least 500 frames/s | 1,340 frames/s (85,996 cycles a frame) | `+test=workload` |
| Placed cells | about 31,000 (estimate) | 54,728 routed (50,407 at placement), `LANES` = 2 | whole sign-off |
| Starting utilization | 53% | 53.5% at legal placement | `runs/utilization.rst` |
| Static IR drop, 1.25 x the higher load | at most 2% (24 mV) per rail | scan load binds: VDD 8.92 mV, VSS 6.02 mV | `make verify`, `runs/verify_flow_first_route.rst` |
| Static IR drop, functional load | at most 2% | 0.28% (3.3 mV) | whole sign-off |
| DRC | clean, no waiver | **fails**: bond-pad exit metal (Pad.fR) and off-grid fill | whole sign-off |
| LVS | clean | clean (26 items) | whole sign-off |
| Antennas | clean | clean | whole sign-off |
| Spare groups | every cell within 150 um | 133 um worst | `make check-spares` |
| Scan | four chains | 4 x 1,691 flops, shift simulated through each | `make verify` |
| Memory BIST on the final netlist | passes | passes (259,600 cycles) | `make verify` |
| Coverage | 90% lines and branches | 97.8% lines, 97.2% branches | whole sign-off |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | `--only mutants` at 9950025 |
| Metal-only LED ECO | base layers equal to the frozen GDS | not built | |

## Open items

The open items stand in `signoff/pending`, and the test plan and the run
records give their details:

- DRC: the bond pads abut the pad cells without the 7 um of exit metal that
  rule Pad.fR asks for. The fill is now snapped to the 5 nm grid, and one row
  now separates the two position-table SRAMs, whose abutted NWells broke NW.b1
  inside the macros. The kit's DRC has not yet run on the layout rebuilt with
  these fixes.
- RTL-to-netlist comparison: 1,226 of 4,842 registers and 8 SRAM address inputs
  are reported different, because about 1,900 registers of each side (bits of
  unpacked arrays) find no partner by name. The equivalence checker proves the
  same netlist equal to the RTL (`runs/equivalence.rst`).
- The run record `runs/signoff.csv` waits for a whole run with `--record`.
- The grid fitter is about three times its planned size, so the chip holds
  about 55,000 cells instead of the estimated 31,000, and its serial work of
  about 4,900 cycles lets only `LANES` = 2 meet the back-end budget.
- The locked limits give a planned size of 62,000 cells, twice the
  specification's estimate of 31,000.
- The metal-only ECO that makes `pix_led` active low has not been built; the
  spare groups are in place.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It checks that the model's cases are current, runs the sign-off command's
lock, design, bench, coverage and mutant checks and every unit testbench, runs
the layout flow through global placement with an equivalence check of its
netlist against the RTL, and runs the sign-off command's early checks and the
project's floorplan, scan and four-state checks on the placed design. It takes
about 40 minutes, most of it in the mutant check. `make` alone rebuilds every
result from the committed files, through the merged GDS. `make signoff`
rebuilds the layout and runs the whole sign-off and the project's checks of
the routed design.

## Tools

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), OpenROAD, KLayout, Verilator, Python 3 with NumPy, GNU make,
and the IHP SG13G2 PDK under `$PDK_ROOT`. Synthesis, placement and routing,
simulation and the equivalence check run on the tools named in
[tools/README.rst](tools/README.rst), which gives their versions and which one
runs each step.

## Contents

The repository holds one design, as listed in the following table.

| Path | Content |
|---|---|
| `doc/` | Specification, interface, design review, test plan, constraints, layout picture |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model and the case generator |
| `tb/` | Chip testbench (`tb/dpd_tb.sv`) and unit testbenches (`tb/unit/`) |
| `tests/` | Generated cases and the project's own check benches |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | Floorplan, pads, power grid, scan, placement, clock tree, routing, ECO and GDS scripts |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's checks and the CI and sign-off make rules |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of layout runs and a record of each run that decided something |
