# ============================================================================
# gridfit_testgen.py: synthetic dot lists and symbol scoring for the grid fitter
# ============================================================================

import random
import sys
from dataclasses import dataclass, field

from . import page, symread
from .gridfit import fit

WEIGHT = 0x0400


@dataclass
class Case:
    words: list
    count: int
    truth: list = field(default_factory=list)
    pose: object = None


def to_word(x, y, weight=WEIGHT):
    """Dot word {weight, y, x} with x and y in unsigned 7.9 pixels."""
    xq = max(0, min(0xFFFF, int(round(x * 512))))
    yq = max(0, min(0xFFFF, int(round(y * 512))))
    return (weight << 32) | (yq << 16) | xq


def random_case(rng, tilt_max=25.0, noise=0.3, missing=0.05, speckle=3, **pose_args):
    """Dots of a random pose in list order, with a few speckle dots, as the
    blob extractor would list them (top to bottom)."""
    pose = page.random_pose(rng, tilt_max=tilt_max, noise=noise, **pose_args)
    pose.missing = missing
    dots = page.pose_dots(pose)
    truth = [(d.x, d.y, d.col, d.row, d.code) for d in dots.dots
             if 0.0 <= d.x < 128.0 and 0.0 <= d.y < 128.0]
    for _ in range(speckle):
        truth.append((rng.uniform(0.0, 127.9), rng.uniform(0.0, 127.9), None, None, None))
    truth.sort(key=lambda t: (int(t[1]), t[0]))
    words = [to_word(t[0], t[1]) for t in truth]
    return Case(words=words[:256], count=min(len(words), 256), truth=truth[:256], pose=pose)


def kept_order(case):
    """Truth entries in the order the fitter keeps them, by replaying the
    selection rule on the words."""
    from .gridfit import GridFit
    fitter = GridFit([(w & 0xFFFFFFFF) | (k << 32) for k, w in enumerate(case.words)], case.count)
    fitter.select()
    return [case.truth[(fitter.bank[a] >> 32) & 0xFFFF] for a in range(fitter.kept)]


def symbol_errors(case, result):
    """Errors among the kept pattern dots whose cell lies in the 10 x 10
    matrix: wrong cell or wrong direction. The quarter turn that fits best is
    taken, as the decoder tries all four. Returns (errors, checked)."""
    if not result.fit_ok:
        return None
    kept = kept_order(case)
    anchor = kept[result.anchor]
    if anchor[2] is None:
        return None
    best = None
    for turn in range(4):
        errors = checked = 0
        for dot, (u, v) in zip(kept, result.maps):
            x, y, col, row, code = dot
            if col is None:
                continue
            du, dv = col - anchor[2], row - anchor[3]
            for _ in range(turn):
                du, dv = dv, -du
            if not (-5 <= du <= 4 and -5 <= dv <= 4):
                continue
            checked += 1
            index_u, offset_u = symread.snap(u)
            index_v, offset_v = symread.snap(v)
            if (index_u, index_v) != (du, dv):
                errors += 1
            elif symread.direction(offset_u, offset_v) != (code + turn) % 4:
                errors += 1
        if best is None or errors < best[0]:
            best = (errors, checked)
    return best


def survey(poses=200, seed=11, **case_args):
    rng = random.Random(seed)
    errors = checked = failed = bad = skipped = 0
    for _ in range(poses):
        case = random_case(rng, **case_args)
        result = fit(case.words, case.count)
        score = symbol_errors(case, result)
        if not result.fit_ok:
            failed += 1
            continue
        if score is None:
            skipped += 1
            continue
        errors += score[0]
        checked += score[1]
        bad += score[0] > 0
    return dict(poses=poses, fit_failed=failed, anchor_speckle=skipped,
                frames_with_errors=bad, symbol_errors=errors, symbols=checked)


if __name__ == "__main__":
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 200
    print(survey(count))
