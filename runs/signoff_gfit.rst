========================================================================
Run signoff_gfit: sign-off of the layout with the grid fitter's new tests
========================================================================

1. Change and runs
==================

Commit ca2c855 gives the grid fitter's stage 0 the 90/256 offset test of
stages 1 to 3 and leaves out of the last fit every dot whose two stage-3
offsets differ by less than 16/256 (Chitinar-DPD Specification, section
2.3.7; run gfit_clean_stages). It changes ``rtl/grid_fit.sv``, so the layout
was built anew from synthesis. Commits 2a1d0dd, f299aba and d58a206 add the
clean chip cases, the new unit and edge-cut cases and the model's survey
check; no constraint or flow file changed.

The runs are listed below.

- Run signoff_gfit_views: ``make signoff`` in a fresh clone of commit d58a206
  with an empty build folder and the locked files beside it, at 4 threads and
  three sign-off jobs, with the record on. Synthesis, the layout and the GDS
  of the chip took 10 minutes. The whole runs of the chip and of the ECO
  failed their rebuilt check (0 of 4 items), because the committed LEF and
  Liberty views were those of the layout before; the views were taken from
  this build (commit dde3a8e). The make was stopped after 89 minutes, with 26
  of the chip's checks done and every other one of them passed, so that the
  next run had the machine.
- Run signoff_gfit and signoff_gfit_eco: ``make signoff`` in a fresh clone of
  commit dde3a8e, the same way. The final DEF files of the chip (MD5
  480a02404686a4e0b96a6a0f88cf4eb7) and of the ECO (MD5
  9e9231d628479db502c9a43f1aa4b550) and both final netlists equal those of
  run signoff_gfit_views byte for byte. Synthesis, the layout and the GDS
  of the chip took 11 minutes and the chip's whole run 89 minutes, beside
  the pattern targets of the other clone. The project's checks of the
  routed chip, the pinout check, the ECO's layer and view checks and
  ``make bist-record bist-fault`` passed. The make was stopped after 138
  minutes, at its pattern targets, which repeat those of the item below on
  the same netlists, so that the change could land within the session; no
  step before them failed.
- In the clone of signoff_gfit_views, on those equal netlists: ``make -k
  patterns patterns-self-check patterns-power`` (78 minutes, beside run
  signoff_gfit), ``make -k bist-record bist-fault`` and ``make picture``,
  which drew both pictures in ``doc/``.
- CI: ``.ci/run`` on a fresh clone of commit 762fa70 with an empty HOME
  passed in 518 s, beside the run signoff_gfit_views.

2. Verdicts
===========

::

    SIGNOFF PASS dpd_chip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dpd_chip_eco: 31 passed; not applicable: levels, faults, record

The ECO's run gave the same timing and power figures and the same mutant
survivors (26 of 30 and 18 of 20), and its frozen check passed 11 of 11
items. Every check of the chip's run passed: rebuilt 4 of 4 items, lock 3
of 3, design 14 of 14, size, structure, equiv 6 of 6, crossings 13 of 13,
placement, antenna, routing 6 of 6 (0 of 44,399 signal nets open, 0
violations), lvs 26 of 26, rtl 7 of 7, grid 11 of 11, bench 14 of 14,
parasitics, electrical 28 of 28, corners 15 of 15, slack 63 of 63, power 4
of 4, coverage, drc 3 of 3 (863 rules and density), ir 2 of 2, constrained
26 of 26, sdc 30 of 30, clocks 21 of 21, exceptions, macros 19 of 19,
gatesim 20 of 20, mutants 2 of 2 and goals 3 of 3. The mutant check caught
26 of 30 in the draw over all modules (86.667%) and 18 of 20 in the control
draw, and noted 80.0% and 90.0% by the chip bench alone, which binds at a
release. Its survivors are the six of section 7 of the test plan::

    survivor 0 (all): rtl/sym_read.sv:88: u_core.u_sym.s1_code is never reset
    survivor 2 (all): rtl/mbist_ctrl.sv:53: u_core.u_mbist.pass is never reset
    survivor 20 (all): rtl/recip_unit.sv:39: u_core.u_gfit.u_recip.divisor[1] stuck at 0
    survivor 23 (all): rtl/sram_2p_256x32.sv:38: u_core.u_bkg_collar.bist_addr[0] inverted at pin A_BIST_ADDR of u_core.u_bkg_ram.u_macro
    survivor 90 (control): rtl/mbist_ctrl.sv:131: u_core.u_mbist.done is never reset
    survivor 104 (control): rtl/grid_fit.sv:1544: the case match for 'P_INIT: begin' stuck at 1, in the logic of u_core.u_gfit.issue_valid

The coverage check measured 98.456% of lines and 97.841% of branches, the
same by the chip bench alone. The rtl check proved 19,958 of 20,131 compare
points equal, and the other 173, register next states, showed no
difference in 64 random runs of 20,000 cycles.

3. Figures
==========

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Figure
     - Value
     - Source
   * - Setup slack, slow corner; hold slack, fast / typical / slow
     - +0.890 ns; +0.107 / +0.194 / +0.331 ns; shift setup +15.366 ns
     - slack check
   * - Workload: decode_cycles, lanes, frame_cycles, cycles
     - 23,077, 2, 86,020, 379,724 (46,154 x lanes; 1,339.2 frames/s)
     - goals check
   * - Workload power, typical corner
     - 18.93 mW (internal 12.06, switching 6.82, leakage 0.05; clock 6.90,
       pads 3.59)
     - power check
   * - Static IR drop, functional
     - VDD 0.243% (2.91 mV), VSS 0.134% (1.61 mV)
     - ir check
   * - Cells
     - 32,410 synthesized (grid fitter 16,918), 36,761 placed, 45,372 routed;
       utilization 53.75% placed, 58.38% routed
     - size and placement checks, floorplan check
   * - Memory BIST over SPI, frozen and ECO netlists
     - register 0x00000003 on each; 0x00001001 with the planted fault in
       ``u_dots_ram1``
     - ``make bist-record bist-fault``, in both clones
   * - Clock insertion; spares
     - 2.409 ns at the latest of 6,095 pins, 2.261 ns mean at the 16 port
       registers; 123.8 um
     - project's checks of the routed chip
   * - Scan IR case at 1.25 x (VDD, VSS); functional IR of the project
     - 8.49 / 5.39 mV; 3.70 / 2.05 mV
     - ``make verify``
   * - Stuck-at test coverage, uncollapsed and collapsed, both netlists and
       both fills
     - 98.98% and 98.88%, 690 of 690 redundant faults proved
     - ``make patterns``
   * - Delivered patterns and STIL bench
     - chip 1,743 patterns, 10,823,034 strobes; ECO 1,779, 11,046,702; both
       PASS; self-check PASS
     - ``make patterns patterns-self-check``
   * - STIL files, SHA-256
     - chip 2bb5449d...c0314f0a9e, ECO dad6523a...eaf536977a66f
     - ``make patterns``
   * - Worst shift and capture windows, adjacent fill, with the pads
     - chip 30.28 and 36.33 mW, ECO 30.38 and 37.96 mW; IR at most 4.74 mV
     - ``make patterns-power``

4. Not run or not met
=====================

- The report targets ``power-windows``, ``power-window-ir``,
  ``power-correlation``, ``clock-tree-report``, ``port-slack-report``,
  ``crosstalk-report`` and ``duty-cycle-report``, the planted-fault
  cross-check of the pattern sets and the strict antenna deck were not run
  on this layout. The sign-off command's slack check covers the port
  budgets.
- The release run of release 1.3 was not run. Its mutant check would fail:
  the chip bench alone catches 24 of 30 mutants of the all draw, until the
  locked copies of margin1 and margin2 take the replacement frames.
- The functional IR drop on VDD rose from 0.158% to 0.243% of the supply
  against the layout before; the cause was not traced.
