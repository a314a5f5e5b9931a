Whole sign-off of the chip and the LED ECO in one run
=====================================================

1. Run
------

``make signoff`` ran once on a fresh clone of commit dc0101a with an empty
build folder, at four threads for the layout stages and three jobs for each
whole run of the sign-off command, both with ``--record``. From that one
checkout it built the synthesis, every layout stage and the merged GDS, ran
the chip's whole sign-off, and beside it the project's checks of the routed
chip, the LED ECO's build, the ECO's whole sign-off and its layer comparison.
It started at 18:17 and ended at 20:40 (142 minutes), as given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Result
   * - Synthesis to routed DEF
     - 3 min
     - 54,844 cells placed and routed
   * - Merged GDS with bond pads, seal ring and fill
     - 7 min
     - 118.8 MB
   * - Whole sign-off of ``dpd_chip``
     - 98 min
     - SIGNOFF PASS
   * - Project's checks of the routed chip (``checks-final``)
     - 23 min, beside the chip's run
     - every check passed
   * - ECO build to its merged GDS
     - 7 min
     - 0 cells added or moved, 3 nets rerouted
   * - Whole sign-off of ``dpd_chip_eco``
     - 102 min, beside the chip's run
     - SIGNOFF PASS
   * - ECO layer comparison
     - 1 min
     - only routing layers differ

The outline is an input of the floorplan since commit dc0101a. The
floorplan stage printed the same outline as the clean rebuild of commit
55d8043, and the final DEF came out byte for byte equal to that run's (MD5
1f3057d15cc4c839cec3dcaeb5301b89), so every figure of the chip's run equals
that run's.

.. code-block:: text

   Floorplan: cells 790108 um2, macros 518032 um2, utilization 0.522
   Floorplan: core 1583.04 x 1583.82 um (419 rows of 3298 sites), die 2295 um square
   Placement: 50445 placed cells, 821312 um2
   Placement: register paths worst slack 1.121, total negative 0.000

2. Verdicts
-----------

Both whole runs ended with SIGNOFF PASS, and ``make signoff`` with status 0.
The last lines of each follow.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5097 s
   PASS  mutants      2 of 2 items passed, 5898 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       11 of 11 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 5935 s
   SIGNOFF PASS dpd_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ECO LAYER CHECK PASS: only routing layers differ from the frozen GDS

The goals include the bound on the die area of the corrected locked limits,
5,267,025 um2, which the frozen outline meets exactly. The lock check
compared the project's limits with the locked copy (2 of 2 items). The ECO's
frozen table found no change of base layers, placement, clock tree, ports,
pins, pin order, outline or top metals, and 3 nets rerouted.

The project's checks of the routed chip printed the following lines among
others.

.. code-block:: text

   Insertion: 6662 clock pins of clk, largest 2.384 ns at u_core.u_acc_ram.rdata[16]$_DFF_P_/CLK, limit 3.5 ns
   Spares: 121 groups, 53029 logic cells, furthest 131.1 um (rebuffer1160), limit 150 um
   SCAN chain 0: 1687 flops, 513 random bits through
   IR scan VDD worst 6.07 mV scaled 7.59 mV (0.63% of 1.2 V) limit 24.0 mV PASS
   IR scan VSS worst 4.29 mV scaled 5.36 mV (0.45% of 1.2 V) limit 24.0 mV PASS
   PASS outline_die: die (0.000 0.000) to (2295.000 2295.000) um, frozen (0.000 0.000) to (2295.000 2295.000) um
   FLOORPLAN CHECK PASS

The insertion check counted the 18 SRAM clock pins twice in this run; it was
mended afterwards (commit fa7617d) and counts 6,644 pins, with the same
worst insertion.

3. Figures
----------

The figures of both runs are equal to those of the clean rebuild of commit
55d8043 (run signoff_clean_rebuild), and ``--record`` wrote
``runs/signoff.csv`` unchanged. The main figures are compared in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - signoff_clean_rebuild
     - This run, chip
     - This run, ECO
   * - Setup slack, slow corner (ns)
     - +1.016
     - +1.015
     - +1.015
   * - Hold slack, fast corner (ns)
     - +0.084
     - +0.084
     - +0.084
   * - Placed cells, routed
     - 54,844
     - 54,844
     - 54,844
   * - Utilization after routing
     - 55.9%
     - 55.9%
     - 55.9%
   * - Die area (um2)
     - 5,267,025
     - 5,267,025
     - 5,267,025
   * - Clock insertion, mean (ns)
     - 2.124
     - 2.124
     - 2.124
   * - Power, ``+test=workload`` (mW)
     - 30.88
     - 30.88
     - 30.88
   * - Static IR drop, VDD
     - 0.278%
     - 0.278%
     - 0.278%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Lines, branches covered
     - 97.8%, 97.2%
     - 97.8%, 97.2%
     - 97.8%, 97.2%
   * - Mutants caught, all and control draws
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Decode cycles x lanes, frames/s
     - 45,676, 1,340
     - 45,676, 1,340
     - 45,676, 1,340

Both runs measured 1.015477 ns of setup slack, which the earlier record
rounded to +1.016 ns in error.

4. Not covered
--------------

The hand-off views, the pinout check, the floorplan check of the placement
and memory BIST over SPI joined ``make signoff`` after this commit, so this
run did not build or check them. Each was run on its own from the working
build of the same layout (records "Memory BIST on the final netlists" and
"Frozen outline and its floorplan check"). Nothing failed in this run.
