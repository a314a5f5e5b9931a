=====================================
Chitinar-DPD Test Plan
=====================================

1. Testbench
============

The chip-level testbench ``dpd_tb`` drives ``dpd_chip`` at its pins alone, as
the pen's sensor and host would. It is written from the specification and the
interface document, and it checks every result against the reference model's
expected values in ``tests/cases/``. The design stands once, as ``dut``, with
its parameters as built. The bench reads case files with ``$readmemh`` and
writes no file.

The bench and its case files are locked. The single-frame bench ``edge_tb``
(``tb/unit/chip_edge``) drives the chip in the same way with one frame a run
and reads the same result block. The sign-off command's coverage and mutant
checks run it beside the chip bench, on the six edge-cut frames of its
unit runs, on the replacement frames of margin1 and margin2 in
``tests/cases/replacement`` (section 6), and on the three clean frames in
``tests/cases/clean``, which the grid fitter misread before its stage 0 took
the 90/256 test and its last stage left out dots of unknown direction
(Chitinar-DPD Specification, section 2.3.7). The RTL reads every cell of
them as printed.

The bench is made of the modules listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``dpd_tb``
     - Core clock, reset, watchdog, runs, the result scoreboard and the model
       of the sensor control outputs
   * - ``spi_host``
     - SPI mode 0 master at 10 MHz: register reads, writes and bursts,
       frames cut after a given number of bits and frames with other command
       bytes
   * - ``sensor_model``
     - Sensor that sends frames from case images on the chip's ``pix_clk``,
       and stops while ``pix_rst_n`` is low or ``pix_stby`` is high
   * - ``pin_monitor``
     - Timing assertions on ``irq``, the pixel outputs, ``pix_clk``,
       ``spi_miso`` and ``scan_out``, and the interrupt spacing

2. Stimulus
===========

The core clock period is taken from ``+period_ns`` (8.68 ns in every run).
``rst_n`` is asserted for 16 cycles at the start of each run and changes only
on falling ``clk``. The first SPI frame after a reset starts 71 ns after
``rst_n`` rises, the earliest that the interface document allows.
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0, because scan is
exercised by the flow's own shift simulation.

The sensor launches ``pix_d``, ``pix_fval`` and ``pix_lval`` 2 ns after each
rising edge of ``pix_clk`` at the chip's pin and holds them for one
``pix_clk`` period, following the sensor timing of the pixel front end's
specification. ``pix_fval`` leads and trails the lines by 8 periods. A whole
frame has 128 lines of 128 pixels, with 32 periods of line blanking and 1,024
of frame blanking, so frames follow each other every 21,488 periods (85,952
cycles). Bus values outside active pixels are random. A sensor released from
reset or standby waits 16 periods before its next frame. Put in standby, it
finishes the line under way, because a line must have 128 pixels.

Runs that need many completions but no particular result use short frames of
the empty case: 8 lines with 2,560 periods of blanking (about 15,000 cycles a
frame), or 2 lines.

The host runs ``spi_sck`` at 100 ns in mode 0. It changes ``spi_mosi`` on the
falling edge and samples ``spi_miso`` just before each rising edge, on which
the chip launches the next bit. ``spi_cs_n`` is high for 100 ns between
frames. Every frame starts 1.003, 3.173, 5.343 or 7.513 ns after a rising
``clk`` edge, in turn. None of these is a multiple of 20 ps, the greatest
common divisor of the two periods, so no SPI edge ever meets a ``clk`` edge,
where the order of events would be a simulator race.

3. Runs
=======

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` only when
no check failed. The runs are listed in the following table with their cases
and the design review findings that they cover.

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - Run
     - Stimulus and cases
     - Checks
     - Finding
   * - ``workload``
     - Dense frames back to back (dense0, dense1, dense2, dense0), each
       result read in one burst and acknowledged
     - Every result against the model, one interrupt per frame, the figures
       of section 5
     - DR-9
   * - ``registers``
     - Every register read back to back after reset, written with all ones,
       all zeros, 0xAAAAAAAA, 0x55555555 and a value per address, unmapped
       addresses, bursts, a burst across 0xFFFF, command bytes 0x40, 0x81 and
       0xC0, IRQ_ACK against FRAME, both sticky flags set and cleared one at a
       time
     - Every bit of every word, reset values, read-only and write-only
       behaviour, ``irq`` from IRQ_ACK, ``spi_miso`` low outside read data
     - DR-1
   * - ``bist``
     - BIST start during the table build after reset, with CTRL.CAPTURE set
       on an idle chip, during a streaming frame, during a frame still
       captured after CTRL.CAPTURE falls, while the back end decodes, and
       during BIST. Then a clean BIST with CTRL written meanwhile, and a frame
       (rot00_s120)
     - Each start refused with BIST_REFUSED and no BIST, the clean run passes
       on every SRAM, TABLES set through BIST and its rebuild, the frames
       before and after BIST decode
     - DR-4, DR-5
   * - ``resets``
     - Core reset in a read and in a burst write whose later words look like
       a write command, a frame started during reset, core reset with
       ``spi_cs_n`` high, ``spi_cs_n`` cut in a header, in a word and in a
       burst, core reset in a short frame, then sensor reset and standby in
       short frames (rot30_s132, rot15_s120, empty)
     - Bits after a core reset read 0, no stray or early write, the first
       access after each reset, part words dropped, STATUS, FRAME and ``irq``
       after reset, the first frame after each reset decodes
     - DR-3
   * - ``tables``
     - BIST with a rebuild in the same command, a coefficient write during a
       build, new coefficients and a rebuild, a rebuild command timed into
       the decoder's last 70 cycles, and one timed before the decoder starts
       (rot15_s110, altseq0)
     - Refused write flagged and the register kept, a frame decoded with the
       new sequence, the frame under the late command decoded with the old
       tables, the early one reported with status 0x22 and no position
     - DR-5, R2-6
   * - ``irq``
     - 15 short frames. The acknowledge of frame k-1 reaches the core on each
       cycle from 6 before to 6 after frame k completes
     - ``irq`` high after every completion, at most one fall around it,
       FRAME and RESULT of every frame, ``irq`` low after the last
       acknowledge
     - DR-6, DR-7
   * - ``rotations``
     - rot30_s110, rot45_s110, rot30_s120, rot45_s120, rot00_s132,
       rot15_s132, turn060, turn150, turn240, turn330
     - Position, status and symbol matrix against the model
     - DR-2, R2-2
   * - ``extremes``
     - saturate, blobs300, empty, noisy, speckle, tilt25, margin0 to
       margin3, then setting0 and setting1 with THRESH and WINDOW from their own files,
       then a whole frame (rot45_s120) followed at once by a 2-line frame,
       which is dropped
     - Dot count, overflow and status against the model, DROPPED, the
       DROPPED flag and FRAME skipping the dropped frame
     - DR-10, DR-11
   * - ``snapshot``
     - rot00_s110 and rot45_s132 in turn. A 26-word burst spans the next
       completion, and three bursts take their copy 6 cycles before, at and
       6 cycles after it
     - Every word of a burst belongs to one frame, and the next burst reads
       the newer one
     - R2-1
   * - ``pixel``
     - Every CTRL value, and 2-line frames with EXPOSE 1, 2 and 37, the LED
       off for one of them
     - Sensor outputs after reset and after each write, strobe start and
       length
     - DR-12

The twelve rotation cases of DR-2 are spread over the runs that need a
decoded frame, to keep the runs short: rot00_s110 and rot45_s132 in
``snapshot``, rot15_s110 in ``tables``, rot00_s120 in ``bist``, rot15_s120
and rot30_s132 in ``resets``, and the other six in ``rotations``.

4. Checks in every run
======================

The pin monitor judges nothing until ``rst_n`` has been high for 8 cycles and
``pix_clk`` has risen once after that, because gate-level runs start from
random states. It samples the pins on falling ``clk``, so exactly one core
edge lies between two samples, and it fails a run on any of the following:

- ``pix_clk`` not high in phases 0 and 1 and low in phases 2 and 3 of every
  group of four core edges.
- ``irq`` changing on an edge other than phase 0, the edge that raises
  ``pix_clk``. This is the assertion on which the 4-cycle path of ``irq``
  rests.
- ``pix_exp``, ``pix_led``, ``pix_rst_n`` or ``pix_stby`` changing on an
  edge other than phase 1.
- ``spi_miso`` changing while ``spi_cs_n`` is low at any time other than a
  rising ``spi_sck``, a ``spi_cs_n`` edge or the assertion of ``rst_n``, or
  high while ``spi_cs_n`` is high.
- ``scan_out`` other than 0.
- An unknown value on any of these outputs.

The bench keeps a copy of CTRL and EXPOSE as last written. Once no SPI frame
has been under way for 4 cycles, ``pix_rst_n`` and ``pix_stby`` must equal
their CTRL bits and ``pix_led`` must equal ``pix_exp`` while CTRL.LED is 1 and
be 0 otherwise. Every fall of ``pix_fval`` with the sensor running must start
a strobe on ``pix_exp`` exactly 5 cycles after the sensor launched it, and
the strobe must last 4 x EXPOSE cycles.

Every SPI frame must keep ``spi_miso`` low during its command, address and
turnaround, and through a write. Every result read compares FRAME, RESULT,
POS_X, POS_Y and the ten SYMBOLS rows with the case, and requires CYCLES to be
above 0. A watchdog ends each run with a failure after a limit in core cycles
set by the run.

In a stream of whole frames, ``irq`` must fall after each acknowledge, and
CYCLES is timed against the pins. The front end and the blob extractor take
almost the same time from the end of a whole frame to the back end's start,
so the delay from the fall of ``pix_fval`` to the rise of ``irq``, less CYCLES,
must stay within 12 cycles of the first frame's.

5. Figures
==========

The workload run prints the figures that the sign-off goals read:

- ``FIGURE decode_cycles N``, the largest CYCLES result of the run's frames.
- ``FIGURE lanes N``, read from CONFIG.
- ``FIGURE frame_cycles N``, the longest spacing of rising ``irq`` edges in
  core cycles.

With the sensor at its minimum blanking, frame_cycles is the sensor's frame
period, not a limit of the chip.

6. Results
==========

All ten runs pass on the RTL, built with Verilator 5.046 (``--binary
--timing -O2``, the kit's SRAM models with FUNCTIONAL), and in the four-state
simulator, where the pin monitor finds no unknown output after reset. In run
signoff_gfit, at ``LANES`` = 2, the sign-off bench check passed 14 of 14
items, its gate-level runs on the synthesized and final netlists with their
register clock gates passed 20 of 20, and the workload run gave the figures
listed in the following table. Releases 1.1 and 1.2, before cut blobs were
dropped, gave 23,209 decode cycles and 85,996 frame cycles (runs
release_1_1 and release_1_2), and release 1.0 gave 22,838 decode cycles
(run signoff_clean_rebuild).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Goal
   * - decode_cycles
     - 23,077
     - none
   * - lanes
     - 2
     - 2 to 6
   * - decode_cycles x lanes
     - 46,154
     - at most 48,000
   * - frame_cycles
     - 86,020
     - none
   * - Frames/s (sensor at minimum blanking)
     - 1,339
     - at least 500
   * - Core cycles of the run
     - 379,724
     - none

In the ``irq`` run an acknowledge 4 or more cycles ahead of the completion
let ``irq`` fall for one ``pix_clk`` period, and one 3 or fewer ahead kept it
high. In the ``snapshot`` run the burst 6 cycles early read the older frame
and the other two the newer one, so both outcomes were reached.

The bench was seen to fail on faulty copies of the RTL, built apart from the
design with the RTL's own assertions removed, as the mutant check removes
them. The faults and the runs that caught them are listed in the following
table. The five faults of ``extremes`` were planted again on the RTL with
cut blobs dropped and the present cases (run faults_cases). Two of them are
no longer caught on the locked frames, and each is caught by its
replacement frame in ``tests/cases/replacement``, run in ``edge_tb``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Caught by
   * - ``irq`` register loaded on every edge
     - ``irq`` and ``workload``, pin monitor
   * - Result snapshot taken on every word
     - ``snapshot``, symbol rows of another frame
   * - BIST start accepted during a table build
     - ``bist``, refused-start check
   * - Coefficient write accepted during a table build
     - ``tables`` and ``registers``, XCOEF read back
   * - SPI domain not held in reset by a core reset
     - ``resets``, cut read and stray burst write
   * - Dropped frame not counted
     - ``extremes``, DROPPED and STATUS
   * - CYCLES with bit 4 forced high
     - ``workload``, CYCLES against the interrupt
   * - SPI domain re-armed while ``spi_cs_n`` is low
     - ``resets``, THRESH written by the rest of a cut burst
   * - Carry into SPI address bit 15 lost
     - ``registers``, bursts across 0x7FFF and from 0x8002
   * - Valid flag of symbol cell (8, 5) inverted in both row windows of the
       row search
     - ``extremes``, noisy decoded as undecodable
   * - Blob extractor never reuses a freed label
     - ``extremes``, dot count of setting0
   * - Bit 5 of every lane's negated operand forced to 0
     - Not by the locked margin1 (section 7); ``edge_tb``, the replacement
       margin1 decoded as undecodable
   * - Table-valid test of the sequence decoder stuck at 1
     - ``extremes``, margin3 decoded to a position
   * - Valid flag of symbol cell (8, 5) inverted in the row search's window
       of columns 0 to 8 alone
     - Not by the locked margin2 (section 7); ``edge_tb``, the replacement
       margin2 decoded as undecodable
   * - Table rebuild started during a decode
     - Not caught, see section 7

The pin monitor's phase rules were also seen to fail on a stand-in chip whose
``irq`` and ``pix_exp`` changed on phase 3.

In run signoff_gfit, as in run signoff_cases, the sign-off mutant check
caught 26 of 30 mutants in the draw over all modules, the bar, and 18 of 20
in the control draw, with ``edge_tb`` beside the chip bench. The chip bench alone catches 24 of 30 and
18 of 20 (run mutants_cases), because the locked margin1 and margin2 no
longer reach bit 5 of lane 0's negated operand and the valid flag of cell
(8, 5) in the window of row 5, columns 0 to 8, the two mutants that they
were chosen for. Earlier runs of the all draw fell short of 26, and their
survivors led to the checks and cases in the rows above. The mutants that
survive are listed in section 7.

The case margin2 and its replacement are written by the bench's own
generator, ``tb/gen_margin2.py``. It searches seeded random poses with the
reference model for the first one whose decode is lost when the valid flag
of cell (8, 5) is inverted in that one window, using a copy of the model's
decoder that was seen to agree with the model. The locked frame is pose 343
of the search, and the replacement pose 6,726, the first that turns on the
window with cut blobs dropped. margin1 and its replacement are written by
the case generator, which holds bit 5 of lane 0's negated operand at 0 in
the model's map step and checks that the replacement, seed 17,679 of
``random_pose``, loses its decode so and that the locked seed 2,068 no
longer does. Seed 5,585 held that place until the grid fitter's last stage
left out dots of unknown direction, with which it no longer turns on the
bit (run gfit_clean_stages).

7. Open items
=============

A known miss stands in ``signoff/pending``, one row each, with the failing
run and its reason. A failing run stays in the list of runs. There is no
row at present. The following misses and weaknesses are known:

- The locked frames margin1 and margin2 no longer reach the faults that
  they were chosen for, bit 5 of lane 0's negated operand and the valid
  flag of cell (8, 5) in the row search's window of columns 0 to 8, since
  blobs cut by an edge of the frame give no dot (run faults_cases). Their
  replacement frames and expected results stand in
  ``tests/cases/replacement`` for the locked copies. Until they are
  copied in, the chip bench alone catches 24 of 30 mutants of the all
  draw, under the bar of 26 (run mutants_cases), and the sign-off mutant
  check reaches 26 only with ``edge_tb`` beside it, which a release run
  does not count.
- The blob extractor's label counter is not exercised across a wrap: with
  bit 8 of its fresh-label count stuck at 0 every case still passes, before
  and after cut blobs were dropped, because no case keeps a label live
  across 256 allocations (run faults_cases).
- A table generator that starts a commanded rebuild during a decode is not
  caught. Within the decoder's 70 cycles the rebuild clears only the lowest
  70 of 512 table entries, so a frame is hurt only when a window that it
  looks up late falls among them, which the present cases do not do.
- A BIST failure cannot be made from the pins with fault-free SRAM models,
  so the collars' compare logic and the fail bits are exercised only by the
  memory BIST unit testbench.
- The host runs at 10 MHz alone, and the sensor at its minimum blanking
  alone.
- A line cut short by the sensor is outside the sensor limits and is not
  sent. With such a line the chip was seen to report dots in a blank frame.
- With the RTL on main (run signoff_gfit) four mutants of the all draw and
  two of the control draw survive, none visible at the pins, the same as
  with release 1.1's RTL (run sources_1_1, commit 6f276da). Three are
  registers rewritten in every cycle with their reset lost (``sym_read``
  s1_code and ``mbist_ctrl`` pass in the all draw, ``mbist_ctrl`` done in
  the control draw), and one is bit 0 of a line buffer's BIST address
  inverted (March C- still passes). The reciprocal's divisor bit 1 stuck at
  0 moves a pivot's reciprocal by about two units of its last place, which
  changes map words by a unit or so but no symbol of the chip's cases. The
  grid fitter's unit testbench, which compares every map word, was seen to
  catch it (case 0, map word fed4fbfc against fed4fbfd). In the control
  draw, the match of ``P_INIT`` held at 1 in the logic of ``issue_valid``
  only matters where the initial map's issue condition holds, which its
  step counter keeps to that phase. Other survivors led to the cases
  margin0 and margin2 (row search), setting0 (label reuse), margin1 (lane
  0's negated operand, which shows at 2 lanes alone) and margin3
  (table-valid test).
- Gate-level runs and coverage are judged by the sign-off command. In run
  signoff_gfit its coverage check measured 98.5% of lines and 97.8% of
  branches, by the chip bench alone as by both benches. On release 1.1's
  RTL (run sources_1_1) it measured 98.4% and 98.0%.

8. Scan patterns
================

The scan patterns are checked apart from the chip testbench, whose files
stay locked. The following table gives the checks and what each was seen to
fail on.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - What it compares
     - Seen to fail on
   * - Generator unit tests (``tests/atpg``, in CI)
     - Four hand-worked circuits: a consensus redundancy, a fault behind a
       reconvergent fan-out, faults seen only through a flop, clock gates,
       an unknown source and tied and unused cells, with the class and the
       pattern conditions of 77 faults, and every expected unload and
       output bit against a three-valued evaluator of the circuit file
     - two answers changed (4 misses), and the generator whose unload
       data named the wrong flops (10 misses)
   * - Proof tests (``tests/proof``, in CI)
     - A redundant and a detectable fault through the SAT prover and the
       LRAT check
     - a changed proof hint
   * - Shift figure tests (``tests/power``, in CI)
     - Weighted transitions and toggles of short chains against a worked
       example and a cell-by-cell chain simulation
     - a wrong expected figure
   * - STIL bench (``make patterns``)
     - Every pattern of the STIL file applied to the final netlist from its
       pins in four states, every unmasked strobe compared
     - one expected bit flipped (``make patterns-self-check``), and the
       first pattern files, whose unload data named the wrong flops
   * - Front end
     - The chains traced from the pads against the layout's report, the
       resets and clocks traced, no undriven or multi-driven net
     - a netlist with one link of chain 2 skipped
   * - Planted-fault cross-check (``make patterns-cross-check``)
     - 100 detected, all aborted and 20 untestable faults of a fixed-seed
       sample, each planted in a copy of the final netlist and run in the
       STIL bench
     - an unused fault labelled as detected
