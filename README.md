# Chitinar-DPD

Chitinar-DPD is the position decoder of a camera pen. It takes 128x128 8-bit
frames from the pen's tip camera, extracts the printed dots, fits their grid
and perspective, reads one 2-bit symbol per dot and decodes the symbols into
the absolute page position of each frame, as 20-bit x and y. A host reads
results, registers and memory BIST over an SPI slave and gets one interrupt per
decoded frame. The chip, `dpd_chip`, is built in IHP SG13G2 at 115.2 MHz: one
flat core with seven SRAMs inside a 50-pad ring.

![Placed chip with its standard cells coloured by unit (legend in the picture), the seven SRAMs and the pad ring, drawn by make picture from the layout of run signoff_gfit_views (commit d58a206), whose final DEF equals that of run signoff_gfit (commit dde3a8e)](doc/layout.png)

`doc/layout_wiring.png` shows the Metal4 wiring of the same layout.

## Status

**Release 1.2** is commit 3afa587 and is the signed-off release. It cuts
the chip's power with register clock gates, which synthesis puts in place of
the hold multiplexers of every enable that four or more bits share, with the
RTL and the function at the pins unchanged (Chitinar-DPD Specification,
section 13; runs power_breakdown_1_1, clock_gating and power_breakdown_1_2),
on a 2,212 um outline derived from the smaller netlist. On a fresh clone of
commit 3afa587, with an empty build folder, `make signoff
SIGNOFF_RELEASE=--release` rebuilt the chip from the committed files, ran
the whole sign-off of `dpd_chip` and of the LED ECO (`dpd_chip_eco`) under
the release bars, both SIGNOFF PASS, the project's checks and memory BIST on
both final netlists, and ended with status 0 in 183 minutes
(`runs/release_1_2.rst`, run release_1_2). Its final DEF files equal those
of the ordinary run signoff_1_2 byte for byte. The clone had no copy of the
locked limits beside it, so those two runs left the lock check out; both
whole runs were made again on the release's build with the locked files in
place, under the release bars, and gave SIGNOFF PASS with the lock check
passed (3 of 3 items for the chip, 2 of 2 for the ECO) and the same
figures. The workload power fell
from release 1.1's 30.47 mW to 18.80 mW, and the average at 500 frames/s
from 20.06 mW to 10.06 mW.

Release 1.1 is commit 89d7254 (run release_1_1) and release 1.0 commit
1e12371 (run release_1_0).

**The design on main** differs from release 1.2 by three RTL changes and by
the layout's SRAM observation stage of the release 1.3 work. It is signed
off at commit dde3a8e: on a fresh clone with an empty build folder and the
locked files beside it, `make signoff` rebuilt the layout from synthesis and
ran the whole sign-off of `dpd_chip` and of the LED ECO, both SIGNOFF PASS
(runs signoff_gfit and signoff_gfit_eco, `runs/signoff_gfit.rst`), with the
project's checks of the routed chip. The run before it, on commit d58a206
(run signoff_gfit_views), built the same final DEF files and netlists byte
for byte and failed only its rebuilt check, because the committed hand-off
views were those of the layout before; commit dde3a8e rebuilt them. Memory
BIST over SPI and the scan patterns were run on both final netlists in the
clone of run signoff_gfit_views (`make bist-record bist-fault` and `make
patterns patterns-self-check patterns-power`, all passed). Run
signoff_gfit's make also passed memory BIST on both final netlists, and was
then stopped at its pattern targets, which repeat those on the same
netlists, so that the change could land within the session; no step before
them failed.
Main is not a release.

- The grid fitter's stage 0 keeps a dot only within 90/256 of its grid
  point, the test of stages 1 to 3, and its last stage leaves out every dot
  whose two offsets in the stage-3 map differ by less than 16/256, in the
  RTL and the model alike (commit ca2c855, Chitinar-DPD Specification,
  section 2.3.7). Before, the initial map could put a row of dots of index 3
  at index 2, which stage 0 kept, so the frame was read on a wrong lattice,
  and the stage-3 map, fitted to grid points, could turn the larger offset
  of a corner dot the wrong way, which the last fit then followed. In the
  model, clean frames now read every symbol: 20,000 exact dot lists (7 with
  289 wrong symbols before) and 22,000 rendered frames (9 with 374 before),
  and no rendered clean frame decodes to a wrong position (1 before). The
  clean chip cases `frame_a`, `frame_b` and `frame_c` and the grid fitter's
  unit cases 48 to 50 fail on the RTL before the change. Under the full
  conditions of the robustness section the change costs failed fits: 6 of
  600 (none before), 24 frames with a wrong symbol (21 before), while the
  symbol errors fall from 87 to 43 (run gfit_clean_stages). No cycle count
  changed.
- The blob extractor drops every blob that an edge of the frame cuts, that
  is every blob with a dark pixel in the first line, the first or last
  column, or the frame's last line, also in frames of fewer than 128 lines
  (commit 5eb8721, Chitinar-DPD Specification, section 2.2.4). A dot whose
  centre lay outside the image used to be read from its visible part, whose
  centroid lay up to 2 pixels off, so a clean frame could decode to a wrong
  position. The unit case `cut` (14 of 14 runs pass) and the chip-level
  bench `chip_edge` (5 of 5 frames pass) fail on the RTL before the change,
  the latter with POS_X 46739 in place of 29843 and three more frames at
  wrong positions. In the model the wrong positions of clean rendered
  frames fell from 5 to 1 of 10,000 and from 8 to 0 of 12,000 (run
  model_clean_frames_cut).
- The BIST controller's `busy` stays high in the cycle of its `done` strobe
  (commit aff0f38), so that the BIST register and STATUS never read idle
  between the end of BIST and the rebuild of the tables.

The chip bench and its case files are locked, and their expected results
hold the chip's results with cut blobs dropped. Two locked frames no longer
reach the faults that they were chosen for: margin1 misses bit 5 of lane
0's negated operand, and margin2 misses the row search's window of row 5,
columns 0 to 8. The chip bench alone therefore catches 24 of the 30 mutants
of the sign-off draw over all modules, under the bar of 26 (run
mutants_cases). Replacement frames with their expected results stand in
`tests/cases/replacement` for the locked copies (margin1's is seed 17,679
of the case generator since the grid fitter's change). The single-frame chip
bench `edge_tb` runs them, the six edge-cut frames and the three clean
frames, and the sign-off command counts it as an extra bench, with which the
draw catches 26 of 30. A release run does not count an
extra bench, so release 1.3 waits for the locked copies to be replaced
(Chitinar-DPD Test Plan, section 7).

The layout was built anew from synthesis for the grid fitter's change, with
no metal ECO (final DEF MD5 480a02404686a4e0b96a6a0f88cf4eb7, views
committed in dde3a8e). Setup slack is +0.890 ns at the slow corner and hold
+0.107 ns at the fast corner, and sign-off gives the workload 18.93 mW.

**Release 1.3**, the production scan test, is in progress and not yet
released, so release 1.2 stays the signed-off release. Stuck-at patterns of
the project's own generator (`dft/`) reached 95.6% test coverage on release
1.2's netlist, because 12,579 faults lay in the logic and hold cells in
front of the SRAMs, which the patterns could not see (run atpg_1_2). A
layout stage therefore observes the SRAM inputs in test mode, through a mux
in front of each read-data register and XOR gates tapped at the macro pins
(commit 1fa1203, Chitinar-DPD Specification, section 10.4), with the RTL
unchanged. On main's layout (the clone of run signoff_gfit_views, whose
final netlists equal those of run signoff_gfit) the delivered sets reach
98.98% test coverage uncollapsed and 98.88% collapsed on both the chip and
the ECO, with every redundant fault proved and the proof checked, and every
pattern of each STIL file passes the four-state bench on its final netlist;
every shift and capture window stays under 4.8 mV of static IR drop at 1.25
times its load, below the scan IR case. The planted-fault cross-check was
not run on this layout; on the layout before the grid fitter's change all
100 planted faults that the generator calls detected failed the bench at
the pattern it names, and the 31 others passed (run cross_check_cut). The
release run is open (see the open items). The following table gives the
scan test figures of `make patterns patterns-self-check patterns-power` in
the clone of run signoff_gfit_views unless a row names another.

| Figure | `dpd_chip` | `dpd_chip_eco` |
|---|---|---|
| Faults, uncollapsed / collapsed | 313,622 / 224,037 | 313,622 / 224,035 |
| Stuck-at test coverage, uncollapsed / collapsed (target 98%) | 98.98% / 98.88% | 98.98% / 98.88% |
| Fault coverage, uncollapsed / collapsed | 95.12% / 93.61% | 95.12% / 93.61% |
| Redundant faults proved, collapsed | 690 of 690 | 690 of 690 |
| Patterns, adjacent fill (random fill) | 1,743 (1,740) | 1,779 (1,783) |
| Test time at 25 MHz | 108.2 ms | 110.4 ms |
| STIL bench, four states, every unmasked strobe | PASS, 10,823,034 strobes | PASS, 11,046,702 strobes |
| Planted faults that fail the bench, of those called detected (cross_check_cut, earlier layout) | 100 of 100 | 100 of 100 |
| Worst shift window, adjacent fill: power with the pads, IR at 1.25x (VDD, VSS) | 30.28 mW, 3.80 / 2.75 mV | 30.38 mW, 3.80 / 2.75 mV |
| Worst capture, adjacent fill: power with the pads, IR at 1.25x (VDD, VSS) | 36.33 mW, 4.59 / 3.23 mV | 37.96 mW, 4.74 / 3.40 mV |
| Scan IR case (VDD, VSS) | 8.49 / 5.39 mV | 8.49 / 5.39 mV |

The main figures are given in the following table.

| Figure | Release 1.0 (1e12371, release_1_0) | Release 1.1 (89d7254, release_1_1) | Release 1.2 (3afa587, release_1_2) | Main (dde3a8e, signoff_gfit) |
|---|---|---|---|---|
| Grid fitter `u_gfit`, synthesized cells | 25,125 | 18,817 | 16,898 | 16,918 |
| Chip, synthesized cells (sign-off count) | 45,829 | 39,256 | 32,358 | 32,410 |
| Register clock gates, registers behind them | 0 | 0 | 857, 3,832 of 6,177 | 858, not counted |
| Placed cells, routed cells | 50,445, 54,844 | 43,378, 48,385 | 36,829, 43,401 | 36,761, 45,372 |
| Die | 2,295 um square, 5,267,025 um2 | 2,238 um square, 5,008,644 um2 | 2,212 um square, 4,892,944 um2 | 2,212 um square, 4,892,944 um2 |
| Utilization, placement / routed | 53.42% / 55.86% | 53.42% / 56.30% | 53.71% / 57.30% | 53.75% / 58.38% |
| Setup slack, slow corner (func, bist) | +1.015 ns | +1.069 ns | +1.063 ns | +0.890 ns |
| Setup slack, shift, slow corner | +15.774 ns | +15.586 ns | +14.278 ns | +15.366 ns |
| Hold slack, fast corner | +0.084 ns | +0.133 ns | +0.112 ns | +0.107 ns |
| Decode cycles x lanes | 45,676 | 46,418 | 46,418 | 46,154 |
| Frame rate | 1,340 frames/s | 1,340 frames/s | 1,340 frames/s | 1,339 frames/s |
| Power, workload, typical corner (sign-off) | 30.88 mW | 30.47 mW | 18.80 mW | 18.93 mW |
| Power, decode of one frame / frame period / idle | not measured | 50.29 / 33.32 / 17.89 mW | 33.29 / 20.00 / 9.87 mW | not measured on this layout |
| Power, scan shift | not measured | 48.19 mW | 44.77 mW | not measured on this layout |
| Core power at 500 frames/s | not measured | 20.06 mW | 10.06 mW | not measured on this layout |
| Static IR drop, functional (VDD, VSS) | 0.278%, 0.221% | 0.284%, 0.219% | 0.159%, 0.129% | 0.243%, 0.134% |
| Static IR drop, scan shift x 1.25 (VDD, VSS) | 7.59 mV, 5.36 mV | 7.69 mV, 6.10 mV | 9.29 mV, 4.77 mV | 8.49 mV, 5.39 mV |
| Clock insertion, latest pin | 2.384 ns | 2.117 ns | 2.487 ns | 2.409 ns |
| Clock tree buffers, spread over all clock pins | not measured | 1,266, 0.113 ns | 2,463, 0.375 ns | not counted on this layout |
| Spare distance | 131.1 um | 125.6 um | 121.6 um | 123.8 um |
| Coverage, lines / branches | 97.8% / 97.2% | 98.4% / 98.0% | 98.4% / 98.0% | 98.5% / 97.8% |
| Mutants, all / control | 26 of 30, 19 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30 (24 by the chip bench alone), 18 of 20 |

The windows and scan-shift power come from `make power-windows` (run
power_breakdown_1_1 for release 1.1, and for release 1.2 run
power_breakdown_1_2 and the same target in the release's clone, which gave
the same figures), the clock tree buffers and spread from `make
clock-tree-report`, and the rest of each column from the run that heads it.
On main's layout these report targets were not run again. Main's grid
fitter count comes from the synthesis's units report, and its registers
behind the clock gates were not counted. Main's mutant figures count the single-frame
chip bench beside the chip bench (see the status above).

**RTL freeze** held at commit 86ebddc through releases 1.1 and 1.2, and was
lifted after them for three changes, the BIST controller's `busy` held
through `done` (commit aff0f38), cut blobs dropped in the blob extractor
(commit 5eb8721) and the grid fitter's stage tests (commit ca2c855, now the
last to touch `rtl/`). Release 1.0
froze the RTL at commit 79ce8c1, and release 1.1 lifted that freeze for the
grid fitter and its submodules, for the reason that the units report gives.
Release 1.2 changes no RTL file. The LED ECO changes the RTL only as a patch
in `eco/`.

The chip is one flat level with no hardened partition, so the sign-off
command times it whole and the project's flat timing across a hierarchy does
not apply.

The following table gives each target of the specification against the
result of main (commit dde3a8e), from its sign-off run signoff_gfit
unless the row names another run. Release 1.2's figures are in
`runs/release_1_2.rst`, release 1.1's in `runs/release_1_1.rst` and release
1.0's in `runs/release_1_0.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.68 ns (115.2 MHz) | setup slack +0.890 ns at the slow corner, TNS 0 in every mode, every clock gate's check met (slack check 63 of 63 items) | signoff_gfit |
| Hold | met at the fast corner | +0.107 ns (fast), +0.194 ns (typical), +0.331 ns (slow) | signoff_gfit |
| Port budgets (pixel 22.5 ns, SPI 45 ns, `rst_n`/`irq` 40%) | met in every mode | met (slack check 63 of 63 items); `make port-slack-report` not run on this layout | signoff_gfit |
| Clock insertion from the `clk` pad | at most 3.5 ns | 2.409 ns at the latest pin, 2.261 ns mean at the port registers, slow corner | `make check-clock-insertion` in signoff_gfit |
| Workload power (power recovery of release 1.2) | at most 24.4 mW at the typical corner, 20% below release 1.1 | 18.93 mW, 38% below release 1.1's 30.47 mW | signoff_gfit |
| Back-end cycles x lanes | at most 48,000 | 23,077 x 2 = 46,154 (goal check passed) | signoff_gfit |
| Frame rate | at least 500 frames/s | 1,339 frames/s (86,020 cycles a frame, goal check passed) | signoff_gfit |
| Synthesized cells (release 1.2) | at most release 1.1's 39,256 | 32,410 | signoff_gfit |
| Grid fitter cells | at most 17,500 in the chip's synthesis (area recovery of release 1.1) | 16,918 | units report of signoff_gfit |
| Placed cells | nearest 31,000 within the budget, `LANES` 2 to 6 | 45,372 routed (36,761 at placement), `LANES` = 2; 4 lanes missed the back-end budget in release 1.1 | signoff_gfit, lanes_1_1 |
| Die | square, from the netlist at 53%, at most 5,267,025 um2 | 2,212 um square, 4,892,944 um2 | signoff_gfit |
| Starting utilization | 53% | 53.75% at legal placement, 58.38% routed | floorplan check, signoff_gfit |
| Static IR drop, 1.25 x the higher load | at most 2% (24 mV) per rail | scan shift binds: VDD 8.49 mV (0.71%), VSS 5.39 mV (0.45%); functional 3.70 / 2.05 mV; the decode window was not run on this layout | `make verify` in signoff_gfit |
| Static IR drop, functional load | at most 2% | VDD 0.243% (2.91 mV), VSS 0.134% (1.61 mV) (ir check 2 of 2 items) | signoff_gfit |
| DRC | clean, no waiver | clean (drc check 3 of 3 items, the kit's deck of 863 rules and density) | signoff_gfit |
| LVS | clean | clean (lvs check 26 of 26 items) | signoff_gfit |
| Antennas | clean | clean | signoff_gfit |
| Routing | no violation, no open net | 0 violations, 0 of 44,399 signal nets open | signoff_gfit |
| Spare groups | every cell within 150 um | 123.8 um worst | `make check-spares` in signoff_gfit |
| Scan | four chains, every clock gate open in shift | 4 chains of 1,550 to 1,551 flops, shift simulated through each; 858 register gates on `scan_en`, 5 unit gates on `test_mode` | `make verify`, floorplan check in signoff_gfit |
| Memory BIST on the final netlists | passes, read over SPI | all seven SRAMs pass on the frozen and the ECO netlist (0x00000003); a planted fault in `u_dots_ram1` is read as that SRAM's failure alone (0x00001001) | `make bist-record bist-fault` in the clone of signoff_gfit_views, on the netlists of signoff_gfit |
| RTL against the final netlist | equal | passed (rtl 7 of 7 items), 173 of 20,131 compare points (register next states) resting on 64 random runs of 20,000 cycles, with `scan_en` and the observation muxes' selects held at 0 | signoff_gfit |
| Chip bench | every run passes | 10 of 10 runs from the project's root and 14 single frames (bench check 14 of 14 items), and on the synthesized and final netlists (20 of 20) | signoff_gfit |
| Coverage | 90% lines and branches | 98.5% of lines, 97.8% of branches | signoff_gfit |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 18 of 20 with the single-frame chip bench beside the chip bench; 24 of 30 by the chip bench alone, under the bar (open) | signoff_gfit |
| Metal-only LED ECO | base layers equal to the frozen GDS | frozen table 11 of 11; only the routing layers differ from the frozen GDS | signoff_gfit_eco |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built for the chip and the ECO by `make views`; the committed LEF and Liberty files (commit dde3a8e) equal a fresh build | rebuilt check (4 of 4) in signoff_gfit |
| Stuck-at test coverage (release 1.3) | at least 98% on both final netlists | 98.98% uncollapsed, 98.88% collapsed, on both | `make patterns` in the clone of signoff_gfit_views, on the same layout |
| Crosstalk bound (the project's own analysis) | setup and hold at least 0 with coupling at Miller factors 2 (setup, slow) and 0 / 2 (hold, fast) | not run on this layout; +0.569 ns setup, +0.114 ns hold on the layout of signoff_cases | `make crosstalk-report` in the clone of signoff_cases |
| CI | within 20 minutes | 573 s (9.6 min) at commit c3aac94; later commits change only documents | `.ci/run` on a fresh clone with an empty HOME |

## Open items

Release 1.2 is the last signed-off release, and main is signed off at
commit dde3a8e (runs signoff_gfit and signoff_gfit_eco). The following
items are open or are limits of the design.

- The locked chip frames margin1 and margin2 no longer reach the faults
  that they were chosen for (bit 5 of lane 0's negated operand, and the
  valid flag of cell (8, 5) in the row search's window of row 5, columns 0
  to 8), because their dots changed when cut blobs were dropped (run
  faults_cases). The chip bench alone catches 24 of 30 mutants of the
  all-module draw, under the bar of 26 (run mutants_cases). The replacement
  frames in `tests/cases/replacement` (margin1 from seed 17,679 of the case
  generator, margin2 from pose 6,726 of `tb/gen_margin2.py`) catch both
  faults, and with them in `edge_tb`, an extra bench of the sign-off
  command, the draw catches 26 of 30. A release run does not count an extra
  bench, so its mutant check fails until the locked copies are replaced.
- The blob extractor's label counter is not exercised across a wrap: bit 8
  of its fresh-label count stuck at 0 passes every case, before and after
  cut blobs were dropped (run faults_cases).
- The grid fitter's new stage tests fail 6 of the 600 fits of the
  robustness section's full conditions, where none failed before, and leave
  24 frames with a wrong symbol, where 21 held one, so two figures that the
  specification stated got worse; symbol errors fell from 87 to 43. Four of
  the six are frames tilted 17 to 25 degrees that were read without error
  before: fewer of their dots pass stage 0's test and the later stages
  settle on a worse map. On 4,000 further poses failed fits rose from 6 to
  45, and wrong symbols fell from 2,557 to 294. No rule tried kept every
  figure (run gfit_clean_stages, section 8).
- With the grid fitter's change the edge-cut frame `last_column` no longer
  shows that cut blobs of the last column can move a decoded position; its
  bench still catches a lost rule by the dot count, and `last_column_2`
  moves the position with those cut blobs kept alone (run
  gfit_clean_stages).
- Registers draw 5.65 mW of the 19.16 mW whole workload window in `make
  power-windows` on the layout of run signoff_cases (not run on main's
  present layout), among them those that keep their clock:
  those without an enable, such as the SRAM wrappers'
  read-data registers (320, clocked in every cycle), and those whose enable
  is shared by fewer than four bits, such as the symbol reader's 2-bit
  symbols (302). The clock tree draws 5.8 mW, and the pads 3.6 mW.
- Sign-off's workload power on main's layout is 18.93 mW, 0.13 mW above
  release 1.2's 18.80 mW; the layout of run signoff_cases read 19.03 mW and
  the one before the cut-blob change (run signoff_bist_end) 19.33 mW. The
  cause of the rise over release 1.2 was not traced. The functional IR drop
  on `VDD` rose from 0.158% (signoff_cases) to 0.243%, also not traced.
- The clock tree builder gives each gated bank a leaf buffer of its own, so
  the tree held 2,493 cells against release 1.1's 1,266 buffers on the
  layout of run signoff_cases, with a spread over all clock pins of
  0.163 ns; the report was not run on main's present layout (Chitinar-DPD
  Specification, section 10.3).
- The scan-shift IR drop on `VDD` at 1.25 times the load rose from 7.69 mV
  (release 1.1) to 9.29 mV (release 1.2), and is 8.49 mV on main's layout
  with the observation stage, under the 24 mV limit.
- On the layout of the cut-blob change the clock-tree and ECO stages put in
  844 and 1,115 hold buffers, against 678 and 910 before it, and the final
  layout held 1,498 more cells; setup slack fell from +1.144 to +0.891 ns.
  The cause was not traced (`runs/signoff_cut.rst`), and the hold buffers
  of main's present layout were not counted.
- Release 1.3 is not yet run: the release run from a fresh clone under the
  release bars, with the patterns inside, is open. The test power of the
  ECO's random-fill set is not measured.
- On the earlier layout, about 270 hold cells that the routing stage adds in
  front of SRAM inputs after the observation taps stayed unobserved (about
  1,080 faults, run patterns_1_3), as do the tie cells of unused SRAM
  inputs (618) and the enable logic of the five unit clock gates, which
  `test_mode` holds open. On main's layout 1,753 faults (uncollapsed) lie
  behind the SRAMs (UB); their cells were not listed again.
- No bench runs the BIST steps after the STIL file's exit sequence.
- The chip holds 45,372 routed cells against the requirements' estimate of
  31,000. Only `LANES` = 2 meets the back-end budget (run lanes_1_1).
- Under the release bars the DRC check runs 591 rules, without the kit's
  extra rules for designs of over 10,000 cells. The ordinary runs pass all
  863 (signoff_one_piece, signoff_1_1, signoff_1_2, signoff_bist_end).
- In the model, 4.0% of frames under the full conditions of the
  specification's robustness section (tilt up to 25 degrees, position
  noise, missing dots and speckle) hold at least one wrong symbol
  (Chitinar-DPD Specification, section 2.3.11).
- In the model, clean frames read every symbol and no rendered clean frame
  decodes to a wrong position, but 1 of 10,000 smooth and 7 of 12,000
  sampled clean frames are undecodable: four are ambiguous, three lack 4
  full lines because cut dots left cells empty, and one fails the fit (run
  gfit_clean_stages).
- The testbench does not start a table rebuild in the middle of a decode.
- On main's RTL four mutants of the all-module draw and two of the control
  draw survive, none visible at the pins (test plan, section 7), and the
  all-module draw catches 26 of 30 with the single-frame chip bench beside
  the chip bench, exactly the bar (run signoff_gfit).
- The sign-off antenna check cannot see the output pads' inputs, whose LEF
  gives no gate area. Each of them carries a diode. A strict copy of the
  kit's antenna deck (`make antenna-report`) found no item in either GDS of
  release 1.1 (runs antenna_strict_1_1 and antenna_strict_1_1_eco) or of
  release 1.2's layout (runs antenna_strict_1_2 and antenna_strict_1_2_eco),
  but it counts the pad's own diffusion on its input as protection, so a
  wire into a pad input cannot fail it either. It was not run on main's
  layout.
- On main's layout the flow's worst setup slack at the slow corner reads
  0.129 ns below sign-off's (0.761 against 0.890 ns), as on release 1.2's
  (0.927 against 1.063 ns), because the router's extractor gives short data
  nets more capacitance than sign-off's (run extraction_correlation,
  section 3a). Hold at the fast corner reads 0.109 against 0.107 ns.
- The sign-off timer has no coupling analysis. Crosstalk is bounded only by
  the project's own timing with coupling grounded at Miller factors of 0 and
  2 (`make crosstalk-report`), which the flow's ECO stage repairs against.
  No timing windows and no noise glitches are analysed.
- The host registers lie north of the core's centre. The architecture puts
  them at the east edge, but held there their reset paths failed by 0.39 ns
  in the trials (run floorplan_1_1), so the plan was changed.
- The timing models carry the output pad cell's own limits (2.1 pF), below a
  10 pF board load, give the I/O supply the core voltage, and hold none of
  the chip's exceptions, which the integrator applies (integration notes,
  section 10). The three SPEF views are equal, because the kit's extraction
  rules hold one corner.
- The BIST record runs without delays and plants only single stuck-at cells.
- The integration notes describe release 1.2's layout and name its runs;
  they are not yet rewritten for main's layout.
- The duty cycle of `clk` was timed from 20% to 80% in functional mode alone
  (`make duty-cycle-report`), by the timer, without the pad's and the
  board's own distortion.
- Every step reads the platform's cell Liberty, which sign-off reads, from
  release 1.2 on. The simulations read the kit's Verilog cell models, and
  the pads and SRAMs keep the kit's own Liberty, as sign-off does for them.

## Building and testing

The test command, which CI runs on every landing, is

    make -k -j 4 --output-sync=target ci

It checks that the model's cases are current and that the model reads every
symbol of 20,000 exact clean dot lists, runs the sign-off command's
lock, design, bench, coverage and mutant checks, every unit testbench, runs
the layout flow through global placement with an equivalence check of its
netlist against the RTL, builds the scan pattern generator and runs its unit
tests and those of the redundancy proofs and shift figures, and runs the
sign-off command's early checks and the project's floorplan, scan and
four-state checks on the placed design. The steps run side by side. CI
passed in 573 seconds on a fresh clone of commit c3aac94 with an empty HOME,
with the sign-off checks of the sources SIGNOFF PARTIAL (lock, design,
bench, coverage and mutants passed). `make` alone
rebuilds every result from the committed files, through the merged GDS and
the hand-off views of the chip and of the LED ECO.

`make signoff` rebuilds the layout and runs the whole sign-off of the chip,
beside it the project's checks of the routed design and the pinout check,
then builds the LED ECO and runs its whole sign-off, layer comparison and
view check, and last runs memory BIST over SPI on both final netlists, with
and without a planted fault, and then builds the scan patterns of both
final netlists and runs them in the STIL bench, with the self-check and
the test power. `SIGNOFF_RELEASE=--release` adds the release bars to both
whole runs. Each whole run takes 70 to 170 minutes at three jobs, and the
two overlap. The release runs took 172 minutes in all for release 1.1 and
183 minutes for release 1.2, run signoff_bist_end 128 minutes with the
patterns inside, run signoff_cases 99 minutes to the end of both whole
runs and BIST, with the pattern targets 43 minutes more, and the pattern
targets of run signoff_gfit_views 78 minutes beside another whole run.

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
| `make crosstalk-report` | Worst setup and hold slack with coupling grounded at Miller factors of 2 (setup, slow corner) and 0 on data, 2 on clock nets (hold, fast corner), the project's own bound (after `make signoff`) |
| `make antenna-report`, `make antenna-report-eco` | Antennas of the final GDS of the chip or of the ECO under a strict copy of the kit's antenna deck, made at run time (about 45 minutes each); `make antenna-report-selftest` shows it failing on a long wire |
| `make gfit-breakdown`, `make gfit-cell-types` | The grid fitter's cells by function in a unit synthesis, and its cells by kind in both syntheses |
| `make power-windows`, `make power-window-ir`, `make power-correlation` | Power of the whole workload, the decode of one frame, one frame period, idle and scan shift, by group, unit and hold cells, with the average at 500 frames/s; the IR drop of the decode window; the whole run against sign-off's power of each instance (after `make signoff`) |
| `make patterns` | Stuck-at pattern sets of both final netlists in both fills, checked redundancy proofs, coverage against 98%, and the delivered STIL files in `build/views/chip` and `build/views/eco` after the four-state STIL bench has passed on each netlist (about 15 minutes beside the sign-off runs of run signoff_bist_end) |
| `make patterns-self-check`, `make patterns-cross-check`, `make patterns-power` | The pattern bench failing on a flipped bit and the front end on a broken chain; planted faults of each chip against the generator's classes (28 to 33 minutes a chip in run cross_check_cut); weighted transitions and capture toggles of every set |
| `make picture` | The layout pictures in `doc/` |

## Tools

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), OpenROAD, KLayout, Verilator, Python 3 with NumPy, GNU make,
g++ with the CaDiCaL SAT library (Debian's `libcadical-dev`), `lrat-check`
from Debian's `drat-trim`, and the IHP SG13G2 PDK under `$PDK_ROOT`. Synthesis, placement and routing,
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
| `dft/` | Scan pattern generator, STIL writer and bench, redundancy proofs, coverage and test power scripts, and their make rules |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's checks and the CI and sign-off make rules |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `views/` | The committed abstract LEF and timing models of the chip and of the ECO, generated by `make views` |
| `runs/` | Table of layout runs and a record of each run that decided something |
