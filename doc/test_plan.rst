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

The bench is made of the modules listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``dpd_tb``
     - Core clock, reset, watchdog, runs and the result scoreboard
   * - ``spi_host``
     - SPI mode 0 master at 10 MHz: register reads, writes and bursts, and
       transfers cut after a given number of bits
   * - ``sensor_model``
     - Sensor that sends frames from case images on the chip's ``pix_clk``,
       and stops while ``pix_rst_n`` is low or ``pix_stby`` is high
   * - ``pin_monitor``
     - Timing assertions on ``irq``, the pixel outputs, ``pix_clk`` and
       ``spi_miso``, and the interrupt spacing

2. Stimulus
===========

The core clock period is taken from ``+period_ns`` (8.68 ns in every run).
``rst_n`` is asserted for 16 cycles at the start of each run and changes only
on falling ``clk``. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0,
because scan is exercised by the flow's own shift simulation.

The sensor launches ``pix_d``, ``pix_fval`` and ``pix_lval`` 2 ns after each
rising edge of ``pix_clk`` at the chip's pin and holds them for one
``pix_clk`` period, following the sensor timing of the pixel front end's
specification. A frame is 128 lines of 128 pixels, with 32 periods of line
blanking and 1,024 periods of frame blanking, so a frame takes 86,016 core
cycles. Bus values outside active pixels are random.

The host runs ``spi_sck`` at 100 ns in mode 0. It changes ``spi_mosi`` on the
falling edge and samples ``spi_miso`` just before each rising edge, on which
the chip launches the next bit.

3. Runs
=======

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` only when
no check failed. The runs are listed in the following table with the design
review findings that they cover.

.. list-table::
   :header-rows: 1
   :widths: 13 45 27 15

   * - Run
     - Stimulus
     - Checks
     - Finding
   * - ``workload``
     - Dense frames streamed back to back, each result read in one burst and
       acknowledged
     - Every result against the model, one interrupt per frame, the three
       figures of section 5
     - DR-9
   * - ``registers``
     - Every register class read back to back, written with walking
       patterns, and read and written in bursts
     - Every bit of every word, reset values, read-only and write-only
       behaviour, unmapped addresses
     - DR-1
   * - ``bist``
     - BIST start during the table build and during a streaming frame, then
       a clean BIST with capture disabled
     - Both starts refused with the flag, the clean run passes on every SRAM,
       a frame after BIST decodes
     - DR-4
   * - ``resets``
     - Core reset in a read and in a burst write, core reset while frames
       stream, ``spi_cs_n`` cut in mid-word, sensor reset and standby
     - Cut transfers dropped whole, no stray write, a transfer in the first
       cycle after each reset ends, decoding resumes
     - DR-3
   * - ``tables``
     - BIST then a frame, a coefficient write during a build, new
       coefficients and a rebuild, a rebuild command during a decode
     - Refused write flagged, frame decoded with the new sequence, the
       rebuild waits for the decoder
     - DR-5, R2-6
   * - ``irq``
     - An acknowledge on each cycle around a frame completion
     - ``irq`` never pulses low and never loses a frame, one interrupt per
       decoded frame
     - DR-6, DR-7
   * - ``rotations``
     - Frames at 0 to 45 degrees in 15 degree steps at 11, 12 and 13.2 px,
       and at 60, 150, 240 and 330 degrees
     - Position, status and symbol matrix against the model
     - DR-2, R2-2
   * - ``extremes``
     - A saturating high-contrast dot, more than 256 blobs, an empty frame
     - Dot count, overflow flag and status against the model
     - DR-10, DR-11
   * - ``snapshot``
     - A result burst read that is in progress while the next frame completes
     - Every word of the burst belongs to one frame
     - R2-1
   * - ``pixel``
     - Control register writes to the sensor outputs and exposure lengths
     - ``pix_exp``, ``pix_led``, ``pix_rst_n`` and ``pix_stby`` values and
       their phase-1 timing
     - DR-12

4. Checks in every run
======================

The pin monitor judges nothing until ``rst_n`` has been high for 8 cycles and
``pix_clk`` has risen once after that, because gate-level runs start from
random states. It samples the pins on falling ``clk``, so exactly one core
edge lies between two samples, and it fails a run on any of the following:

- ``pix_clk`` not high in phases 0 and 1 and low in phases 2 and 3 of every
  group of four core edges.
- ``irq`` changing on an edge other than phase 0, the edge that raises
  ``pix_clk``.
- ``pix_exp``, ``pix_led``, ``pix_rst_n`` or ``pix_stby`` changing on an
  edge other than phase 1.
- ``spi_miso`` changing while ``spi_cs_n`` is low at any time other than a
  rising ``spi_sck``, a ``spi_cs_n`` edge or the assertion of ``rst_n``.
- An unknown value on any of these outputs.

A watchdog ends each run with a failure after a limit in core cycles set by
the run.

5. Figures
==========

The workload run prints the figures that the sign-off goals read:

- ``FIGURE decode_cycles N``, the largest CYCLES result of the run's frames.
- ``FIGURE lanes N``, from the chip's register that reports ``LANES``.
- ``FIGURE frame_cycles N``, the longest spacing of rising ``irq`` edges
  between consecutive decoded frames, in core cycles.

6. Open items
=============

Known misses stand in ``tb/pending``, one row each, with the failing run and
its figure. A failing run stays in the list of runs.
