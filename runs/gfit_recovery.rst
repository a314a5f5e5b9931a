=====================================================
Run gfit_recovery: area recovery of the grid fitter
=====================================================

1. Runs
=======

The grid fitter was reworked for release 1.1 in three attempts, each on top
of the one before, with every output bit of every frame kept. Each change
was measured by the unit synthesis of the fitter (``make gfit-breakdown``,
LANES = 2) and checked by the unit testbench, whose 46 cases compare every
map word, ``fit_ok`` and the cycles of each case at 2, 4 and 6 lanes. The
chip's synthesis was run after each attempt, and the chip's testbench on the
RTL after each branch of changes. The unit synthesis varies by about 150
cells between runs of equal logic, so single changes below that are not
resolved.

2. Attempts
===========

The following table gives the cells of ``u_gfit`` in the chip's synthesis
(``build/syn/units.rpt``), the whole fitter in the unit synthesis, and the
cycles of unit case 12 (146 dots, the longest case) at 2 lanes.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - State
     - Chip
     - Unit
     - Case 12
   * - Release 1.0
     - 25,125
     - 23,752
     - 22,712
   * - Attempt 1: planned changes 1 to 11
     - 20,402
     - 18,577
     - 22,712
   * - Attempt 3 on top of attempt 1
     - 20,358
     - 18,445
     - 22,712
   * - Attempt 2 on top of attempts 1 and 3 (commit 6f276da)
     - 18,817
     - 17,220
     - 23,083

Attempt 1 made the planned changes of the Chitinar-DPD Specification,
section 2.3.13. The lanes went to five registers, one 16x16 product register
and operand multiplexers with only the sources that the lane control
selects, and the neighbour search to 14-bit distances with the vector
saturated in the lane. The feature stage shares its multiplier operands.
The register file took one write port and narrower read ports, the
coefficient conversion a 16-bit shift bounded by the normalized mantissa,
the adder path one 32-bit align shifter, and the reciprocal positive
pivots only. In the sequencer the initial map reads the fold sums without
axis registers, the folds share one adder pair, and compares and counters
were narrowed to their ranges. Operand, product and stage registers that
nobody reads while they would hold load in every cycle, because the library
has no flop with an enable and every held bit costs a multiplexer.

Attempt 2 keeps the pivot row, the right sides and the unknowns of the solve
in the bank's scratch words, where the matrix already lies, and leaves three
floating-point registers. Each row update then takes three slots of the
bank's port, so a full frame takes 371 cycles more. The first build gave
one-LSB errors in 498 map words. The next pivot's reciprocal read its
diagonal before the current pivot's update of it had been issued, when a
single row was left below the pivot, so the read now waits for that write,
and an assertion holds the order.

Attempt 3 made bank request, kept-dot address and fold registers load in
every cycle and tried a table form of the lane control, narrower table
encodings and a narrower accumulator. It removed about 175 cells of the own
level in the unit synthesis and none that the chip's synthesis resolves.

3. Cells by function
====================

The following table gives the fitter's cells by function in the unit
synthesis of commit 6f276da (``build/gfit/breakdown.txt``), against release
1.0 (run gfit_breakdown_1_0). Submodules are counted exactly and the own
level's other cells are shared out by a cost model, as there.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Function
     - 1.0
     - 1.1
   * - Lanes, two
     - 7,197
     - 5,753
   * - Feature stage
     - 2,839
     - 2,461
   * - Floating-point add path
     - 1,964
     - 1,485
   * - Assignment (map step) and output
     - 1,461
     - 1,126
   * - Matrix store: sums and elimination control
     - 1,830
     - 1,043
   * - Sequencer, bank port and stream
     - 995
     - 780
   * - Coefficients: conversion and load
     - 986
     - 720
   * - Reference direction and folds
     - 1,161
     - 574
   * - Initial map
     - 734
     - 541
   * - Selection and move
     - 546
     - 515
   * - Reciprocal
     - 625
     - 513
   * - Tables
     - 511
     - 502
   * - Matrix store: pivot-row registers and their selection
     - 2,350
     - 440
   * - Anchor and neighbour search
     - 392
     - 391
   * - Lane selects
     - 162
     - 376
   * - Total
     - 23,752
     - 17,220

4. Verification
===============

The unit testbench passes 5 runs of 5 with every cycle equal to the
expected counts, which were written again for attempt 2 once its outputs
were right. The chip's testbench on the RTL passed its runs after each
attempt, with ``bench_decode_cycles`` of 22,838 after attempts 1 and 3 and
23,209 after attempt 2, and ``python3 model/gen_cases.py --check`` passes.
The scan-stitched netlist after global placement was proved equal to the
RTL by the equivalence check after attempt 1 and again on the final RTL of
commit 6f276da (verdict EQUIVALENT both times). Coverage and mutants on the
final RTL are given in the README.

5. Not reached
==============

The fitter ends 1,317 cells above the target of 17,500 in the chip's
synthesis. A table form of the lane control, narrower sum tables and a
39-bit accumulator gained nothing measurable, and clock gating of the
register files, which would remove their hold multiplexers, would change the
clock architecture and was not tried. Attempt 2 costs 371 cycles a frame,
and the decode cycles of the workload stay within the budget at 46,418 of
48,000 for 2 lanes.

6. Multiplexers in the chip's synthesis (run gfit_mux_trace)
============================================================

The chip's synthesis builds ``u_gfit`` from 3 two-input multiplexer cells
where the unit synthesis uses 396, and its nand, nor and and-or gates make up
the difference (``make gfit-cell-types`` on commit 89d7254). The count
stops with an error on a netlist that holds no cell of the unit, as it did
on a one-cell netlist. Run
gfit_mux_trace traced the choice by single changes of the synthesis inputs,
at 4 threads and ``LANES`` = 2, on copies of the synthesis scripts and, where
named, of the RTL, in a build folder outside the repository. No committed
file was changed for it. The first table gives the trials on the fitter
alone. Trials marked "under a top" put the fitter one level below a plain
top whose other cells (at most 50 flops and a few gates) are counted too.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Fitter alone
     - Cells
     - Mux cells
   * - Unit synthesis as committed
     - 17,220
     - 396
   * - With the chip's setup uncertainty and on-chip variation
     - 17,820
     - 248
   * - Optimised across the module borders, as in the chip
     - 17,112
     - 254
   * - With the pad and SRAM libraries and LEFs of the chip
     - 17,220
     - 396
   * - Every input taken as unknown at the start
     - 18,480
     - 0
   * - The same, with the rule on unknown values off
     - 16,920
     - 501
   * - Under a top, borders kept
     - 18,506
     - 2
   * - Under a top, borders kept, rule on unknown values off
     - 17,063
     - 189
   * - Under a top, flattened
     - 17,093
     - 243
   * - Flattened, reset through the two-flop synchronizer
     - 17,121
     - 221
   * - Flattened, reset through the synchronizer and the scan bypass
       written as a choice
     - 18,306
     - 3
   * - Flattened, reset through the synchronizer and the kit multiplexer
       of ``clk_rst``
     - 18,339
     - 3
   * - Flattened, clock through the kit clock gate
     - 18,310
     - 2
   * - Flattened, dot words read from the dot bank wrapper and macro
     - 18,354
     - 1
   * - Flattened, dot words through a register without reset
     - 17,197
     - 238
   * - Flattened, a dot bank beside the fitter, not connected to it
     - 17,198
     - 269

The second table gives the ``u_gfit`` cells of ``build/syn/units.rpt`` in
trials on the whole chip. The clean chip of the last rows has none of the
six paths named below: the fitter's clock and reset come from the ports
without pad, gate or bypass, and its start, dot count and dot words from
new ports of the trial.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Chip
     - Cells
     - Mux cells
   * - Chip's synthesis as committed
     - 18,817
     - 3
   * - Borders kept, without optimisation across them
     - 19,001
     - 5
   * - Without constraints, built for area
     - 18,275
     - 2
   * - One period for every clock, without exceptions
     - 18,579
     - 2
   * - Rule on unknown values off
     - 18,817
     - 3
   * - Without the fitter's clock gate
     - 18,784
     - 3
   * - Scan bypass of the core reset removed
     - 18,898
     - 0
   * - Clean chip
     - 17,322
     - 283
   * - Clean chip, borders kept without optimisation across them
     - 18,927
     - 5
   * - Clean chip with the fitter's clock gate back
     - 18,825
     - 3
   * - Clean chip with the scan bypass back, as a choice
     - 18,601
     - 1
   * - Clean chip with the dot words from the dot banks back
     - 18,862
     - 1
   * - Clean chip with start and dot count from the extractor back
     - 18,473
     - 5
   * - Clean chip with the input pads back
     - 18,842
     - 3

The gate pairs come from the synthesis' rule on unknown values. The netlist
must give every value that the RTL gives in a four-state simulation, and a
choice whose arms agree gives that value in the RTL even when its select is
unknown, where a multiplexer cell gives x. Wherever the synthesis cannot show
that the fitter's selects are known from the reset on, it builds the
choices from nand, nor and and-or gates instead, which costs 1,300 to 1,600
cells of the fitter. The unit synthesis sees a known reset, clock and
inputs at its ports. In the chip, each of six paths is enough alone to make
the selects possibly unknown: the input pads, the
scan bypass of the core reset (as a kit cell or as a choice), the fitter's
clock gate, the dot words from the SRAM macros, the start and dot count that
come from the extractor, and a module border that is kept without
optimisation across it. With all six removed the chip's synthesis gives the
fitter 17,322 cells and 283 multiplexer cells, and the flattened clean chip
holds 327 multiplexer cells against 45 to 47 in every flattened chip that
keeps any of the six. No setting of the committed synthesis script closes
the gap. The rule cannot be turned off in the chip, because the synthesis
then builds it again under the rule, as the RTL keeps the SPI clock's
values apart. The timing environment is not the cause, but the chip's
uncertainty and variation alone add 600 cells to the unit synthesis.

Every trial was synthesized once, so differences below the spread of about
150 cells given in section 1 are not resolved. The trials under a top and
the clean chip change the design's function and serve only this trace. A
unit synthesis with every input taken as unknown comes within 337 cells of
the chip's figure and would be the closer estimate of the fitter in the
chip. Which of the 21 input pads carry the effect, and why a kept border
alone has it, were not traced. The trial scripts and RTL copies were not
kept in the repository. The breakdown's cost model of section 3 stands on the unit
synthesis and was not run again.
