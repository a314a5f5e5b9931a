2.1 Pixel front end
-------------------

The pixel front end ``pix_fe`` (instance ``u_fe``) samples the sensor's pixel
bus, keeps the last eight raw lines in ``u_raw_ram``, estimates the background
of every pixel as the maximum over an 8x8 window, and streams each pixel to
the blob extractor with a dark flag and a weight. It also drives the
exposure strobe, the LED strobe and the sensor's reset and standby pins. It
runs on ``clk`` and takes one pixel every four cycles.

The front end is built from three modules, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Module
     - Instance
     - Function
   * - ``pix_capture``
     - ``u_capture``
     - Samples the pixel bus on phase-0 edges, finds frame and line edges,
       packs four pixels a word into the raw line buffer
   * - ``pix_filter``
     - ``u_filter``
     - Works one line at a time: horizontal maximum, filtered line buffer,
       vertical maximum, threshold and the output stream
   * - ``pix_strobe``
     - ``u_strobe``
     - Exposure count and the four sensor outputs, loaded on phase-1 edges

2.1.1 Ports
~~~~~~~~~~~

The ports of ``pix_fe`` are listed in the following table. Every port is in
the ``clk`` domain, and ``rst_n`` is the core reset, asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and reset
   * - ``phase0``, ``phase1``
     - in
     - 1
     - High in the cycle that ends with the edge raising ``pix_clk``
       (phase 0) and in the cycle after it (phase 1)
   * - ``capture_en``, ``led_en``, ``sensor_run``, ``standby``
     - in
     - 1
     - Bits of the CTRL register
   * - ``threshold``
     - in
     - 8
     - THRESH register
   * - ``expose``
     - in
     - 16
     - EXPOSE register, strobe length in pixel clock periods
   * - ``pix_d``, ``pix_fval``, ``pix_lval``
     - in
     - 8, 1, 1
     - Pixel bus from the input pads
   * - ``pix_exp``, ``pix_led``, ``pix_rst_n``, ``pix_stby``
     - out
     - 1
     - Sensor outputs to the output pads
   * - ``raw_a_men``, ``raw_a_wen``, ``raw_a_addr``, ``raw_a_wdata``
     - out
     - 1, 1, 8, 32
     - Write port A of ``u_raw_ram`` (``raw_a_wen`` is tied high)
   * - ``raw_b_men``, ``raw_b_ren``, ``raw_b_addr``, ``raw_b_rdata``
     - out, in
     - 1, 1, 8, 32
     - Read port B of ``u_raw_ram`` (``raw_b_ren`` is tied high)
   * - ``bkg_a_*``, ``bkg_b_*``
     - out, in
     - as above
     - The same ports of ``u_bkg_ram``
   * - ``px_valid``
     - out
     - 1
     - One cycle per pixel
   * - ``px_row``, ``px_col``
     - out
     - 7, 7
     - Position of the pixel
   * - ``px_dark``, ``px_weight``
     - out
     - 1, 7
     - Dark flag and weight, the weight 0 when the pixel is not dark
   * - ``px_last_col``
     - out
     - 1
     - With the pixel of column 127
   * - ``px_frame_end``
     - out
     - 1
     - One-cycle strobe after the last pixel of a frame, never with
       ``px_valid``
   * - ``fe_busy``
     - out
     - 1
     - High from the accepted start of a frame until ``px_frame_end``

The ports of the other side of both line buffers (``raw_a_ren``,
``raw_b_wen`` and their write data, and the same of ``u_bkg_ram``) are tied
low in ``dpd_core``.

2.1.2 Sensor timing
~~~~~~~~~~~~~~~~~~~

The sensor launches ``pix_d``, ``pix_fval`` and ``pix_lval`` on the rising
edge of ``pix_clk`` at the chip's ``pix_clk`` pin. The front end samples them
on the next phase-0 edge, the core edge that raises ``pix_clk`` again, so each
value must be held for one full pixel clock period. The sampling registers
have no logic in front of them and load only on phase-0 edges, which makes
the path from the pixel pads a four-cycle path. An assertion in
``pix_capture`` checks that these registers change only on phase-0 edges.

A pixel is valid on a sample that has both ``pix_fval`` and ``pix_lval``
high. The sensor must keep the limits in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Pixels per line
     - 128, more are ignored
   * - Lines per frame
     - 1 to 128, more are ignored
   * - Line blanking (``pix_lval`` low inside a frame)
     - at least 32 pixel clock periods
   * - Frame blanking (``pix_fval`` low)
     - at least 1,024 pixel clock periods
   * - ``pix_lval`` first high
     - on or after the sample on which ``pix_fval`` is first high

A frame is captured from a rising ``pix_fval`` that is seen while
``capture_en`` is 1 and the front end is idle (``fe_busy`` low). A frame
already under way when ``capture_en`` rises is skipped, and ``capture_en``
falling during a captured frame does not cut it short. Columns past 127 and
lines past 127 are ignored. A frame whose ``pix_fval`` falls after fewer than
128 lines ends early, with the rows it has, as described below. A line of
fewer than 128 pixels is still counted, and its missing pixels are
undefined.

Edges are found by comparing two samples, so after a reset, and after
``sensor_run`` rises, the front end takes no edge until it has sampled the
bus twice with ``sensor_run`` at 1. A frame whose ``pix_fval`` is already high
on the first phase-0 edge after reset is skipped. A frame that raises
``pix_fval`` on the first pixel clock after reset is first seen high on the
second sample and is captured. Clearing ``sensor_run`` during a captured
frame ends its input as a falling ``pix_fval`` would. The lines received in
full are then put out as a short frame, and the rest of that frame is
ignored.

2.1.3 Background and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The background of the pixel in row r and column c is the maximum of the
pixels in rows r-3 to r+4 and columns c-3 to c+4, clipped at the frame's
edges. A frame of n lines (n < 128) clips at row n-1. The maximum is taken
first along each line and then down the columns of the filtered lines.

A pixel of value p and background b is dark when b - p > THRESH. Its weight
is (b - p) >> 1 when it is dark, and 0 otherwise. Because the window holds the
pixel itself, b is never below p, so the weight fits in 7 bits. THRESH is read
as each pixel is classified, so a change takes effect inside a frame.

2.1.4 Line buffers
~~~~~~~~~~~~~~~~~~

Both line buffers hold eight lines of 32 words, four pixels a word, with the
lowest column in bits 7:0. Line l of a frame sits at addresses
{l mod 8, word}. ``u_raw_ram`` holds the sampled pixels, written through port
A as each fourth pixel of a line arrives. ``u_bkg_ram`` holds the
horizontally filtered lines.

Line l is worked once it has been received, in 35 periods of 16 cycles. The
work of line l gives output row l-4, because the window of row l-4 ends at
line l. The accesses of period P (0 to 34) of line l are listed in the
following table, by the cycle within the period in which the request is
issued.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 40

   * - Cycle
     - Port
     - Address
     - Use
   * - 1 to 7
     - ``u_bkg_ram`` B
     - lines l-1 to l-7, word P-1
     - Vertical maximum of output row l-4, for P = 1 to 32
   * - 1
     - ``u_bkg_ram`` A
     - line l, word P-3
     - Write of the filtered word, for P = 3 to 34
   * - 11
     - ``u_raw_ram`` B
     - line l-4, word P-1
     - Pixels of output row l-4, for P = 1 to 32
   * - 12
     - ``u_raw_ram`` B
     - line l, word P
     - Pixels for the horizontal maximum, for P = 0 to 31

Reads for output rows are made only for l of 4 and more, and lines above
row 0 read as zero. After the last line of a frame has been received, four
blank lines (all pixels 0) are worked in the same way. They flush rows n-4 to
n-1 and write zero lines, which clip the window at the bottom of the frame.
The next line starts one cycle after the previous one ends, so one line takes
561 cycles, against the 640 cycles at least between the ends of two sensor
lines.

Each line buffer is read and written on separate ports, and never at one
address on the same edge. In ``u_bkg_ram`` line l is written while lines l-1
to l-7 are read. In ``u_raw_ram`` the sensor writes line l+1 while lines l
and l-4 are read, because a line's work ends before the next line has been
received. An assertion checks both rules. A sensor that breaks the line
blanking limit can break them, and the result is then undefined.

2.1.5 Output stream
~~~~~~~~~~~~~~~~~~~

Pixels come out in rows 0 to n-1, each from column 0 to 127. The pixel in
row r and column c is valid in cycle 4c + 39 of the work of line r+4, where
cycle 0 follows the edge that starts the work. That edge comes two cycles
after the sample that ends line r+4, or when the work of the line before
ends, whichever is later. Inside a row ``px_valid`` is high exactly once
every 4 cycles. Between the last pixel of a row and the first of the next
there are at least 53 cycles. Every field of the stream is 0 outside a cycle
of ``px_valid``.

``px_frame_end`` is high for one cycle, one cycle after the work of the last
blank line ends. It is loaded at the latest on the 2,807th edge after the
phase-0 edge that samples ``pix_fval`` low, which is about 702 pixel clock
periods and within the 1,024 periods of frame blanking. ``fe_busy`` falls on
the same edge, and a ``pix_fval`` that rises before then is skipped.

2.1.6 Sensor outputs
~~~~~~~~~~~~~~~~~~~~

The four sensor outputs are listed in the following table. Each is a
register that loads only on phase-1 edges, one core cycle after the edge that
raises ``pix_clk``, which keeps hold at the sensor, whose pads match the
chip's. An assertion in ``pix_strobe`` checks that they change only on
phase-1 edges. All four are low in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Output
     - Function
   * - ``pix_exp``
     - Exposure strobe. Rises on the phase-1 edge right after the sample that
       sees ``pix_fval`` fall, and stays high for EXPOSE pixel clock periods.
       A new fall of ``pix_fval`` restarts the count. EXPOSE = 0 gives no
       strobe. EXPOSE is read when the strobe starts. The strobe follows
       every frame, captured or not. Clearing ``sensor_run`` ends the strobe
   * - ``pix_led``
     - ``pix_exp`` while ``led_en`` is 1 (active high). The LED ECO makes it
       active low, the inverse of the same register, so the LED is off in reset
   * - ``pix_rst_n``
     - ``sensor_run``, so the sensor is held in reset until the host sets it
   * - ``pix_stby``
     - ``standby``

The front end samples the bus and counts the strobe in every cycle, so its
clock must run while ``sensor_run`` is 1, while ``fe_busy`` is 1, and in the
cycle of ``px_frame_end``. It may be gated off otherwise, provided it runs for
at least one phase-0 and one phase-1 edge after any change of the control
inputs.

2.1.7 Verification
~~~~~~~~~~~~~~~~~~

The reference model gives the background, dark and weight planes and the
expected stream of a frame bit for bit. The unit testbench sends frames from
the model at the timing of section 2.1.2, with random data on the bus
outside the sampling edge, and compares every pixel of the stream. It also
checks the spacing of ``px_valid``, zero fields outside it, ``px_frame_end``
against the limit above, ``fe_busy``, the memory enables in reset, and the
four sensor outputs in every cycle against a model of section 2.1.6. Its two
runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Run
     - Content
     - Result
   * - ``stream``
     - Seven frames back to back at minimum blanking: a rendered pattern
       with noise and speckle, a graded grid, large dots with noise, two
       random frames (THRESH 0 and 200), a flat frame and a 40-line frame
     - Pass, 7 frames, longest ``px_frame_end`` delay 2,799 edges
   * - ``control``
     - Capture disabled and enabled in mid-frame, ``pix_fval`` and
       ``pix_lval`` rising together, capture disabled in mid-frame, frame
       blanking of 200 periods, a 40-line frame, the sensor stopped after 40
       lines, in an exposure strobe and on the sample of a rising
       ``pix_fval``, a frame of 130 lines of 130 pixels, a core reset in
       mid-frame, reset ending with ``pix_fval`` high and a frame on the first
       pixel clock after reset
     - Pass, 8 frames, longest ``px_frame_end`` delay 2,807 edges

Each check was seen to fail once on a faulty copy of the RTL, built apart
from the design. The faults and the check that caught each are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fault
     - Caught by
   * - Dark when b - p >= THRESH
     - Stream compare
   * - Horizontal window of 7 columns
     - Stream compare
   * - No clipping above row 0
     - Stream compare
   * - Row pixels taken one cycle early from the read register
     - Stream compare
   * - ``px_last_col`` at column 126
     - Stream compare
   * - Sampling registers enabled by ``phase1``
     - Sampling assertion
   * - Sensor outputs loaded outside phase 1
     - Output assertion
   * - Exposure count one period long
     - Sensor output model
   * - Edges taken at the first sample after reset
     - Skipped-frame check (``control`` only)
   * - Input not ended by a stopped sensor
     - Stream compare (``control`` only)
   * - Strobe not ended by a stopped sensor
     - Sensor output model (``control`` only)
   * - Edges taken on the first sample of a stopped sensor
     - Skipped-frame check (``control`` only)

Both runs also pass in the four-state simulator, from unknown and from
random register contents, and on the netlist of the unit's trial synthesis
with the kit's cell models and no delays. In the chip's synthesis of run
core_sizing the front end holds 2,131 cells, 471 of them registers
(section 9.1). Results of the
chip-level testbench, which drives the front end through the pins, are given
in the Chitinar-DPD Test Plan, section 6.
