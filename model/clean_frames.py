#!/usr/bin/env python3
# ============================================================================
# clean_frames.py: misread rates of the model on clean frames
# ============================================================================

import argparse
import math
import multiprocessing
import random
import sys
import time
from pathlib import Path

# Classes of a frame's wrong symbols
LATTICE_CELLS = 10
BIASED_PX = 0.5

EDGE_DOT = "edge dot"
BIASED = "biased centroid"
UNMATCHED = "unmatched dot"
FEW = "under 10 cells, good centroids"
MANY = "10 or more cells"
CLASSES = (EDGE_DOT, BIASED, UNMATCHED, FEW, MANY)

# Reported frames: spacing, angle, grid point and its image position, radius,
# paper and ink, or seed and frame of the rendered poses, then the position
# expected
SAMPLED_CASES = (
    ("a", 12.876658065663628, 5.830807173297002, (29843, 577631),
     (65.05156410467194, 61.30840059971708), 2.066645397865331, 209, 148, (29843, 577631)),
    ("b", 13.075553118300078, 4.32134174613847, (54160, 82111),
     (63.51361236105298, 60.78837904919483), 1.8260173921549692, 213, 128, (54160, 82111)),
)
RENDERED_CASES = (("c", 54, 350, (155082, 446516)),)

PARTS = ["dotlists", "rendered", "sampled", "cases"]

dpd = None


def load_model(directory):
    global dpd
    sys.path.insert(0, str(Path(directory).resolve()))
    import dpd.chip
    import dpd.frames
    import dpd.gridfit_testgen
    import dpd.page
    import dpd.seqdec
    import dpd.symread
    if dpd.__file__ is None or Path(dpd.__file__).resolve().parent.parent != Path(directory).resolve():
        raise SystemExit(f"model not taken from {directory}: {dpd.__file__}")


# ----------------------------------------------------------------------------
# Frame populations
# ----------------------------------------------------------------------------

def rendered_frames(seed, count):
    """Poses without tilt or noise, drawn by the model's smooth renderer with
    its gradient and vignette. Yields (index, renderer, page dots, expected
    position, radius)."""
    rng = random.Random(seed)
    for index in range(count):
        pose = dpd.page.random_pose(rng, tilt_max=0.0, noise=0.0)
        style = dpd.frames.Style(paper=rng.uniform(190.0, 235.0),
                                 darkness=rng.uniform(80.0, 130.0),
                                 radius=rng.uniform(1.5, 2.0))
        seen = dpd.page.pose_dots(pose)
        dots = [(d.x, d.y, d.col, d.row, d.code) for d in seen.dots]
        anchor = seen.anchor_dot
        render = lambda pose=pose, style=style: dpd.frames.render_pose(pose, style=style)
        yield index, render, dots, (anchor.col, anchor.row), style.radius


def sampled_pose(rng):
    col = rng.randrange(16, dpd.page.PAGE_SIZE - 16)
    row = rng.randrange(16, dpd.page.PAGE_SIZE - 16)
    spacing = rng.uniform(11.0, 13.2)
    angle = rng.uniform(0.0, 2.0 * math.pi)

    # The image centre lies in the grid point's own cell, so the grid point
    # sits within 0.5 grid unit of (64, 64) along both grid directions.
    along = rng.uniform(-0.5, 0.5)
    across = rng.uniform(-0.5, 0.5)
    centre_x = 64.0 + spacing * (math.cos(angle) * along + math.sin(angle) * across)
    centre_y = 64.0 + spacing * (-math.sin(angle) * along + math.cos(angle) * across)

    radius = rng.uniform(1.6, 2.2)
    paper = rng.randint(170, 235)
    ink = rng.randint(90, 160)
    return spacing, angle, (col, row), (centre_x, centre_y), radius, paper, ink


def sampled_frame(spacing, angle, point, centre, radius, paper, ink, pattern):
    dots = dpd.frames.printed_dots(point[0], point[1], spacing, angle,
                                   centre[0], centre[1], page=pattern)
    nearest = min(dots, key=lambda d: math.hypot(d[0] - 64.0, d[1] - 64.0))
    render = lambda: dpd.frames.render_sampled([(d[0], d[1]) for d in dots], radius, paper, ink)
    return render, dots, (nearest[2], nearest[3])


def sampled_frames(seed, count):
    """Sharp sampled discs on flat paper, as the failure reports drew them."""
    rng = random.Random(seed)
    pattern = dpd.page.Page()
    for index in range(count):
        spacing, angle, point, centre, radius, paper, ink = sampled_pose(rng)
        render, dots, expected = sampled_frame(spacing, angle, point, centre, radius, paper, ink, pattern)
        yield index, render, dots, expected, radius


# ----------------------------------------------------------------------------
# Scoring
# ----------------------------------------------------------------------------

def match_dots(words, dots):
    """Nearest page dot within 2 px of each extracted dot, as
    (x, y, col, row, code, page x, page y); col is None without a match."""
    truth = []
    for word in words:
        x = (word & 0xFFFF) / 512.0
        y = ((word >> 16) & 0xFFFF) / 512.0
        best = min(dots, key=lambda d: (d[0] - x) ** 2 + (d[1] - y) ** 2)
        if math.hypot(best[0] - x, best[1] - y) < 2.0:
            truth.append((x, y, best[2], best[3], best[4], best[0], best[1]))
        else:
            truth.append((x, y, None, None, None, None, None))
    return truth


def wrong_symbols(frame, dots):
    """Scores kept pattern dots inside the 10x10 matrix as the grid fitter's
    survey does, best quarter turn first. Returns (wrong, scored, the
    anchor's matched dot, kept dots without a match), each wrong symbol as
    (cell, kind, edge distance, centroid error), or None when the fit
    failed."""
    if not frame.fit.fit_ok:
        return None
    words = frame.dots.words()
    truth = match_dots(words, dots)
    case = dpd.gridfit_testgen.Case(words=words, count=frame.dots.count, truth=truth)
    kept = dpd.gridfit_testgen.kept_order(case)
    anchor = kept[frame.fit.anchor]
    if anchor[2] is None:
        return None

    best = None
    for turn in range(4):
        wrong = []
        scored = 0
        for dot, (u, v) in zip(kept, frame.fit.maps):
            x, y, col, row, code, page_x, page_y = dot
            if col is None:
                continue
            du, dv = col - anchor[2], row - anchor[3]
            for _ in range(turn):
                du, dv = dv, -du
            if not (-5 <= du <= 4 and -5 <= dv <= 4):
                continue
            scored += 1
            index_u, offset_u = dpd.symread.snap(u)
            index_v, offset_v = dpd.symread.snap(v)
            if (index_u, index_v) != (du, dv):
                kind = "index"
            elif dpd.symread.direction(offset_u, offset_v) != (code + turn) % 4:
                kind = "direction"
            else:
                continue
            edge = min(page_x, page_y, 127.0 - page_x, 127.0 - page_y)
            wrong.append(((du, dv), kind, edge, math.hypot(x - page_x, y - page_y)))
        if best is None or len(wrong) < len(best[0]):
            best = (wrong, scored)
    unmatched = [(dot[0], dot[1]) for dot in kept if dot[2] is None]
    return best[0], best[1], anchor, unmatched


def symbol_class(wrong, unmatched, radius):
    """A dot whose disc reaches the border pixels is an edge dot. A kept dot
    more than 2 px from every page dot is not scored, so one at the border
    is counted as an edge dot too."""
    if len(wrong) >= LATTICE_CELLS:
        return MANY
    if any(edge < radius + 0.5 for _, _, edge, _ in wrong):
        return EDGE_DOT
    if any(min(x, y, 127.0 - x, 127.0 - y) < radius + 0.5 for x, y in unmatched):
        return EDGE_DOT
    if unmatched:
        return UNMATCHED
    if any(error > BIASED_PX for _, _, _, error in wrong):
        return BIASED
    return FEW


def undecodable_cause(result):
    status = result.status
    if status & dpd.seqdec.FIT_FAIL:
        return "fit failed"
    if status & dpd.seqdec.AMBIGUOUS:
        return "ambiguous"
    if not any(t.col_group is not None and t.row_group is not None for t in result.trials):
        return "no 4 full lines"
    return "illegal windows"


def judge(model, index, render, dots, expected, radius):
    frame = model.run(render())
    score = wrong_symbols(frame, dots)
    record = dict(index=index, dots=frame.dot_count, status=frame.status,
                  got=(frame.x, frame.y), expected=expected, radius=radius,
                  wrong=[], scored=0, unmatched=[], fit_anchor=None, margin=None,
                  cls=None, cause=None)
    if score is not None:
        record["wrong"], record["scored"], anchor, record["unmatched"] = score
        record["fit_anchor"] = (anchor[2], anchor[3])
        if record["wrong"] or record["unmatched"]:
            record["cls"] = symbol_class(record["wrong"], record["unmatched"], radius)

        # Distance of the fitter's anchor beyond the nearest dot
        nearest = next(d for d in dots if (d[2], d[3]) == expected)
        record["margin"] = (math.hypot(anchor[5] - 64.0, anchor[6] - 64.0)
                            - math.hypot(nearest[0] - 64.0, nearest[1] - 64.0))

    # A frame whose extracted anchor is a neighbour of the page's nearest dot
    # is right when it gives that neighbour's position, because the chip
    # reports the position of the dot it measured nearest the centre.
    if not frame.result.decoded:
        record["outcome"] = "undecodable"
        record["cause"] = record["cls"] or undecodable_cause(frame.result)
    elif (frame.x, frame.y) == expected:
        record["outcome"] = "decoded"
    elif (frame.x, frame.y) == record["fit_anchor"]:
        record["outcome"] = "neighbour"
    else:
        record["outcome"] = "wrong"
        record["cause"] = record["cls"] or "no wrong symbol"
    return record


# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

def run_job(job):
    part, seed, count = job
    if part == "dotlists":
        found = dpd.gridfit_testgen.survey(count, seed=seed, tilt_max=0.0, noise=0.0,
                                          missing=0.0, speckle=0)
        return part, seed, found
    model = dpd.chip.Chip()
    source = rendered_frames if part == "rendered" else sampled_frames
    records = [judge(model, *frame) for frame in source(seed, count)]
    return part, seed, records


def run_cases():
    model = dpd.chip.Chip()
    pattern = dpd.page.Page()
    records = []
    for name, spacing, angle, point, centre, radius, paper, ink, expected in SAMPLED_CASES:
        render, dots, _ = sampled_frame(spacing, angle, point, centre, radius, paper, ink, pattern)
        records.append((name, judge(model, 0, render, dots, expected, radius)))
    for name, seed, wanted, expected in RENDERED_CASES:
        for index, render, dots, _, radius in rendered_frames(seed, wanted + 1):
            if index == wanted:
                records.append((name, judge(model, index, render, dots, expected, radius)))
    return records


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value):
    return f"{value:,}" if isinstance(value, int) else str(value)


def table(title, headers, rows):
    cells = [[number(v) for v in row] for row in rows]
    widths = [max(len(h), *(len(r[k]) for r in cells)) if cells else len(h)
              for k, h in enumerate(headers)]
    rule = "=" * 76
    print(f"\n{rule}\n{title}\n{rule}")
    print("  ".join(h.ljust(w) if k == 0 else h.rjust(w) for k, (h, w) in enumerate(zip(headers, widths))))
    for row in cells:
        print("  ".join(v.ljust(w) if k == 0 else v.rjust(w) for k, (v, w) in enumerate(zip(row, widths))))


def percent(part, whole):
    return f"{100.0 * part / whole:.3f}%" if whole else "-"


def show_dotlists(results):
    keys = ("fit_failed", "frames_with_errors", "symbol_errors", "symbols")
    rows = []
    for seed in sorted(results):
        found = results[seed]
        rows.append([seed, found["poses"]] + [found[k] for k in keys])
    totals = [sum(r[k] for r in rows) for k in range(1, 6)]
    rows.append(["All"] + totals)
    table("Exact dot positions, no tilt, noise, missing dots or speckle",
          ["Seed", "Poses", "Fit failed", "Frames with errors", "Symbol errors", "Symbols"], rows)


def show_frames(title, results, detail):
    rows = []
    every = []
    for seed in sorted(results):
        records = results[seed]
        every += [(seed, r) for r in records]
        rows.append([seed, len(records),
                     sum(r["outcome"] == "decoded" for r in records),
                     sum(r["outcome"] == "neighbour" for r in records),
                     sum(r["outcome"] == "undecodable" for r in records),
                     sum(r["outcome"] == "wrong" for r in records),
                     sum(bool(r["wrong"]) for r in records),
                     sum(len(r["wrong"]) for r in records),
                     sum(r["scored"] for r in records)])
    totals = [sum(r[k] for r in rows) for k in range(1, 9)]
    rows.append(["All"] + totals)
    table(title, ["Seed", "Frames", "Decoded", "Neighbour", "Undecodable", "Wrong position",
                  "Frames with wrong symbol", "Wrong symbols", "Scored"], rows)
    frames_total = totals[0]
    print(f"undecodable {percent(totals[3], frames_total)}  wrong position {percent(totals[4], frames_total)}"
          f"  frames with a wrong symbol {percent(totals[5], frames_total)}"
          f"  wrong symbols {percent(totals[6], totals[7])}")
    margins = [r["margin"] for _, r in every if r["outcome"] == "neighbour"]
    if margins:
        print(f"neighbour anchors lie at most {max(margins):.3f} px farther from the centre than the nearest dot")

    # Frames with wrong symbols by class
    rows = []
    for cls in CLASSES:
        chosen = [r for _, r in every if r["cls"] == cls]
        rows.append([cls, len(chosen),
                     sum(r["outcome"] == "undecodable" for r in chosen),
                     sum(r["outcome"] == "wrong" for r in chosen),
                     sum(len(r["wrong"]) for r in chosen)])
    table("Frames with wrong symbols or unmatched dots by class",
          ["Class", "Frames", "Undecodable", "Wrong position", "Wrong symbols"], rows)

    # Wrong symbols by where the page dot lies
    wrong = [(w, r["radius"]) for _, r in every for w in r["wrong"]]
    places = (("centre outside the image", lambda e, radius: e < 0.0),
              ("disc reaches the border", lambda e, radius: 0.0 <= e < radius + 0.5),
              ("inside", lambda e, radius: e >= radius + 0.5))
    rows = []
    for name, test in places:
        chosen = [w for w, radius in wrong if test(w[2], radius)]
        rows.append([name, len(chosen),
                     sum(w[3] > BIASED_PX for w in chosen),
                     f"{max((w[3] for w in chosen), default=0.0):.2f}"])
    table("Wrong symbols by the page dot's place",
          ["Page dot", "Wrong symbols", f"Centroid off > {BIASED_PX} px", "Largest offset px"], rows)

    # Undecodable and wrong frames by cause
    causes = sorted({r["cause"] for _, r in every if r["cause"]})
    rows = [[cause,
             sum(r["cause"] == cause and r["outcome"] == "undecodable" for _, r in every),
             sum(r["cause"] == cause and r["outcome"] == "wrong" for _, r in every)]
            for cause in causes]
    table("Undecodable and wrong frames by cause", ["Cause", "Undecodable", "Wrong position"], rows)

    print()
    for seed, r in every:
        if r["outcome"] not in ("decoded", "neighbour") or (detail and r["wrong"]):
            print(frame_line(seed, r, detail))


def frame_line(seed, record, detail=False):
    r = record
    line = (f"{seed} {r['index']} {r['outcome']} status 0x{r['status']:02x} dots {r['dots']}"
            f" got {r['got']} expected {r['expected']} fit anchor {r['fit_anchor']}"
            f" wrong {len(r['wrong'])}/{r['scored']} unmatched {len(r['unmatched'])} {r['cause'] or ''}")
    shown = r["wrong"] if detail else r["wrong"][:4]
    for cell, kind, edge, error in shown:
        line += f" | cell {cell} {kind} edge {edge:.2f} off {error:.2f}"
    return line


def show_cases(records):
    print("\n" + "=" * 76 + "\nReported frames\n" + "=" * 76)
    failed = False
    for name, r in records:
        right = r["outcome"] == "undecodable" or r["got"] == r["expected"]
        failed |= not right
        print(f"({name}) dots {r['dots']} status 0x{r['status']:02x} POS {r['got'][0]}/{r['got'][1]}"
              f" expected {r['expected'][0]}/{r['expected'][1]} or undecodable:"
              f" {'as expected' if right else 'WRONG POSITION'}")
    return failed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("parts", nargs="*", help="any of " + ", ".join(PARTS) + ", all by default")
    parser.add_argument("--model", default=str(Path(__file__).resolve().parent),
                        help="directory holding the dpd package")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--dotlist-seeds", type=int, nargs="+", default=[41, 42, 43, 44])
    parser.add_argument("--dotlist-count", type=int, default=5000)
    parser.add_argument("--rendered-seeds", type=int, nargs="+", default=[51, 52, 53, 54])
    parser.add_argument("--rendered-count", type=int, default=2500)
    parser.add_argument("--sampled-seeds", type=int, nargs="+", default=[61, 62, 63, 64])
    parser.add_argument("--sampled-count", type=int, default=3000)
    parser.add_argument("--detail", action="store_true",
                        help="list every frame with a wrong symbol and all its cells")
    parser.add_argument("--require-exact", action="store_true",
                        help="fail unless every dot list fits and reads every symbol")
    args = parser.parse_args()
    parts = args.parts or PARTS
    if not set(parts) <= set(PARTS):
        parser.error("unknown part: " + " ".join(sorted(set(parts) - set(PARTS))))
    if not 1 <= args.processes <= 4:
        parser.error("--processes must be 1 to 4")

    load_model(args.model)
    print(f"model {Path(dpd.__file__).resolve().parent}")
    start = time.time()

    jobs = []
    if "dotlists" in parts:
        jobs += [("dotlists", seed, args.dotlist_count) for seed in args.dotlist_seeds]
    if "rendered" in parts:
        jobs += [("rendered", seed, args.rendered_count) for seed in args.rendered_seeds]
    if "sampled" in parts:
        jobs += [("sampled", seed, args.sampled_count) for seed in args.sampled_seeds]

    results = {"dotlists": {}, "rendered": {}, "sampled": {}}
    with multiprocessing.get_context("fork").Pool(args.processes) as pool:
        for part, seed, found in pool.imap_unordered(run_job, jobs):
            results[part][seed] = found

    failed = False
    if results["dotlists"]:
        show_dotlists(results["dotlists"])
        if args.require_exact:
            misses = sum(found["fit_failed"] + found["frames_with_errors"] + found["symbol_errors"]
                         for found in results["dotlists"].values())
            symbols = sum(found["symbols"] for found in results["dotlists"].values())
            exact = misses == 0 and symbols > 0 and len(results["dotlists"]) == len(args.dotlist_seeds)
            print(f"\nexact dot lists: {'PASS' if exact else 'FAIL'}")
            failed = not exact
    elif args.require_exact:
        print("\nexact dot lists: FAIL, the dotlists part was not run")
        failed = True
    if results["rendered"]:
        show_frames("Rendered poses without tilt (smooth discs, gradient, vignette)",
                    results["rendered"], args.detail)
    if results["sampled"]:
        show_frames("Sampled discs on flat paper", results["sampled"], args.detail)
    if "cases" in parts:
        failed = show_cases(run_cases()) or failed

    print(f"\nrun time {time.time() - start:.0f} s, {args.processes} processes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
