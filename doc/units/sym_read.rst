2.4 Symbol reader
-----------------

The symbol reader ``sym_read`` (instance ``u_sym``) turns the grid fitter's
mapped dots into the 10x10 symbol matrix. Each dot arrives in grid units
relative to the grid point of the anchor, the dot nearest the image centre.
The reader snaps the dot to its grid point, reads the direction of its offset
as a 2-bit code and stores it in the cell of that grid point. The anchor's
cell is (5, 5), so the matrix holds grid points -5..4 in each axis.

2.4.1 Ports
~~~~~~~~~~~

The ports of ``sym_read`` are listed in the following table. Every port is in
the ``clk`` domain, and ``rst_n`` is the core reset, asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and reset
   * - ``map_valid``
     - in
     - 1
     - One mapped dot, at most one a cycle
   * - ``map_u``, ``map_v``
     - in
     - 16
     - Grid position of the dot, signed Q8.8 grid units
   * - ``map_done``, ``fit_ok``
     - in
     - 1
     - End of the frame's dots, and whether the fit succeeded
   * - ``sym_matrix``
     - out
     - 300
     - Cell (column i, row j) at bits 3c+2..3c with c = 10j + i, holding
       {valid, d[1:0]}
   * - ``sym_ready``
     - out
     - 1
     - One-cycle strobe, two cycles after ``map_done``
   * - ``sym_ok``
     - out
     - 1
     - ``fit_ok`` of the frame, valid from ``sym_ready``

2.4.2 Snapping and direction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coordinate u is rounded to the grid index round(u) = floor(u + 1/2), so a
half rounds up. In Q8.8 the index is ``u[15:8] + u[7]`` and the offset
du = u - round(u) is ``u[7:0]`` read as a signed byte, from -128 to 127
(-0.5 to 0.496 grid units). The dot's cell is (round(u) + 5, round(v) + 5),
and a dot whose cell lies outside 0..9 in either axis is dropped.

The direction is read from the axis with the larger offset magnitude. The
codes are given in the following table, with v growing downward in the image.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Code d
     - Direction
     - Condition
   * - 0
     - right
     - \|du\| > \|dv\| and du > 0
   * - 1
     - up
     - \|dv\| > \|du\| and dv < 0
   * - 2
     - left
     - \|du\| > \|dv\| and du < 0
   * - 3
     - down
     - \|dv\| > \|du\| and dv > 0

A printed dot sits about 1/6 grid unit (43) from its grid point along one
axis. Let the major offset be the larger of \|du\| and \|dv\| and the minor
offset the smaller. A dot gives a code only when all of the following hold,
and a dot without a code is dropped without touching its cell.

1. The major offset is at least 16 (1/16 grid unit, the dead zone).
2. The major offset is at most 72 and the minor offset at most 24.
3. \|du\| differs from \|dv\|.

The second rule drops most speckle, which lands anywhere in a cell, before it
can spoil the cell of a printed dot. A dot dropped there leaves its cell
invalid, so the decoder's window search passes around it, whereas a wrong
code would spoil the window. With the limits at 80 and 32 instead, the
model's chip self-check decoded 115 of its 120 frames rather than 118. The
x-bit of a symbol is d[0] and its y-bit is d[1].

2.4.3 Matrix and hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~

A dot takes one cycle to snap and is written into its cell in the next. A cell
is valid when exactly one coded dot of the frame fell into it. A second coded
dot in a cell makes it invalid for the rest of the frame. An invalid cell
reads 000.

``sym_ready`` pulses two cycles after ``map_done``, when the last dot has been
written. The matrix then holds until the next frame's first dot reaches its
cell, which is two cycles after that frame's first ``map_valid``. The first
``map_valid`` or ``map_done`` after a hand-over clears every cell, so a frame
without dots hands over an empty matrix. ``sym_ok`` is the ``fit_ok`` sampled
with ``map_done``, and a failed fit still hands over whatever matrix its dots
built.
