2.2 Blob extractor
------------------

The blob extractor ``blob_ext`` (instance ``u_blob``) takes the front end's
pixel stream, labels the dark runs of each line against the line above,
keeps intensity-weighted sums for every label in the accumulator SRAM
``u_acc_ram``, and writes the centroid of each finished blob to the dot list
bank that the back end is not reading. It runs on ``clk`` and keeps up with
one pixel every four cycles.

The extractor is built from three modules, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Module
     - Instance
     - Function
   * - ``blob_ext``
     - ``u_blob``
     - Slots, touches and merges, run sums, accumulator port, label
       allocation, close queue, window and dot list
   * - ``blob_run_list``
     - ``u_list``
     - Labels of the runs of the line above and of the current line, with a
       relabel and a search over all of them
   * - ``blob_div``
     - ``u_div_x``, ``u_div_y``
     - Centroid dividers, two quotient bits a cycle

2.2.1 Ports
~~~~~~~~~~~

The ports are listed in the following table. All are in the ``clk`` domain,
and ``rst_n`` is the core reset, asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and reset
   * - ``window``
     - in
     - 7
     - WINDOW register, half size of the dot window in pixels
   * - ``px_valid``
     - in
     - 1
     - One cycle per pixel of the stream
   * - ``px_row``, ``px_col``
     - in
     - 7
     - Position of the pixel
   * - ``px_dark``, ``px_weight``
     - in
     - 1, 7
     - Dark flag and weight of the pixel
   * - ``px_last_col``
     - in
     - 1
     - The pixel is in column 127
   * - ``px_frame_end``
     - in
     - 1
     - One cycle after the last pixel of a frame
   * - ``acc_men``, ``acc_wen``, ``acc_ren``
     - out
     - 1
     - Accumulator SRAM enables, active high
   * - ``acc_addr``, ``acc_wdata``
     - out
     - 8, 64
     - Accumulator SRAM address (the label) and write data
   * - ``acc_rdata``
     - in
     - 64
     - The wrapper's read data register, two cycles after the read
   * - ``dot_we``, ``dot_addr``, ``dot_wdata``
     - out
     - 1, 8, 48
     - Dot write to the current bank: {weight, y, x}
   * - ``frame_done``
     - out
     - 1
     - One cycle when the last dot of the frame has been written
   * - ``dot_count``, ``dot_overflow``
     - out
     - 9, 1
     - Dots written and the overflow flag, valid with ``frame_done``
   * - ``blob_busy``
     - out
     - 1
     - High from the first pixel or ``px_frame_end`` of a frame through
       ``frame_done``

2.2.2 Labelling
~~~~~~~~~~~~~~~

Blobs are 8-connected. A run is a maximal sequence of dark pixels in one
line, and a run from column s to e touches every run of the line above that
has a dark pixel in columns s-1 to e+1. Runs that touch belong to one blob.

Each run of the line above carries the label of its blob. A run takes the
label of the first run above that it touches, in column order. When it
touches a second run with another label, the two labels merge. The run's own
label survives, every copy of the other label in the line list is replaced,
and the other label's sums are read once and added to the run's sums. A run
that touches nothing gets a new label when it ends.

The line list holds one label for each run of the line above that a later
pixel can still touch, followed by one label for each run of the current
line that has ended, in column order. Because a merge relabels every copy,
the list never holds a label that has merged away. The run of the line above
that ends at column c-1 leaves the list at column c of the current line.
After column c the list holds the runs above that reach column c or beyond,
at most ceil((128 - c) / 2), and the current runs that end before c, at most
ceil(c / 2), which is 65 entries for odd c. The list has 65 entries.

The dark flags of the line above are kept in a 128-slot delay line. Each line
takes 129 slots, the 128 pixels and one line-end slot, so at column c the
delay line gives column c+1 of the line above and column 0 of the current
line once the line-end slot has passed. Rows are taken in stream order, and
the first row of a frame sees a blank line above it.

2.2.3 Accumulator entries
~~~~~~~~~~~~~~~~~~~~~~~~~

Each label owns one 64-bit entry of ``u_acc_ram``, laid out as in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Content
   * - 12:0
     - weight sum
     - Sum of the pixel weights of the label, at most 8,191
   * - 32:13
     - x sum
     - Sum of weight times column
   * - 52:33
     - y sum
     - Sum of weight times row
   * - 60:53
     - link (alias)
     - Next label of the freed list while the label is free, 0 while it is
       in use
   * - 61
     - saturated
     - Set when an add would take the weight sum past 8,191
   * - 62
     - cut
     - Set when the blob has a dark pixel in the first line or in the first
       or last column (section 2.2.4)
   * - 63
     - reserved
     - Written as 0 and never read

The weight and position sums are unsigned. With the weight sum held to 8,191
a position sum is at most 8,191 x 127 = 1,040,257, so 20 bits never
overflow.

Every add into a run's sums or into an entry follows one rule. A saturated
target takes nothing more. An add that brings a saturated source, or that
would take the weight sum past 8,191, leaves the target's sums as they are
and sets its saturated flag. A saturated blob therefore reports the centroid
and weight of the part that was summed before the limit was reached. The cut
flag is outside this rule. Every add sets the target's cut flag when the
source's is set, also in a saturated target and in an add that saturates.
The adds come in this order: each pixel into its run, then the sums of a
label merged at that pixel into the run, then, when the run ends, the run
into its label's entry. A new label takes a copy of its run's sums and both
flags.

2.2.4 Closing and centroids
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a run of the line above leaves the line list, its label closes unless
another list entry, the open run, or a run ending in the same slot holds the
label. Closed labels enter a 16-entry close queue in the order in which they
close, and this order is the bank order. A frame's last line is followed by a
blank line of 129 slots, in which every remaining label closes.

For each closed label, the entry is read and both centroid coordinates are
computed as x = floor(x sum x 512 / weight sum) and y = floor(y sum x 512 /
weight sum), unsigned 7.9 pixels with the pixel centre at the integer value.
The two dividers take 8 cycles, and a queue entry is served every 9 cycles
while the queue holds work. A label with a weight sum of 0 gives no dot.

A blob that an edge of the frame cuts gives no dot, because the centroid of
its visible part is not the centre of the printed dot. A blob is cut when it
has a dark pixel in the first line of the frame (row 0), in column 0 or in
column 127, or a run in the frame's last line. A dark pixel in row 0, column 0
or column 127 sets the cut flag of its run, and the adds of section 2.2.3
carry the flag into the label's entry. A label that closes in the blank line
has a run in the last line, so it enters the close queue marked as cut. This
also holds in a frame of fewer than 128 lines, whose last line is not row 127.
A cut label is read, divided and freed like any other.

A dot is kept when its blob is not cut and both coordinates lie inside the
window, that is when (64 - WINDOW) x 512 <= x <= (64 + WINDOW) x 512, and
likewise for y, with x and y in 7.9 units. A WINDOW of 64 or more keeps
every dot of a blob that is not cut. WINDOW is read as each dot is checked,
so a change takes effect inside a frame. Kept dots are written to
consecutive addresses from 0 as {weight sum (16 bits, top 3 bits 0), y, x}.
Once 256 dots have been written, a further kept dot is dropped and sets
``dot_overflow``. A cut blob therefore never sets the flag.

2.2.5 Label allocation
~~~~~~~~~~~~~~~~~~~~~~

A run that needs a new label takes labels 0, 1, 2 and so on until all 256
have served in the frame, then the label at the head of the freed list. A
label is freed when it merges away, and when its entry has been read for the
centroid. The freed list runs through the link fields of the free entries.

Labels never run out, so no run is ever dropped for want of one. At most 65
labels are in the line list, the open run's label is one of them, at most 16
wait in the close queue, and one more is being read or freed, so fewer than
100 labels are in use at any time. Once the 256 fresh labels have been handed
out, the freed list therefore holds more than 156 labels and is never read
to its end.

2.2.6 Pipeline and accumulator slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pixel and each line-end or blank-line slot enters a five-stage pipeline,
and the accumulator port serves it in fixed cycles after the slot, as listed
in the following table. A slot that ends a run (R is its update read) never
merges, so a slot takes at most two of the four cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Cycle
     - Port access
     - Work
   * - 1
     - none
     - Touches, merge decision, run end, weight x column
   * - 2 (R)
     - update read
     - Relabel of a merge, label allocation, weight x row
   * - 3 (R+1)
     - merge read
     - Line list retire, search and close, append of an ended run, pixel
       added to the run
   * - 4 (R+2)
     - update write
     - Entry plus run sums written, freed list head taken from a reused
       label
   * - 5 (R+3)
     - freed label write
     - Merged label's sums added to the run, merged label freed

A run's update reads its entry at R, adds at R+2 and writes at R+2, so the
read-modify-write ends within the four cycles of one pixel, and the next run
(read at R+4 at the earliest) sees the written entry without a bypass.

A merge never writes an entry. It reads only the label that merges away, and
adds that label's sums to the run's registers, which reach the entry with the
run's own update. The label that merges away may have been updated by an
earlier run of the current line. A run whose end slot comes just before the
merging slot touched the same column of the line above as the merging run's
first pixel, so a merge there keeps that run's label rather than removing it.
The update that a merge can meet therefore belongs to an end slot two slots
earlier or more, and its write at R+2 comes at least 7 cycles before the
merge read at R+1. The nearest case is a run that ends and is followed, after
two light pixels, by a run whose first pixel touches another label first and
the ended run's label second. A merge read never meets a pending update of
its label, so no bypass is needed, and an assertion checks this on every
merge read.

The cycles that slots leave free serve the close queue, one entry read every
9 cycles at most, and the write that frees each closed label. A freed label
is written in a free cycle that is not between a reused label's read and the
write of R+2, so that the freed list head is taken before it is replaced.

2.2.7 Line and frame ends
~~~~~~~~~~~~~~~~~~~~~~~~~

Four cycles after a pixel with ``px_last_col``, the extractor runs a line-end
slot. It ends a run that reaches column 127 and retires the run above that
ends at column 127. After ``px_frame_end``, and after any pending line-end
slot, the extractor runs the blank line of 129 slots, four cycles apart. When
the blank line is done and every queued label has been divided and written,
``frame_done`` is high for one cycle with ``dot_count`` and ``dot_overflow``.
On the same edge the count, the flag and the label counter clear for the next
frame.

The stream must meet the following rules, which the front end's output
stream does:

- Pixels come at least 4 cycles apart.
- The first pixel of a row comes at least 8 cycles after the last pixel of
  the row before.
- ``px_frame_end`` comes at least one cycle after the last pixel, and the
  next frame's first pixel comes after ``frame_done``.
- ``px_dark`` and ``px_weight`` are 0 outside ``px_valid``, and
  ``px_weight`` is 0 for a light pixel.

``frame_done`` follows ``px_frame_end`` within 620 cycles: up to 8 for the
line-end slot, 516 for the blank line, up to 80 for the 8 labels that can
remain queued after 64 labels close in the blank line, and up to 12 to divide
and write the last dot. The unit testbench measured 595 at most, in the
``dense`` run with the frame end one cycle after the last pixel.
Assertions check the first, second and last rules, and that neither a pixel
nor ``px_frame_end`` arrives during the blank line.

2.2.8 Size
~~~~~~~~~~

In the chip's synthesis of run layout_cut the extractor holds 5,265 cells,
1,284 of them registers, against 5,274 and 1,259 before the cut flag (run
signoff_bist_end). The cut flag adds 25 registers, 16 of them the close
queue's cut bits. Most of the cells lie in the line list: 65 labels with a
comparator each, so that a merge relabels and a close search covers the whole
list in one cycle. The first synthesis, run core_sizing, without register
clock gates, gave 7,240 cells against the 5,200 planned (section 9.1).

2.2.9 Verification
~~~~~~~~~~~~~~~~~~

The reference model gives the dot list of a frame in bank order, with its
count and overflow flag, from the dark and weight planes or from the front
end's stream. It follows the rules of this section slot by slot. On every
frame in which no saturated blob gives a dot, its dot list was checked
against an 8-connected flood fill that sums each blob, drops each blob with a
pixel in the first or last line or column, and orders blobs by their last
line and the last column of their last run on it.

The unit testbench drives the stream from the model's planes into
``blob_ext`` and the kit's SRAM model behind ``sram_1p_256x64``, and checks
every dot word and address, ``dot_count``, ``dot_overflow``, ``frame_done``
before the next frame, and ``blob_busy`` after it. The unit runs on its clock
gate with the core's enable (``blob_busy``, ``px_valid``, ``px_frame_end``
and ``frame_done``), so a register that changes outside ``blob_busy`` would
show. Registers and the SRAM start from random values. The runs are listed in
the following table, with the results of the run of the commit that last
changed this section.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Run
     - Content
     - Result
   * - ``basic``
     - Single dots, the four corner pixels (cut), WINDOW 127 and 40,
       merging U, spiral and comb shapes, zero-weight blobs, an empty frame
     - Pass, 5 frames
   * - ``hazard``
     - The merge nearest a pending update of its label, five times, and the
       merging shapes at WINDOW 64
     - Pass, 2 frames
   * - ``saturate``
     - Saturation in one run, over several lines, and only once merged
     - Pass, 1 frame
   * - ``overflow``
     - 1,849 single-pixel blobs, 85 of them cut, at WINDOW 127 and 20, then
       single dots
     - Pass, 3 frames
   * - ``churn``, twice
     - About 1,450 blobs a frame, each line closing the labels of the line
       above while it takes reused ones, one in ten with zero weight. The
       second run has pixels 4 to 6 cycles apart
     - Pass, 3 frames each
   * - ``dense``
     - 64 runs on every other line, a checkerboard (65-entry line list), half
       dark noise, 64 runs on the last line (cut)
     - Pass, 4 frames, close queue peak 8
   * - ``noise``
     - Random planes at densities 0.05 to 0.4, a 57-line and a 1-line frame
     - Pass, 6 frames
   * - ``sensor``
     - Rendered dot patterns through the front-end model, with noise and
       speckle
     - Pass, 3 frames
   * - ``cut``
     - Blobs cut by each edge and at each corner, blobs that reach an edge
       with one pixel or only through the surviving or the merging arm of a
       merge, blobs one pixel inside every edge and corner, dots on the line
       above the last among cut blobs on the last line, saturated blobs that
       reach an edge before, while and after they saturate, 256 dots among
       cut blobs with and without one more dot, the last line of 57-, 2- and
       1-line frames. Two rendered dot patterns with a dozen dots cut by the
       edges, through the front-end model at THRESH ``0x20`` and WINDOW 64
     - Pass, 12 frames, 755 dots, 366 cut blobs
   * - ``dense``, short gaps
     - 8 cycles between rows, the frame end one cycle after the last pixel,
       700 cycles between frames
     - Pass, ``frame_done`` 595 cycles after ``px_frame_end``
   * - ``noise``, cadence 5 to 8
     - Pixels 5 to 8 cycles apart at random
     - Pass
   * - ``cut``, short gaps
     - The gaps of the ``dense`` run with short gaps, so that the dots of
       the line above the last wait in the close queue ahead of the last
       line's cut blobs
     - Pass, close queue peak 6
   * - ``basic``, reset
     - A core reset after 3,000 pixels, then the frames from the first cycle
       after the reset ends
     - Pass

The same runs pass in the four-state simulator. The ``hazard``, ``dense``,
``sensor``, reset and both ``cut`` runs also pass on the synthesized netlist
of the extractor alone, with the kit's cell models and from unknown register
values.

Both ``cut`` runs were seen to fail on a copy of the extractor without the
cut flag, built apart from the design. Every frame failed. Eleven wrote their
cut blobs as dots (17 dots for 5 in the first frame, 100 for 88 and 102 for
89 in the rendered ones), and the frame of 256 dots among cut blobs also set
``dot_overflow``. The frame with one more dot gave the right count and flag
but 256 wrong dot words.

The dot check was seen to fail on a copy of the expected list with one wrong
word, and the pixel spacing assertion on a run with pixels 3 cycles apart.
Faults put one at a time into copies of the RTL, built apart from the design,
were each caught by a run, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Fault
     - Caught by
   * - Retire without the blank column after the up-run
     - ``basic``
   * - First touch ignored at a run's start
     - ``basic``
   * - Right touch taken from the list's second entry always
     - ``basic``
   * - Close search blind to the run that ends in the same slot
     - ``basic``
   * - Merge fold dropped, or saturated source ignored
     - ``basic``, ``dense``
   * - Reused label's link not taken as the list head
     - ``overflow``
   * - Dot written past the 256th, or overflow flag always set
     - ``overflow``, ``basic``
   * - Divider started for 7 steps, or fetched one cycle early
     - ``basic``, ``dense``
   * - Window bound one unit low
     - ``overflow``
   * - Blank line held while a line-end slot is pending
     - ``dense``, short gaps
   * - Reset of the open-run flag lost
     - ``hazard``
   * - Cut flag not set in a saturated target or by an add that saturates
     - ``cut``, ``noise``
   * - Cut flag dropped from the sums of a label that merges away
     - ``cut``, ``noise``, ``sensor``
   * - Cut flag dropped from the entry read for a run's update
     - ``cut``, ``dense``
   * - New label written without its run's cut flag
     - ``cut``, ``basic``
   * - Row 0, column 0 or column 127 (each alone) not cutting
     - ``cut``, ``dense``, ``noise``, ``sensor``
   * - Label closing in the blank line not queued as cut
     - ``cut``, ``dense``
   * - Queued cut mark read at the tail of the close queue
     - ``cut``, ``basic``
   * - Entry's cut flag ignored at the centroid read
     - ``cut``, ``basic``
   * - Cut blob counted toward the overflow
     - ``cut``

Two guards were not seen to fail: the one that keeps a freed label's write
out of the cycle after a reused label's read, and the one that keeps a fetch
from replacing a freed label that is still waiting for its write. Without
either, a freed label can drop out of the freed list. Because more than 156
labels stay free and the list starts afresh in each frame, no frame of the
runs above shows such a loss. The merge assertion was not seen to fail,
because no stream that meets the rules of section 2.2.7 reaches it. A fault
that also marks the last line's line-end slot as blank is caught by no run
and cannot show, because the only label that can close in that slot has a
pixel in column 127 and is cut already. Mutants and coverage were not run on
this testbench.
