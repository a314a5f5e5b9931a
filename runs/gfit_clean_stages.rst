=========================================================================
Run gfit_clean_stages: the grid fitter's stage-0 test and last-fit margin
=========================================================================

1. Purpose
==========

Clean frames, without tilt, noise, missing dots, speckle or a dot cut by an
edge, were misread by the grid fitter in two ways (Chitinar-DPD
Specification, section 2.3.11). A corner cell could read a wrong direction
because the stage-3 map, fitted to grid points, takes up part of the printed
displacement pattern, and a whole matrix could be read on a lattice one
index off because stage 0 kept any offset within 0.5. Commit ca2c855 changes
two tests of section 2.3.7 in the RTL and the model alike:

- stage 0 keeps a dot only if both its offsets lie within 90/256, the test
  of stages 1 to 3;
- stage 4 leaves out every dot whose two offsets in the stage-3 map differ
  by less than 16/256, since the larger one does not tell its printed
  direction.

This run measures the model before and after the change on every population
that the specification reports, and the RTL on the unit cases. The figures
before come from ``model/`` of ca2c855's parent, unpacked to
``/tmp/before``.

2. Commands
===========

From the repository root, with the change and before it::

    git archive ca2c855^ model | tar -x -C /tmp/before
    python3 model/clean_frames.py dotlists --require-exact
    python3 model/clean_frames.py dotlists --require-exact --model /tmp/before/model
    python3 model/clean_frames.py rendered sampled cases --detail

The survey of each full-conditions set runs in ``model/`` (and in
``/tmp/before/model``), for example for seed 11::

    python3 -c "from dpd.gridfit_testgen import survey; print(survey(200, seed=11))"

with ``tilt_max=0.0`` for seed 21 and ``noise=0.0, missing=0.0, speckle=0``
for seed 22, as section 2.3.11 gives, and with the defaults for seeds 14 to
33. The clean chip cases are written and checked by ``model/gen_cases.py``,
and the unit cases by ``tb/unit/grid_fit/make_cases.py``; the unit bench is
``tb/unit/grid_fit/run.sh``.

3. Frames A, B and C
====================

The three clean frames of sampled discs are the chip cases
``tests/cases/clean/frame_a``, ``frame_b`` and ``frame_c``. Their expected
results are fixed by the printed dots, and ``model/gen_cases.py`` fails if
the model does not give them.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Frame
     - Before
     - After
   * - A
     - 0x0D, 1046594, 249997; cell (8, 1) reads left for up (row 1
       0x06968000)
     - 0x0D, 1046594, 249997; row 1 0x05968000, every cell as printed
   * - B
     - 0x02; cells (9, 7) and (9, 8) read left for down
     - 0x02; rows 7 and 8 0x3C9F6F00 and 0x3FDFDD80, as printed (the
       printed matrix does not decode)
   * - C
     - 0x02; 48 cells wrong or invalid, stages keep 26, 37, 70, 74, 72 dots
     - 0x0D, 558132, 634375, every row as printed; stages keep 22, 45, 85,
       91, 90 dots

4. Exact clean dot lists
========================

Seeds 41 to 44, 5,000 poses each, no tilt, noise, missing dots or speckle.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Model
     - Fit failed
     - Frames with errors
     - Symbol errors
     - Symbols
   * - Before
     - 0
     - 7
     - 289
     - 1,711,623
   * - After
     - 0
     - 0
     - 0
     - 1,711,623

``--require-exact`` prints ``exact dot lists: PASS`` after the change and
``exact dot lists: FAIL`` on the model before it, with exit status 1. CI runs
the check (``make ci-model``). Before the change each of the six
wrong-lattice lists (seed 41 poses 1656 and 1851, seed 43 poses 389 and
4180, seed 44 poses 848 and 3918) took two to four dots of one row or column
of radius 2 at the neighbouring index in stage 0, with offsets of 0.41 to
0.50 grid unit. Seed 41 pose 3166 read corner cell (4, 4) wrong.

5. Full conditions
==================

Tilt up to 25 degrees, 0.3 pixel position noise, 5 % missing dots and 3
speckle dots, 200 poses a seed. A frame whose anchor is a speckle dot is not
scored unless its fit fails.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Set
     - Model
     - Fit failed
     - Frames with errors
     - Symbol errors
     - Symbols
   * - Seeds 11 to 13
     - Before
     - 0
     - 21
     - 87
     - 49,082
   * - Seeds 11 to 13
     - After
     - 6
     - 24
     - 43
     - 48,686
   * - No tilt, seed 21
     - Before
     - 0
     - 8
     - 8
     - 16,334
   * - No tilt, seed 21
     - After
     - 0
     - 6
     - 6
     - 16,334
   * - Tilt alone, seed 22
     - Before
     - 0
     - 2
     - 90
     - 17,088
   * - Tilt alone, seed 22
     - After
     - 0
     - 0
     - 0
     - 17,088
   * - Seeds 14 to 33
     - Before
     - 6
     - 221
     - 2,557
     - 325,755
   * - Seeds 14 to 33
     - After
     - 45
     - 188
     - 294
     - 323,900

By seed, after the change: seed 11 fails 4 fits and holds 24 errors in 7
frames, seed 12 fails 2 and holds 14 in 13, seed 13 fails none and holds 5
in 4. The six failed fits all end on the last stage's 11/16 rule. Four of
them (seed 11 poses 86 and 198, seed 12 poses 84 and 168) are tilted 17 to
25 degrees and were read without error before. In each, fewer dots pass
stage 0's new test (12 to 17 against 18 to 23), the stage-1 map is worse, and
stages 2 and 3 keep 59 to 82 dots against 88 to 100. Seed 11 pose 160 held
46 wrong symbols before, and seed 11 pose 99 has a speckle dot as its
anchor, so it was not scored before. Of the frames that fit both before and
after, seven without error gain one wrong symbol and seed 11 pose 111 gains
18, while three lose their only wrong symbol and seed 13 pose 110 loses all
20. A dot that stage 4 leaves out is no longer pulled to a readable offset by
the last fit, and under noise it can fall outside the symbol reader's
limits.

6. Rendered clean frames
========================

The two populations of run model_clean_frames_cut: 10,000 smooth discs with
gradient and vignette (seeds 51 to 54) and 12,000 sampled discs on flat
paper (seeds 61 to 64). The figures before are those of that run after its
change, with the same model as ca2c855's parent.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Set
     - Undecodable before
     - Undecodable after
     - Wrong position before
     - Wrong position after
     - Wrong symbols before
     - Wrong symbols after
   * - Smooth discs
     - 4
     - 1
     - 1
     - 0
     - 111 in 5 frames
     - 0
   * - Sampled discs
     - 11
     - 7
     - 0
     - 0
     - 263 in 4 frames
     - 0

No frame of either set decodes to a wrong position or reads a wrong symbol
after the change; seed 52 frame 1678, which decoded to (279979, 146290) for
(279979, 106177), decodes right. The undecodable smooth frame is seed 53
frame 1910, ambiguous as before. Of the seven undecodable sampled frames,
three are ambiguous (seed 61 frame 1919, seed 62 frame 2964, seed 64 frame
1008), three lack 4 full lines because cut dots left cells empty (seed 61
frame 582, seed 62 frame 1304, seed 64 frame 543) and one fails the fit
(seed 63 frame 1971). In the sampled set 52 frames give a neighbour's
position, each anchor lying at most 0.255 pixel farther from the centre
than the nearest dot, as before. The three reported frames of the cut-dot
failure decode right. The run took 424 s with 4 processes.

7. Chip cases and unit cases
============================

- Every locked chip case keeps its expected results: ``model/gen_cases.py``
  writes them byte for byte equal to the committed copies.
- The replacement for margin1 (seed 5,585) no longer loses its decode with
  bit 5 of lane 0's negated operand held at 0. The first later seed whose
  pose does is 17,679 (110 dots, status 0x09, x 862540, y 508690), which
  ``tests/cases/replacement/margin1`` now holds. The replacement for
  margin2 (pose 6,726) still turns on its window and is unchanged.
- Two edge-cut frames no longer show their rule. The cut blobs of the last
  line of pose 815 (seed 1) no longer move the position; the search of
  ``tb/unit/chip_edge/make_cases.py`` gave pose 1,069 of seed 1 (108 lines),
  whose position moves with every cut blob kept and with the last line's
  alone. The cut blobs of the last column of ``last_column`` no longer move
  its position either, and no pose of 6,000 of seed 1 did. The case keeps its
  frame, whose last-column cut blobs add two dots when kept (88 against 90),
  and its generator now requires that change of the dot count instead of a
  moved position; a lost last-column rule still fails the bench by the dot
  count. A search of seed 2 gave pose 1,863, whose position moves with the
  last column's cut blobs kept alone; it is the new case
  ``last_column_2``.
- The unit cases were written again. The search for lists that end the fit
  on each check (30,000 lists) gives other first lists, and now also a list
  that ends on the 11/16 rule and one that ends on a non-positive pivot in
  stage 0; cases 34 to 47 hold them. The two lines of case 28, which sit on
  their grid points with no displacement, now end on stage 4's minimum.
  Cases 48 to 50 are the dot lists of frames A, B and C.
- The unit bench passes at 2, 4 and 6 lanes on all 51 cases, every map word
  equal to the model's. On the RTL before the change it reports 1,855
  mismatches and fails. The 100-dot frame (case 15) takes 22,184, 13,738 and
  11,307 cycles, as before; only the failing lists' cycles changed.

8. Misses and not checked
=========================

- Under full conditions, 6 of the 600 fits of seeds 11 to 13 fail, where none
  failed, and 24 frames hold a wrong symbol, where 21 did. The symbol errors
  fall from 87 to 43. The specification's figures are therefore not all kept;
  on 4,000 further poses the failed fits rise from 6 to 45, while wrong
  symbols fall from 2,557 to 294 and frames with one from 221 to 188.
- None of the other rules tried on a copy of the model keeps every figure
  while reading frames A, B and C and the exact lists right. Tried were: the
  90/256 test only for stage-0 dots of radius 2, or only on their offset
  across the row; stage-0 tolerances of 100 to 110; another initial scale
  (1.06 to 1.23 in place of 1.18); a first stage of radius 1; an affine
  stage 1; compensated targets in stage 3, in full or only for clear
  directions; margins of 4 to 24 in stage 4, alone or only beyond radius 3;
  a grid-point target for a left-out dot; and leaving out dots by their
  smaller offset. Giving stage 0 the 90/256 test alone raises the symbol
  errors of seeds 11 to 13 to 188; counting the left-out dots in the 11/16
  rule avoids 5 of the 6 failed fits but leaves 191 symbol errors, because
  the fits that fail are poor ones.
- ``last_column`` no longer shows that the last column's cut blobs can move
  a decoded position; ``last_column_2`` does so only with them kept alone,
  and none of the poses searched (6,000 of seed 1 and the first 1,864 of
  seed 2) moves with every cut blob kept (section 7).
- The figures of sections 4 to 6 are from the model. The RTL was run on the
  unit cases and, through the chip benches, on frames A, B and C and the
  chip cases, not on these populations.
