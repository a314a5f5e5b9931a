========================================================================
Run signoff_cut: layout and sign-off with cut blobs dropped
========================================================================

1. Change and runs
==================

A clean frame decoded to a wrong page position when a dot whose centre lay
outside the image left a few pixels on an edge of the frame. The blob
extractor kept the visible piece as a whole dot, its centroid lay up to 2
pixels from the dot's centre, and the symbol reader read the wrong
direction. In the first reported frame the dot of grid point (29846,
577626), printed up, lay 1.88 pixels beyond the last column and left four
pixels in column 127, whose centroid (127.000, 18.445) read as left, and
the chip reported POS_X 46739 in place of 29843.

The blob extractor now drops every blob with a dark pixel in the first line,
in column 0 or 127, or with a run in the frame's last line, found as a label
that closes in the blank line after the frame, so that frames of fewer than
128 lines are covered (commit 5eb8721, Chitinar-DPD Specification, section
2.2.4). The reference model follows the same rule. No other RTL,
constraint or flow file changed since run layout_bist_end, so the layout
was built once more from synthesis, with no metal ECO and no ECO script of
its own.

The runs are listed below.

- Run layout_cut: ``make views`` in a fresh clone of commit 80de5d6 with an
  empty build folder, at 4 threads. Synthesis, placement, the clock tree,
  the observation stage, routing, the ECO stage, the GDS of the chip and of
  the LED ECO and the views of both ran in about 40 minutes. The views are
  committed in 5d0a70f.
- ``make signoff`` in the same clone at commit c5130df, with the record on.
  It found the layout up to date and ran the whole sign-off of both chips,
  the project's checks, memory BIST and the scan patterns. The chip's
  final DEF has MD5 0600eaf142f0bc1b6a719b6ed6468f08. Its two whole runs
  ended SIGNOFF FAIL, because the rows for coverage, power, IR and goals
  were added to ``signoff/pending`` while they ran, after they had read the
  list.
- Runs signoff_cut and signoff_cut_eco: whole runs of both configurations
  on the same layout and clone, at commit e1683bb with every row in place,
  each with an output folder of its own and the record off, 75 and 77
  minutes at three jobs beside the rest.
- Beside them, on the same layout: ``make power-windows``, ``make
  clock-tree-report port-slack-report crosstalk-report duty-cycle-report
  power-window-ir``, ``make picture``, and ``make bench-current-netlist`` on
  the synthesized netlist (``VERIFY_NETLIST=build/syn/dpd_chip.v``).

2. Locked cases
===============

The chip bench and its case files are locked. With cut blobs dropped, 28 of
the locked expected-results files no longer hold the chip's results: the dot
count of each differs, and in rot00_s132, rot15_s132, rot30_s132,
rot45_s132, margin1 and margin2 some symbol cells too, while every status
and position is unchanged. From the project's root seven runs of the bench
(``workload``, ``bist``, ``resets``, ``tables``, ``rotations``,
``extremes``, ``snapshot``) fail on the first such frame, for example::

    BENCH FAIL 1051995000 workload: frame 1 (dense0): RESULT read 0x00850009, expected 0x009b0009

The sign-off command runs the bench from the project's root, so its bench
and gate-level checks fail on these runs, its coverage and mutant checks
cannot measure, and its power and IR checks, which simulate the workload
run on the final netlist, and the goals, which take the workload run's
figures, have nothing to judge. These items stand in ``signoff/pending``
with their reasons. The case generators write the current results to
``tests/cases/current/``, and the project's own runs of the bench start in
``build/cases_root``, where those files replace the locked ones.

The project's stand-ins are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Sign-off check
     - Stand-in
     - Result
   * - bench
     - ``make bench-current``: the ten runs on the RTL
     - 10 of 10 pass (CI)
   * - gatesim
     - ``make bench-current-netlist`` on the final and on the synthesized
       netlist, one start each, without delays
     - 10 of 10 pass on each
   * - coverage
     - ``make coverage-current``: the simulator's line and block counters
       over the ten runs
     - 2,817 of 2,907 RTL lines (96.9%)
   * - mutants
     - none
     - not judged
   * - power
     - ``make power-windows``, whole window of the workload run
     - 19.16 mW
   * - ir
     - ``make verify-ir`` on the same workload's activity
     - VDD 2.41 mV, VSS 2.12 mV at 1.25 times
   * - goals
     - the figures that the failing workload run prints, the same in
       ``make bench-current``
     - decode_cycles 23,077 x 2 lanes = 46,154; frame_cycles 86,020,
       1,339 frames/s

3. Verdicts
===========

::

    SIGNOFF OPEN dpd_chip (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, levels, faults
    SIGNOFF OPEN dpd_chip_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: levels, faults

Every failing item of both runs is on the pending list; no other check
failed. The lock check passed 3 of 3 items for the chip and 2 of 2 for the
ECO, the rebuilt check 4 of 4 on each, and the ECO's frozen table 11 of 11.
The whole runs that ``make signoff`` started gave the same passed checks
and ``SIGNOFF FAIL dpd_chip (not signed off): 23 passed; failed: coverage,
power, ir, goals; open: bench, mutants, gatesim`` (the ECO's alike, 24
passed), with the coverage, power, IR and goal rows still missing from the
list they read. They wrote their figures into ``runs/signoff.csv``, 13 for
each chip, without the power and bench figures. ``make signoff`` ended with
status 2 after 152 minutes, for those verdicts alone, beside the two later
runs.

The project's checks passed: clock insertion (2.410 ns at the latest pin,
limit 3.5 ns, port registers within 0.063 ns of their mean of 2.311 ns),
spares (118.9 um, limit 150 um), the four-state runs of the RTL and of the
netlist, scan shift through the four chains, BIST on the netlist from the
root of current cases, the functional and scan IR runs (scan shift binds:
9.71 mV on VDD and 5.00 mV on VSS at 1.25 times the load), the ten runs of
``bench-current-netlist``, the view checks of both chips, the floorplan
check of the placement (53.84%) and of the routed chip, and the pinout
check. The ECO stage reported its spare inverter ``spare_8_0_inv0`` 155.2
um from the pad pin, and its layer comparison found only routing layers
changed against the chip's GDS.

Memory BIST over SPI read ``0x00000003`` on both final netlists, and
``0x00001001`` on both with the planted fault in ``u_dots_ram1``.

4. Figures
==========

The following table gives the figures of the chip against run
signoff_bist_end, the layout before the change.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - signoff_bist_end
     - signoff_cut
   * - Setup slack, func and bist, slow / typical / fast (ns)
     - +1.144 / +3.192 / +3.179
     - +0.891 / +3.186 / +3.186
   * - Hold slack, slow / typical / fast (ns)
     - +0.340 / +0.198 / +0.108
     - +0.327 / +0.195 / +0.117
   * - Setup slack, shift, slow / typical / fast (ns)
     - +15.520 / +18.724 / +20.341
     - +15.631 / +18.750 / +20.334
   * - Synthesized cells (sign-off count)
     - 32,636
     - 32,559
   * - Blob extractor ``u_blob``, cells and registers (units report)
     - 5,274 and 1,259
     - 5,265 and 1,284
   * - Cells of the final layout (sign-off's placed count)
     - 43,830
     - 45,328
   * - Utilization, placement / routed
     - 53.79% / 57.71%
     - 53.84% / 58.37%
   * - Wire length (um)
     - 2,317,692
     - 2,354,719
   * - Power, workload, typical corner (mW)
     - 19.33 (sign-off), 19.46 (whole window)
     - not measured by sign-off, 19.16 (whole window)
   * - Power windows: decode / frame / idle / scan shift (mW)
     - 34.00 / 20.70 / 10.35 / 45.65
     - 33.68 / 20.41 / 9.95 / 45.74
   * - Core power at 500 frames/s (mW)
     - 10.17
     - 10.27
   * - Static IR drop, functional, VDD / VSS (unscaled)
     - 0.175% / 0.143% (sign-off)
     - 0.161% / 0.142% (``make verify-ir``)
   * - Decode cycles x lanes, frame cycles
     - 46,418, 85,996
     - 46,154, 86,020
   * - Clock insertion at the latest pin (ns)
     - 2.389
     - 2.410
   * - Clock spread over all pins of ``clk`` (ns, flow's extraction)
     - 0.298
     - 0.163
   * - Coverage, lines / branches
     - 98.4% / 98.0% (sign-off)
     - not measured by sign-off; 96.9% of lines by the simulator's counters
   * - Mutants, all / control
     - 26 of 30 / 18 of 20
     - not judged

The clock-tree and ECO stages inserted 844 and 1,115 hold buffers, against
678 and 910 in run layout_bist_end; before the ECO stage the crosstalk
bound's worst hold at the fast corner was -0.160 ns, against -0.087 ns.
The rest of the 1,498 more cells of the final layout was not broken down,
and the cause of the larger hold repair was not traced. The flow's own
timing after the ECO stage read setup +0.774 ns at the slow corner and hold
+0.117 ns at the fast corner.

5. Reports on the same layout
=============================

- ``make clock-tree-report``: all 6,095 clock pins of ``clk`` within 2.190
  to 2.353 ns, a spread of 0.163 ns on the flow's extraction (0.178 ns on
  the insertion check's), under the builder's 0.25 ns target.
- ``make port-slack-report``: every port group met at both corners; the
  least are ``spi_cs_n`` setup +2.776 ns (slow), ``rst_n`` setup +2.923 ns
  (slow), pixel inputs hold +2.207 ns (fast) and ``spi_miso`` hold +2.281
  ns (fast).
- ``make crosstalk-report``: +0.569 ns of setup at the slow corner with
  coupling at Miller factor 2, and +0.114 ns of hold at the fast corner
  (data at 0, clocks at 2), against +0.891 and +0.117 ns nominal.
- ``make duty-cycle-report``: setup +0.891 ns and hold +0.327 ns with the
  high phase of ``clk`` anywhere from 20% to 80%; the narrowest pulse-width
  margin, 3.348 ns at the slow corner, lets either phase shrink to 0.992 ns.
- ``make power-windows``: the whole workload 19.16 mW, the decode of one
  frame 33.68 mW, one frame period 20.41 mW, idle 9.95 mW, scan shift
  45.74 mW; core power at 500 frames/s 10.27 mW. ``make power-window-ir``:
  the decode window drops 4.60 mV on VDD and 3.38 mV on VSS at 1.25 times
  its load.

6. Scan patterns on this layout
===============================

``make patterns patterns-self-check patterns-power`` ran under ``make
signoff`` and passed, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``dpd_chip``
     - ``dpd_chip_eco``
   * - Faults, uncollapsed / collapsed
     - 313,376 / 223,061
     - 313,376 / 223,059
   * - Test coverage, uncollapsed / collapsed (target 98%)
     - 98.94% / 98.88%
     - 98.94% / 98.88%
   * - Fault coverage, uncollapsed / collapsed
     - 95.09% / 93.59%
     - 95.09% / 93.59%
   * - Redundant faults proved, collapsed
     - 680 of 680
     - 680 of 680
   * - Faults behind the SRAMs (UB), uncollapsed
     - 1,871
     - 1,871
   * - Patterns, adjacent fill (random fill)
     - 1,743 (1,769)
     - 1,765 (1,776)
   * - Test time at 25 MHz (2,706,707 and 2,740,851 tester cycles)
     - 108.3 ms
     - 109.6 ms
   * - STIL bench, four states, every unmasked strobe
     - PASS, 10,829,247 strobes
     - PASS, 10,965,933 strobes
   * - Worst shift window, adjacent fill: total power, IR at 1.25x (VDD, VSS)
     - 30.13 mW, 3.42 / 2.77 mV
     - 30.23 mW, 3.42 / 2.77 mV
   * - Worst capture, adjacent fill: total power, IR at 1.25x (VDD, VSS)
     - 34.69 mW, 4.39 / 3.38 mV
     - 35.42 mW, 3.98 / 3.03 mV

The hand-off files' SHA-256 are
a43f5e58f5ebfaf41cbf71b0940f71d6b7d41c42e9dfa41f2f8cbab93ed158ed for the
chip's ``build/views/chip/dpd_chip.stil`` and
3aa541f493f950cd796cd51013ea0b16068ced46a4de4390312a1ec333d7325b for the
ECO's. The pattern bench failed on a flipped bit and the front end refused
a broken chain (self-check).

Run cross_check_cut: ``make patterns-cross-check`` in the same clone after
the runs above, 33 minutes for the chip and 28 for the ECO at 6 jobs,
planted faults of each delivered set one at a time in the netlist and ran
the four-state bench on each. Both gave CROSS-CHECK PASS with 131 faults
agreeing with their classes. On the chip the 100 called detected (70 DT, 30
DI) each failed at the pattern named, and 11 AB, 6 UT, 12 UU and 2 UB
passed. On the ECO the 100 called detected (71 DT, 29 DI) failed, one DI
with unknown values in the chain test, and 11 AB, 5 UT, 12 UU, 2 UB and 1
UC passed.

7. Not run or not met
=====================

- The sign-off command judged no mutant, and no stand-in was run.
- Sign-off measured no power, IR or coverage; the figures above are the
  project's own.
- The strict antenna report and the power correlation against sign-off's
  power of each instance were not run; the latter has no sign-off power to
  compare with.
- The release bars were not applied.
