========================================================================
Run signoff_cases: sign-off on the chip cases with cut blobs dropped
========================================================================

1. Change and runs
==================

The locked chip cases now hold the chip's results with cut blobs dropped:
28 expected-results files changed in their dot counts, and six of them in
some symbol cells, with every status and position as before (commit
2ff49c0). The pending rows that the earlier files caused, the case
generator's list of stale cases, the current results and the runs of the
bench from their root were taken out (commits 3c7a5e5, 0080020 and
e607504). No RTL, constraint or flow file changed since run layout_cut.

The runs are listed below.

- Run mutants_cases: ``signoff run signoff/dpd_chip.toml --only
  bench,coverage,mutants`` and the same for the ECO, on the working tree
  with the new cases and without an extra bench, 17 and 11 minutes at four
  jobs.
- Run faults_cases: the five faults of the test plan's section 6 that the
  ``extremes`` run catches, planted one at a time in copies of the RTL with
  their assertions blanked, on the locked cases and on the replacement
  frames (section 2).
- Runs signoff_cases and signoff_cases_eco: ``make signoff`` in a fresh
  clone of commit 625d537 with an empty build folder and the locked files
  beside it, at 4 threads and three sign-off jobs, with the record on.
  Synthesis, the layout and the GDS of the chip took 7 minutes, the chip's
  whole run ended after 78 minutes and the make after 99. The chip's final
  DEF has MD5 0600eaf142f0bc1b6a719b6ed6468f08, that of run layout_cut, and
  ``make picture`` drew both pictures in ``doc/`` byte for byte as
  committed.
- The make failed at its last step: the pattern generator did not compile,
  because the machine lacked the CaDiCaL headers (Debian's
  ``libcadical-dev``, which the README lists and CI installs). Every step
  before it had passed. Once the package was installed, ``make -k patterns
  patterns-self-check patterns-power`` ran in the same clone (43 minutes)
  and passed.
- Beside them, on the same clone after ``make signoff``: ``make -k
  power-windows clock-tree-report port-slack-report crosstalk-report
  duty-cycle-report picture``, then ``make -k power-window-ir
  power-correlation``.
- CI: ``.ci/run`` on a fresh clone of commit 625d537 with an empty HOME
  passed in 403 s, beside a layout run, and on a fresh clone of commit
  ac9624b, which records these runs, in 403 s.

2. Locked frames that no longer reach their faults
==================================================

With the new cases every run of the chip bench passes from the project's
root. In run mutants_cases the mutant check caught only 24 of the 30
mutants of the all-module draw, under the bar of 26, and 18 of 20 in the
control draw. Two survivors were new against release 1.2, and each is the
fault that a locked frame was chosen for::

    survivor 3 (all): rtl/mac_lane.sv:125: bit 5 of '-source_a' stuck at 0 in 'negate ? -source_a : source_a', in the logic of u_core.u_gfit.u_lane[0].u_mac.operand_a
    survivor 7 (all): rtl/seq_dec.sv:101: u_core.u_regs.sym_matrix[176] inverted in 'row_full[s][line] && sym_matrix[3 * (line * SIZE + s + k) + 2]', in the logic of u_core.u_seqd.row_full

Bit 176 is the valid flag of cell (8, 5). The ECO's draw gave the same
survivors. With cut blobs dropped, margin1's decode no longer turns on bit
5 of lane 0's negated operand, and margin2's no longer turns on that
cell's flag in the window of row 5, columns 0 to 8. In the model, seed
2,068 of margin1 keeps its decode with the bit held at 0, and pose 343 of
margin2's search keeps its decode (status 0x0d, x 385999, y 607837) with
the flag inverted there.

Replacement frames were found by the same searches with the current model
and are written beside the cases, to ``tests/cases/replacement``, in the
chip bench's format.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Case
     - Search
     - Expected result
     - With the fault in the model
   * - margin1
     - seeds of ``random_pose`` (tilt up to 25 degrees) after 2,068; none
       of 2,069 to 5,584 turns on the bit, seed 5,585 does
     - 109 dots, status 0x09, x 31525, y 415336
     - status 0x02
   * - margin2
     - poses of seed 91 from 0; pose 6,726 is the first (``--search``)
     - 91 dots, status 0x01, x 592923, y 748583
     - status 0x02

The single-frame bench ``edge_tb`` reads them in the chip bench's format
(``+dir=replacement``), and its unit runs and the sign-off command's extra
bench run them with the five edge-cut frames. A file with a changed dot
count failed its run (``RESULT dot count read 91, expected 92``), and one
with two values stopped it.

Run faults_cases built each faulty copy with the bench and ran
``extremes``, as given in the following table. The unmodified RTL passed
all ten runs on the locked cases and with both replacements in place.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Fault (test plan, section 6)
     - Cases
     - Result of ``extremes``
   * - Valid flag of cell (8, 5) inverted in both row windows of row 5
     - locked
     - fails, noisy ``RESULT read 0x007c0002, expected 0x007c0009``
   * - Blob extractor never takes a freed label
     - locked
     - fails, setting0 145 dots against 169
   * - Bit 5 of the negated operand cleared in every lane
     - locked
     - passes (not caught)
   * - The same
     - margin1 replaced
     - fails, ``RESULT read 0x006d0002, expected 0x006d0009``
   * - Table-valid test stuck at 1
     - locked
     - fails, margin3 ``RESULT read 0x00810005, expected 0x00810002``
   * - Valid flag of cell (8, 5) inverted in the window of row 5, columns 0
       to 8 alone
     - locked
     - passes (not caught)
   * - The same
     - margin2 replaced
     - fails, ``RESULT read 0x005b0002, expected 0x005b0001``

margin0 still catches the flag of cell (8, 5) inverted in every window,
the fault that its generator models. A second reading of the label fault,
bit 8 of the fresh-label count stuck at 0 so that labels wrap, passes on
the present cases and also on the RTL, bench and cases of commit 679c8bf,
before cut blobs were dropped: no case keeps a label live across 256
allocations. The other rows of section 6 were not planted again, and no
faulty copy ran at gate level.

3. Verdicts
===========

::

    SIGNOFF PASS dpd_chip: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dpd_chip_eco: 31 passed; not applicable: levels, faults, record

Every check of both runs passed: rebuilt 4 of 4 items, lock 3 of 3 (the
ECO 2 of 2), design 14 of 14, size, structure, equiv 6 of 6, crossings 13 of
13, antenna, placement, grid 11 of 11, bench 14 of 14, rtl 7 of 7, routing,
lvs 26 of 26, coverage, parasitics, electrical 28 of 28, corners 15 of 15,
slack 63 of 63, macros 19 of 19, constrained 26 of 26, clocks 21 of 21, sdc
30 of 30, exceptions, drc 3 of 3, power 4 of 4, ir 2 of 2, gatesim 20 of 20,
mutants 2 of 2 and goals 3 of 3, and the ECO's frozen check 11 of 11. The
mutant check caught 26 of 30 in the draw over all modules (86.667%) and 18
of 20 in the control draw, and noted 80.0% and 90.0% by the chip bench
alone, which binds at a release. Its survivors were the six of section 7
of the test plan, in both runs:

::

    survivor 0 (all): rtl/sym_read.sv:88: u_core.u_sym.s1_code is never reset
    survivor 2 (all): rtl/mbist_ctrl.sv:53: u_core.u_mbist.pass is never reset
    survivor 20 (all): rtl/recip_unit.sv:39: u_core.u_gfit.u_recip.divisor[1] stuck at 0
    survivor 23 (all): rtl/sram_2p_256x32.sv:38: u_core.u_bkg_collar.bist_addr[0] inverted at pin A_BIST_ADDR of u_core.u_bkg_ram.u_macro
    survivor 90 (control): rtl/mbist_ctrl.sv:131: u_core.u_mbist.done is never reset
    survivor 104 (control): rtl/grid_fit.sv:1541: the case match for 'P_INIT: begin' stuck at 1, in the logic of u_core.u_gfit.issue_valid

The coverage check measured 98.455% of lines (2,804 of 2,848) and 97.839%
of branches (1,177 of 1,203), the same by the chip bench alone.
The record check wrote 20 figures of each run to ``runs/signoff.csv``.

4. Figures
==========

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Figure
     - Value
     - Source
   * - Setup slack, slow corner; hold slack, fast corner
     - +0.891 ns; +0.117 ns
     - both runs, as in run signoff_cut
   * - Workload: decode_cycles, lanes, frame_cycles, cycles
     - 23,077, 2, 86,020, 379,724 (46,154 x lanes; 1,339.2 frames/s)
     - goals check, both runs
   * - Workload power, typical corner
     - 19.03 mW (internal 12.13, switching 6.85, leakage 0.05; clock
       7.04, pads 3.59)
     - power check, both runs
   * - Static IR drop, functional
     - VDD 0.158% (1.90 mV), VSS 0.139% (1.67 mV)
     - ir check, both runs
   * - Coverage, lines and branches
     - 98.455% and 97.839%
     - coverage check, both runs
   * - Mutants, all and control draws
     - 26 of 30 and 18 of 20 (80.0% and 90.0% by the chip bench alone)
     - mutants check, both runs
   * - Memory BIST over SPI, frozen and ECO netlists
     - register 0x00000003 on each; 0x00001001 with the planted fault in
       ``u_dots_ram1``
     - ``make bist-record bist-fault``
   * - Clock insertion; spares
     - 2.410 ns at the latest pin, 2.311 ns mean at the port registers;
       118.9 um
     - project's checks of the routed chip
   * - Scan IR case at 1.25 x (VDD, VSS); functional IR of the project
     - 9.71 / 5.00 mV; 2.41 / 2.12 mV
     - ``make verify``
   * - Stuck-at test coverage, uncollapsed and collapsed, both chips and
       both fills
     - 98.94% and 98.88%, 680 of 680 redundant faults proved
     - ``make patterns``
   * - Delivered patterns and STIL bench
     - chip 1,743 patterns, 10,829,247 strobes; ECO 1,765, 10,965,933;
       both PASS
     - ``make patterns``
   * - STIL files, SHA-256
     - chip a43f5e58...ed158ed, ECO 3aa541f4...ec333d7325b, equal to run
       signoff_cut's
     - ``make patterns``
   * - Worst shift and capture windows, adjacent fill, with the pads
     - chip 30.13 and 34.69 mW, ECO 30.23 and 35.42 mW; IR at most 4.39 mV
     - ``make patterns-power``
   * - Power windows: whole, decode, frame, idle, scan shift
     - 19.16, 33.68, 20.41, 9.95, 45.74 mW; 10.27 mW core at 500 frames/s
     - ``make power-windows``
   * - Whole window against sign-off's power of each instance
     - 19.160 against 19.027 mW (+0.70%)
     - ``make power-correlation``
   * - Decode window's IR drop at 1.25 x
     - VDD 4.60 mV, VSS 3.38 mV
     - ``make power-window-ir``
   * - Port slack, least
     - ``spi_cs_n`` setup +2.776 ns, ``rst_n`` setup +2.923 ns (slow),
       pixel input hold +2.207 ns (fast)
     - ``make port-slack-report``
   * - Crosstalk bound
     - setup +0.569 ns (slow), hold +0.114 ns (fast), no failing endpoint
     - ``make crosstalk-report``
   * - Duty cycle of ``clk``
     - setup +0.891 ns and hold +0.327 ns from 20% to 80% high; pulse
       widths leave 11.4% to 88.6%
     - ``make duty-cycle-report``

5. Not run or not met
=====================

- The release run of release 1.3 (release bars, fresh clone) was not run.
  Its mutant check would fail: it counts the chip bench alone, which
  catches 24 of 30 mutants of the all draw (section 2), until the locked
  copies of margin1 and margin2 take the replacement frames.
- The planted-fault cross-check of the pattern sets (``make
  patterns-cross-check``) and the strict antenna deck (``make
  antenna-report``) were not run again; the layout equals that of run
  signoff_cut, whose cross-check (run cross_check_cut) passed.
- No faulty copy of the RTL ran at gate level, and of the faults of the
  test plan's section 6 only the five of ``extremes`` were planted again.
- The blob extractor's label counter across a wrap is not exercised by any
  case (section 2).
