Clean rebuild and whole sign-off
================================

1. Run
------

``make signoff`` ran on a fresh clone of commit 55d8043 with an empty build
folder: synthesis, every layout stage, the GDS with seal ring and fill, the
whole run of the sign-off command at three jobs with ``--record``, and then
the project's checks of the routed chip (``checks-final``). The layout
stages ran at four threads, and the final DEF came out byte for byte equal to
the one built in the working checkout from the same sources. The layout
stages and the GDS took about 9 minutes and the sign-off run 93 minutes.

The floorplan, which still sized the core from the scanned netlist at 52.2%,
and the legal placement printed the following lines. This outline was frozen
afterwards and is set as an input of the floorplan since commit dc0101a.

.. code-block:: text

   Floorplan: cells 790108 um2, macros 518032 um2, utilization 0.522
   Floorplan: core 1583.04 x 1583.82 um (419 rows of 3298 sites), die 2295 um square
   Placement: 50445 placed cells, 821312 um2
   Placement: register paths worst slack 1.121, total negative 0.000

Two fixes came before this run, both found by the first whole run
(``layout_flow_first.rst``):

- Synthesis named each bit of an unpacked array by element and bit
  (``labels[19][3]``), while the sign-off RTL reader names a memory by row and
  bit and any other array by its bit counted over the whole array
  (``labels[155]``). About 1,900 registers of each side found no partner, and
  1,226 registers were reported different. Synthesis now names the bits as the
  RTL reader does, and every one of the 6,751 flops pairs by name.
- The bond pads abutted the pad cells, whose metal at the outer edge is 3 um
  deep, against the 7 um of exit metal of rule Pad.fR. Each bond pad now
  stands 8 um out from its pad, joined by a strip on each of its metal layers.

2. Sign-off
-----------

The run ended with SIGNOFF PASS. The verdict and the first lines of the
report follow.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2697 s
   PASS  lvs          26 of 26 items passed, 2303 s
   PASS  rtl          7 of 7 items passed, 4927 s
   PASS  drc          3 of 3 items passed, 4960 s
   PASS  mutants      2 of 2 items passed, 5535 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The results of each check are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Checks
     - Result
     - Figures
   * - lock, design, size, structure, crossings, constrained, sdc,
       exceptions
     - PASS
     - 2, 14, 2, 6, 13, 26, 30 and 3 items; 45,829 synthesized cells,
       6,751 registers
   * - equiv, rtl
     - PASS
     - 6 and 7 items. 6,514 of 6,766 register next states proved equal to
       the RTL. The other 252 (products of the lanes' multipliers and the
       feature unit, the FPU's aligned operands and the blob extractor's
       products) showed no difference in 64 random runs of 20,000 cycles.
       1,518 of 1,518 SRAM inputs proved
   * - placement, macros, grid, routing, antenna
     - PASS
     - 54,844 placed cells at 55.9%, no router violation, no open, no
       antenna violation (the output pads' inputs are not checked, for want
       of gate area in their LEF)
   * - drc
     - PASS
     - 863 KLayout rules and density, no marker (the SRAMs and pad cells are
       the kit's layouts and not checked inside)
   * - lvs
     - PASS
     - 143,680 instances, 55,204 nets and 36 ports compared
   * - slack, electrical, clocks, corners, parasitics
     - PASS
     - 63, 28, 21, 15 and 3 items
   * - power, ir
     - PASS
     - 30.88 mW on ``+test=workload`` at the typical corner; static drop
       0.278% (3.34 mV) on VDD and 0.221% (2.65 mV) on VSS
   * - bench, gatesim, coverage, mutants, goals
     - PASS
     - 14 and 20 items, 97.8% of lines and 97.2% of branches, 26 of 30 and
       19 of 20 mutants, 45,676 decode cycles times lanes, 1,340 frames/s
   * - frozen, rebuilt, levels, faults, record
     - N/A
     - nothing frozen, no view, block or fault listed; the record was written

3. Timing
---------

Every slack in every mode and corner is positive, so the total negative
slack is zero throughout. The worst setup and hold slack of each mode and
corner are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 16 30

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Worst setup endpoint
   * - func, bist
     - slow, 1.08 V, 125 C
     - +1.016
     - +0.349
     - ``u_ytab_ram`` read data into its register
   * - func, bist
     - typical, 1.2 V, 25 C
     - +3.270
     - +0.190
     - output ``pix_rst_n``
   * - func, bist
     - fast, 1.32 V, -40 C
     - +3.256
     - +0.084
     - output ``pix_rst_n``
   * - shift
     - slow
     - +15.774
     - +0.349
     - output ``pix_clk``
   * - shift
     - typical
     - +18.759
     - +0.190
     - output ``pix_clk``
   * - shift
     - fast
     - +20.298
     - +0.084
     - output ``irq``

The worst hold path runs into the SRAM data inputs at the fast corner
(``be_dot_wdata[26]`` into ``u_dots_ram1``). The mean clock arrival at the
``clk`` registers is 2.124 ns at the slow corner and the port registers'
skew 0.072 ns.

4. Project checks
-----------------

``checks-final`` ran after the sign-off run, on the same build, and failed
only in its floorplan check, whose fault lay in the check itself. Its results
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figures
   * - ``check-clock-insertion``
     - PASS
     - Largest insertion 2.384 ns at ``u_acc_ram.rdata[16]`` against 3.5 ns;
       port registers 2.245 ns mean, within 0.067 ns
   * - ``check-spares``
     - PASS
     - 121 groups, 53,029 logic cells, furthest 131.1 um against 150 um
   * - ``verify-four-state-rtl``, ``verify-four-state-netlist``
     - PASS
     - 7,857 samples from the first ``clk`` edge, no unknown control output
   * - ``verify-scan``
     - PASS
     - Four chains of 1,687 to 1,688 flops, 512 random bits through each
   * - ``verify-bist-netlist``
     - PASS
     - BIST of every SRAM on the routed netlist
   * - ``verify-ir``
     - PASS
     - At 1.25 times each load, scan shift with random fill binds on both
       rails: VDD 7.59 mV (0.63%), VSS 5.36 mV (0.45%) against 24 mV. The
       functional workload gives 4.29 and 3.40 mV
   * - ``check-floorplan`` on the final DEF
     - FAIL, then PASS
     - The check took the eleven antenna diodes beside the output pads'
       inputs, which are named after their pads, for pads of the ring (61
       pads, wrong order and cells). It was mended at 13175d1 and passed on
       the same build. ``make checks-final`` was then run again there and
       passed. It ran the insertion, spare, four-state, scan and BIST checks
       anew and kept the IR results of the first pass, whose inputs had not
       changed

5. Change against the first whole run
-------------------------------------

The following table compares the two whole runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run (f4e2d28)
     - This run (55d8043)
   * - Verdict
     - FAIL (drc, rtl, mutants, record)
     - PASS
   * - Setup, slow corner
     - +1.452 ns
     - +1.016 ns
   * - Hold, fast corner
     - +0.104 ns
     - +0.084 ns
   * - DRC items failing
     - 9
     - 0
   * - RTL registers differing
     - 1,226 of 4,842
     - 0 of 6,766
   * - Placed cells, utilization
     - 54,728, 56.0%
     - 54,844, 55.9%
   * - Power
     - 30.6 mW
     - 30.9 mW

Setup at the slow corner lost 0.44 ns, because the new synthesis gives
another netlist and the position tables moved one row apart. The worst path
is now the read of a position table into its register, with more than 1 ns
to spare.
