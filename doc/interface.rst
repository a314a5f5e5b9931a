=====================================
Chitinar-DPD Interface
=====================================

1. Design
=========

Chitinar-DPD is seen by the pen's host through 32 signal pins: the sensor
port, an SPI slave port, an interrupt, the core clock and reset, and the scan
pins. The host configures the chip, reads the result of each decoded frame and
runs the memory BIST through registers of 32 bits, addressed by a 16-bit word
address over SPI. The interrupt is high while a completed frame has not been
acknowledged.

The core clock ``clk`` runs at 115.2 MHz (8.68 ns), and all cycle counts in
this document are ``clk`` cycles. The SPI clock ``spi_sck`` runs at up to
10 MHz and is asynchronous to ``clk``. The sensor timing is given in the
Chitinar-DPD Specification, section 2.1.2.

2. Pins
=======

2.1 Signal pins
---------------

The signal pins are listed in the following table. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Pin
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - north
     - Core clock, 8.68 ns (40 ns in scan shift)
   * - ``rst_n``
     - in
     - east
     - Chip reset, active low, asserted asynchronously
   * - ``pix_d[7:0]``
     - in
     - west
     - Pixel data from the sensor
   * - ``pix_fval``, ``pix_lval``
     - in
     - west
     - Frame and line valid from the sensor
   * - ``pix_clk``
     - out
     - west
     - Pixel clock to the sensor, ``clk`` divided by 4, high for two cycles
   * - ``pix_exp``, ``pix_led``
     - out
     - west
     - Exposure and LED strobes, active high (``pix_led`` is active low after
       the LED ECO)
   * - ``pix_rst_n``, ``pix_stby``
     - out
     - west
     - Sensor reset (low holds the sensor in reset) and standby, from ``CTRL``
   * - ``spi_sck``
     - in
     - east
     - SPI clock, mode 0
   * - ``spi_cs_n``
     - in
     - east
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - east
     - SPI data into the chip
   * - ``spi_miso``
     - out
     - east
     - SPI data out of the chip, 0 while no read data is sent
   * - ``irq``
     - out
     - east
     - Interrupt, active high
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - Scan controls, 0 in function and BIST
   * - ``scan_in[3:0]``
     - in
     - north
     - Scan chain inputs, held at 0 in function
   * - ``scan_out[3:0]``
     - out
     - south
     - Scan chain outputs, 0 while ``test_mode`` is 0

2.2 Pad order
-------------

The 50 pads are placed in the order given in the following table, each edge
listed in placement order. ``VDD`` and ``VSS`` are core supply pads, and
``IOVDD`` and ``IOVSS`` pad ring supply pads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pads
   * - West (north to south)
     - pix_rst_n, pix_stby, pix_exp, pix_led, pix_d7, pix_d6, pix_d5, pix_d4,
       pix_clk, pix_d3, pix_d2, pix_d1, pix_d0, pix_fval, pix_lval
   * - North (west to east)
     - IOVDD, IOVSS, VDD, VSS, scan_in0, scan_in1, clk, test_mode, scan_en,
       scan_in2, scan_in3, VDD, VSS
   * - East (north to south)
     - IOVDD, VDD, spi_cs_n, spi_sck, spi_mosi, spi_miso, irq, rst_n, VSS,
       IOVSS
   * - South (west to east)
     - IOVDD, IOVSS, VDD, VSS, scan_out0, scan_out1, scan_out2, scan_out3,
       VDD, VSS, IOVDD, IOVSS

3. Reset and start-up
=====================

``rst_n`` must be held low for at least one ``clk`` period. While ``rst_n``
is low all registers of the chip hold their reset values,
``pix_clk`` is low and the SPI port is idle. The core leaves reset on the
second or third ``clk`` edge after ``rst_n`` rises. On the first edge after
that, ``pix_clk`` rises with a full-width pulse.

After reset the sequence decoder builds its two position tables from the
coefficient registers, which keeps ``STATUS.TABLES`` at 1 for about 1,025
cycles. A frame that reaches the decoder before then is reported with the
tables-busy status.

The SPI port accepts a frame whose ``spi_cs_n`` falls at least 70 ns after
``rst_n`` rises, with ``spi_cs_n`` high in between. A frame that starts
earlier is either ignored to its end or served whole, and one that is under
way when ``rst_n`` falls is ignored to its end. An ignored frame returns zeros
and writes nothing, and the port accepts the next frame once
``spi_cs_n`` has been high for at least 40 ns.

4. SPI port
===========

4.1 Frame
---------

A frame runs from a falling to a rising ``spi_cs_n``. Bits are sent MSB first
in SPI mode 0: ``spi_sck`` idles low, and the chip samples ``spi_mosi`` on the
rising edge. The fields of a frame are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Bits
     - Content
   * - Command
     - 8
     - ``0x80`` reads, ``0x00`` writes. Any other value makes the chip ignore
       the rest of the frame
   * - Address
     - 16
     - Word address of the first word
   * - Turnaround
     - 8
     - Reads only. ``spi_mosi`` is ignored
   * - Data
     - 32 per word
     - Any number of words. The address increases by one after each word and
       wraps from ``0xFFFF`` to ``0x0000``

A write word that is not complete when ``spi_cs_n`` rises is dropped. A frame
may end at any bit. The next frame may start once ``spi_cs_n`` has been high
for one SCK period, or for the time given in section 3 after a reset.

4.2 Bit timing
--------------

Rising ``spi_sck`` edges are numbered from 1 after ``spi_cs_n`` falls. The
edges on which each bit moves are given in the following table, for word k
(from 0) and bit b (31 down to 0) of the word.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bit
     - Rising edge
   * - Command bit b (7 to 0), sampled
     - 8 - b
   * - Address bit b (15 to 0), sampled
     - 24 - b
   * - Write word k, bit b, sampled
     - 56 + 32k - b
   * - Read word k, bit b, launched by the chip
     - 63 + 32k - b
   * - Read word k, bit b, sampled by the host
     - 64 + 32k - b

Each read bit is launched on the rising edge on which the host samples the
bit before it, so ``spi_miso`` changes only after a rising edge and holds for
a full SCK period. The MSB of word 0 is launched on edge 32, the last edge of
the turnaround byte. ``spi_miso`` is 0 before edge 32, in write frames and
while ``spi_cs_n`` is high. The host samples at or just before each rising
edge, as a mode 0 master does.

4.3 Word timing
---------------

Each word is passed to the core as one access. A written register holds its
new value from the fourth or fifth ``clk`` edge after the SCK edge that
samples the word's last bit. A read returns the value that the register holds
just after the fourth or fifth ``clk`` edge after the SCK edge that requests
it, which is edge 24 for word 0 and edge 32k for word k of 1 or more. A read
frame therefore requests one word more than the host clocks out. No read has
a side effect other than the result snapshot of section 6.2.

5. Registers
============

5.1 Map
-------

The registers are listed in the following table. An address that is not
listed reads 0 and ignores writes, and a write to a read-only register is
ignored. RS marks read-only registers served from the result snapshot
(section 6.2). STATUS reads ``0x4`` while the tables are built after reset.

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x0000``
     - ID
     - RO
     - ``0x44504431``
     - Chip identity
   * - ``0x0001``
     - CTRL
     - RW
     - ``0x0``
     - Capture and sensor control (table below)
   * - ``0x0002``
     - STATUS
     - RO, W1C
     - ``0x0``
     - Live state and sticky flags (table below)
   * - ``0x0003``
     - THRESH
     - RW
     - ``0x20``
     - Bits 7:0, dark threshold. A pixel is dark when its background minus
       its value exceeds THRESH
   * - ``0x0004``
     - WINDOW
     - RW
     - ``0x40``
     - Bits 6:0, half size of the centred window, in whole pixels, inside
       which dots are kept
   * - ``0x0005``
     - EXPOSE
     - RW
     - ``0x0100``
     - Bits 15:0, exposure strobe length in pixel clock periods
   * - ``0x0006``
     - CONFIG
     - RO
     - ``LANES``
     - Bits 3:0, the number of transform lanes (``LANES``, 2)
   * - ``0x0007``
     - DROPPED
     - RO
     - ``0x0``
     - Bits 15:0, frames dropped since reset, wrapping
   * - ``0x0008``
     - XCOEF
     - RW
     - ``0x00010110``
     - Column sequence: bits 8:0 taps, bits 24:16 seed
   * - ``0x0009``
     - YCOEF
     - RW
     - ``0x0001012C``
     - Row sequence: bits 8:0 taps, bits 24:16 seed
   * - ``0x000A``
     - COMMAND
     - WO
     - ``0x0``
     - Bit 0 rebuilds the tables, bit 1 starts BIST. Reads 0
   * - ``0x0010``
     - FRAME
     - RS
     - ``0x0``
     - Bits 15:0, number of the newest completed frame
   * - ``0x0011``
     - RESULT
     - RS
     - ``0x0``
     - Bits 7:0 result status, bits 24:16 dot count (0 to 256), bit 25 dot
       bank overflow. The count leaves out blobs that touch an edge of the
       frame
   * - ``0x0012``
     - POS_X
     - RS
     - ``0x0``
     - Bits 19:0, page x (column) of the dot nearest the image centre
   * - ``0x0013``
     - POS_Y
     - RS
     - ``0x0``
     - Bits 19:0, page y (row) of that dot
   * - ``0x0014``
     - CYCLES
     - RS
     - ``0x0``
     - Bits 19:0, back end time of the frame in cycles
   * - ``0x0015``
     - IRQ_ACK
     - RW
     - ``0x0``
     - Bits 15:0, number of the last frame that the host has read
   * - ``0x0018``
     - BIST
     - RO
     - ``0x0``
     - BIST state and result (table below)
   * - ``0x0020`` to ``0x0029``
     - SYMBOLS
     - RS
     - ``0x0``
     - Symbol matrix, one row a word (section 6.3)

Unused bits read 0. The fields of CTRL are given in the following table.
Writes to CTRL, THRESH, WINDOW and EXPOSE reach the front end within two
pixel clock periods, and the sensor pins change only on phase-1 edges.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Function
   * - 0
     - CAPTURE
     - 1 captures frames, from the next rising ``pix_fval``. Clearing it
       does not cut a frame short. Held off while BIST runs
   * - 1
     - SENSOR_RUN
     - Drives ``pix_rst_n``. 0 holds the sensor in reset
   * - 2
     - STANDBY
     - Drives ``pix_stby``
   * - 3
     - LED
     - 1 repeats the exposure strobe on ``pix_led``

The fields of STATUS are given in the following table. Bits 3:0 show the
state in the cycle of the read. Bits 10:8 are set by the event named and
cleared by writing 1 to them, and writing 0 leaves them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Function
   * - 0
     - CAPTURE
     - The front end or the blob extractor is working on a frame
   * - 1
     - BACKEND
     - The back end is decoding a frame
   * - 2
     - TABLES
     - The table generator is building, a rebuild waits for the decoder, or
       BIST runs
   * - 3
     - BIST
     - BIST is running
   * - 8
     - BIST_REFUSED
     - A BIST start was refused (section 8)
   * - 9
     - COEF_REFUSED
     - A write to XCOEF or YCOEF was refused because TABLES was 1, and the
       register kept its value
   * - 10
     - DROPPED
     - A frame was dropped because the back end was busy

The coefficients are written as one word. The table generator steps a 9-bit
Fibonacci LFSR from the seed with the taps given, as described in the
Chitinar-DPD Specification, section 2.5.2. New coefficients are used by
the next build, which follows a COMMAND rebuild, a BIST run or a reset.

6. Results
==========

6.1 Frames
----------

Every frame that the blob extractor completes gets the next frame number,
starting from 1 after reset and wrapping after ``0xFFFF``. If the back end is
idle, it takes the frame at once. Otherwise the frame is dropped. Its number
is used up, DROPPED counts it and ``STATUS.DROPPED`` is set. The back end
works on one frame at a time, so frames are completed in number order.

A frame is completed when the sequence decoder gives its result, whether or
not it decoded. Its result is then stored as the newest result: frame number,
result status, dot count, overflow flag, position, back end time and symbol
matrix. CYCLES counts the cycles from the one in which the back end takes the
frame to the one in which the result is given, and saturates at ``0xFFFFF``.

The result status is the sequence decoder's, given in the following table.
Position and symbols are meaningful only when DECODED is 1, and x and y are 0
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - DECODED
     - The position was decoded
   * - 1
     - UNDECODABLE
     - No position was decoded
   * - 3:2
     - ORIENTATION
     - Quarter turns of the pen, 0 unless decoded
   * - 4
     - FIT_FAIL
     - The grid fit failed
   * - 5
     - TABLES_BUSY
     - The frame met a table build and the tables were not read
   * - 6
     - OVERFLOW
     - A kept dot was dropped because the dot bank was full
   * - 7
     - AMBIGUOUS
     - Two or more orientations were legal

6.2 Snapshot
------------

The result registers (FRAME to CYCLES and SYMBOLS) are served from a copy.
The first read in a frame of an address from ``0x0010`` to ``0x0029`` copies
the newest result into it, and every later read of the frame is served from
the copy. A result read in one frame is therefore consistent, even if a new
frame completes meanwhile. The copy holds the newest result as it was before
the ``clk`` edge that takes it. The host should read a result in one frame,
for example FRAME to SYMBOLS (``0x0010`` to ``0x0029``, 26 words).

6.3 Symbol matrix
-----------------

SYMBOLS holds the 10x10 symbol matrix of the frame, row j (0 to 9) at address
``0x0020`` + j. Cell (column i, row j) is in bits 3i+2 to 3i of its row as
{valid, d[1:0]}, and an invalid cell reads 000. Column 5, row 5 is the dot
nearest the image centre. The direction code d counts quarter turns
counter-clockwise from right (0 right, 1 up, 2 left, 3 down, as seen in the
image).

7. Interrupt
============

``irq`` is high while FRAME, the number of the newest completed frame, differs
from IRQ_ACK. The host acknowledges by writing the FRAME value that it read to
IRQ_ACK. A frame that completes after that read keeps ``irq`` high, so a clear
never erases a later frame. The ``irq`` register loads only on the ``clk``
edge that raises ``pix_clk``, so ``irq`` changes only on those edges, 1 to 4
cycles after the result or the acknowledge.

8. Memory BIST
==============

Writing 1 to ``COMMAND`` bit 1 starts BIST if capture is off and the chip is
idle: CTRL.CAPTURE is 0, STATUS bits 3:0 are 0 and no frame completes in that
cycle. Otherwise the start is refused and ``STATUS.BIST_REFUSED`` is set.

BIST runs March C- at speed on all seven SRAMs in parallel, through their BIST
ports, with data of all zeros and all ones: up(w0), up(r0, w1), up(r1, w0),
down(r0, w1), down(r1, w0), up(r0). It runs once through port A of every SRAM
and once more through port B of the two line buffers. A run takes 10,252
cycles from the start to the result (memory BIST unit testbench, kit models).
The fields of the BIST register are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Function
   * - 0
     - DONE
     - A run has finished since the last start
   * - 1
     - PASS
     - DONE, and no SRAM failed
   * - 2
     - BUSY
     - A run is under way
   * - 8
     - FAIL_RAW
     - Raw line buffer ``u_raw_ram`` failed
   * - 9
     - FAIL_BKG
     - Filtered line buffer ``u_bkg_ram`` failed
   * - 10
     - FAIL_ACC
     - Label accumulator ``u_acc_ram`` failed
   * - 11
     - FAIL_DOTS0
     - Dot list bank ``u_dots_ram0`` failed
   * - 12
     - FAIL_DOTS1
     - Dot list bank ``u_dots_ram1`` failed
   * - 13
     - FAIL_XTAB
     - Column position table ``u_xtab_ram`` failed
   * - 14
     - FAIL_YTAB
     - Row position table ``u_ytab_ram`` failed

The fail bits are cleared by the next start. BIST leaves every SRAM holding
test data, so the table generator rebuilds both tables when it ends, and
``STATUS.TABLES`` is 1 meanwhile. Capture stays off during BIST and resumes at
the next rising ``pix_fval`` once CTRL.CAPTURE is 1. No functional access
reaches an SRAM in the cycle before or after its BIST enable changes.

9. Requests that meet
=====================

Where two requests can meet on one register or resource, the outcome is given
in the following table. Any order not listed is free. For example, a read in
the cycle of a hardware update returns either the old or the new value.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A write of 1 to a STATUS flag, and the event that sets it, in one cycle
     - The flag stays set
   * - An IRQ_ACK write, and a frame completion
     - ``irq`` follows FRAME against IRQ_ACK at each phase-0 edge. A frame
       numbered after the acknowledged one keeps ``irq`` high
   * - A result read, and a frame completion
     - A read that takes the snapshot on or before the completing edge sees
       the older result. The next frame's read sees the newer one
   * - A XCOEF or YCOEF write, and a table build
     - The write is refused while TABLES is 1, and COEF_REFUSED is set
   * - COMMAND with both bits set
     - BIST start is tried first. If it is accepted, the rebuild is left to
       the one that follows BIST. If it is refused, the tables are rebuilt
   * - A rebuild command during BIST
     - Ignored, because BIST ends with a rebuild
   * - A rebuild command while a frame is decoded
     - The rebuild waits until the decoder is idle, with TABLES at 1
   * - A BIST start, and a frame completing or under way
     - The start is refused
   * - A frame completion while the back end is busy
     - The frame is dropped and counted
   * - A frame completion in the cycle of the previous frame's result
     - The back end takes the frame
   * - A CTRL.CAPTURE write during BIST
     - Stored, and acted on when BIST ends
   * - Accesses within one SPI frame
     - Performed in address order, one word at a time

10. Test pins
=============

``test_mode``, ``scan_en`` and ``scan_in[3:0]`` must be held at 0 in function
and BIST. With ``test_mode`` at 1 the clock gates are open, the SPI registers
run on ``clk`` and the reset synchronizers are bypassed, so ``rst_n`` resets
the core directly. The four scan chains run from ``scan_in[3:0]`` to
``scan_out[3:0]``.
