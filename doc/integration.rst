=====================================
Chitinar-DPD Integration Notes
=====================================

1. Design
=========

Chitinar-DPD is the position decoder of a camera pen. It takes 128x128 frames
of 8-bit pixels from the pen's tip camera and reports the absolute page
position of each frame as 20-bit x and y. The host reads results, registers
and memory BIST over an SPI slave and gets one interrupt per decoded frame.
The chip, ``dpd_chip``, is built in IHP SG13G2 with a core clock of
115.2 MHz. It is one flat core with seven SRAMs inside a ring of 50 pads.

After the freeze the LED strobe ``pix_led`` was made active low by a
metal-only ECO (Chitinar-DPD Specification, section 10.8). The frozen chip
and the ECO's share their pads, pins, timing constraints and base layers,
and ``pix_led`` is the only pin that behaves differently.

The design is handed over as listed in the following table. Each item is
rebuilt from the repository by the make target given.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Item
     - Content
     - Target
     - Folder
   * - Final GDS, frozen
     - Merged layout with bond pads, seal ring and fill
     - ``make gds``
     - ``build/flow``
   * - Final GDS, LED ECO
     - The same after the ECO, with only Metal2 to Metal5 and Via1 to Via4
       changed
     - ``make led-eco``
     - ``build/eco``
   * - Views
     - GDS, LEF, Liberty, netlists, SPEF and SDC of both (section 10). The
       LEF and Liberty files are also kept in the repository
     - ``make views``
     - ``build/views/chip``, ``build/views/eco``, ``views``
   * - Pinout
     - Section 2, generated from the final GDS and DEF
     - ``make pinout``
     - ``doc``
   * - BIST results
     - BIST started and read over SPI on the final netlists of both (section 8)
     - ``make bist-record``
     - ``build/bist``

Release 1.0 is commit 1e12371. The whole sign-off run
``signoff_clean_rebuild`` built its frozen chip from a clean clone and ended
SIGNOFF PASS, and ``eco_led`` did the same for the ECO. Run
``signoff_one_piece`` later built and signed off both in one ``make signoff``
with the same layout and the same figures, and run ``release_1_0`` did so
again under the release bars, with every project check, the views and BIST.

Release 1.1 recovers area in the grid fitter, with the function at the pins
unchanged, and moves the chip to a smaller outline. Its layout, built from
commit 8c5b792, passed the whole sign-off of the frozen chip and of the ECO
in the ordinary run ``signoff_1_1``, together with the project checks, the
views and BIST. Of the project checks only the four-state simulation of the
RTL failed there, on a lane assertion that later commit 86ebddc corrected
without changing the netlist. Release 1.1 is commit 89d7254. Run
``release_1_1`` rebuilt it on a fresh clone and signed off the chip and the
ECO under the release bars, with every project check, the views and BIST.
Every figure that both runs measure came out the same, and the committed
views equal the ones that the release run built.

Release 1.2 cuts the chip's power by register clock gates, which synthesis
puts in place of most hold multiplexers, with the function at the pins
unchanged, and moves the chip to a 2,212 um outline. Its layout passed the
whole sign-off of the frozen chip and of the ECO in the ordinary run
``signoff_1_2``, together with the project checks, the views and BIST.
Release 1.2 is commit 3afa587. Run ``release_1_2`` rebuilt it on a fresh
clone and signed off the chip and the ECO under the release bars, with
every project check, the views and BIST. Its final DEF files equal those of
``signoff_1_2`` byte for byte, every figure that both runs measure came out
the same, and the committed views equal the ones that the release run
built.

The figures in this document describe release 1.2's layout and come from
the runs named beside them: ``signoff_1_2`` and the project's port,
duty-cycle and power reports on its layout and sign-off outputs (runs
``port_slack_1_2``, ``duty_cycle_1_2`` and ``power_breakdown_1_2``). The
same reports, run in the release's clone on the outputs of
``release_1_2``, printed the same figures. A
figure that still comes from an earlier layout says so, with the reason.
Figures that rest on the kit's typical SRAM views alone are marked as
estimates.

2. Pinout
=========

The chip has 32 signal pads, ten core supply pads and eight pad ring supply
pads. Signal inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. The function of each pin is given in the
Chitinar-DPD Interface, section 2.1. The layout database holds no bond pads,
because the kit provides them only as a layout. They are added to the GDS, a
70 um square per pad, each 8 um beyond the outer edge of its pad cell and
joined to it on every metal layer of the bond pad. The LED ECO moves no pad,
so the table below holds for both chips.

The table is generated from release 1.2's layout. Its die is 2,212 um
square (4,892,944 um2, run ``signoff_1_2``), against 2,238 um for release
1.1 and 2,295 um for release 1.0, and the pad order is that of release
1.0.

.. include:: pinout.rst

3. Supplies
===========

The chip has two supply domains, given in the following table. Each supply
pad feeds only the net of its name. The core grid is fed from the ten core
supply pads alone, through the core ring on TopMetal1 and TopMetal2, and
reaches every cell and SRAM from there. The pad cells' own rails run round
the ring by abutment and through the corners, so the west side, which has
no supply pad, takes its rails from its neighbours.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Net
     - Rail
     - Nominal
     - North pads
     - East pads
     - South pads
   * - ``VDD``
     - Core supply
     - 1.2 V
     - 2
     - 1
     - 2
   * - ``VSS``
     - Core ground
     - 0 V
     - 2
     - 1
     - 2
   * - ``IOVDD``
     - Pad ring supply
     - 3.3 V
     - 1
     - 1
     - 2
   * - ``IOVSS``
     - Pad ring ground
     - 0 V
     - 1
     - 1
     - 2

Timing is signed off at the slow corner (1.08 V, 125 C, pads at 3.0 V), the
typical corner (1.2 V, 25 C, pads at 3.3 V) and the fast corner (1.32 V,
-40 C, pads at 3.6 V). No sequence between the two supplies is specified,
and none was simulated.

4. Clock and reset
==================

4.1 Core clock
--------------

The board drives ``clk`` from a 115.2 MHz source. The requirements on it are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Function and BIST
     - Scan shift
   * - Frequency
     - 115.2 MHz (8.68 ns)
     - 25 MHz (40 ns)
   * - Duty cycle at the ``clk`` pin
     - 20% to 80% (timed), nominal 50%
     - 50% (range not timed)
   * - Period jitter, peak, over any one to four periods
     - at most 0.26 ns
     - at most 0.26 ns

The constraints define ``clk`` at its pin as a square wave that rises at 0
and falls at half the period. Every clock carries a setup uncertainty of
0.26 ns and a hold uncertainty of 0.05 ns (Chitinar-DPD Specification,
section 12.2). Sign-off times the clock tree as built, so its insertion
delay and skew, and the 5% on-chip variation, are counted apart from the
uncertainty. The 0.26 ns is therefore all that is left for the source.

Every register and SRAM and the pixel clock divider act on the rising edge,
and the clock gates' latches close on it, so every setup check runs from one
rising edge to a later one. The pixel inputs and ``irq`` are four-cycle
paths that carry the uncertainty once, so the limit also holds for a span of
four periods. A hold check compares two events on one edge, which jitter
does not move.

The falling edge times no path. ``make duty-cycle-report`` timed the routed
chip at the slow corner, on the maximum-RC wires of the insertion check, with
the high phase of ``clk`` at 20, 30, 40, 50, 60, 70 and 80% of the period.
The worst setup slack (+1.063 ns on those wires, as at sign-off) and the
worst hold slack (+0.330 ns) stayed the same at every step, while the
falling edge at a register's clock pin moved with the waveform. The falling
edge enters only the cells' minimum pulse widths, which the sign-off command
checks at the 50% waveform. In functional mode they leave at least
3.3703 ns in either phase at the slow corner (3.7124 ns typical, 3.9311 ns
fast), so either phase may shrink at the pin to 0.970 ns, a duty cycle of
11.2% to 88.8%. The chip is therefore specified for a duty cycle of 20% to
80% at the ``clk`` pin, the range that was timed. These figures come from
run ``duty_cycle_1_2``, on the layout and the sign-off report of run
``signoff_1_2``. In scan shift only the 50% waveform was timed.

The clock reaches its latest register or SRAM pin 2.487 ns after the ``clk``
pin at the slow corner, against the specification's 3.5 ns
(``check-clock-insertion``, ``signoff_1_2``). The register clock gates put
one more cell into most branches, which moved it from 2.117 ns in release
1.1.

4.2 Reset
---------

``rst_n`` is asserted asynchronously and resets every register of the chip,
so it needs no timing against ``clk``. Its release passes through a two-stage
synchronizer, and the core leaves reset on the second or third ``clk`` edge
after ``rst_n`` rises. The clock must therefore run at the release. The
constraints time the release with 3.47 ns (40% of the period) of board delay
after a rising ``clk`` at the pin, bounded at the synchronizer's clear
pins to one core period without clock latency, and the chip met that with
+1.416 ns at the slow corner (``port_slack_1_2``). A release at any other time is safe as
well, because of the synchronizer, and moves the exit from reset by one
cycle at most. ``rst_n`` must be held low for at least one ``clk`` period
(8.68 ns). In functional mode it reaches the reset pins of the synchronizer's
two registers alone, and every other register is reset by the synchronizer's
output, which stays low from the fall of ``rst_n`` to the second or third
``clk`` edge after its rise. The longest reset pulse-width limit of any
register of the kit with a reset pin is 4.14 ns, at the slow corner and at
the largest input slew that the kit's Liberty tables hold (2.51 ns), so one
period covers it. Every simulation holds ``rst_n`` low for 16 core cycles
with the clock running. A shorter pulse was not simulated.

While ``rst_n`` is low the outputs hold the levels given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pin
     - Level in reset
   * - ``pix_clk``, ``pix_exp``, ``pix_stby``, ``irq``
     - Low
   * - ``pix_rst_n``
     - Low, which holds the sensor in reset until CTRL.SENSOR_RUN is set
   * - ``pix_led``
     - Low on the frozen design, high (LED off) after the ECO
   * - ``spi_miso``, ``scan_out[3:0]``
     - Low

After the release the first ``pix_clk`` pulse is a full one. The sequence
decoder then builds its position tables for about 1,025 cycles, with
``STATUS.TABLES`` at 1. The SPI port accepts a frame whose ``spi_cs_n``
falls at least 70 ns after ``rst_n`` rises, with ``spi_cs_n`` high in
between (Chitinar-DPD Interface, section 3). In scan mode the synchronizer
is bypassed and ``rst_n`` resets the core directly.

5. Pixel interface
==================

The chip clocks the sensor with ``pix_clk``, the core clock divided by 4
(28.8 MHz, 34.72 ns), high for two core cycles. The sensor launches
``pix_d[7:0]``, ``pix_fval`` and ``pix_lval`` on the rising edge of
``pix_clk``, and the chip samples them one pixel period later, on the core
edge that raises ``pix_clk`` again. Data therefore makes a round trip on the
forwarded clock. The clock leaves through the ``pix_clk`` pad and crosses
the board to the sensor, the sensor launches the data after its
clock-to-output delay, and the data crosses the board back to the chip's
input pads. The chip changes ``pix_exp``, ``pix_led``, ``pix_rst_n`` and
``pix_stby`` one core cycle after a rising ``pix_clk``, and the sensor
captures them on the next rising ``pix_clk``.

Both directions are timed against ``pix_clk`` at the chip's own pin, so the
clock pad and tree stand on both sides of each path within the chip. The
board and the sensor get 65% of the pixel period in each direction, as given
in the following table. The chip's own part, 12.22 ns, is derived in the
Chitinar-DPD Specification, section 12.3.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Board and sensor budget, at the chip's pins
     - Minimum
     - Maximum
   * - Input arrival after the rising ``pix_clk`` (clock flight to the
       sensor, the sensor's clock-to-output delay and data flight back)
     - 0 ns
     - 22.5 ns
   * - Sensor setup time plus output data flight, less clock flight
     - 
     - 22.5 ns
   * - Sensor hold time plus clock flight, less output data flight
     - 
     - 0 ns
   * - Load on each output pin
     - 
     - 10 pF

Each output takes its new value within 12.22 ns of a rising ``pix_clk`` at
the chip's pin and holds it until after the next rising edge. The measured
margins within the chip's part are given in the following table, at the slow
corner for setup and the fast corner for hold. The sensor's own frame limits (line and frame blanking) are
given in the Chitinar-DPD Specification, section 2.1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Setup (ns)
     - Hold (ns)
     - Run
   * - Pixel inputs
     - +4.291
     - +2.227
     - ``port_slack_1_2``
   * - Pixel outputs
     - +3.281
     - +7.802
     - ``port_slack_1_2``
   * - Pixel outputs after the ECO
     - +2.913
     - +7.802
     - ``port_slack_1_2``

The rows come from the project's port report on the sign-off extraction of
run ``signoff_1_2`` (run ``port_slack_1_2``), because the sign-off report
gives the worst port path of each kind alone. The first two rows were timed
on the frozen chip by ``make port-slack-report``, and the third on the ECO's
layout with the extraction of its own sign-off. The worst output setup path
ends at ``pix_stby`` on the frozen chip and at ``pix_led`` after the ECO,
and the worst hold path at ``pix_led`` and ``pix_exp``. Where the sign-off
report names the same path, the two agree (+3.281 ns at ``pix_stby``, and
+2.913 ns at ``pix_led`` after the ECO). Every port budget was met in both
sign-off runs of ``signoff_1_2`` (63 of 63 slack items each).

6. SPI port
===========

The SPI port is a mode 0 slave at up to 10 MHz, asynchronous to ``clk``. Its
frame, bit numbering and word timing are given in the Chitinar-DPD
Interface, section 4. The host changes ``spi_mosi`` and ``spi_cs_n`` on the
falling edge of ``spi_sck``, and the chip samples them on the rising edge.
The chip launches each ``spi_miso`` bit on the rising edge on which the host
samples the bit before, so the host has a full SCK period for each bit. The
requirements at the chip's pins are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - ``spi_sck`` period
     - at least 100 ns, high and low for at least 50 ns each, so the host
       may pause with ``spi_sck`` low
   * - ``spi_mosi``, ``spi_cs_n`` after the falling ``spi_sck``
     - change no earlier than the edge, settle within 45 ns
   * - ``spi_miso`` after the rising ``spi_sck`` that launches it
     - changes no earlier than the edge, valid within 55 ns
   * - ``spi_cs_n`` high between frames
     - at least one SCK period, at least 40 ns after a frame cut by a reset
   * - First frame after a reset
     - ``spi_cs_n`` falls at least 70 ns after ``rst_n`` rises
   * - Load on ``spi_miso``
     - at most 10 pF

At 10 MHz the input budget leaves the chip 5 ns before the rising edge,
which ``spi_mosi`` and ``spi_cs_n`` met with +2.604 ns. ``spi_miso``
showed +47.34 ns of setup and +2.303 ns of hold (``port_slack_1_2``, setup at
the slow corner, hold at the fast corner). A faster SCK than 10 MHz
was neither timed nor simulated.

``irq`` is high while a completed frame has not been acknowledged
(Chitinar-DPD Interface, section 7). It changes only on the ``clk`` edges
that raise ``pix_clk``, and it is valid at its pin within four core cycles,
less 3.47 ns, of such an edge, which it met with +22.65 ns of setup and
+2.646 ns of hold (``port_slack_1_2``). The host should read it as a level.

7. Scan test
============

The chip has full scan in four chains, shifted at 25 MHz from dedicated
pads. Production test loads the chains, applies one capture cycle and
unloads them, with the unload of each pattern overlapped with the load of the
next (Chitinar-DPD Specification, section 7.1). The tester holds the pins as
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 14 14 26

   * - Pin
     - Test setup
     - Shift
     - Capture
     - Reset capture
     - Function and BIST
   * - ``test_mode``
     - 1
     - 1
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 1
     - 0
     - 1
     - 0
   * - ``scan_in[3:0]``
     - 0
     - chain data
     - pattern value
     - held
     - 0
   * - ``clk``
     - high
     - pulsed
     - pulsed
     - high
     - 8.68 ns
   * - ``spi_sck``
     - 0
     - 0
     - 0
     - 0
     - from the host
   * - ``rst_n``
     - 0, then 1
     - 1
     - 1
     - 0
     - from the board
   * - Pixel and SPI inputs
     - 0
     - held
     - pattern value
     - held
     - from the sensor and host
   * - ``scan_out[3:0]``
     - not strobed
     - chain data
     - strobed
     - not strobed
     - 0

Every tester cycle lasts 40 ns and ends with its clock edge. The tester
drives every input at 0 ns, strobes every output at 20 ns, and pulses ``clk``
low from 16 ns to 36 ns, holding it high in a cycle without a pulse. At the
pins each input therefore changes 4 ns after the rising ``clk``, inside the
window of 4 ns to 16 ns that the shift mode's constraints give, and each
output is strobed 16 ns before the next rising edge. A shift cycle's strobe
shows the last flop of each chain before the cycle's edge. The chains of
1,544 flops take one padding bit first in each load, and their last unload
strobe is masked. A capture is one cycle with ``scan_en`` low, in which the
pattern's inputs are applied and the outputs strobed before the capture edge.
A reset capture holds ``rst_n`` low for one cycle without a clock pulse,
which clears every scan flop whose reset comes from ``rst_n`` and leaves the
320 SRAM read-data registers, which have no reset, at their load.

Scan test ends with ``clk`` high and ``rst_n`` low while ``test_mode`` and
``scan_en`` fall. The tester then runs ``clk`` for at least 16 cycles with
``rst_n`` low before it releases ``rst_n``, as after power-up. Without that
reset the core reset comes from the synchronizer's two flops, which hold what
the last unload left, and a core left in a BIST state by the last pattern
can stop the first BIST run.

With ``test_mode`` at 1 the five unit clock gates are open, the SPI
registers run on ``clk`` and ``rst_n`` resets the core directly. The 857
register clock gates take ``scan_en`` as test enable, so they are open while
the chains shift and follow their enables in a capture cycle, where a
pattern can test the enable logic. Chain k runs from
``scan_in[k]`` on the north side to ``scan_out[k]`` on the south side. The
four chains hold 1,544 to 1,545 flops each (``signoff_1_2``). The
spare groups' flops are tied and lie in no chain. The length and the first and
last flop of each chain are written by the layout to
``build/flow/scan_chains.rpt``. One load of the longest chain takes 1,545
shift cycles, 61.8 us at 25 MHz. The read data of the seven SRAMs is unknown
in a capture, because the SRAMs are clocked with arbitrary controls while
the chains shift. In test mode a mux in front of each of the 320 read-data
registers replaces it with the XOR of a few of the SRAM's input nets, so the
patterns observe the logic in front of the SRAMs and no expected bit depends
on an unknown value.

The shift mode met the tester's budgets with +14.278 ns of setup slack at the
slow corner and +0.112 ns of hold at the fast corner (``signoff_1_2``).
Capture cycles are timed at 40 ns as well, not at 115.2 MHz. A shift
simulation of the routed netlist passed each chain through exactly its
listed length.

``make patterns`` builds the stuck-at pattern set of each final netlist from
the committed files and writes it in STIL (IEEE 1450) beside the chip's views,
as ``build/views/chip/dpd_chip.stil`` and ``build/views/eco/dpd_chip.stil``,
each with its SHA-256 sum. A file holds the signals and groups, the
WaveformTable of the tester cycle above, the four chains with their scan cells
in order from ``scan_in`` to ``scan_out``, the procedures ``load_unload``,
``capture`` and ``reset_capture``, the macros ``test_setup`` and
``test_end``, and the patterns, whose scan data is in shift order. An
expected value that the tester must not compare is an X. The first pattern
is the chain test and the second the reset capture. Before a set is handed
on, the four-state pattern bench applies every pattern of the STIL file to
the final netlist from its pins and compares every unmasked strobe. The
following table gives the sets of the layout with the SRAM observation stage
(runs patterns_1_3 and stil_bench_1_3). Coverage is defined in the
Chitinar-DPD Specification, section 7.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dpd_chip``
     - ``dpd_chip_eco``
   * - Patterns (adjacent fill)
     - 1,804
     - 1,794
   * - Test coverage, uncollapsed and collapsed
     - 98.77% and 98.84%
     - 98.77% and 98.84%
   * - Fault coverage, uncollapsed and collapsed
     - 94.85% and 93.53%
     - 94.85% and 93.53%
   * - Tester cycles and test time at 25 MHz
     - 2,790,549 cycles, 111.6 ms
     - 2,775,089 cycles, 111.0 ms
   * - Worst shift window: core power, static IR at 1.25 times (VDD, VSS)
     - 26.05 mW, 3.53 and 2.78 mV
     - 26.14 mW, 3.53 and 2.78 mV
   * - Worst capture cycle: core power, static IR at 1.25 times (VDD, VSS)
     - 30.21 mW, 4.06 and 3.25 mV
     - 31.58 mW, 4.34 and 3.41 mV

The patterns take the adjacent fill, which repeats the last specified bit of
each chain, so their shift windows toggle at most 1,545.5 flops a cycle on
average, against the 3,209.5 of the random fill that the scan IR case
assumes (run test_power_1_3).

8. Memory BIST
==============

The host runs March C- on all seven SRAMs at speed through the SPI port. The
registers are given in the Chitinar-DPD Interface, sections 5 and 8. The
sequence is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Access
     - Purpose
   * - 1
     - Write CTRL (``0x0001``) with CAPTURE (bit 0) at 0
     - Stop capture. The other bits keep the sensor as wanted
   * - 2
     - Read STATUS (``0x0002``) until bits 3:0 are 0
     - Wait until no frame is captured or decoded and the tables are built
   * - 3
     - Write COMMAND (``0x000A``) with ``0x2``
     - Start BIST
   * - 4
     - Read STATUS
     - BIST_REFUSED (bit 8) at 1 means the start was refused. Clear it by
       writing ``0x100`` to STATUS and go back to step 2
   * - 5
     - Read BIST (``0x0018``) until DONE (bit 0) is 1
     - A run takes 10,252 cycles from the start, 89 us at 115.2 MHz
   * - 6
     - Check BIST
     - ``0x00000003`` (DONE and PASS) means every SRAM passed. Bits 14:8 name
       each SRAM that failed
   * - 7
     - Read STATUS until TABLES (bit 2) is 0, then set CTRL.CAPTURE
     - BIST leaves test data in every SRAM, so the position tables are
       rebuilt after it. Capture resumes at the next rising ``pix_fval``

The run time of 10,252 cycles comes from the memory BIST unit testbench
with the kit's SRAM models (Chitinar-DPD Interface, section 8).

The chip testbench's ``bist`` run takes these steps at the pins and also
checks that a start is refused during a table build, with capture enabled,
during a streaming frame and while the back end decodes. It decodes a frame
before and after BIST. It passed on the routed netlist of the frozen chip,
with the kit's cell, pad and SRAM models, as ``verify-bist-netlist`` of
``signoff_1_2``, and the ECO's netlist passed the sign-off command's
gate-level runs (``signoff_1_2``, 20 of 20 items).

``make bist-record`` starts BIST over SPI on the routed netlists of the
frozen chip and of the ECO and counts the operations at every SRAM port.
On release 1.2's netlists, in run ``signoff_1_2``, both netlists read
``0x00000003``, and every port saw five reads and five writes of each word,
as the following table gives. ``BIST_EN`` stood high for 10,246 cycles. The
netlists of releases 1.0 and 1.1 gave the same results in the run of the
record "Memory BIST on the final netlists" and in run ``signoff_1_1``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 22 22

   * - SRAM
     - Macro
     - Port
     - Operations
     - Result
   * - ``u_raw_ram``
     - 2P 256x32
     - A, B
     - 2,560 each
     - pass
   * - ``u_bkg_ram``
     - 2P 256x32
     - A, B
     - 2,560 each
     - pass
   * - ``u_acc_ram``
     - 1P 256x64
     - A
     - 2,560
     - pass
   * - ``u_dots_ram0``, ``u_dots_ram1``
     - 1P 256x48
     - A
     - 2,560 each
     - pass
   * - ``u_xtab_ram``, ``u_ytab_ram``
     - 1P 512x16
     - A
     - 5,120 each
     - pass

``make bist-fault`` repeats the run with one cell of ``u_dots_ram1`` stuck
at 0 in a copy of the SRAM model. In ``signoff_1_2`` both netlists then
read ``0x00001001`` (done, no pass, ``u_dots_ram1`` failed alone), while
``u_dots_ram0``, built from the same macro, passed.

9. Power and IR drop
====================

The power of each load is given in the following table, at the typical
corner. Every figure is an estimate, because the SRAMs' power comes from the
kit's typical Liberty views alone. The I/O supply is left out, because the
output pads draw their drive current from it, and its power was not
measured.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Load
     - Core power
     - Run
   * - Functional, ``+test=workload`` (dense frames decoded back to back),
       whole run
     - 18.8 mW
     - ``signoff_1_2``
   * - Functional, the decode of one frame while the next is captured
     - 33.3 mW
     - ``power_breakdown_1_2``
   * - Functional, one frame period at full rate
     - 20.0 mW
     - ``power_breakdown_1_2``
   * - Idle, clock running, every frame decoded, host quiet
     - 9.9 mW
     - ``power_breakdown_1_2``
   * - Average at 500 frames/s, without the pads
     - 10.1 mW
     - ``power_breakdown_1_2``
   * - Scan shift with random fill at 25 MHz
     - 38.1 mW
     - ``signoff_1_2``, ``verify-ir``

The windows are cut from the chip bench's runs on the final netlist by
``make power-windows``, which gives each by group and by unit
(Chitinar-DPD Specification, section 13.5). Release 1.1 drew 30.5 mW in the
whole run, 50.3 mW in the decode window, 17.9 mW idle and 42.4 mW in scan
shift.

The core grid is fed from the five ``VDD`` and five ``VSS`` pads alone. The
static IR drop of each rail is given in the following table, against the
specification's 2% of 1.2 V (24 mV) at 1.25 times the load. These figures
are estimates as well, since they rest on the loads above. Dynamic drop was
not analysed.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Load
     - ``VDD``
     - ``VSS``
     - Run
   * - Scan shift, 1.25 times
     - 9.29 mV (0.77%)
     - 4.77 mV (0.40%)
     - ``signoff_1_2``, ``verify-ir``
   * - Functional, whole run, 1.25 times
     - 2.43 mV (0.20%)
     - 1.96 mV (0.16%)
     - ``signoff_1_2``, ``verify-ir``
   * - Functional, whole run, 1.0 times
     - 1.91 mV (0.16%)
     - 1.55 mV (0.13%)
     - ``signoff_1_2``, sign-off ``ir``
   * - Functional, one frame's decode, 1.25 times
     - 4.97 mV (0.41%)
     - 3.50 mV (0.29%)
     - ``power_breakdown_1_2``, ``make power-window-ir``

The scan load binds on both rails of release 1.2. The decode window's drop
is computed on the flow's extraction, as the IR check of ``make verify``
reads it.

10. Views
=========

``make views`` writes the views of the frozen chip to ``build/views/chip``
and those of the ECO to ``build/views/eco``, from the routed layout that
``make gds`` and ``make led-eco`` build. The views are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Corners and modes
   * - GDS
     - The merged final layout with bond pads, seal ring and fill
     - 
   * - Netlist
     - Routed Verilog twice: with physical cells and supply connections, as
       LVS reads it, and without them, for simulation and timing
     - 
   * - SPEF
     - Parasitics extracted with the kit's rules, as the flow's timing
       reads them
     - Slow, typical, fast
   * - SDC
     - Each mode's constraints as the routed chip is timed, clocks
       propagated
     - ``func``, ``shift``, ``bist``
   * - LEF
     - Abstract of the chip: outline, pins and obstructions by layer
     - 
   * - Liberty
     - Timing model of the chip in functional mode
     - Slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)

The LEF and the three Liberty models of each chip are also kept in the
repository under ``views/chip`` and ``views/eco``, written from release
1.2's layout. Each whole sign-off run rebuilds them and proves the kept
files equal to the new ones, as ``signoff_1_2`` and ``release_1_2`` did. Two builds of release
1.0's views came out byte for byte equal.

The LEF places each of the 50 pins on its bond pad on TopMetal2, where the
merged GDS draws it, and blocks the bond pads and their exit strips on
Metal3 to TopMetal2. ``make check-views`` compares the pins with the bond
pads of the GDS. The abstract carries no antenna figures.

The kit's extraction rules hold one model, so the three SPEF files are
equal. The sign-off command scales the parasitics by its own factors at the
slow and fast corners, which the files do not hold.

Each timing model is written in a session that loads only its corner, from
the functional constraints without a driving cell on any input, since the
board's driver would otherwise be counted into every arc. The models keep
the following interfaces:

- ``clk`` with its insertion, minimum period and pulse width, and
  ``spi_sck`` likewise. ``pix_clk`` is an output clock with an arc from
  ``clk``.
- The pixel inputs (``pix_d[7:0]``, ``pix_fval``, ``pix_lval``) with setup
  and hold against ``clk``, and the pixel outputs with delays from ``clk``.
- ``spi_mosi`` with setup and hold against ``spi_sck``, ``spi_cs_n``
  against ``spi_sck`` and ``clk``, and ``spi_miso`` with a delay from
  ``spi_sck``.
- ``rst_n`` with setup against ``clk`` (its hold is a false path) and
  ``irq`` with a delay from ``clk``.

The scan pins are held in functional mode and carry only their capacitance,
and the shift and BIST modes are not modelled. The models hold no
exception, so an integrator's constraints must apply the pixel multicycles
(inputs 4 for setup and 3 for hold, outputs 3 and 3), the ``irq``
multicycle (4 and 3), the maximum delays between the SPI and core clocks
and on ``rst_n``, and the divided clock on ``pix_clk``. The output pins
carry the pad cell's own limits (2.1 pF, 1.2 ns), below a 10 pF board load,
and the models' voltage map gives the I/O supply the core voltage.

11. Known limits
================

The following limits of the design are known:

- The chip holds 43,401 routed cells (``signoff_1_2``) against the estimated
  31,000. Only two transform lanes meet the back-end budget (run
  ``lanes_1_1``).
- Registers without an enable, and those whose enable is shared by fewer
  than four bits, keep their clock: 5.6 mW of the workload's 18.8 mW are
  registers (``power_breakdown_1_2``).
- In the reference model, 4.0% of frames under the full conditions of the
  specification's robustness section (tilt up to 25 degrees, position
  noise, missing dots and speckle) hold at least one wrong symbol, and
  about 1% of fits fail (6 of 600, four of them in frames tilted 17 to 25
  degrees, and 45 of 4,000 further poses). Clean frames without tilt read every symbol on
  exact dot positions (20,000 lists) and in 22,000 rendered frames, and no
  rendered clean frame decodes to a wrong position; 1 of 10,000 smooth and 7
  of 12,000 sampled frames are undecodable, by ambiguity, cells left empty
  by cut dots or a failed fit (run ``gfit_clean_stages``, Chitinar-DPD
  Specification, section 2.3.11).
- The testbench does not start a table rebuild in the middle of a decode.
  A rebuild commanded during a decode is therefore not covered.
- A sensor line cut short is outside the sensor limits. With such a line the
  chip was seen to report dots in a blank frame.
- The host was simulated at 10 MHz alone, and the sensor at its minimum
  blanking alone.
- The sign-off antenna check cannot see the output pads' inputs, whose LEF
  gives no gate area. Each of them carries a diode. A strict copy of the
  kit's antenna deck found no item in release 1.2's GDS of the chip or of
  the ECO (runs ``antenna_strict_1_2`` and ``antenna_strict_1_2_eco``), but
  it counts the pad's own diffusion as protection of its input.
- The power of the I/O supply, dynamic IR drop and the sequence of the two
  supplies were not measured. The duty cycle of ``clk`` was timed from 20% to
  80% in functional mode alone, by the timer, without the pad and board.
- Capture in scan mode is timed at 40 ns only, and no test patterns are
  delivered. In capture the register clock gates follow their enables.
- The slack of each port group comes from the project's own report on the
  sign-off extraction. On release 1.0's layout it read up to 0.06 ns below
  the sign-off command's worst path of each kind, and on releases 1.1 and
  1.2 it agreed wherever both name the same path. The hold slack of ``pix_led``
  after the ECO was not reported apart, because the worst hold path of the
  pixel outputs ends at ``pix_exp``.
- Under the release bars the DRC checks of runs ``release_1_0``,
  ``release_1_1`` and ``release_1_2`` ran 591 of the kit's rules, without
  its extra rules. All 863 ran and passed on the same layouts in the
  ordinary runs ``signoff_one_piece``, ``signoff_1_1`` and ``signoff_1_2``.
