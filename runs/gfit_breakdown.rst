=====================================================
Run gfit_breakdown_1_0: grid fitter cells by function
=====================================================

1. Run
======

The grid fitter of release 1.0 (RTL of commit 1e12371, unchanged at 6b0acee)
was synthesized alone at ``LANES`` = 2 with the chip's cell and register rules
and every submodule kept as a module (``make gfit-breakdown``). The fitter's
own level was then split by function in two ways. Its 1,458 registers were
counted by name. Its other 9,956 cells were shared out in proportion to the
word-level operators that each source region elaborates to in the open
synthesis tool (multiplexers, adders, comparators and shifters, each weighted
by its width), so that split is an estimate. A region is a labelled section of
``grid_fit`` or one phase of its sequencer.

The unit synthesis gives 23,752 cells. The chip's synthesis gives ``u_gfit``
25,125 cells and 2,660 flops, since it optimises across the units and times
the fitter behind the pads.

2. Cells by function
====================

The following table gives the cells of each function from run
gfit_breakdown_1_0. Submodules are counted exactly and own-level registers by
name.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Function
     - Cells
     - Flops
     - Share
   * - Lanes, two (multiply-accumulate, registers, neighbours)
     - 7,197
     - 744
     - 30.3%
   * - Feature stage
     - 2,839
     - 179
     - 12.0%
   * - Matrix store: pivot-row registers, read and write selection
     - 2,350
     - 346
     - 9.9%
   * - Floating-point add path (issue, delay line, ``gf_fpu``)
     - 1,964
     - 378
     - 8.3%
   * - Matrix store: sums and elimination control
     - 1,830
     - 3
     - 7.7%
   * - Assignment (map step) and output
     - 1,461
     - 156
     - 6.2%
   * - Reference direction and folds
     - 1,161
     - 213
     - 4.9%
   * - Sequencer, bank port and stream
     - 995
     - 257
     - 4.2%
   * - Coefficients: conversion and load
     - 986
     - 129
     - 4.2%
   * - Initial map
     - 734
     - 6
     - 3.1%
   * - Reciprocal
     - 625
     - 97
     - 2.6%
   * - Selection and move
     - 546
     - 68
     - 2.3%
   * - Tables (stages, sums, matrix entries, directions)
     - 511
     - 0
     - 2.2%
   * - Anchor and neighbour search
     - 392
     - 99
     - 1.7%
   * - Lane selects
     - 162
     - 0
     - 0.7%
   * - Total
     - 23,752
     - 2,675
     - 100%

The modules of the unit synthesis are listed in the following table.

==============  ======  =====
Module          Cells   Flops
==============  ======  =====
``grid_fit``    11,414  1,458
``mac_lane``     3,588    372
``mac_lane``     3,609    372
``gf_feature``   2,839    179
``gf_fpu``       1,682    202
``recip_unit``     620     92
==============  ======  =====

3. Registers by name
====================

The largest groups of the own level's registers are given in the following
table. The full list is in ``build/gfit/breakdown.txt``.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Registers
     - Flops
     - Function
   * - ``fpr_mantissa``, ``fpr_exponent``
     - 312
     - Pivot row, inverse, factors, 12 x 26
   * - ``coef``
     - 128
     - Coefficients, 8 x 16
   * - ``tag_address``, ``tag_info``
     - 70
     - Read tags
   * - ``read_data``, ``be_dot_wdata``
     - 96
     - Bank port
   * - ``convert_value``
     - 40
     - Integer to floating-point input
   * - ``best_distance``
     - 35
     - Anchor search
   * - ``u_result``, ``v_result``, ``field_result``
     - 96
     - Map results of each lane
   * - ``delay_tag``, ``delay_exponent``
     - 60
     - Adder path delay line
   * - ``ring_counter``
     - 27
     - Selection
   * - Sums, axes, folds, anchor (16 bits)
     - 192
     - Directions and anchor

4. Findings
===========

The lanes and the feature stage hold 42% of the fitter, and the two 16x16
multiply-accumulates alone about 40% of each lane. The floating-point side
(pivot-row registers, adder path, elimination control, coefficients and
reciprocal) holds 7,755 cells, 33%, although it works for about 2,700 of a
frame's 21,813 cycles. The pivot-row file is written from four places (adder
results, reciprocal, matrix loads and coefficient zeroing), each with its own
decoder, and read through three 12-way ports. The fixed-point conversion of
the coefficients is a 32-bit barrel shift with saturation. The sequencer's
phases other than elimination hold about 6,000 cells, in wide comparisons and
sums that the value ranges do not need.

5. Not covered
==============

The own level's logic split rests on a cost model, not on the mapped cells,
and cells that synthesis shares between regions are counted in the region of
the first source line only. The figures are for 2 lanes. The script was seen
to stop on a report without a ``grid_fit`` module (``gfit_breakdown: no
grid_fit module in /dev/null``).
