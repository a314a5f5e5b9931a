=====================================
Chitinar-DPD Specification
=====================================

1. Design
=========

Chitinar-DPD is the position decoder of a camera pen. The pen's tip camera
images a page printed with a pattern of dots, each dot offset from a square
grid in one of four directions. The chip receives 128x128 frames of 8-bit
pixels, extracts the dots, fits the grid and its perspective, reads one 2-bit
symbol per dot, and decodes the symbols into the absolute page position of the
frame as 20-bit x and y. A host reads results and registers over an SPI slave
and receives one interrupt per decoded frame.

The chip is one level, ``dpd_chip``, in IHP SG13G2. It holds the 50 pads and
one flat core, ``dpd_core``, with seven SRAMs. The core clock ``clk`` runs at
115.2 MHz (8.68 ns). The sensor is clocked by ``pix_clk``, the core clock
divided by 4 (28.8 MHz, 34.72 ns), which the chip forwards through a pad.

The ports, the host protocol and all registers are specified in the
Chitinar-DPD Interface.

2. Data flow
============

Pixels flow through a front end that works at the sensor's rate and a back end
that works once per frame. A double-buffered dot list separates the two, so
the back end decodes frame n while the front end extracts frame n+1.

The units are listed in the following table with the cell counts planned for
``LANES`` = 4. Measured counts are given in section 9.1.

.. list-table::
   :header-rows: 1
   :widths: 22 18 44 16

   * - Unit
     - Module, instance
     - Function
     - Planned cells
   * - Pixel front end
     - ``pix_fe``, ``u_fe``
     - Samples the pixel bus, estimates the background with a separable
       maximum filter, thresholds each pixel and passes dark pixels with their
       weight
     - 2,200
   * - Blob extractor
     - ``blob_ext``, ``u_blob``
     - Labels dark runs, accumulates weighted sums per label, merges touching
       labels and writes each closed label's centroid to the dot list
     - 5,200
   * - Grid fitter
     - ``grid_fit``, ``u_gfit``
     - Neighbour search, grid directions and spacing, least-squares
       perspective fit and dot mapping, as microcode on ``LANES``
       multiply-accumulate lanes (``mac_lane``, ``u_lane[k]``) and one shared
       reciprocal unit
     - 3,000 + 2,400 per lane
   * - Symbol reader
     - ``sym_read``, ``u_sym``
     - Snaps each mapped dot to its grid point and reads its offset as a 2-bit
       symbol into a 10x10 matrix centred on the dot nearest the image centre
     - 1,200
   * - Sequence decoder
     - ``seq_dec``, ``u_seqd``
     - Looks up symbol windows in the position tables in all four
       quarter-turns and combines the differences into x and y. Its table
       generator fills both tables from the coefficient registers
     - 2,200
   * - Host interface
     - ``spi_slave`` ``u_spi``, ``host_regs`` ``u_regs``
     - SPI mode 0 slave, registers, result snapshot and interrupt
     - 1,800
   * - Memory BIST
     - ``mbist_ctrl`` ``u_mbist``, ``mbist_collar`` x7
     - March C- at speed on every SRAM through its BIST port
     - 1,800
   * - Clocks and resets
     - ``clk_rst``, ``u_clkrst``
     - Pixel clock divider, reset synchronizer, unit clock gates, test clock
       mux
     - 200

SRAMs, clock gates (``sg13g2_slgcp_1``), synchronizers and the clock mux are
instantiated only through the wrappers ``sram_2p_256x32``, ``sram_1p_256x64``,
``sram_1p_256x48``, ``sram_1p_512x16``, ``clk_gate``, ``sync_2ff`` and
``clk_mux``.

The units are specified in the following sections.

.. include:: units/pix_fe.rst
.. include:: units/blob_ext.rst
.. include:: units/grid_fit.rst
.. include:: units/sym_read.rst
.. include:: units/seq_dec.rst
.. include:: units/host.rst

3. Memories
===========

The seven SRAMs are the kit's macros and are listed in the following table.
Each is tied ``A_DLY``/``B_DLY`` = 1, and its BIST port is driven only by its
collar.

.. list-table::
   :header-rows: 1
   :widths: 18 36 16 30

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_raw_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.8 x 137.0
     - Last 8 raw lines, 4 pixels a word. Port A writes, port B reads
   * - ``u_bkg_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.8 x 137.0
     - Last 8 horizontally filtered lines. Port A writes, port B reads
   * - ``u_acc_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.5 x 118.8
     - One entry per blob label
   * - ``u_dots_ram0``, ``u_dots_ram1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.5 x 118.8
     - Dot list banks, one dot per word
   * - ``u_xtab_ram``, ``u_ytab_ram``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.3
     - Position tables, indexed by a 9-symbol window

Four rules hold for all SRAMs:

- A two-port SRAM never reads and writes one address on the same edge, because
  the macro has no conflict handling.
- Each read data output is captured in a register inside the wrapper with no
  logic in front of it, because clock-to-output at the slow corner is 5.2 to
  6.3 ns of the 8.68 ns period. A read requested in cycle t is usable by logic
  in cycle t+2.
- Inputs need 0.7 to 1.0 ns of hold at the slow corner, so the clock tree and
  hold repair must allow for about 700 driven SRAM inputs.
- No access is made in the cycle before or after a BIST enable changes, so the
  collar holds every functional ``MEN`` at 0 around each BIST enable edge.

4. Throughput
=============

The front end takes one pixel every 4 core cycles, so the 16,384 active pixels
of a frame take 65,536 cycles. At 500 frames/s a frame period is 230,400
cycles.

The back end's budget for a frame of up to 100 dots is 48,000 / ``LANES``
cycles. Its work is split into lane work, which divides by ``LANES``, and
serial work, which does not (reciprocals and hand-overs between steps). For 6
lanes to meet 48,000/6 = 8,000 cycles with lane work of 35,000 cycles, serial
work would have to stay under 2,160 cycles. The grid fitter's serial work is
about 5,300 cycles, mostly its five eliminations, so only ``LANES`` = 2 meets
the budget. The chip is built with 2 lanes (section 9.1). The sizing of
release 1.1 is given in the following table, from the chip's synthesis, legal
placement and the testbench's workload run at each value (run lanes_1_1).

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 16 24

   * - ``LANES``
     - Synthesized cells
     - Of them ``u_gfit``
     - Placed cells
     - Decode cycles
     - Decode cycles x lanes
   * - 2
     - 39,224
     - 18,817
     - 43,378
     - 23,209
     - 46,418, meets 48,000
   * - 4
     - 46,832
     - 26,294
     - 51,391
     - 14,763
     - 59,052, misses 48,000

At 4 lanes the placed design also fills 58% of release 1.1's core. Release
1.0 gave 22,838 decode cycles at 2 lanes; the grid fitter's solve from the
bank takes 371 cycles more a frame. The serial work is a limit of the design rather than
a missed target, because any number of lanes from 2 to 6 is allowed. It
stops the chip from using 4 lanes, the planned value. All lanes receive the
same dot word from the one read port of the dot list. The cycle count of each
step is given in section 2.3.10. Frames with more than 100 dots keep the 100
dots nearest the image centre.

The testbench's sustained workload streams dense frames back to back and
prints three figures, which the sign-off goals read: ``FIGURE decode_cycles``
(the longest back-end time of a frame, from the CYCLES result), ``FIGURE
lanes`` and ``FIGURE frame_cycles`` (core cycles between interrupts). The goals
are decode_cycles x lanes of at most 48,000 and at least 500 frames/s.

5. Clocks
=========

The clocks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk``
     - Pad ``clk``
     - 8.68 ns, 40 ns in shift
     - All registers and SRAMs
   * - ``pix_clk``
     - Generated on output port ``pix_clk``, divide by 4
     - 34.72 ns
     - None inside, forwarded to the sensor
   * - ``spi_sck``
     - Pad ``spi_sck``
     - 100 ns
     - SPI shift and bit-count registers

A 2-bit phase counter in ``clk_rst`` is 0 on the core edge that raises
``pix_clk``. Pixel inputs are sampled only on phase-0 edges, one full
``pix_clk`` period after the sensor launches them. Pixel outputs change only on
phase-1 edges, one core cycle after ``pix_clk`` rises, because data launched
with the clock edge would race the sensor's hold through identical pads. The
``irq`` register loads only on phase-0 edges. These three rules make the paths
between ``clk`` and ``pix_clk``, and the ``irq`` output, multicycle paths. Each
is checked by an assertion (the front end's sampling registers and output
registers in the RTL, ``irq`` and the pixel outputs at the pins in the
testbench).

Unit clock gates stop the front end, blob extractor, back end, decoder and
BIST controller while they idle. In test mode all gates are open.

6. Resets
=========

Each reset acts as follows:

- ``rst_n`` (pad) is asserted asynchronously and released through
  ``sync_2ff`` in the ``clk`` domain. It resets the whole core, and the SPI
  domain as described below. In test mode the synchronizer is bypassed.
- The SPI domain is reset while ``spi_cs_n`` is high. A core reset also
  resets it and holds it in reset until ``spi_cs_n`` next goes high, so a
  transfer cut by a core reset is dropped whole and returns zeros, and the SPI
  domain only ever leaves reset on a falling ``spi_cs_n``.
- The sensor is held in reset by ``pix_rst_n`` from a control register. The
  sensor's own reset does not reset the chip, and the front end restarts at
  the next rising ``pix_fval``.

Neither side of the SPI crossing accepts a transfer while the logic behind it
is in reset.

7. Modes
========

The design has three modes, each with its own constraints:

- ``func``: all clocks run, ``test_mode`` and ``scan_en`` are 0 and every BIST
  enable is 0.
- ``bist``: the core runs at speed with the BIST enables at 1. It is started
  and read over SPI.
- ``shift``: ``test_mode`` is 1 and ``clk`` runs at 40 ns. The clock mux feeds
  ``clk`` to the SPI registers, every clock gate is open and the reset
  synchronizer is bypassed. ``scan_en`` is left free in the constraints, so
  shift and capture paths are both timed. Four chains of 1,544 to 1,545 flops
  (release 1.2) run from ``scan_in[3:0]`` on the north edge to
  ``scan_out[3:0]`` on the south edge, stitched by location. No chain ends on
  a synchronizer's first stage.

7.1 Scan test protocol
----------------------

Production test of stuck-at faults loads the chains, applies one capture
cycle and unloads the chains, with the unload of each pattern overlapped with
the load of the next. Loads, unloads and captures all run at the shift mode's
40 ns period, because the ``shift`` constraints time the capture paths at
40 ns (``scan_en`` free) and at-speed logic test is not one of the design's
modes.

Every tester cycle lasts 40 ns and ends with the clock edge that it applies.
Every input except ``clk`` changes at 0 ns and every output is strobed at
20 ns. A pulsed ``clk`` falls at 16 ns and rises at 36 ns, and ``clk`` stays
high in a cycle without a pulse. Measured from the rising ``clk`` at the pin,
the inputs change 4 ns after it and the outputs are strobed 16 ns before the
next, which are the budgets of the integration notes (Chitinar-DPD Integration
Notes, section 7). Each cycle's inputs are therefore taken by its own edge, and
its strobe sees the state that the edge of the cycle before left. The pins are
held as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 22 15 15 24 24

   * - Pin
     - Test setup
     - Shift
     - Capture
     - Reset capture
   * - ``test_mode``
     - 1
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 1
     - 0
     - 1
   * - ``clk``
     - high
     - pulsed
     - pulsed
     - high
   * - ``rst_n``
     - 0 for one cycle, then 1
     - 1
     - 1
     - 0
   * - ``spi_sck``
     - 0
     - 0
     - 0
     - 0
   * - ``scan_in[3:0]``
     - 0
     - chain data
     - pattern value
     - held
   * - ``pix_d[7:0]``, ``pix_fval``, ``pix_lval``, ``spi_cs_n``, ``spi_mosi``
     - 0
     - held
     - pattern value
     - held

A shift cycle drives each ``scan_in[k]``, strobes each ``scan_out[k]``, which
shows the last flop of chain k, and shifts on its edge. A load takes 1,545
cycles. The chains of 1,544 flops take one padding bit first, which leaves
them at the end of the load, and their last strobe of each unload is masked.
A capture is one cycle with ``scan_en`` low: the pattern's input values are
applied, the outputs are strobed and the edge captures the next state into
every scan flop whose clock is enabled. ``scan_en`` returns to 1 at the start
of the first unload cycle. With ``scan_en`` low the 857 register clock gates
follow their enables, so a capture tests each gate's enable logic through the
flops that it holds or clocks. The five unit clock gates stay open, because
their test enable is ``test_mode``, so their enable logic is not tested. The
SPI registers are clocked by ``clk`` through the clock mux.

In test mode the asynchronous resets come from the ``rst_n`` pad alone. The
reset synchronizer's bypass mux resets 5,774 flops, the SPI reset mux 81 and
the pad itself the synchronizer's two flops. The 320 read-data registers of
the SRAM wrappers have no reset, and their reset pins are tied inactive. No
reset is driven by a register in test mode, so a capture edge can never reach
an asynchronous reset. A reset capture is one cycle with ``rst_n`` low and no
clock pulse. It clears every flop that ``rst_n`` resets and leaves the
read-data registers at their load, which tests the reset tree for faults that
hold a reset inactive. ``rst_n`` returns to 1 at the start of the first unload
cycle, 36 ns before its first edge. The first pattern is a chain test, which
shifts the sequence 0011 through all four chains without a capture.

The read data of the seven SRAMs is unknown in a capture, because their
clocks run during shift with addresses and controls from bits in the chains.
In test mode it reaches no register: the layout's observation muxes give the
320 read-data registers the XOR of the macros' input nets instead (section
10.4), so a capture also observes the logic in front of the SRAMs. The spare
groups' flops lie in no chain, and their inputs are tied and their outputs
drive nothing. No expected bit therefore depends on an unknown value, but an
expected bit that did would be masked.

The netlist has no undriven and no multi-driven net, and the pads carry no
unknown value, because the tester drives every input and strobes every output.

Scan test ends with ``clk`` high and ``rst_n`` low while ``test_mode`` and
``scan_en`` fall. ``clk`` then runs for at least 16 cycles with ``rst_n`` low
before ``rst_n`` is released, as after power-up. Without that reset the core
reset would come from the synchronizer, whose two flops hold whatever the last
unload left, and a core left with its BIST state set by the last pattern can
stop the first BIST run.

7.2 Stuck-at patterns
---------------------

The patterns target stuck-at 0 and 1 on every pin of every logic cell of the
final routed netlist, clock tree buffers, clock gates, tie cells and the
spare groups included. Pads, SRAMs and the fill, decap and antenna cells are
left out. Faults are collapsed by equivalence, and every fault falls in one
of the classes of the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Class
     - Meaning
   * - DT
     - Detected by a pattern, in a three-valued simulation of the filled
       pattern where an unknown value never detects
   * - DI
     - Detected by the chain test, because it stops a chain flop's clock,
       holds its scan enable or reset, or breaks the scan path
   * - UT, UU
     - Untestable, because the site is tied to the stuck value or reaches
       no observation point
   * - UR
     - Untestable, redundant: no test exists even with every pin and SRAM
       output free and every SRAM input observed, proved by the SAT prover
       with an LRAT proof that the checker verifies
   * - UB, UC
     - Untestable under the protocol, behind an SRAM or held by a pin that
       the protocol fixes (``test_mode``, ``scan_en``, ``rst_n``,
       ``spi_sck``)
   * - AB, ND
     - Aborted at the solver's limit, or not detected

Test coverage is (DT + DI) / (all - UT - UU - UR), and fault coverage is
(DT + DI) / all, so faults behind the SRAMs and on held pins count against
both. Both are given on the uncollapsed and the collapsed list, and the
target of 98% test coverage holds for each. The generator is the project's
own (``dft/atpg``). It sets each fault's test by SAT on the fault's cone,
keeps only the bits that the test needs, merges tests into patterns and fills
the remaining bits. A fill that repeats the last specified bit of each chain
(adjacent fill) is delivered, because it cost no coverage and 1.5% more
patterns than random fill and cuts the transitions of every shift. Runs
repeat byte for byte at a fixed seed and thread count. The following table
gives the results on the layout with the SRAM observation stage (run
patterns_1_3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dpd_chip``
     - ``dpd_chip_eco``
   * - Faults, uncollapsed and collapsed
     - 309,692 and 222,882
     - 309,692 and 222,880
   * - Test coverage, uncollapsed and collapsed
     - 98.77% and 98.84%
     - 98.77% and 98.84%
   * - Fault coverage, uncollapsed and collapsed
     - 94.85% and 93.53%
     - 94.85% and 93.53%
   * - Redundant faults proved (UR)
     - 677 of 677 collapsed
     - 677 of 677 collapsed
   * - Patterns, adjacent fill (random fill)
     - 1,804 (1,777)
     - 1,794 (1,767)
   * - Test time at 25 MHz, adjacent fill
     - 111.6 ms (2,790,549 cycles)
     - 111.0 ms (2,775,089 cycles)

The first pattern is the chain test and the second the reset capture, and
the rest are ordinary captures. The worst shift window of the delivered sets
toggles 1,545.5 flops a cycle on average and the worst capture draws
31.58 mW in the core, within the scan IR case's load (section 13 and run
test_power_1_3). The undetected faults lie in the logic whose
only use is under a held pin (the five unit clock gates' enables and the
unselected sides of the test-mode muxes, 1,323 faults), behind the SRAMs
(2,338: the tie cells of unused SRAM inputs, the hold cells that the routing
stage adds in front of SRAM inputs after the observation taps, and the read
data side of the observation muxes), and in eight aborted faults.

8. Pins and budgets
===================

The 32 signal pads and 18 supply pads and their order are given in the
Chitinar-DPD Interface, section 2. Output pads are
``sg13g2_IOPadOut16mA`` and inputs ``sg13g2_IOPadIn``. Every output drives
10 pF. The port budgets and their derivation are given in section 12.3. The
core clock insertion delay from the ``clk`` pad is at most 3.5 ns, so the clock
pad sits in the middle of the north edge.

.. include:: units/floorplan.rst
.. include:: units/layout.rst
.. include:: units/verification.rst
.. include:: units/constraints.rst
.. include:: units/power.rst
