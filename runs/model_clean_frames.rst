=========================================================================
Run model_clean_frames: misread symbols of clean frames without tilt
=========================================================================

1. Purpose
==========

The grid fitter's robustness section (Chitinar-DPD Specification, section
2.3.11) measured the reference model under full conditions. This run
measures it on clean frames, with no tilt, no position noise, no missing
dots, no speckle and no pixel noise, to give the rate and the cause of each
kind of misread. It ran on commit aa48b61 with the model in ``model/``,
four processes side by side.

2. Exact dot positions
======================

The grid fitter's own survey, on dot lists whose positions are exact to the
dot word's 1/512 pixel, with tilt, position noise, missing dots and speckle
at 0, 5,000 poses for each of the seeds 41 to 44::

    cd model
    python3 -c "from dpd.gridfit_testgen import survey; \
        print(survey(5000, seed=41, tilt_max=0.0, noise=0.0, missing=0.0, speckle=0))"

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Seed
     - Fit failed
     - Frames with errors
     - Symbol errors
     - Symbols
   * - 41
     - 0
     - 3
     - 86
     - 428,174
   * - 42
     - 0
     - 0
     - 0
     - 427,670
   * - 43
     - 0
     - 2
     - 104
     - 427,670
   * - 44
     - 0
     - 2
     - 99
     - 428,109
   * - All
     - 0
     - 7 of 20,000 (0.035%)
     - 289
     - 1,711,623 (0.017% wrong)

The seven frames, replayed with the same random sequence and run on through
the symbol reader and the sequence decoder of the model, are listed in the
following table. The turn is the pattern's angle from the nearest image
axis.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 20 24

   * - Seed, pose
     - Turn
     - Spacing
     - Wrong cells
     - Where
     - Decoder
   * - 41, 1656
     - 17.6
     - 11.977
     - 26
     - one side's columns
     - undecodable
   * - 41, 1851
     - 8.2
     - 12.331
     - 59
     - most rows
     - undecodable
   * - 41, 3166
     - 11.3
     - 13.179
     - 1
     - corner cell (4, 4)
     - wrong position
   * - 43, 389
     - 9.9
     - 11.706
     - 55
     - most rows
     - undecodable
   * - 43, 4180
     - 19.5
     - 12.830
     - 49
     - most rows
     - undecodable
   * - 44, 848
     - 17.7
     - 13.191
     - 69
     - most rows
     - undecodable
   * - 44, 3918
     - 3.1
     - 12.302
     - 30
     - rows -5 and -4 and beyond
     - undecodable

Six frames hold a wrong lattice over a large part of the matrix, the
second kind of misread of section 2.3.11, and none of them decodes. One
frame holds a single wrong corner cell, the first kind, and decodes to a
wrong position.

3. Rendered frames through the whole model
==========================================

10,000 frames rendered from random poses (tilt and position noise 0, spacing
11 to 13.2 pixels, any angle) with paper 190 to 235, dot darkness 80 to 130
and dot radius 1.5 to 2.0 pixels, the default illumination gradient and
vignette, no pixel noise and no speckle, 2,500 for each of the seeds 51 to
54, run through ``dpd.chip.Chip`` with its default registers. A frame is
decoded when its position equals the page position of the dot nearest the
image centre. Each extracted dot is matched to the nearest page dot within
2 pixels, and its symbol is scored as the survey scores it. The script::

    # Run in model/ with PYTHONPATH=. as: python3 script.py SEED 2500
    import math, random, sys
    from dpd import chip, page, frames
    from dpd.gridfit_testgen import Case, symbol_errors
    seed = int(sys.argv[1]); count = int(sys.argv[2])
    rng = random.Random(seed)
    model = chip.Chip()
    for k in range(count):
        pose = page.random_pose(rng, tilt_max=0.0, noise=0.0)
        style = frames.Style(paper=rng.uniform(190.0, 235.0),
                             darkness=rng.uniform(80.0, 130.0),
                             radius=rng.uniform(1.5, 2.0))
        f = model.run(frames.render_pose(pose, style=style))
        pd = page.pose_dots(pose)
        a = pd.anchor_dot
        if not f.result.decoded:
            outcome = "undecodable"
        elif (f.x, f.y) == (a.col, a.row):
            outcome = "decoded"
        else:
            outcome = "wrong"
        words = f.dots.words()
        truth = []
        for w in words:
            x = (w & 0xFFFF) / 512.0
            y = ((w >> 16) & 0xFFFF) / 512.0
            best = min(pd.dots, key=lambda d: math.hypot(d.x - x, d.y - y))
            if math.hypot(best.x - x, best.y - y) < 2.0:
                truth.append((x, y, best.col, best.row, best.code))
            else:
                truth.append((x, y, None, None, None))
        score = symbol_errors(Case(words=words, count=f.dots.count, truth=truth), f.fit)
        errors = "fit_failed" if score is None else "%d/%d" % score
        print(seed, k, outcome, errors, "angle %.1f spacing %.3f" % (pose.angle, pose.spacing))

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outcome
     - Frames
     - Share
   * - Decoded to the right position
     - 9,973
     - 99.73%
   * - Undecodable
     - 22
     - 0.22%
   * - Decoded to a wrong position
     - 5
     - 0.05%
   * - Frames with at least one wrong symbol
     - 600
     - 6.0%
   * - Wrong symbols, of 858,459 scored
     - 773
     - 0.09%

A second pass over the same frames gave each wrong symbol's cell, the
distance of its page dot from the nearest image edge and the distance of the
extracted centroid from the page dot. 699 of the 773 wrong symbols belong to
dots whose centre lies 0.5 to 2 pixels outside the image. Only their
visible part is extracted, its centroid lies 0.9 to 2.0 pixels from the
dot's centre, and the cell reads a wrong direction. 597 of the 600 frames
hold only such errors. The other three hold a wrong lattice (22 and 51
wrong cells, both undecodable) and a single wrong cell at the matrix edge
(decoded). The five wrong positions each come from one or two cut dots. Of
the 22 undecodable frames, 17 hold one to three wrong cut dots, two a wrong
lattice, and three no wrong symbol among the kept dots.

4. Result
=========

On clean frames without tilt the grid fitter misreads a single cell where
the stage-3 map takes up part of the printed displacements, and a large
part of the matrix where the biased neighbour vectors start it on a wrong
lattice; the first is seen once and the second six times in 20,000 exact
poses. Rendered frames add dots cut by the image edge, which account for
nearly all wrong symbols of clean frames and for every wrong position seen.
Section 2.3.11 of the specification gives these figures, and the README and
the integration notes list the wrong positions as a limit of the design. No
design change was made.

5. Scripts of the second passes
===============================

The replay of the seven exact-position frames, run in ``model/`` with
``PYTHONPATH=.``::

    # The frames with symbol errors among exact dot positions (survey poses with
    # tilt, noise, missing dots and speckle off): errors by cell, and the
    # decoder's outcome.
    import random, sys
    from dpd import seqdec, page, symread
    from dpd.gridfit import fit
    from dpd.gridfit_testgen import random_case, kept_order
    from dpd.symread import read_symbols
    targets = {41: [1656, 1851, 3166], 43: [389, 4180], 44: [848, 3918]}
    decoder = seqdec.Decoder(page.XCOEF_DEFAULT, page.YCOEF_DEFAULT)
    for seed, ks in targets.items():
        rng = random.Random(seed)
        for k in range(max(ks) + 1):
            case = random_case(rng, tilt_max=0.0, noise=0.0, missing=0.0, speckle=0)
            if k not in ks:
                continue
            r = fit(case.words, case.count)
            kept = kept_order(case)
            anchor = kept[r.anchor]
            res = decoder.decode(read_symbols(r.maps, r.fit_ok), overflow=False)
            outcome = "undecodable" if not res.decoded else ("decoded" if (res.x, res.y) == (anchor[2], anchor[3]) else "wrong")
            best = None
            for turn in range(4):
                cells = []
                for dot, (u, v) in zip(kept, r.maps):
                    x, y, col, row, code = dot
                    du, dv = col - anchor[2], row - anchor[3]
                    for _ in range(turn):
                        du, dv = dv, -du
                    if not (-5 <= du <= 4 and -5 <= dv <= 4):
                        continue
                    iu, ou = symread.snap(u); iv, ov = symread.snap(v)
                    if (iu, iv) != (du, dv) or symread.direction(ou, ov) != (code + turn) % 4:
                        cells.append((du, dv))
                if best is None or len(cells) < len(best):
                    best = cells
            p = case.pose
            print(seed, k, outcome, len(best), "angle %.1f (%.1f from an axis) spacing %.3f" % (p.angle, min(p.angle % 90, 90 - p.angle % 90), p.spacing), best[:6], flush=True)

The cells of the wrong symbols of the rendered frames, run as the first
script::

    # Where the symbol errors of clean untilted rendered frames lie: for each
    # error, its matrix cell from the anchor, the dot's image position and its
    # distance to the nearest image edge, and the offset read against the truth.
    import math, random, sys
    from dpd import chip, page, frames, symread
    from dpd.gridfit_testgen import Case, kept_order
    seed = int(sys.argv[1]); count = int(sys.argv[2])
    rng = random.Random(seed)
    model = chip.Chip()
    for k in range(count):
        pose = page.random_pose(rng, tilt_max=0.0, noise=0.0)
        style = frames.Style(paper=rng.uniform(190.0, 235.0), darkness=rng.uniform(80.0, 130.0),
                             radius=rng.uniform(1.5, 2.0))
        f = model.run(frames.render_pose(pose, style=style))
        if not f.fit.fit_ok:
            continue
        pd = page.pose_dots(pose)
        words = f.dots.words()
        truth = []
        for w in words:
            x = (w & 0xFFFF) / 512.0
            y = ((w >> 16) & 0xFFFF) / 512.0
            best = min(pd.dots, key=lambda d: math.hypot(d.x - x, d.y - y))
            ok = math.hypot(best.x - x, best.y - y) < 2.0
            truth.append((x, y, best.col if ok else None, best.row if ok else None, best.code if ok else None, best.x, best.y))
        case = Case(words=words, count=f.dots.count, truth=truth)
        kept = kept_order(case)
        anchor = kept[f.fit.anchor]
        results = []
        for turn in range(4):
            errs = []
            for dot, (u, v) in zip(kept, f.fit.maps):
                x, y, col, row, code, tx, ty = dot
                if col is None:
                    continue
                du, dv = col - anchor[2], row - anchor[3]
                for _ in range(turn):
                    du, dv = dv, -du
                if not (-5 <= du <= 4 and -5 <= dv <= 4):
                    continue
                iu, ou = symread.snap(u); iv, ov = symread.snap(v)
                d = symread.direction(ou, ov)
                if (iu, iv) != (du, dv) or d != (code + turn) % 4:
                    edge = min(tx, ty, 127.0 - tx, 127.0 - ty)
                    errs.append("cell(%d,%d) edge %.1f err %.2f kind %s off(%d,%d)" % (
                        du, dv, edge, math.hypot(x - tx, y - ty),
                        "index" if (iu, iv) != (du, dv) else "dir", ou, ov))
            results.append(errs)
        best = min(results, key=len)
        if best:
            print(seed, k, len(best), " | ".join(best), flush=True)
