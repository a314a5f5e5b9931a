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
   * - Total                                                  2
     - 3,752   1
     - 7,220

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
