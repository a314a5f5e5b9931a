# Chitinar-DPD

Chitinar-DPD is the position decoder of a camera pen. It takes 128x128 8-bit
frames from the pen's tip camera, extracts the printed dots, fits their grid
and perspective, reads one 2-bit symbol per dot and decodes the symbols into
the absolute page position of each frame, as 20-bit x and y. A host reads
results, registers and memory BIST over an SPI slave and gets one interrupt per
decoded frame. The chip, `dpd_chip`, is built in IHP SG13G2 at 115.2 MHz: one
flat core with seven SRAMs inside a 50-pad ring.

![Placed chip with its standard cells coloured by unit (legend in the picture), the seven SRAMs and the pad ring, drawn by make picture from the layout of commit dc0101a](doc/layout.png)

`doc/layout_wiring.png` shows the Metal4 wiring of the same layout.

## Status

**Release 1.0** is commit 1e12371, tagged `v1.0`. On a fresh clone of it,
with an empty build folder, `make signoff SIGNOFF_RELEASE=--release` rebuilt
the chip from the committed files to the merged GDS and the hand-off views,
ran the whole sign-off of `dpd_chip` under the release bars (SIGNOFF PASS,
31 checks passed, three had nothing to judge) and beside it the project's
checks of the routed chip, the floorplan and the pinout checks. It then
built the LED ECO and ran its whole sign-off under the release bars
(`signoff/dpd_chip_eco.toml`, SIGNOFF PASS, 32 passed), its layer and view
checks, and memory BIST over SPI on both final netlists, with and without a
planted fault. Everything passed, and make ended with status 0 after 118
minutes (`runs/release_1_0.rst`, run release_1_0). The sign-off command
writes no record in a release run, so its record check compared the figures
with those that run signoff_one_piece wrote into `runs/signoff.csv`, and
every one was equal. The figures below come from run release_1_0 unless the
table names another, and `runs/runs.csv` lists every layout run. The
commits after 1e12371 add the release record, the duty-cycle and
port-slack reports and documents. None of them changes the RTL, the constraints or the layout.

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
| Core clock | 8.68 ns (115.2 MHz) | setup slack +1.015 ns at the slow corner, TNS 0 in every mode | release_1_0 |
| Hold | met at the fast corner | +0.084 ns (fast), +0.190 ns (typical), +0.349 ns (slow) | release_1_0 |
| Port budgets (pixel 22.5 ns, SPI 45 ns, `rst_n`/`irq` 40%) | met in every mode | met (slack check 63 of 63 items) | release_1_0 |
| Clock insertion from the `clk` pad | at most 3.5 ns | 2.384 ns at the latest pin, 2.124 ns mean, slow corner | `make check-clock-insertion`, release_1_0 |
| Back-end cycles x lanes | at most 48,000 | 22,838 x 2 = 45,676 | `+test=workload` in release_1_0 |
| Frame rate | at least 500 frames/s | 1,340 frames/s (85,996 cycles a frame) | `+test=workload` in release_1_0 |
| Placed cells | about 55,000 planned (the requirements' 31,000 was an estimate) | 54,844 routed (50,445 at placement), `LANES` = 2 | release_1_0 |
| Die | 2,295 um square, at most 5,267,025 um2 | 2,295 um square, the frozen outline | release_1_0 |
| Starting utilization | 53% | 53.4% at legal placement, 55.9% routed | floorplan check, release_1_0 |
| Static IR drop, 1.25 x the higher load | at most 2% (24 mV) per rail | scan shift binds: VDD 7.59 mV (0.63%), VSS 5.36 mV (0.45%); functional 4.29 / 3.40 mV | `make verify` in release_1_0 |
| Static IR drop, functional load | at most 2% | VDD 0.278% (3.34 mV), VSS 0.221% (2.65 mV) | release_1_0 |
| DRC | clean, no waiver | clean: 591 rules and density under the release bars, all 863 rules on the same layout in signoff_one_piece | release_1_0, signoff_one_piece |
| LVS | clean | clean | release_1_0 |
| Antennas | clean | clean | release_1_0 |
| Routing | no violation, no open net | 0 violations, 0 opens | release_1_0 |
| Spare groups | every cell within 150 um | 131.1 um worst | `make check-spares` in release_1_0 |
| Scan | four chains | 4 chains of 1,687 to 1,688 flops, shift simulated through each | `make verify` in release_1_0 |
| Memory BIST on the final netlists | passes, read over SPI | all seven SRAMs pass on the frozen and the ECO netlist; a planted fault in `u_dots_ram1` is read as that SRAM's failure alone | `make bist-record bist-fault` in release_1_0, `runs/bist_final.rst` |
| RTL against the final netlist | equal | 6,514 of 6,766 registers proved, the rest equal over 64 random runs | release_1_0 |
| Coverage | 90% lines and branches | 97.8% lines, 97.2% branches | release_1_0 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | release_1_0 |
| Metal-only LED ECO | base layers equal to the frozen GDS | SIGNOFF PASS with the frozen table (0 cells added or moved, 3 nets rerouted); only Metal2 to Metal5 and their vias differ from the frozen GDS | release_1_0 (ECO) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built for the chip and the ECO by `make views`; the committed LEF and Liberty files equal a fresh build | `make views` and the rebuilt check (4 of 4 for each) in release_1_0 |
| CI | within 20 minutes | 473 s (7.9 min) at commit 21d8640; 545 s at ec0aa4b beside a whole sign-off run | `.ci/run` on a fresh clone with an empty HOME |

## Open items

The design is signed off, and `signoff/pending` holds no row. The following
items are open or are limits of the design.

- Under the release bars the DRC check runs 591 rules, without the kit's
  extra rules for designs of over 10,000 cells. Those ran only in the
  ordinary run signoff_one_piece, which passed all 863 on the same layout.
  A release run cannot write the record, so release 1.0 was judged against
  the figures of that run.
- The grid fitter is about three times its planned size, so the chip holds
  about 55,000 cells against the first estimate of 31,000. Its serial work of
  about 4,900 cycles lets only `LANES` = 2 meet the back-end budget, which
  the requirements accept (2 to 6 lanes) and which 2 lanes meet.
- In the model, 3.5% of strongly tilted random frames carry a wrong symbol,
  which the decoder mostly reports as an undecodable frame.
- The testbench does not start a table rebuild in the middle of a decode.
- Four mutants of the all-module draw and one of the control draw survive,
  none visible at the pins (test plan, section 7). The all-module draw
  catches 26 of 30, exactly the bar.
- The sign-off antenna check cannot see the output pads' inputs, whose LEF
  gives no gate area. Each of them carries a diode.
- The flow's own extraction gives the long clock trunk nets 40 to 95% less
  wire resistance than the extraction of the insertion check, so the flow's
  timing may be optimistic on long wires. Sign-off extracts afresh.
- The sign-off timer has no coupling analysis. Crosstalk is bounded only by
  the project's own timing with coupling grounded at Miller factors of 0 and
  2 (``make crosstalk-report``), which the flow's ECO stage repairs against.
  No timing windows and no noise glitches are analysed.
- The host registers lie north of the core's centre, not at the east edge
  that the floorplan plans for the host interface.
- The timing models carry the output pad cell's own limits (2.1 pF), below a
  10 pF board load, give the I/O supply the core voltage, and hold none of
  the chip's exceptions, which the integrator applies (integration notes,
  section 10). The three SPEF views are equal, because the kit's extraction
  rules hold one corner.
- The BIST record runs without delays and plants only single stuck-at cells.
- The duty cycle of `clk` was timed from 20% to 80% in functional mode alone
  (`make duty-cycle-report`), by the timer, without the pad's and the
  board's own distortion.

## Building and testing

The test command, which CI runs on every landing, is

    make -k -j 4 --output-sync=target ci

It checks that the model's cases are current, runs the sign-off command's
lock, design, bench, coverage and mutant checks and every unit testbench, runs
the layout flow through global placement with an equivalence check of its
netlist against the RTL, and runs the sign-off command's early checks and the
project's floorplan, scan and four-state checks on the placed design. The
steps run side by side, and the mutant check takes most of the time. CI
passed in 473 seconds on a fresh clone of commit 21d8640 with an empty HOME,
and in 545 seconds at ec0aa4b while a whole sign-off run went on beside it. `make`
alone rebuilds every result from the committed files, through the merged GDS
and the hand-off views of the chip and of the LED ECO.

`make signoff` rebuilds the layout and runs the whole sign-off of the chip,
beside it the project's checks of the routed design and the pinout check,
then builds the LED ECO and runs its whole sign-off, layer comparison and
view check, and last runs memory BIST over SPI on both final netlists, with
and without a planted fault. `SIGNOFF_RELEASE=--release` adds the release
bars to both whole runs. Each whole run takes 75 to 100 minutes at three
jobs, and the two overlap.

Other targets are listed in the following table.

| Target | Result |
|---|---|
| `make views` | Hand-off views of the chip (`build/views/chip`) and of the ECO (`build/views/eco`): GDS, netlists with and without physical cells, SPEF and Liberty for each corner, SDC for each mode, abstract LEF. The LEF and Liberty files are kept in `views/`, and each whole run proves them equal to a fresh build |
| `make led-eco` | The LED ECO alone, to its merged GDS |
| `make pinout`, `make check-pinout` | The pinout table `doc/pinout.rst` from the final GDS and DEF, and its comparison with the committed table |
| `make bist-record`, `make bist-fault` | Memory BIST over SPI on both final netlists, and the run with one planted SRAM fault |
| `make clock-tree-report` | Skew, insertion and trunk wires of `clk` on the final layout |
| `make port-slack-report` | Worst setup and hold slack of each port group at the slow and fast corners (after `make signoff`) |
| `make duty-cycle-report` | Worst setup and hold slack of the final layout with the high phase of `clk` at 20 to 80% of its period, and the duty-cycle range that the sign-off run's pulse widths leave (after `make signoff`) |
| `make picture` | The layout pictures in `doc/` |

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
| `doc/` | Specification, interface, integration notes and pinout, design review, test plan, layout pictures |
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
| `views/` | The committed abstract LEF and timing models of the chip and of the ECO, generated by `make views` |
| `runs/` | Table of layout runs and a record of each run that decided something |
