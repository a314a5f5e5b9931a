2.5 Sequence decoder
--------------------

The sequence decoder ``seq_dec`` (instance ``u_seqd``) turns the symbol matrix
into the page column and row of the anchor dot. Every page column carries a
cyclic shift of the x main sequence in the x-bits of its symbols, and every
page row a shift of the y main sequence in the y-bits. Nine consecutive bits
locate a window in its sequence, and the differences between the shifts of
adjacent lines encode the line number. The decoder looks the windows up in
two position tables (``u_xtab_ram``, ``u_ytab_ram``), which its table
generator ``table_gen`` builds from the coefficient registers. One
difference pipeline ``seq_axis`` serves both axes.

2.5.1 Ports
~~~~~~~~~~~

The ports of ``seq_dec`` are listed in the following table. Every port is in
the ``clk`` domain, and ``rst_n`` is the core reset, asserted asynchronously.
The table ports drive one ``sram_1p_512x16`` wrapper each, and the y ports
(``ytab_*``) match the x ports shown.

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
   * - ``sym_matrix``, ``sym_ready``, ``sym_ok``
     - in
     - 300, 1, 1
     - Symbol matrix and its hand-over from the symbol reader
   * - ``frame_overflow``
     - in
     - 1
     - Overflow flag of the frame in the back end, sampled at ``sym_ready``
   * - ``xcoef``, ``ycoef``
     - in
     - 18
     - Coefficients {seed[8:0], taps[8:0]} from the XCOEF and YCOEF registers
   * - ``rebuild_cmd``
     - in
     - 1
     - One-cycle request to rebuild both tables
   * - ``bist_active``, ``bist_done``
     - in
     - 1
     - BIST owns the tables (high through the cycle of the end strobe), and
       its one-cycle end strobe
   * - ``tab_busy``
     - out
     - 1
     - Tables not usable: build pending or running, or BIST active
   * - ``res_valid``
     - out
     - 1
     - One-cycle result strobe
   * - ``res_x``, ``res_y``
     - out
     - 20
     - Page column and row of the anchor, 0 unless decoded
   * - ``res_status``
     - out
     - 8
     - Result status (section 2.5.5)
   * - ``sd_busy``
     - out
     - 1
     - A frame is being decoded
   * - ``xtab_men``, ``xtab_wen``, ``xtab_ren``
     - out
     - 1
     - Table enables, driven from registers
   * - ``xtab_addr``, ``xtab_wdata``
     - out
     - 9, 16
     - Table address and write data, driven from registers
   * - ``xtab_rdata``
     - in
     - 16
     - Read register of the wrapper, two cycles after the request

2.5.2 Main sequences and tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each main sequence comes from a 9-bit Fibonacci LFSR. The state s steps to
{s[7:0], f} with the feedback f = XOR of (s AND taps), and bit k of the
sequence is bit 8 of the state after k steps from the seed. The state after
k steps is therefore the window of bits k..k+8, first bit as MSB, and the
table entry at that address is {valid = 1, pos = k}. Taps whose polynomial
x^9 + sum of taps[i] x^(8-i) is primitive give a sequence of period 511, in
which every nonzero window occurs once. The reset coefficients are listed in
the following table. The two polynomials differ and neither is the other's
reciprocal, so a turned frame does not read the other axis's sequence.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Register
     - Taps
     - Seed
     - Polynomial
   * - XCOEF
     - 0x110
     - 0x001
     - x^9 + x^4 + 1
   * - YCOEF
     - 0x12C
     - 0x001
     - x^9 + x^6 + x^5 + x^3 + 1

A table word holds the position in bits 8..0 and the valid flag in bit 9.
Bits 15..10 are written 0 and are not read.

2.5.3 Page code
~~~~~~~~~~~~~~~

The page has 2^20 columns and 2^20 rows, and the symbol at column X and
row Y has the x-bit xseq[(s(X) + Y) mod 511] and the y-bit
yseq[(s(Y) + X) mod 511]. The shift of line 0 is s(0) = 0, and
s(j + 1) = s(j) + d(j) mod 511. For j = 3m + p, with p in 0..2, the
difference is d(j) = 128p + chunk_p(m), where chunk_p(m) is bits 7p+6..7p of
m. Its top two bits are therefore the phase p, and a difference of 384 or
more is illegal.

Four adjacent lines j0..j0+3 give three differences, whose phases must run
p0, p0+1, p0+2 (mod 3). The chunks c0, c1, c2 of the three differences then
give m and j0 = 3m + p0 as listed in the following table. A group that starts
at phase 1 or 2 ends in line m + 1, whose low chunks are one more than m's,
so one is subtracted with a borrow across the low 7 or 14 bits.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - p0
     - m
   * - 0
     - {c2, c1, c0}
   * - 1
     - {c1, c0, (c2 - 1) mod 128}
   * - 2
     - {c0, ({c2, c1} - 1) mod 16384}

The decode is legal only if j0 + 3 < 2^20, so that all four lines lie on the
page. This also refuses every chunk of phase 2 above 21.

2.5.4 Decoding a frame
~~~~~~~~~~~~~~~~~~~~~~

The grid fitter's u axis is whichever grid direction lies nearest image +x,
so the matrix can be turned by any number of quarter turns against the page.
A quarter turn of the pen adds 1 mod 4 to every code. The decoder tries the
four turns k = 0..3 in order. Turn k reads its cell (i, j) from the matrix
cell listed in the following table and adds k to the code. The table also
gives where the anchor lands.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Turn k
     - Cell (i, j) read from
     - Anchor cell
   * - 0
     - (i, j)
     - (5, 5)
   * - 1
     - (9 - j, i)
     - (5, 4)
   * - 2
     - (9 - i, 9 - j)
     - (4, 4)
   * - 3
     - (j, 9 - i)
     - (4, 5)

In the turned matrix a column window is 9 valid cells of one column in rows
0..8 or 1..9, and a row window is 9 valid cells of one row in columns 0..8
or 1..9. The decoder takes the first group of four adjacent columns that
share a window, trying window rows 0..8 before 1..9 and first columns 0 to 6
in order. Rows are found in the same way. Each column window is read
downward as a 9-bit x-table address (row of the window start as MSB), and
each row window left to right as a y-table address. Each axis is decoded
from its four table words as follows.

1. Every word must be valid.
2. The differences of adjacent positions, pos(n+1) - pos(n) mod 511, must
   form a legal group (section 2.5.3), which gives j0.
3. The anchor line is j0 + anchor - first, mod 2^20, where first is the
   group's first column (or row) in the turned matrix.

A turn is legal when both axes decode. The frame is decoded when exactly one
turn is legal, and its x and y are that turn's. Frames that miss four full
columns or rows in every turn, or have two legal turns, are undecodable.

A wrong turn reads windows that are not the page's, and seldom passes the
legality rules of both axes. Where it does, the frame is ambiguous and is not
decoded. In the model's chip self-check (120 random poses with tilt up to 25
degrees, 0.15 px position noise, pixel noise and up to 10 speckles), 118
frames decoded to the pose's position, 2 were undecodable and none gave a
wrong position. The decoder's own self-check decodes all of 400 random poses
from exact maps, with every turn taken about 100 times and no second legal
turn.

Each turn takes 17 cycles: the group search, four x lookups, four y lookups,
and the difference pipeline, which takes the x words 8 cycles and the y words
12 cycles after the search. ``res_valid`` pulses 70 cycles after
``sym_ready``. A frame with a failed fit, or one whose ``sym_ready`` meets
``tab_busy``, is reported 2 cycles after ``sym_ready`` without reading the
tables.

2.5.5 Result
~~~~~~~~~~~~

``res_x``, ``res_y`` and ``res_status`` are valid from ``res_valid`` until
the next ``sym_ready``, and read 0 from reset until the first result. The
status bits are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Bit
     - Name
     - Meaning
   * - 0
     - decoded
     - Exactly one turn was legal, and x and y are valid
   * - 1
     - undecodable
     - The frame gave no position
   * - 3..2
     - orientation
     - Turn k of the decoded frame, 0 otherwise
   * - 4
     - fit_fail
     - The grid fit failed (``sym_ok`` = 0), tables not read
   * - 5
     - table_rebuilding
     - The frame met ``tab_busy`` (or BIST began during its decode), tables
       not read
   * - 6
     - overflow
     - ``frame_overflow`` at ``sym_ready``, passed through
   * - 7
     - ambiguous
     - Two or more turns were legal

2.5.6 Table generator
~~~~~~~~~~~~~~~~~~~~~

A build writes both tables at once. It clears all 512 entries of each table
in 512 cycles, loads the seeds, and then writes entry state_k = {1, k} for
k = 0..510 while stepping both LFSRs, 1,023 writes in all. The length is
fixed, so taps that are not primitive, and a zero seed, still end the build.
A state that such taps reach twice keeps the position of its last visit, and
a state never reached stays invalid.

A build is requested by reset, by ``bist_done`` and by ``rebuild_cmd``. A
request is held while a frame is being decoded (``sd_busy``, or
``sym_ready`` in the same cycle) and while ``bist_active`` is 1, and the build
starts in the next free cycle. A request that arrives during a build queues
one more build. ``bist_active`` stops a build at once, with no table access in
the following cycle, and the build reruns after BIST.

``tab_busy`` is high while a request is held, while a build runs, while
``bist_active`` is 1, and in the cycle of the last write. It rises in the
cycle after the request, and the host refuses coefficient writes while it is
high. ``bist_active`` is still 1 in the cycle of ``bist_done``, and the
request that ``bist_done`` makes is held from the next cycle, so ``tab_busy``
stays high from the start of BIST to the end of the rebuild after it. The seeds are loaded as the clear ends, 512 cycles after the build
starts, and the taps are used as the fill runs, so the coefficients must hold
while ``tab_busy`` is high.

2.5.7 Test cases
~~~~~~~~~~~~~~~~

The reference model writes the bench's cases as plain hex, one value a line,
with ``//`` comment lines first. Each chip case NAME has two files in the
cases folder, listed in the following table with the coefficient file that
they share.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``NAME.pix``
     - 16,384 pixels of two hex digits, row 0 first, column 0 first in a row
   * - ``NAME.exp``
     - 15 values: dot count, overflow (0 or 1), result status, x, y, then
       symbol rows 0..9 as 30-bit words with cell i at bits 3i+2..3i
   * - ``coef.hex``
     - XCOEF and YCOEF register values (taps in bits 8..0, seed in bits
       24..16)
   * - ``altseq.hex``
     - XCOEF and YCOEF values of the case ``altseq0``, whose page is printed
       with other sequences and which decodes only after a rebuild with them

The decoder's unit cases are in the folder ``decoder``. ``maps.hex`` holds one
dot a line as {u[15:0], v[15:0]}. ``frames.hex`` holds 16 values a frame:
first dot, dot count, flags (bit 0 fit_ok, bit 1 overflow, bit 2 a rebuild
command given with ``map_done``), status, x, y and symbol rows 0..9.
``tables.hex`` holds the x and y tables for the reset, alternative and
non-primitive coefficients, and ``coef.hex`` those six coefficients followed
by the frame counts of the reset and the alternative sets.
