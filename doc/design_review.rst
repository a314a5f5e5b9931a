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

5. Scan test protocol and test generation
=========================================

The scan test protocol (Chitinar-DPD Specification, section 7.1, and
Chitinar-DPD Integration Notes, section 7) and the plan of the test generator
were reviewed before the generator was written, against the requirements, the
RTL, the routed netlist of release 1.2 and its ``shift`` sign-off reports.
Cases were worked by tracing the netlist (chains, clocks, resets, clock gates
and SRAM pins) and by zero-delay simulations of the tester waveform on the
routed netlist with the kit's cell, pad and SRAM models. The protocol and the
plan were fixed as each row states.
The following table holds one row for each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ST-1
     - The tester cycle raises ``clk`` at 0 ns and changes the inputs at
       4 ns, so each shift edge takes the ``scan_in`` bit of the cycle
       before, and the strobe at 24 ns sees the chain after its own cycle's
       edge. A load of 1,545 cycles therefore leaves every flop one place
       off, with the bit driven before the load in the last flop, and the
       first unload strobe shows the last flop but one. In a zero-delay simulation a
       random load left 780, 768, 790 and 796 flops of chains 0 to 3 off
       their load, the capture strobe read ``scan_out`` = 0000 where the
       last flops were loaded 1110, and 760, 701, 703 and 748 unload strobes
       missed the plan's expected values while none missed the captured
       value of the flop one place nearer ``scan_in``. The 0011 chain test
       passes all the same, because the two offsets cancel. In a
       second simulation it left 772 flops of each chain off after the load
       and no unload strobe missed.
     - Serious
     - Start each tester cycle 4 ns after the rising edge. Inputs change at
       0 ns, ``clk`` falls at 16 ns, outputs are strobed at 20 ns and ``clk``
       rises at 36 ns, and a cycle without a pulse holds ``clk`` high. The
       pins keep the signed-off relations (inputs 4 ns after the rise,
       strobe 16 ns before the next rise, 50% duty), and each cycle's data
       and strobe come before its own edge. A capture becomes one cycle with
       ``scan_en`` low, and ``scan_en`` returns to 1 in the first unload
       cycle. Both documents, the STIL waveform table and the procedures
       change with it. With that waveform the same pattern loaded with no
       flop off, the capture strobe read 1110 and no unload strobe missed.
     - The STIL bench, which applies every pattern of the STIL file to each
       final netlist and compares every unmasked strobe, the capture
       strobe of each chain's last flop included. The first STIL files,
       whose unload data the generator had put against the wrong flops,
       failed it in 6.8 million strobes.
   * - ST-2
     - No document says how the tester leaves scan. When ``test_mode``
       falls with ``rst_n`` high, ``u_rst_mux`` gives the core reset to
       ``u_rst_sync.q``, which holds whatever the last unload left. In a
       simulation of the exit the chains were left holding ones, so the core never
       entered reset. After 60,000 ``clk`` cycles ``be_busy`` and
       ``blob_busy`` still held STATUS bits 1 and 0 at 1. The BIST unit
       clock pulsed once after the exit and then stopped, which left
       ``u_acc_collar.bist_en`` at 1 and ``u_acc_ram`` in BIST mode. Step 2
       of the BIST sequence (Chitinar-DPD Integration Notes, section 8) then
       never ends.
     - Serious
     - The protocol ends scan with ``rst_n`` low and ``clk`` stopped while
       ``test_mode`` and ``scan_en`` fall, then runs ``clk`` for at least 16
       cycles with ``rst_n`` low before its release, as after power-up.
       Section 7 of the integration notes states it ahead of the BIST
       sequence.
     - The STIL file ends with the exit sequence (``test_end``), whose last
       cycle in reset strobes every output but ``pix_led`` at its reset
       value, which the STIL bench compares. A file that expected
       ``pix_exp`` high there failed it. No bench runs the BIST steps after
       the exit.
   * - ST-3
     - The logic in front of the SRAMs' functional pins is seen only at
       those pins, which ATPG treats as a black box, and March C- drives the
       BIST port instead. ``A_ADDR[3]`` of ``u_dots_ram0`` comes from
       inverter ``u_core.u_dots_ram0._195_``, hold cells ``hold9467`` and
       ``hold9466`` and the a22oi ``u_core.u_dots_ram0._194_``, which picks
       ``u_gfit.be_dot_addr[3]`` or ``u_blob.dot_count[3]``. Any of them
       stuck folds half of bank 0 onto the other half, which corrupts every
       frame of more than 8 dots in that bank, and passes both scan and
       BIST. In the routed netlist 1,878 cells (9,346 pin faults) reach only
       functional SRAM pins and 657 cells (2,106) only BIST pins. With the D
       pins of the 320 read-data registers, which capture X, 12,168 of the
       292,696 uncollapsed faults outside UT and the spare groups are UB.
       The plan's test coverage keeps UB in its denominator, so it cannot
       exceed 95.8% uncollapsed, or 97.5% after the review's own approximate
       equivalence collapse, against the goal of 98%.
     - Serious
     - The layout's SRAM observation stage (Chitinar-DPD Specification,
       section 10.4): in test mode each read-data register takes the XOR of
       a few of its SRAM's input nets, tapped at the macro pins behind the
       hold cells. The same change in the SRAM wrappers' RTL was tried
       first and dropped, because its test-mode logic, which no functional
       test reaches, left 24 of 30 mutants caught against the 26 required.
     - The coverage report by unit before and after the observation stage
       (UB 12,579 and 2,338 faults), and the planted-fault cross-check of
       the final netlist.
   * - ST-4
     - The plan counts every stuck-at-0 on a chain flop's ``SCE`` as
       detected by the chain test. In 82 chain flops ``D`` and ``SCD`` sit
       on one net, for example ``u_spi.req_seen`` (both on
       ``u_core.u_spi._0001_``) and ``u_raw_collar.expect_data[1]`` (both on
       ``expect_data[0]``), with 27 more in ``u_blob.line_bits`` and 15 in
       ``u_regs.snap_symbols``. There the fault changes nothing in shift or
       capture, so it is redundant and inflates coverage by 82 faults.
     - Minor
     - A fault is DI only when a fault simulation of the chain test shows
       it at ``scan_out``. The same test keeps the clock-network rule from
       passing the ``spi_sck`` side of ``u_spi_clk_mux``.
     - The generator's unit test ``sequential``, whose flop ``f4`` has
       ``D`` and ``SCD`` on one net and must come out redundant, and the
       DI faults of the planted-fault cross-check.
   * - ST-5
     - Section 7.1 says that ``rst_n`` reaches every register's reset
       through the bypass mux, and the plan's front-end check demands it of
       every chain flop. In the netlist 5,774 flops take their reset from
       ``u_rst_mux``, 81 SPI flops from ``u_spi_rst_mux`` and the two
       synchronizer flops straight from the pad. The 320 SRAM read-data
       registers have ``RESET_B`` tied high from ``u_core._2672_`` through up
       to 12 inverters. A reset capture
       leaves those 320 at their load, and a check written to the plan
       rejects the netlist.
     - Minor
     - Section 7.1 and the plan name the four groups, and the expected
       unload of a reset capture keeps the load of the read-data registers.
       No ``RESET_B`` is driven by a register in test mode, so the rule that
       a capture edge never reaches a reset stands.
     - The front end's reset trace, which fails on any other source, and
       the reset pattern of every set, which loads ones into every chain
       flop and passes the STIL bench.
   * - ST-6
     - Chains 0 to 2 hold 1,544 flops and chain 3 holds 1,545, but neither
       the protocol nor the pattern formats say where the spare shift cycle
       of the shorter chains goes. A writer that pads at the end of the load
       puts every bit of chains 0 to 2 one flop off, the symptom of ST-1 on
       three chains.
     - Minor
     - The shorter chains take a pad bit first in each load, and their last
       unload strobe is masked. The review's simulations did this and matched bit
       for bit.
     - The STIL bench, whose unloads of all four chains pass bit for bit.
   * - ST-7
     - The five unit gates take ``test_mode`` as test enable, so their
       enable logic is never exercised. 17 cells (120 uncollapsed faults)
       drive nothing but their ``GATE`` pins, for example
       ``u_core.u_clkrst.u_dec_gate._07_`` to ``_12_``. Six more, among them
       the ``spi_sck`` root buffer ``clkbuf_0__018_`` and
       ``u_spi_rst_mux._02_``, drive only the inputs that the test-mode
       muxes never select.
     - Minor
     - None in the design, because the unit gates keep ``test_mode`` by the
       decision of the register clock gating review. The coverage report
       lists these faults as UC with that reason.
     - The coverage report's table of undetected faults by pin kind.

Several cases held. No register drives an asynchronous reset in test mode,
and the chain order traced from ``scan_in`` matches the lengths and end flops
of the layout's chain report, the front end's order and the ECO netlist's.
SRAM read data reaches nothing but the 320 read-data registers, so no
unmasked bit depends on it. A change of ``scan_en`` passes a clock gate's
latch only while ``clk`` is low, when the gate's AND holds ``GCLK`` low, so
neither waveform makes a glitch at shift exit or after the capture edge. The
latest ``scan_en`` arrival still leaves +16.96 ns of setup at the gates (slow
corner). The SPI registers on the clock mux meet hold in ``shift`` with
+0.133 ns at the fast corner, and ``rst_n`` recovery and removal hold with
+16.18 ns and +3.48 ns at the slow corner. ``pix_clk`` is ordinary scan data
at its pad in test mode. The scan load's IR drop of release 1.2 is
9.29 mV on ``VDD`` and 4.77 mV on ``VSS`` at 1.25 times the load, against
24 mV.

Some cases were not taken to the end. The fixed waveform was run with one
random pattern at zero delay and not with annotated delays. Capture
responses were compared by flop position and not against a model. The
collapsed ceiling of ST-3 rests on the review's own collapse of buffers,
inverters, simple gates and fanout-free nets, and the exit case of ST-2 was
run with ones left in every chain only.
