======================================
Chitinar-DPD Design Review Findings
======================================

1. Scope
========

The Chitinar-DPD Specification was reviewed before design work, from the
requirements and the specification alone, by working concrete cases of three
kinds through it: ordinary operation, limits and mode changes, and budgets.
A second review of the same specification added six cases (R2-1 to R2-6). The
specification was fixed as each row states, and every row names the
testbench run (``+test=NAME``), unit test or layout run that covers it.
Testbench runs are described in the Chitinar-DPD Test Plan, section 3.

2. Findings
===========

The following table holds one row for each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A mode-0 SPI read that returns data right after the address must launch
       the first data bit on the edge that samples the last address bit, while
       the word still has to cross into ``clk`` and back. Every read returns a
       wrong MSB.
     - Serious
     - One turnaround byte between address and read data. The core answers
       within 5 ``clk`` cycles, and the SPI side loads the word on a fixed SCK
       edge. The request is held as a level.
     - ``+test=registers``: every register class read back to back and checked
       bit for bit.
   * - DR-2
     - A 10x10 symbol matrix anchored at its lowest grid index keeps only 3
       adjacent full columns of a grid turned 30 degrees, and 2 differences
       cannot separate 2^20 positions.
     - Serious
     - The matrix is indexed from the dot nearest the image centre. A decode
       needs 4 adjacent full columns and rows, and 3 differences give the
       20-bit coordinate.
     - ``+test=rotations``: 0 to 45 degrees in 15 degree steps at 11 to
       13.2 px, each decoded to the model's position.
   * - DR-3
     - A core reset in mid-transfer releases the SPI domain between SCK
       edges, so the host's later bits decode as a new command.
     - Serious
     - A core reset holds the SPI domain in reset until ``spi_cs_n`` next
       rises. A cut transfer is dropped whole and returns zeros.
     - ``+test=resets``: core reset in a read and in a burst write, then a
       transfer in the first cycle after each reset ends.
   * - DR-4
     - A BIST start during the table build or during a streaming frame
       changes the BIST enables under functional accesses, against the
       macros' operation tables.
     - Serious
     - BIST starts only with capture disabled and the back end and table
       generator idle, otherwise it is refused with a flag. Collars hold MEN
       at 0 around every BIST enable edge.
     - ``+test=bist``: refused starts, then a clean run read over SPI. A
       collar assertion checks MEN around every BIST enable edge.
   * - DR-5
     - Position tables built only after reset hold March data after BIST, and
       later coefficient writes never reach them.
     - Serious
     - The generator also runs after BIST and on command, with a busy flag.
       Coefficient writes while busy are refused, and a frame decoded during
       a rebuild is reported undecodable.
     - ``+test=tables``
   * - DR-6
     - A host clear that meets a frame completion either pulses ``irq`` low for
       one cycle or loses the next frame's interrupt.
     - Serious
     - ``irq`` is high while the completed and acknowledged frame counts
       differ, and the host acknowledges with a frame number.
     - ``+test=irq``: an acknowledge on each cycle around a completion.
   * - DR-7
     - The flop and the 16 mA pad into 10 pF take 4.76 ns of the 4.95 ns that
       a 40% output delay leaves, before the clock pad and tree.
     - Serious
     - The ``irq`` register loads only on phase 0, so its output is a 4-cycle
       path (hold 3) with the 40% budget kept.
     - Bench assertion that ``irq`` changes only on phase-0 edges, and
       ``irq`` slack at both corners in every mode.
   * - DR-8
     - The die was sized on too small a cell area and gives 55 to 59%
       utilization instead of 53%.
     - Serious
     - The die was sized from the synthesized netlist's area and frozen
       with the RTL (Chitinar-DPD Specification, section 9.1).
     - Floorplan check on every placement: the frozen outline, and 53%
       within one point (53.42% in run signoff_clean_rebuild).
   * - DR-9
     - The back-end cycle items did not add up, and the reciprocals do not
       divide by ``LANES``.
     - Minor
     - The budget is lane work divided by ``LANES`` plus serial work.
     - ``FIGURE decode_cycles`` of ``+test=workload`` against the goal.
   * - DR-10
     - A 16-bit weight sum, two 23-bit weighted sums and an alias need 70 bits
       of a 64-bit entry.
     - Minor
     - 7-bit weights, a saturating 13-bit weight sum with a flag, and 20-bit
       weighted sums.
     - ``+test=extremes``: a large high-contrast dot, against the model.
   * - DR-11
     - Speckle fills the 256-word dot bank before the centred dots close.
     - Minor
     - Only dots inside a centred window are written, and a full bank is
       flagged as overflowed.
     - ``+test=extremes``: a frame with more than 256 blobs.
   * - DR-12
     - Pixel outputs launched with the forwarded clock race the sensor's hold
       through identical pads (about -0.6 ns at the fast corner).
     - Minor
     - Pixel outputs change on phase 1, one core cycle after ``pix_clk``
       rises.
     - ``+test=pixel`` assertions, and pixel output slack in ``func`` and
       ``bist``.
   * - DR-13
     - A 200 um spare grid is 150 um from every cell only in a straight line.
     - Minor
     - A 150 um grid with points moved out of macros and halos.
     - Spare-distance check on the placed design.
   * - R2-1
     - A late host reads x of one frame and y of the next, because each word
       is fetched by its own request while a new result lands.
     - Serious
     - The first word of every read burst into the result block copies the
       whole result into holding registers, and the burst is served from them.
     - ``+test=snapshot``
   * - R2-2
     - A square grid cannot tell a pen turned 60 degrees from one turned -30
       degrees, so a quarter-turn error reads wrong symbols as a good position.
     - Serious
     - The decoder tries all four quarter-turns and accepts only the one whose
       differences are legal in both axes.
     - ``+test=rotations``: frames at 60, 150, 240 and 330 degrees.
   * - R2-3
     - A merge in slot R+1 reads a label whose run update is still pending
       and loses that run's sums.
     - Serious
     - The blob extractor never lets the two meet. A merge adds the
       merged-away label's sums into the open run's registers and writes no
       entry, and the entry that it reads was last written at least 7 cycles
       earlier (proof in the Chitinar-DPD Specification, section 2.2.6).
     - Blob extractor unit bench, run ``hazard`` (the nearest merge to a
       pending update, against the model), and an assertion on every merge
       read.
   * - R2-4
     - With ``scan_en`` fixed at 1, no mode times the capture paths between
       SPI and core registers that the clock mux makes synchronous.
     - Serious
     - The shift mode leaves ``scan_en`` free, so shift and capture paths are
       both timed on ``clk``.
     - Setup and hold in mode ``shift`` at both corners.
   * - R2-5
     - At 6 lanes, 2,500 serial cycles miss the 8,000-cycle budget.
     - Minor
     - Accepted as a limit of the design (Chitinar-DPD Specification,
       section 4). The reciprocal takes 10 cycles, but the grid fitter's
       serial work is about 4,900 cycles, mostly its five eliminations, so
       only 2 lanes meet the budget. The chip is built with ``LANES`` = 2 and
       meets its budget there, with 45,676 decode cycles times lanes in run
       signoff_clean_rebuild.
     - Grid fitter cycle count per step at 2, 4 and 6 lanes (Chitinar-DPD
       Specification, section 2.3.10), and ``FIGURE decode_cycles`` of
       ``+test=workload``.
   * - R2-6
     - A rebuild command in the middle of a frame's table lookups mixes old
       and new sequence positions into a good-looking result.
     - Serious
     - A commanded rebuild waits until the decoder is idle.
     - ``+test=tables``: the rebuild command issued during a decode.

3. Area recovery of the grid fitter
===================================

The plan of the grid fitter's area recovery (Chitinar-DPD Specification,
section 2.3.13) was reviewed in the same way, from the requirements and the
plan alone, with the RTL, the reference model and the unit testbench at hand
to work cases through. Five faulty variants of the fitter were run against
the unit testbench for it. The following table holds one row for each
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - AR-1
     - The planned changes total about 5,900 cells in the unit synthesis,
       about 6,240 in the chip's, which leaves the fitter near 18,900
       against 17,500. Only R7 of the lane registers is unused, since every
       write shift is taken, so change 2 saves about 130 cells, not 300.
     - Serious
     - The pivot row and the solve move into the bank's scratch words as a
       planned second attempt, with its cycles counted against the budget.
       The fitter's cells are given by the chip's synthesis after each
       attempt.
     - Units report of the chip's synthesis and ``make gfit-breakdown``;
       the unit testbench's cycle check on every case.
   * - AR-2
     - A lane operand multiplexer restricted wrongly passes all 32 unit
       cases: lane 1 taking slot 5 for slot 6 in the fourth-power pass, or
       idle there, changes only the reference octant of a few frames. The
       random poses 5 (118 dots) and 89 (111 dots) of seed 7 give 100 and 76
       of 100 map words wrong.
     - Serious
     - The unit testbench checks every lane's operand registers against
       release 1.0's full multiplexer in every cycle that the lane works,
       and the two poses are unit cases 32 and 33.
     - Unit testbench: lane operand check in every ``mac_lane``, cases 32
       and 33; seen to fail on a lane without slot 6 on operand b.
   * - AR-3
     - The 32 unit cases never reach the stage minimum of any stage, a
       non-positive pivot of a perspective stage, or a coefficient out of
       range after a stage's solve. A fitter without the stage minimum, or
       without the pivot check of the perspective stages, passes them all.
     - Serious
     - Unit cases 34 to 45 reach each of these checks at each stage where
       the model can reach it (the pivot check at stages 1 and 2), and the
       testbench compares each case's cycles with an expected count.
     - Unit testbench, cases 34 to 45 and the cycle check.
   * - AR-4
     - The breakdown counts four write sources of the pivot-row registers.
       There are three (adder results, reciprocal, matrix loads), which never
       meet in one cycle. Coefficient zeroing writes other registers, and
       would meet an adder result in 54 cycles of a frame if it shared the
       port.
     - Minor
     - The single write port takes the three sources only, with an
       assertion that one writes at a time. Coefficient writes stay apart.
     - Assertion in ``grid_fit`` on the register file's write port.
   * - AR-5
     - The plan names the lanes' accumulate loop as the fitter's worst path.
       Run setup_repair showed it from the sequencer's step counter through a
       lane operand select into a lane operand register, which changes 1 and
       11 touch.
     - Minor
     - The worst paths of the new fitter are read from the synthesis and the
       layout's reports.
     - Slack of ``u_gfit`` at the slow corner in the layout runs.
   * - AR-6
     - The plan compares each unit case's cycles with release 1.0's, but
       the testbench holds no expected cycles.
     - Minor
     - Expected cycles per case and ``LANES`` value, written from release
       1.0's RTL, are compared exactly.
     - Unit testbench cycle check.

No fault was found for a memory BIST start, a table rebuild or a reset in
the middle of a frame: BIST is refused while the back end is busy, a rebuild
does not touch the fitter, and the fitter has only the core's asynchronous
reset. The review did not run the chip's testbench, synthesis or timing.

4. Register clock gating
========================

The power recovery plan (Chitinar-DPD Specification, section 13) was
reviewed from the requirements and the plan, with the RTL and a trial
synthesis and layout of the gated design at hand to work cases through:
scan shift entry and exit, capture, a BIST start, SPI access to gated
registers, resets with closed gates, the pixel and ``irq`` multicycle paths,
gate enable timing, insertion, skew and IR. The following table holds one row
for each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CG-1
     - The plan removes the maximum delay from ``rst_n`` and keeps its hold
       cut. Sign-off's constraint check then fails: ``port_hold: 1 ports
       are timed against a clock for setup, with hold cut (give an
       asynchronous one a set_max_delay): rst_n``.
     - Serious
     - The maximum delay stays and ends at the synchronizer's clear pins,
       which synthesis cannot name, so it still gates.
     - Sign-off's ``constrained`` check, and the gate count of synthesis.
   * - CG-2
     - With every gate's test enable on ``test_mode``, a capture runs with
       every gate open, so no scan pattern sees the enable logic. A nor3
       that drives only the gates of ``xcoef`` can be stuck at 0 unseen,
       while XCOEF writes are lost in function. In the trial 588 logic cells
       fed nothing but gate enables.
     - Serious
     - The register clock gates take ``scan_en`` as test enable, so a
       capture runs their enables. The unit gates keep ``test_mode``.
     - Floorplan and scan check item ``gate_test_enable``, seen to fail
       with one gate on ``test_mode``, and the scan shift simulation.
   * - CG-3
     - Holding ``test_mode`` at 0 in the equivalence check and sign-off's
       netlist comparison leaves the reset bypass, the SPI clock and reset
       muxes and the gates' test enables unproved in test mode.
     - Minor
     - With test enables on ``scan_en``, the checks hold ``scan_en`` alone,
       as up to release 1.1.
     - Equivalence check and sign-off's ``equiv`` check.
   * - CG-4
     - An SPI access could meet a gate on ``spi_clk``. None is there: the
       125 registers on ``spi_clk`` keep their multiplexers, and the gates of
       ``u_spi`` hold registers on ``clk``.
     - Minor
     - Gates are counted by clock and unit in the release's run record.
     - Run record of release 1.2.
   * - CG-5
     - The plan expects the clock tree to shrink. In the trial it grew from
       1,266 to 2,201 buffers, because each gated bank of 3 to 6 bits gets a
       leaf of its own, and the spread over all clock pins rose from 0.111 ns
       to 0.390 ns, above the 0.25 ns of section 10.3. The port registers
       stayed within 0.061 ns of their mean.
     - Minor
     - The clock tree is measured on the gated layout and section 10.3 is
       brought to it.
     - ``make clock-tree-report`` on the release 1.2 layout.

Gate enable setup and hold passed at every gate in the trial, every enable
starts in the ``clk`` domain, registers behind a unit gate and an inferred
gate are timed through both, and neither ``irq`` nor the pixel outputs lost
slack that matters. A reset needs no gate state, since every gated flop has
an asynchronous clear and the clock runs in reset. The review ran no bench
case again; functional cases rest on the trial's equivalence check.
