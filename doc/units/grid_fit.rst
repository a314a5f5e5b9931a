2.3 Grid fitter
---------------

The grid fitter ``grid_fit`` (instance ``u_gfit``) reads the dot list of a
frame from the back end's dot bank, finds the two grid directions and fits a
perspective map from image to grid coordinates. It then streams every kept
dot's grid position to the symbol reader. All arithmetic runs on ``LANES``
multiply-accumulate lanes and one shared reciprocal unit under a sequencer.
The lanes also hold the neighbour search. Every lane sees the same dot word
from the bank's single port, one word a cycle.

The fitter is built from the modules listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Module
     - Instance
     - Function
   * - ``grid_fit``
     - ``u_gfit``
     - Sequencer: dot streams, selection, folds, assignment, matrix store,
       elimination and output
   * - ``mac_lane``
     - ``u_lane[k].u_mac``
     - 16x16 multiply-accumulate in three stages, five 16-bit registers,
       octagonal neighbour search
   * - ``recip_unit``
     - ``u_recip``
     - Floating-point reciprocal, two quotient bits a cycle, 10 cycles
   * - ``gf_fpu``
     - ``u_fpu``
     - Floating-point align, add and normalize behind lane 0's product
   * - ``gf_feature``
     - ``u_feature``
     - Register stage from the bank word to the lanes' operand bus

2.3.1 Ports
~~~~~~~~~~~

The ports of ``grid_fit`` are listed in the following table. Every port is in
the ``clk`` domain and ``rst_n`` is the core reset, asserted asynchronously. A
frame can be stopped only by reset.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``be_start``
     - in
     - 1
     - One-cycle start of a frame, taken only while ``gf_busy`` is low
   * - ``dot_count``
     - in
     - 9
     - Number of dots in the bank (0 to 256), sampled with ``be_start``
   * - ``be_dot_re``, ``be_dot_we``
     - out
     - 1
     - Read and write of the bank, never both in one cycle
   * - ``be_dot_addr``
     - out
     - 8
     - Bank address
   * - ``be_dot_wdata``
     - out
     - 48
     - Write data
   * - ``be_dot_rdata``
     - in
     - 48
     - Read data, valid in the second cycle after the read
   * - ``map_valid``
     - out
     - 1
     - One kept dot's grid position this cycle
   * - ``map_u``, ``map_v``
     - out
     - 16
     - Grid position, signed Q8.8 grid units from the anchor's grid point
   * - ``map_done``
     - out
     - 1
     - One-cycle end of the frame, after the last ``map_valid``
   * - ``fit_ok``
     - out
     - 1
     - Valid with ``map_done``: 1 when the fit succeeded
   * - ``gf_busy``
     - out
     - 1
     - High from the cycle after ``be_start`` to ``map_done``

Parameter ``LANES`` (2 to 6) sets the number of lanes. A dot word is
{weight[15:0], y[15:0], x[15:0]} with x and y in unsigned 7.9 pixels, the
pixel centre at the integer value. The fitter rewrites the weight field of
the kept dots and uses bank words 128 to 255 as scratch, so the bank holds no
frame data after ``map_done``.

2.3.2 Operation
~~~~~~~~~~~~~~~

A frame runs through the steps of the following table, in this order. Each
step is a pass over the kept dots unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Function
   * - Selection
     - Only when the frame has more than 100 dots. Four search passes find
       the ring limit, and one pass moves the kept dots to words 0 to N-1
   * - Anchor
     - The dot nearest the image centre, on lanes 0 and 1
   * - Neighbour search
     - Each lane takes one query dot and streams all kept dots. The nearest
       neighbour's vector is written into the query dot's weight field
   * - Reference
     - Fourth-power sums of the neighbour vectors give a reference direction
   * - Folds
     - Two passes sort the neighbour vectors into the two grid directions
   * - Initial map
     - An affine map from the two mean directions
   * - Fit stages 0 to 4
     - Each stage maps every dot, writes its grid target into the weight
       field, sums the normal equations on the lanes and solves them
   * - Output
     - Every kept dot is mapped through the final coefficients and streamed

2.3.3 Selection and anchor
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame with at most 100 dots keeps all of them. Otherwise each dot's ring is
taken as r = max(\|xi - 64\|, \|yi - 64\|), where xi and yi are the integer
pixel parts (x >> 9, y >> 9). The limit T is the largest value in 0 to 127
for which at most 100 dots have r < T. It is found in four passes, each of
which counts the dots inside three trial limits (T + k 2^b for k = 1 to 3,
with b = 5, 3, 1 and 0). Every dot with r < T is kept, and dots with r = T
are kept in address order until 100 are kept. The kept dots keep their order
and move to words 0 to N-1. A frame keeping fewer than 8 dots ends at once
with ``fit_ok`` low.

The anchor is the kept dot with the smallest dx² + dy², where
dx = (x >> 1) - 16384 and dy = (y >> 1) - 16384 (1/256 pixel from the image
centre, 64.0). On a tie the lower address wins. The anchor's grid point is
(0, 0) of the map.

2.3.4 Neighbour search
~~~~~~~~~~~~~~~~~~~~~~

The distance from a query dot q to a dot p is the octagonal distance
max(\|dx\|, \|dy\|) + (min >> 2) + (min >> 3), with dx = (xp - xq) >>> 3 and
dy = (yp - yq) >>> 3 in 1/64 pixel. It is within 8 % of the Euclidean
distance and needs no multiplier. A dot is never its own neighbour, and the
first strictly nearer dot in address order wins. The neighbour vector is
stored in the query dot's weight field as a = sat(dx >>> 4) in bits 7:0 and
b = sat(dy >>> 4) in bits 15:8 (1/4 pixel, saturated to -127..127). A dot
with no other dot gets (0, 0).

2.3.5 Grid directions
~~~~~~~~~~~~~~~~~~~~~

The reference direction comes from the fourth power of the neighbour vectors,
which folds the four grid directions onto one. With c = a² - b² and d = 2ab
from the feature stage, lane 0 sums p = Σ(c² - d²) and lane 1 sums Σcd over
all kept dots in one pass, and q = 2 Σcd. So p + iq = Σ(a + ib)⁴, whose angle
is 4θ. The octant k of (p, q) is taken by signs and by comparing \|p\| with
\|q\|, and the reference is the vector of the following table, 127 (cos, sin)
of (22.5 + 45 k) / 4 degrees.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - Octant k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (rx, ry)
     - 126, 12
     - 122, 37
     - 112, 60
     - 98, 81
     - 81, 98
     - 60, 112
     - 37, 122
     - 12, 126

The first fold takes, for every non-zero vector w, c = w·r and s = w×r. When
\|c\| ≥ \|s\| the vector is added to the u sum with the sign of c, else to
the v sum with the sign of s, and the sum's count goes up by one. The u sum,
shifted right until both parts lie in -127..127, is the reference of the
second fold, which also drops every vector whose minor part is more than half
its major part. Either fold with an empty u sum, or a second fold with an
empty v sum, ends the frame with ``fit_ok`` low.

The quarter turn of the map is then fixed as follows. When u × v < 0 the v sum
is negated. The cone of the u sum decides which vector becomes the map's u
axis, as the following table gives (x, y of the u sum).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cone of the u sum
     - u axis
     - v axis
   * - -x < y ≤ x
     - u
     - v
   * - y > x and y ≥ -x
     - -v
     - u
   * - y < -x and y ≥ x
     - -u
     - -v
   * - otherwise
     - v
     - -u

So the map's u axis lies within (-45, 45] degrees of image +x, judged from the
first direction, and v is u turned toward image +y. The decoder resolves the
remaining quarter turn.

2.3.6 Initial map
~~~~~~~~~~~~~~~~~

With the chosen sums U and V (1/4 pixel) and their counts nu and nv, the
initial map is affine: h1 = 4 nu Vy / (1.18 C), h2 = -4 nu Vx / (1.18 C),
h4 = -4 nv Uy / (1.18 C), h5 = 4 nv Ux / (1.18 C), with C = Ux Vy - Uy Vx, and
h3 = h6 = h7 = h8 = 0. The factor 1.18 makes up for nearest neighbours, whose
mean is shorter than the grid pitch because every dot sits off its grid point.
C ≤ 0 ends the frame with ``fit_ok`` low. The printed displacements also turn
the mean vectors off the grid's axes, by a few degrees in some frames, and
the map is relative to the anchor, which sits 1/6 off its grid point. Its
error therefore grows with the distance from the anchor, so stage 0 fits
only dots within radius 2 and leaves out a dot whose offset from its nearest
grid point exceeds 90/256 (section 2.3.7).

2.3.7 Fit stages
~~~~~~~~~~~~~~~~

The map from image to grid coordinates is u = (h1 X + h2 Y + h3) / w and
v = (h4 X + h5 Y + h6) / w with w = 1 + h7 X + h8 Y, where X and Y are a dot's
pixel offsets from the anchor. It is fitted in the five stages of the
following table. Each stage maps every kept dot with the coefficients of the
stage before, takes the nearest grid point (i, j), keeps the dot if the test
passes, and fits the stage's model by least squares to the kept dots.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 44 16

   * - Stage
     - Radius
     - Model
     - Target and test
     - Minimum dots
   * - 0
     - 2
     - Affine
     - (i, j), offsets within 90/256
     - 4
   * - 1
     - 3
     - Perspective
     - (i, j), offsets within 90/256
     - 8
   * - 2
     - 5
     - Perspective
     - (i, j), offsets within 90/256
     - 8
   * - 3
     - 15
     - Perspective
     - (i, j), offsets within 90/256
     - 8
   * - 4
     - 15
     - Perspective
     - Grid point plus 1/6 along the larger offset, within 320/1536, and
       the two offsets differing by at least 16/256
     - 8

The radius bounds \|i\| and \|j\|, and a dot beyond 10 in either index is
never kept. A stage that keeps fewer dots than its minimum ends the frame with
``fit_ok`` low, and so does a last stage that keeps fewer than 11/16 of the
kept dots. On the 600 random poses of section 2.3.11, 6 frames failed this
way, while 189 of 200 random lists with no grid do. Stage 4 moves the target
by one sixth of a grid unit toward the dot's own offset (the symbol's printed
displacement), so the last fit sees only the position noise.

Two of the tests guard against a wrong target. The initial map is biased by
the printed displacements, and it is relative to the anchor, which itself
sits 1/6 off its grid point, so near the edge of radius 2 it can be off by
nearly half a grid unit. A dot of index 3 can then map to 2.5 or less. Stage 0
takes the same 90/256 test as stages 1 to 3, so a dot that lies that far from
the grid point nearest it is left out rather than fitted to the wrong point.
Stages 1 to 3 fit each dot to its grid point while every dot sits 1/6 off
it, so the stage-3 perspective terms take up part of the printed
displacement pattern, most of all near a matrix edge. Where the stage-3 map
gives a dot two offsets that differ by less than 16/256, the larger one does
not tell its printed direction, and stage 4 leaves the dot out, so that the
last fit does not bend toward a wrong target. The symbol reader reads every
dot from the last map, left out or not. Targets are held in sixths of a grid
unit, t = 6 i + o with o in -1..1, and written into the weight field as in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 15
     - Dot used in this stage's fit
   * - 14
     - 0
   * - 13:7
     - v target, signed sixths
   * - 6:0
     - u target, signed sixths

The least-squares system is linear in the unknowns g1..g6 = 6 h1..6 h6 and h7,
h8. Each used dot adds the rows [X, Y, 1, 0, 0, 0, -X tu, -Y tu] = tu and
[0, 0, 0, X, Y, 1, -X tv, -Y tv] = tv. The lanes form the 22 distinct sums of
the normal equations from the dot's features X, Y (Q8.7, 1/128 pixel), tu, tv
and the products X tu >>> 5 and so on. A lane sums one product, or for five
sums two, over the used dots in a pass, so a stage needs ceil(22 / LANES)
passes. The affine stage needs 11 sums. Each sum is converted to floating
point and written into the upper triangle of the system, entry (row, column) in
bank word 128 + 16 row + column, above every kept dot.

Numbers in the solver are floating point with a 16-bit two's-complement
mantissa m (bits 15 and 14 differ unless m = 0) and a 10-bit exponent e, the
value being m 2^e. A multiply-add r = a ± b c forms the exact product of the
mantissas on lane 0, aligns the smaller of the product and a 2^15 to the
larger by an arithmetic shift of at most 31 bits, dropping the bits shifted
out, adds, and normalizes by an arithmetic shift (floor). A reciprocal gives
floor(2^29 / m) with the exponent -29 - e, normalized. It only ever takes a
pivot, and a pivot that is not positive ends the frame, so its input is
positive.

The system is solved by elimination without pivoting, since its matrix is
symmetric positive definite. For each pivot p the pivot's reciprocal
replaces it, each later row q takes the factor M[p][q] / M[p][p] and
M[q][c] -= factor M[p][c] for c ≥ q. Back substitution runs by columns. The
unknown of column c is its right side times the pivot's reciprocal, and is
then taken out of the right sides of rows 0..c-1. A pivot that is not positive
ends the frame with ``fit_ok`` low. The pivot row, the right sides and the
unknowns stay in the bank throughout. The fitter holds three floating-point
registers: two for the row factors, which also take the unknowns in back
substitution, and one for the pivot's reciprocal. The next pivot goes to the
reciprocal once the current pivot's update of its diagonal has been written
back. The coefficients pass to the lanes in the
fixed-point formats of the following table, and one that saturates ends the
frame with ``fit_ok`` low.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Coefficients
     - Value
     - Format (16 bits)
   * - h1, h2, h4, h5
     - g / 6
     - 2^-17 grid unit per pixel
   * - h3, h6
     - g / 6
     - 2^-12 grid unit
   * - h7, h8
     - h
     - 2^-21 per pixel

2.3.8 Map step
~~~~~~~~~~~~~~

In a map pass each lane takes one dot of a group of ``LANES`` and runs the
same program of 18 cycles on its own registers. The divide uses
1 / w ≈ (1 - e)(1 + e²) with e = h7 X + h8 Y, within e⁴, which is below
0.001 for the \|e\| < 0.17 of a 25 degree tilt at the image edge. The
program's values and their formats are listed in the following table. A lane
register write takes the accumulator shifted right arithmetically and
saturated to 16 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Value
     - Products
     - Register
   * - e
     - X h7 + Y h8
     - >>> 14, Q1.14
   * - nu
     - X h1 + Y h2 + 4096 h3
     - >>> 13, 2^-11 grid unit
   * - 1 - e
     - 16384² - e 16384
     - >>> 15, Q2.13
   * - 1 + e²
     - e e + 16384²
     - >>> 15, Q2.13
   * - nv
     - X h4 + Y h5 + 4096 h6
     - >>> 13, 2^-11 grid unit
   * - r
     - (1 - e)(1 + e²)
     - >>> 13, Q2.13
   * - u, v
     - nu r, nv r
     - >>> 16, Q8.8

Before the output pass h3 and h6 lose their nearest multiple of 4096, so that
the anchor's grid point is (0, 0). The output streams every kept dot in word
order, one ``map_valid`` a cycle for each lane's dot of a group. A frame whose
fit failed streams no dot, and ``map_done`` comes with ``fit_ok`` low.

2.3.9 Lanes and pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's multiply-accumulate has three stages: operand registers, the 16x16
product, and the 40-bit add of the product into the accumulator. The
accumulate loop closes in one cycle, so a lane takes one product a cycle, and
a result can be read three cycles after its last product. The operand
registers and the product load in every cycle, and only the accumulator holds.
Each operand multiplexer takes only the sources that the lane programs
select: operand a the feature slots x to yv, both constants and registers R0
to R4, operand b the slots, both constants and R2, with slot 0 the constant
one. R0 and R1 hold x and y of the lane's dot, and R2 to R4 the map program's
values e, nu, 1 - e, 1 + e², nv and r, each register taken again once its
value has been read. The neighbour
search of a lane compares each streamed dot with its query in two further
register stages, on 14-bit distances, and saturates the nearest vector to
8 bits in the lane. The lane control marks each lane's own query dot, so the
lane keeps no address of it.

Bank reads are registered in the fitter, so a dot read in cycle t reaches the
features in cycle t + 4 and a lane's accumulator in cycle t + 7. A row update
of the elimination takes three slots of the bank's port: the pivot row's
entry is read, the row's own entry is read three cycles later as the product
issues, and the result is written back ten cycles after the first read. The
solve keeps a reservation of the port's next eleven cycles, so that no read
meets a write, and the initial map and the coefficient load issue their
products three cycles after the reads of their bank operands.

2.3.10 Cycles
~~~~~~~~~~~~~

The following table gives the cycles of each step for a 100-dot frame (unit
case 15) at 2, 4 and 6 lanes, from the unit testbench on the RTL. A frame with
more than 100 dots adds its selection, four passes over its dots and a move at
two cycles a dot: 899 cycles for 146 dots (unit case 12, 23,083 cycles at 2
lanes), and about 1,550 for a full bank of 256.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - 2 lanes
     - 4 lanes
     - 6 lanes
   * - Anchor
     - 113
     - 113
     - 113
   * - Neighbour search
     - 5,550
     - 2,875
     - 2,019
   * - Reference and folds
     - 436
     - 436
     - 436
   * - Initial map
     - 139
     - 139
     - 139
   * - Map passes (5 stages and output)
     - 5,622
     - 2,922
     - 2,400
   * - Sums and matrix store
     - 7,293
     - 4,222
     - 3,169
   * - Elimination and coefficients
     - 3,029
     - 3,029
     - 3,029
   * - Start and end
     - 2
     - 2
     - 2
   * - Total
     - 22,184
     - 13,738
     - 11,307

Lane work is about 33,800 lane cycles and serial work about 5,300 cycles. At
the chip's 2 lanes a frame takes 22,184 cycles, and with the symbol reader's 2
and the decoder's 70 cycles after ``map_done`` the back end stays within its
48,000 / 2 = 24,000. The fitter misses the 10,500 cycles planned for it at 4
lanes and, with the decoder, the 8,000 at 6 lanes, because its serial work is
more than twice the 2,160 cycles allowed. The five floating-point
eliminations alone take about 3,000 cycles, 371 more than in release 1.0,
because each row update takes three slots of the bank's port now that the
pivot row stays in the bank.

2.3.11 Robustness
~~~~~~~~~~~~~~~~~

The reference model was run on synthetic dot lists from the page geometry
(spacing 11 to 13.2 pixels at the image centre, any rotation, tilt up to 25
degrees about a random axis, 0.3 pixel position noise, 5 % missing dots and 3
speckle dots), with the symbol reader's rules applied to the map. An error is
a kept pattern dot inside the 10x10 matrix whose cell or direction is wrong.
The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Set (200 poses each)
     - Fit failed
     - Frames with errors
     - Symbol errors
     - Symbols
   * - Full conditions, seed 11
     - 4
     - 7
     - 24
     - 16,240
   * - Full conditions, seed 12
     - 2
     - 13
     - 14
     - 16,300
   * - Full conditions, seed 13
     - 0
     - 4
     - 5
     - 16,146
   * - No tilt, seed 21
     - 0
     - 6
     - 6
     - 16,334
   * - Tilt, no noise, missing dots or speckle, seed 22
     - 0
     - 0
     - 0
     - 17,088

The symbol error rate under full conditions is 0.088 % (43 of 48,686), and
4.0 % of frames hold at least one wrong symbol, so the requirement of reading
every symbol is not met. The figures come from ``python3 -m
dpd.gridfit_testgen`` (``survey``) on the reference model, which the RTL
matches bit for bit. Six of the 600 fits fail, against none before stage 0
took the 90/256 test and stage 4 left out dots of unknown direction, and 24
frames hold a wrong symbol, against 21; the symbol errors fell from 87 to 43
(run ``gfit_clean_stages``). Four of the six failed fits are tilted 17 to 25
degrees and were read without error before: with stage 0's test, fewer of
their dots pass stage 0, and the later stages settle on a worse map. One has
a speckle dot as its anchor, and one held 46 wrong symbols before. On 4,000
further poses under full conditions (seeds 14 to 33), the rules turn 2,557
symbol errors in 221 frames and 6 failed fits into 294 errors in 188 frames
and 45 failed fits.

Clean frames, without tilt, noise, missing dots or speckle, read every
symbol on exact dot positions: 20,000 clean poses (seeds 41 to 44, 5,000
each) fit without a failure and without a wrong symbol. The bench of the
model runs this survey and fails on any miss. Before the two tests of
section 2.3.7, seven of these poses were misread: one read a corner cell
wrong, the stage-3 map having taken up part of the printed displacements,
and decoded to a wrong position; six, turned 3 to 20 degrees from an axis,
were fitted by stage 0 to a lattice one index off along a row of radius 2
and read 26 to 69 cells wrong (run ``model_clean_frames``).

A rendered frame also loses every dot that an edge of the frame cuts,
because the blob extractor drops cut blobs (section 2.2.4). Clean rendered
frames were measured in two sets: smooth discs with the illumination
gradient and vignette of the model's renderer, and sharp discs sampled 4x4
on flat paper. The results are given in the following table (run
``gfit_clean_stages``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 16

   * - Set
     - Frames
     - Undecodable
     - Wrong position
     - Frames with errors
     - Symbol errors
   * - Smooth discs, radius 1.5 to 2.0 pixels
     - 10,000
     - 1
     - 0
     - 0
     - 0 of 847,423
   * - Sampled discs, radius 1.6 to 2.2 pixels
     - 12,000
     - 7
     - 0
     - 0
     - 0 of 1,012,431

No frame of either set reads a wrong symbol or decodes to a wrong position.
Of the undecodable frames, four are ambiguous, three lack 4 full lines
because cut dots left cells at the matrix edge empty, and one failed the
fit. Where the two dots nearest the image centre lie within 0.26 pixel of
the same distance, the centroids can make the farther one the anchor, and
the frame then gives that dot's position (52 of the sampled frames). The
chip cases ``frame_a``, ``frame_b`` and ``frame_c`` in ``tests/cases/clean``
are three clean frames of sampled discs that the fitter misread before the
tests of section 2.3.7: the single-frame chip bench checks that the RTL
reads every cell of them as printed.

2.3.12 Verification
~~~~~~~~~~~~~~~~~~~

The unit testbench runs the RTL against the reference model on 51 dot lists:
16 random poses, rotations of 0, 15, 30 and 45 degrees at 11 pixels, a 13.2
pixel pitch with tilt, 60 scattered dots with no grid, two dots tied as the
anchor, repeated dots, 256 dots, and lists that end the fit on a failure check
(all dots in one place, one line, a line and a pair, a 3-pixel grid, two
lines, 5 dots and an empty list). The scattered dots and the 256 dots fail
the last stage's 11/16 rule. The two lines of dots sit on their grid points
with no printed displacement, so each dot's two offsets differ by less than
16/256 and stage 4 keeps none of them. Cases 32 and 33 are two random poses
whose fit depends on the reference octant, and cases 34 to 47 end the fit on
the stage minimum of each stage, on the 11/16 rule, on a non-positive pivot
in stages 0, 1 and 2, and on a coefficient out of range after each stage's
solve. Cases 48 to 50 are the dot lists that the blob extractor gives for the
clean chip cases ``frame_a``, ``frame_b`` and ``frame_c`` (section 2.3.11):
frame c was fitted on a wrong lattice, and frames a and b read corner cells
wrong, before stage 0 took the 90/256 test and stage 4 left out dots of
unknown direction. On the RTL before that change the bench reports 1,855
mismatches and fails.
The testbench compares ``fit_ok``, every map word and each case's cycles,
which must equal the expected counts committed for each ``LANES`` value. A
checker bound into every lane compares its operand registers in every
working cycle with what the full operand multiplexer of release 1.0 would
have loaded from the same selects. The testbench passes at 2, 4 and 6 lanes
from random register states, and after frames cut by reset early and late.

Assertions in the RTL check that the port never reads and writes in one
cycle, that dot reads stay below the frame's dot count, that the elimination
stays in the scratch words, that write-backs stay in the kept list, that the
FPU takes one operation a cycle, and that map words leave only in the output
pass. Others hold the properties that the smaller datapaths rely on: the
lane selects take only the sources that the multiplexers hold, the register
file has one write a cycle, results are normalized and products fit 32 bits,
only positive pivots reach the reciprocal, a bank operand is the word read
three cycles before its issue, and the next pivot is read only after its
diagonal is written. No case reaches the check on a non-positive cross
product of the two directions, which the folds' choice of sign leaves only
for parallel directions, nor a non-positive pivot in stages 3 and 4, which
no list of a 30,000-list search reached.

2.3.13 Area recovery
~~~~~~~~~~~~~~~~~~~~

Release 1.0's fitter is 25,125 cells in the chip's synthesis, against 3,000
estimated for its own level in the Chitinar-DPD Specification, section 2. Run
gfit_breakdown_1_0 splits it by function: the two lanes hold 30%, the feature
stage 12%, the floating-point side (pivot-row registers, adder path,
elimination control, coefficients, reciprocal) 33% and the other phases
about 25%. Release 1.1 takes the fitter to at most 17,500 cells with every
output bit of every frame unchanged, so that the chip's locked testbench
passes as it stands.

The cycle budget of the back end is 48,000 / ``LANES`` = 24,000 cycles at 2
lanes. The symbol reader and the decoder take 72 cycles after ``map_done``, so
the fitter may take 23,928. A full bank of 256 dots takes about 23,360, which
leaves about 560 cycles for all changes together, and every change below is
planned at no added cycle.

Every change keeps each floating-point operation, its operands and its order,
since the results are rounded at each step. The planned changes are listed in
the following table with the cells that each should remove, by the breakdown,
and their effect on the worst paths. The worst path of the fitter is the
lanes' accumulate loop, which none of them lengthens.

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 38

   * - No.
     - Change
     - Cells
     - Paths
   * - 1
     - Each lane operand's multiplexer takes only the sources that the lane
       programs select (feature slots, constants, registers), from a list
       taken from the sequencer's lane control
     - 800
     - Shorter operand stage
   * - 2
     - Lane registers and write shifts trimmed to those that are written and
       read
     - 300
     - None
   * - 3
     - Neighbour search and feature products narrowed to the ranges of their
       operands (7-bit targets, 8-bit vectors, 14-bit steps)
     - 600
     - Shorter feature and search stages
   * - 4
     - Pivot-row registers written through one port, with the write sources
       of a cycle chosen by today's priority
     - 900
     - None
   * - 5
     - Pivot-row read ports restricted to the entries that each can address
     - 400
     - Shorter adder-path issue
   * - 6
     - Coefficient conversion from a shift bounded by the exponents that can
       reach it, or by the adder path's own normalizer
     - 500
     - Shorter coefficient path
   * - 7
     - Adder path and reciprocal narrowed where the formats bound the values
     - 300
     - None
   * - 8
     - Elimination control with shared row and column counters and fewer
       compare widths, issuing the same operations in the same cycles
     - 500
     - None
   * - 9
     - Sequencer registers and compares narrowed to their ranges (anchor
       distance, residuals, fourth-power compares, ring counters, sums)
     - 800
     - Shorter assignment path
   * - 10
     - Datapaths shared between phases that never run together (fold sums,
       axes, initial map steps)
     - 500
     - None
   * - 11
     - Lane control as a table indexed by the step of the group, giving each
       lane the same fields in the same cycle
     - 300
     - None

The changes total about 5,900 cells in the unit synthesis, and the chip's
synthesis has shown about 6% more than the unit synthesis. The least-squares
matrix already lies in the bank's scratch words. Moving the pivot row there
too would save a further 1,500 cells but adds a bank access to every row
update, whose port is already busy in alternate cycles, so it is held back
unless the listed changes fall short.

Each change is verified in the same way. The unit testbench compares every map
word and ``fit_ok`` with the reference model at 2, 4 and 6 lanes and after
resets mid-frame, and the chip's locked testbench runs its ten runs on the
RTL and on the final netlist. A change that rests on a property of the
sequencer, such as a select that never takes some value or two register
writes that never meet in one cycle, adds an assertion for it, which both
testbenches check. The cycles of every unit case are compared with release
1.0's.

The review of the plan (Chitinar-DPD Design Review Findings, section 3)
found that the listed changes fall about 1,400 cells short, so the pivot row
went into the bank as a second attempt. Three attempts were made, and their
results in the chip's synthesis are given in the following table (run
gfit_recovery).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Attempt
     - ``u_gfit`` cells
     - Cycles, case 12
     - Decode cycles x lanes
   * - Release 1.0
     - 25,125
     - 22,712
     - 45,676
   * - 1. Planned changes 1 to 11
     - 20,402
     - 22,712
     - 45,676
   * - 2. Pivot row, right sides and unknowns in the bank
     - 18,817 (with 3)
     - 23,083
     - 46,418
   * - 3. Registers that load every cycle, second pass over the sequencer
     - about -50 (within the synthesis' spread)
     - 22,712
     - 45,676

The fitter ends at 18,817 cells, 25% below release 1.0 and 1,317 above the
target of 17,500. The unit synthesis gives 17,220 cells, and the chip's
synthesis about 9% more. Under the chip's constraints it builds nearly every
multiplexer of the fitter from gate pairs (3 two-input multiplexer cells in
``u_gfit`` against 512 in the unit synthesis at the first attempt). It does
so because it cannot show that their selects are known after reset, since
the fitter's clock, reset and inputs pass the pads, the reset's scan bypass,
the clock gate, the SRAMs and the extractor (run gfit_mux_trace). By run gfit_recovery
the two lanes hold 5,753 cells of the unit synthesis (33%), the feature
stage 2,461, the adder path 1,485, the assignment and output 1,126, and the
sums and elimination control 1,043. The lanes' two 16x16 multipliers and
accumulators and the feature stage's four 16x8 products are needed at the
stated throughput, and the remaining control is spread over the phases.

In release 1.2 synthesis puts register clock gates in place of the hold
multiplexers of every enable shared by four or more bits (section 13.3). The
fitter's RTL is unchanged, and the chip's synthesis gives it 16,898 cells,
below the 17,500 that release 1.1 missed, with 255 register clock gates, 80
of them in its two lanes (run signoff_1_2).
