# Chitinar-DPD

Chitinar-DPD is the position decoder of a camera pen. It takes 128x128 8-bit
frames from the pen's tip camera, extracts the printed dots, fits their grid
and perspective, reads one 2-bit symbol per dot and decodes the symbols into
the absolute page position of each frame, as 20-bit x and y. A host reads
results, registers and memory BIST over an SPI slave and gets one interrupt per
decoded frame. The chip, `dpd_chip`, is built in IHP SG13G2 at 115.2 MHz: one
flat core with seven SRAMs inside a 50-pad ring.

![Routed chip with its pad ring, SRAMs and Metal4 wiring, drawn by make picture from the layout of commit 47c1d43](doc/layout.png)

## Status

`dpd_chip` is **signed off**: `make signoff` on a fresh clone of commit
55d8043 rebuilt the chip from the committed files to the merged GDS, and the
whole run of the sign-off command ended SIGNOFF PASS (29 checks passed, five
had nothing to judge), with its figures recorded in `runs/signoff.csv`. The
project's own checks of the routed chip passed on the same build, after the
floorplan check was mended (it took the output pads' antenna diodes for
pads). The LED ECO (`signoff/dpd_chip_eco.toml`) is signed off as well, by a
whole run on a fresh clone of 416954f. The figures below come from the
chip's run (`runs/signoff_clean_rebuild.rst`) unless the table names another.
`runs/runs.csv` lists every layout run.

**RTL freeze** is declared at commit 79ce8c1, the last commit that touched
`rtl/`. From here on an RTL change needs a reason from a report, a review or
a failing test. The LED ECO changes the RTL only as a patch in `eco/`.

The chip is one flat level with no hardened partition, so the sign-off
command times it whole and the project's flat timing across a hierarchy does
not apply.

The following table gives each target of the specification against the
measured result.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.68 ns (115.2 MHz) | setup slack +1.016 ns at the slow corner, TNS 0 in every mode | whole sign-off |
| Hold | met at the fast corner | +0.084 ns (fast), +0.190 ns (typical), +0.349 ns (slow) | whole sign-off |
| Port budgets (pixel 22.5 ns, SPI 45 ns, `rst_n`/`irq` 40%) | met in every mode | met (slack check 63 of 63 items) | whole sign-off |
| Clock insertion from the `clk` pad | at most 3.5 ns | 2.384 ns at the latest pin, 2.124 ns mean, slow corner | `make check-clock-insertion`, whole sign-off |
| Back-end cycles x lanes | at most 48,000 | 22,838 x 2 = 45,676 | `+test=workload` |
| Frame rate | at least 500 frames/s | 1,340 frames/s (85,996 cycles a frame) | `+test=workload` |
| Placed cells | about 31,000 (estimate) | 54,844 routed (50,445 at placement), `LANES` = 2 | whole sign-off |
| Starting utilization | 53% | 53% at legal placement, 55.9% routed | layout flow, whole sign-off |
| Static IR drop, 1.25 x the higher load | at most 2% (24 mV) per rail | scan shift binds: VDD 7.59 mV (0.63%), VSS 5.36 mV (0.45%); functional 4.29 / 3.40 mV | `make verify` |
| Static IR drop, functional load | at most 2% | VDD 0.278% (3.34 mV), VSS 0.221% (2.65 mV) | whole sign-off |
| DRC | clean, no waiver | clean (863 rules and density) | whole sign-off |
| LVS | clean | clean (143,680 instances, 55,204 nets) | whole sign-off |
| Antennas | clean | clean | whole sign-off |
| Routing | no violation, no open net | 0 violations, 0 opens | whole sign-off |
| Spare groups | every cell within 150 um | 131.1 um worst | `make check-spares` |
| Scan | four chains | 4 chains of 1,687 to 1,688 flops, shift simulated through each | `make verify` |
| Memory BIST on the final netlist | passes | passes (259,600 cycles) | `make verify` |
| RTL against the final netlist | equal | 6,514 of 6,766 registers proved, the rest equal over 64 random runs | whole sign-off |
| Coverage | 90% lines and branches | 97.8% lines, 97.2% branches | whole sign-off |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | whole sign-off |
| Metal-only LED ECO | base layers equal to the frozen GDS | signed off: SIGNOFF PASS with the frozen table (0 cells added or moved, 3 nets rerouted); only Metal2 to Metal5 and their vias differ from the frozen GDS | `make signoff-eco` at 416954f, `runs/eco_led.rst` |

## Open items

The design is signed off, and the remaining items stand in `signoff/pending`
or in the test plan:

- The grid fitter is about three times its planned size, so the chip holds
  about 55,000 cells instead of the estimated 31,000, and its serial work of
  about 4,900 cycles lets only `LANES` = 2 meet the back-end budget.
- The locked limits give a planned size of 62,000 cells, twice the
  specification's estimate of 31,000.
- In the model, 3.5% of strongly tilted random frames carry a wrong symbol,
  which the decoder mostly reports as an undecodable frame.
- The testbench does not start a table rebuild in the middle of a decode.
- The sign-off antenna check cannot see the output pads' inputs, whose LEF
  gives no gate area. Each of them carries a diode.
- `make signoff` has not yet run end to end in one piece with the LED ECO in
  it: the chip's run (55d8043) and the ECO's `make signoff-eco` (416954f) ran
  from fresh clones one after the other, and each target's one failure lay in
  a project check, mended since (13175d1, 310b100). The equivalence
  reference that CI proves the placed netlist against was renamed after these
  runs (3b46562), which leaves the layout as it was.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It checks that the model's cases are current, runs the sign-off command's
lock, design, bench, coverage and mutant checks and every unit testbench, runs
the layout flow through global placement with an equivalence check of its
netlist against the RTL, and runs the sign-off command's early checks and the
project's floorplan, scan and four-state checks on the placed design. It takes
about 30 minutes, most of it in the mutant check. `make` alone rebuilds every
result from the committed files, through the merged GDS. `make signoff`
rebuilds the layout and runs the whole sign-off and the project's checks of
the routed design, then builds the LED ECO and runs its whole sign-off and
layer comparison (`make signoff-eco`; `make led-eco` builds the ECO alone).
The two whole runs take about 95 and 85 minutes at three jobs.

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
| `eco/` | The LED ECO: RTL and testbench patches, its layout stage and make rules |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's checks and the CI and sign-off make rules |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of layout runs and a record of each run that decided something |
