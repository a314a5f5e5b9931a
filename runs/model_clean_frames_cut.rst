=========================================================================
Run model_clean_frames_cut: clean frames with cut blobs dropped
=========================================================================

1. Purpose
==========

The blob extractor now drops a blob that an edge of the frame cuts
(Chitinar-DPD Specification, section 2.2.4, commit 5eb8721). This run
repeats the clean-frame measurement of run model_clean_frames on the model
with that rule, measures a second population drawn as the frames of the
cut-dot failure were drawn, and replays the three frames in which the
failure was seen. It ran on commit 80de5d6 with the model in ``model/``,
four processes side by side. Both commands of section 2 were run again with
the final script while main stood at c5130df and then 331263b, with no
change under ``model/dpd``, and printed the same figures.

The figures before the change come from a copy of ``model/`` in which
``blob.py`` is that of the parent of 5eb8721, run on the same frames.

2. Commands
===========

``model/clean_frames.py`` generates every figure of this record. From the
repository root::

    python3 model/clean_frames.py --detail

    mkdir -p /tmp/before
    git archive 80de5d6 model | tar -x -C /tmp/before
    git show 5eb8721^:model/dpd/blob.py > /tmp/before/model/dpd/blob.py
    python3 model/clean_frames.py rendered sampled cases --detail --model /tmp/before/model

The first command runs all four parts in about 460 s and the second three
parts in about 410 s, both with 4 processes on a machine shared with layout
runs. Every
wrong symbol is scored as the grid fitter's survey scores it: each extracted
dot is matched to the nearest page dot within 2 pixels, and a kept dot
inside the 10x10 matrix is wrong when its cell or direction is wrong, under
the quarter turn that fits best.

3. Exact dot positions
======================

The survey of dot lists (seeds 41 to 44, 5,000 poses each, no tilt, noise,
missing dots or speckle) never runs the blob extractor. Between aa48b61,
where run model_clean_frames was made, and 80de5d6 the model under
``model/dpd`` changed only in ``blob.py`` and in two functions added to
``frames.py`` that the survey does not call, so its figures cannot change.
The rerun gave the same counts for every seed: no fit failed, 7 of 20,000
frames held errors, and 289 of 1,711,623 symbols were wrong.

4. Rendered poses
=================

The population of run model_clean_frames is 10,000 frames, 2,500 for each
of the seeds 51 to 54, from random poses without tilt or position noise,
rendered with smooth discs, the default gradient and vignette, paper 190 to
235, dot darkness 80 to 130 and radius 1.5 to 2.0 pixels. A frame is right
when it gives the page position of the dot nearest the image centre, and
no frame of this set took a neighbour of that dot as its anchor (section
5). The run before the change reproduces the figures of run
model_clean_frames.
The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Outcome
     - Before
     - After
   * - Decoded to the right position
     - 9,973
     - 9,995
   * - Undecodable
     - 22 (0.22%)
     - 4 (0.04%)
   * - Decoded to a wrong position
     - 5 (0.05%)
     - 1 (0.01%)
   * - Frames with at least one wrong symbol
     - 600 (6.0%)
     - 5 (0.05%)
   * - Wrong symbols
     - 773 of 858,459
     - 111 of 847,423
   * - Wrong symbols of dots whose disc reaches the border
     - 699
     - 0

Before the change all 699 such symbols belonged to dots whose centre lay
outside the image, with centroids 0.9 to 2.0 pixels off, and every wrong
position came from one or two of them. A further 105 frames held a piece of
a cut dot more than 2 pixels from its centre, which the scoring cannot
match; two of them were undecodable. After the change every wrong symbol
belongs to a dot whose disc lies inside the image, with its centroid within
0.12 pixel of the dot's centre, and no kept dot is left unmatched.

The five frames with wrong symbols after the change are these:

- Seed 52, frame 1678 decodes to a wrong position. Cells (4, 3), (3, 4) and
  (4, 4) read a wrong direction. It decoded right before the change.
- Seed 54, frame 1146 is undecodable. Nine cells of rows -5 to -3 read a
  wrong direction. It decoded right before the change.
- Seed 54, frame 798 decodes right with one wrong cell (-5, -3), as before.
- Seed 51, frame 1771 (22 wrong cells) and seed 53, frame 2172 (76, against
  52 before) are undecodable, as before.

The fourth undecodable frame, seed 53 frame 1910, holds no wrong symbol
and is ambiguous, as before. The report's line of the wrong position reads::

    52 1678 wrong status 0x05 dots 86 got (279979, 146290) expected (279979, 106177)
      fit anchor (279979, 106177) wrong 3/86 unmatched 0 under 10 cells, good centroids
      | cell (4, 3) direction edge 10.65 off 0.05 | cell (3, 4) direction edge 7.26 off 0.04
      | cell (4, 4) direction edge 4.27 off 0.04

5. Sampled discs
================

The second population is 12,000 frames, 3,000 for each of the seeds 61 to
64, drawn by ``frames.render_sampled`` from ``frames.printed_dots`` as the
frames of the failure were drawn. The following rule gives each frame:

- page grid point (col, row) uniform in 16 to ``PAGE_SIZE`` - 17;
- spacing uniform in 11 to 13.2 pixels and angle uniform in 0 to 2 pi;
- grid point placed at offsets uniform in -0.5 to 0.5 grid unit, along each
  of the pattern's two directions, from the image centre (64, 64), so that
  the centre lies in that grid point's own cell;
- radius uniform in 1.6 to 2.2 pixels, paper an integer from 170 to 235 and
  ink an integer from 90 to 160.

A frame is right when it gives the page position of the printed dot nearest
(64, 64). Where the two nearest dots lie at almost the same distance, the
centroids can make the neighbour the extracted dot nearest the centre, and
the chip then reports the neighbour's position. Such a frame is counted as
right, with its anchor on a neighbour. The results are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Outcome
     - Before
     - After
   * - Decoded, anchor on the nearest dot
     - 11,908
     - 11,937
   * - Decoded, anchor on a neighbour
     - 52
     - 52
   * - Undecodable
     - 32 (0.27%)
     - 11 (0.09%)
   * - Decoded to a wrong position
     - 8 (0.067%)
     - 0
   * - Frames with at least one wrong symbol
     - 752 (6.3%)
     - 4 (0.033%)
   * - Wrong symbols
     - 1,134 of 1,025,745
     - 263 of 1,012,422
   * - Wrong symbols of dots whose disc reaches the border
     - 878
     - 0

In both runs each neighbour anchor lies at most 0.255 pixel farther from
the centre than the nearest dot. Before the change the 878 wrong symbols of
border dots had centroids 0.56 to 2.0 pixels off. Seven of the eight wrong
positions came from cut dots (six read a wrong direction, one held two
unmatched pieces about 2.4 pixels off), and one from 11 wrong cells at a
corner of the matrix (seed 64, frame 563), which decodes right after the
change.

After the change the 11 undecodable frames have the causes given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Cause
     - Frames
     - Before the change
   * - 50 to 74 wrong cells (wrong lattice)
     - 4
     - the same 4, undecodable
   * - Ambiguous, no wrong symbol
     - 3
     - 2 undecodable, 1 decoded right
   * - Fewer than 4 full lines
     - 3
     - decoded right
   * - Fit failed
     - 1
     - the same frame, fit failed

In the three frames without 4 full lines (seed 61 frame 582, seed 62 frame
1304, seed 64 frame 543) the cells left empty by the dropped cut dots break
every column or row window. Before the change those cells held the cut
dots, and the frames decoded right.

6. Reported frames
==================

The three frames of the failure are replayed by ``clean_frames.py cases``,
which exits with status 1 when one of them decodes to a wrong position.
The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frame
     - Before
     - After
   * - (a) grid point 29843, 577631, spacing 12.877, radius 2.07
     - 100 dots, 0x01, 46739, 577631
     - 88 dots, 0x01, 29843, 577631
   * - (b) grid point 54160, 82111, spacing 13.076, radius 1.83
     - 102 dots, 0x05, 54160, 82099
     - 89 dots, 0x05, 54160, 82111
   * - (c) seed 54, frame 350 of section 4
     - 107 dots, 0x09, 155067, 446516
     - 91 dots, 0x09, 155082, 446516

All three are right after the change. Before it, each held exactly one
wrong cell, a cut dot whose piece lay 1.7 to 1.9 pixels from its centre::

    a ... got (46739, 577631) expected (29843, 577631) ... wrong 1/84 unmatched 0 edge dot
      | cell (3, -5) direction edge -1.88 off 1.88
    b ... got (54160, 82099) expected (54160, 82111) ... wrong 1/85 unmatched 0 edge dot
      | cell (0, -5) direction edge -1.67 off 1.68
    c ... got (155067, 446516) expected (155082, 446516) ... wrong 1/86 unmatched 0 edge dot
      | cell (3, 4) direction edge -1.80 off 1.82

On the copy before the change the check failed all three and exited with
status 1::

    (a) dots 100 status 0x01 POS 46739/577631 expected 29843/577631 or undecodable: WRONG POSITION
    (b) dots 102 status 0x05 POS 54160/82099 expected 54160/82111 or undecodable: WRONG POSITION
    (c) dots 107 status 0x09 POS 155067/446516 expected 155082/446516 or undecodable: WRONG POSITION

7. Cause and fix
================

Before the change a dot whose centre lay up to 2 pixels outside the image
left a few pixels on the border, and the extractor listed them as a dot.
Their centroid lay 0.9 to 2.0 pixels from the dot's centre, the symbol
reader read a wrong direction in that cell, and where the cell lay in a
column or row window the decoder could find a legal window at another
place in the sequence. Frame (a) read column 46739 for 29843 from its one
wrong cell (3, -5).

With the change the cut blob gives no dot and its cell stays empty. In
both populations no wrong symbol and no wrong position now comes from a
dot at the border, and wrong positions fell from 5 to 1 in 10,000 rendered
frames and from 8 to 0 in 12,000 sampled ones.

Dropping the cut dots has a cost. The grid fitter loses its outermost dots
(in seed 52, frame 1678, 19 dots within 3 pixels of the border before and
3 after), and with fewer of them a corner of the matrix can take up the
printed displacements and read wrong, the first kind of misread of section
2.3.11. That frame now decodes to a wrong position, and seed 54, frame 1146
is undecodable. The dropped dots also cost 4 of the 12,000 sampled frames
their decode: three lack 4 full lines and one became ambiguous. No design
change follows from this run.

8. Not checked
==============

- The RTL was not run on these frames. Only the reference model was.
- The original frames of the failure's population are not kept, so the
  before figures of section 5 come from a new draw of the same population.
- Causes are given from the pattern of wrong cells and from centroid
  offsets. The fitter's stages were not traced for the corner and lattice
  frames, so the corner misreads are put to the first kind of misread by
  their pattern alone.
- Run model_clean_frames gives 51 wrong cells for seed 53, frame 2172. Its
  own log and this run both give 52.
