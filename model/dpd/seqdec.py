# ============================================================================
# seqdec.py: sequence decoder, symbol matrix to page position
# ============================================================================

import math
import random
from dataclasses import dataclass

from . import page
from .symread import MATRIX_SIZE, CELL_VALID

WINDOW = 9
GROUP = 4

# Status bits
DECODED = 1 << 0
UNDECODABLE = 1 << 1
ORIENTATION_SHIFT = 2
FIT_FAIL = 1 << 4
TABLE_REBUILDING = 1 << 5
OVERFLOW = 1 << 6
AMBIGUOUS = 1 << 7

# Anchor cell (col, row) of the turned matrix for each quarter turn
ANCHOR = ((5, 5), (5, 4), (4, 4), (4, 5))


@dataclass
class Trial:
    turn: int
    col_group: tuple = None
    row_group: tuple = None
    x_words: tuple = ()
    y_words: tuple = ()
    x: int = None
    y: int = None

    @property
    def legal(self):
        return self.x is not None and self.y is not None


@dataclass
class Result:
    status: int
    x: int = 0
    y: int = 0
    trials: tuple = ()

    @property
    def decoded(self):
        return bool(self.status & DECODED)

    @property
    def orientation(self):
        return (self.status >> ORIENTATION_SHIFT) & 3


def turned_cell(cells, turn, col, row):
    """Cell (col, row) of the matrix turned by a quarter turn count, with the
    turn added to its code. Turn 1 takes (col, row) from (9 - row, col)."""
    last = MATRIX_SIZE - 1
    if turn == 0:
        source_col, source_row = col, row
    elif turn == 1:
        source_col, source_row = last - row, col
    elif turn == 2:
        source_col, source_row = last - col, last - row
    else:
        source_col, source_row = row, last - col
    value = cells[source_row * MATRIX_SIZE + source_col]
    if not value & CELL_VALID:
        return None
    return (value + turn) & 3


def find_column_group(view):
    """First 4 adjacent columns holding 9 valid symbols in the same rows:
    start row 0 then 1, columns from the left."""
    for first_row in (0, 1):
        for first_col in range(MATRIX_SIZE - GROUP + 1):
            if all(view[first_row + k][first_col + n] is not None
                   for n in range(GROUP) for k in range(WINDOW)):
                return first_col, first_row
    return None


def find_row_group(view):
    for first_col in (0, 1):
        for first_row in range(MATRIX_SIZE - GROUP + 1):
            if all(view[first_row + n][first_col + k] is not None
                   for n in range(GROUP) for k in range(WINDOW)):
                return first_row, first_col
    return None


def decode_axis(words, group_start, anchor):
    """Page line of the anchor from 4 table words, or None."""
    if not all(word & (1 << 9) for word in words):
        return None
    positions = [word & 0x1FF for word in words]
    diffs = [page.pos_difference(positions[n], positions[n + 1]) for n in range(3)]
    first = page.decode_differences(*diffs)
    if first is None:
        return None
    return (first + anchor - group_start) % page.PAGE_SIZE


def decode(matrix, xtab, ytab, overflow=False, rebuilding=False):
    """matrix: SymbolMatrix (cells, ok). xtab, ytab: 512 table words."""
    status = OVERFLOW if overflow else 0
    if rebuilding:
        return Result(status | UNDECODABLE | TABLE_REBUILDING)
    if not matrix.ok:
        return Result(status | UNDECODABLE | FIT_FAIL)

    trials = []
    for turn in range(4):
        # view[row][col]: code of the turned matrix, None when invalid
        view = [[turned_cell(matrix.cells, turn, col, row) for col in range(MATRIX_SIZE)]
                for row in range(MATRIX_SIZE)]
        trial = Trial(turn)
        trial.col_group = find_column_group(view)
        trial.row_group = find_row_group(view)
        anchor_col, anchor_row = ANCHOR[turn]

        if trial.col_group is not None:
            first_col, first_row = trial.col_group
            words = []
            for n in range(GROUP):
                address = 0
                for k in range(WINDOW):
                    address = (address << 1) | (view[first_row + k][first_col + n] & 1)
                words.append(xtab[address])
            trial.x_words = tuple(words)
            trial.x = decode_axis(words, first_col, anchor_col)

        if trial.row_group is not None:
            first_row, first_col = trial.row_group
            words = []
            for n in range(GROUP):
                address = 0
                for k in range(WINDOW):
                    address = (address << 1) | (view[first_row + n][first_col + k] >> 1)
                words.append(ytab[address])
            trial.y_words = tuple(words)
            trial.y = decode_axis(words, first_row, anchor_row)

        trials.append(trial)

    legal = [trial for trial in trials if trial.legal]
    if len(legal) == 1:
        best = legal[0]
        status |= DECODED | (best.turn << ORIENTATION_SHIFT)
        return Result(status, best.x, best.y, tuple(trials))
    status |= UNDECODABLE
    if len(legal) > 1:
        status |= AMBIGUOUS
    return Result(status, 0, 0, tuple(trials))


class Decoder:
    """Decoder with its two tables built from the coefficients."""

    def __init__(self, xcoef=page.XCOEF_DEFAULT, ycoef=page.YCOEF_DEFAULT):
        self.xtab = page.build_table(xcoef)
        self.ytab = page.build_table(ycoef)

    def decode(self, matrix, overflow=False, rebuilding=False):
        return decode(matrix, self.xtab, self.ytab, overflow, rebuilding)


# ----------------------------------------------------------------------------
# Self-check on ideal maps
# ----------------------------------------------------------------------------

def ideal_maps(pose, seen, noise=0.0, rng=None):
    """(u, v) in Q8.8 of every dot inside the image, as a perfect grid fit
    would give them: u is the page direction nearest image +x on screen at
    the image centre, v is u turned toward image +y."""
    best = None
    best_angle = 180.0
    for page_dir in ((1, 0), (0, 1), (-1, 0), (0, -1)):
        x0, y0 = page.project(pose, 0.0, 0.0)
        x1, y1 = page.project(pose, page_dir[0] * 0.01, page_dir[1] * 0.01)
        angle = math.degrees(math.atan2(y1 - y0, x1 - x0))
        if abs(angle) < best_angle:
            best, best_angle = page_dir, abs(angle)
    u_dir = best
    v_dir = (-u_dir[1], u_dir[0])
    anchor = seen.anchor_dot
    maps = []
    for dot in seen.dots:
        if not (0.0 <= dot.x <= 127.0 and 0.0 <= dot.y <= 127.0):
            continue
        ox, oy = page.DIRECTION_VECTORS[dot.code]
        px = dot.col - anchor.col + pose.offset * ox
        py = dot.row - anchor.row + pose.offset * oy
        u = px * u_dir[0] + py * u_dir[1]
        v = px * v_dir[0] + py * v_dir[1]
        if noise and rng is not None:
            u += rng.gauss(0.0, noise)
            v += rng.gauss(0.0, noise)
        maps.append((int(round(u * 256)) & 0xFFFF, int(round(v * 256)) & 0xFFFF))
    return maps


def self_check(poses=400, seed=11):
    """Every pose decodes on exact maps. With noise of 0.03 grid units a
    symbol can flip, so there only a wrong position counts as a failure and
    the undecodable frames are counted."""
    from .symread import read_symbols

    rng = random.Random(seed)
    decoder = Decoder()
    failures = []
    turns = [0, 0, 0, 0]
    refused = 0
    for index in range(poses):
        pose = page.random_pose(rng, tilt_max=0.0, noise=0.0)
        seen = page.pose_dots(pose, margin=0.0)
        anchor = seen.anchor_dot
        for noise in (0.0, 0.03):
            maps = ideal_maps(pose, seen, noise=noise, rng=rng)
            result = decoder.decode(read_symbols(maps, True))
            right = result.decoded and (result.x, result.y) == (anchor.col, anchor.row)
            if noise == 0.0 and right:
                turns[result.orientation] += 1
            elif noise > 0.0 and not result.decoded:
                refused += 1
            elif not right:
                failures.append(f"pose {index} angle {pose.angle:.1f} noise {noise}: "
                                f"status {result.status:#04x} ({result.x}, {result.y}) "
                                f"expected ({anchor.col}, {anchor.row})")

    # a damaged window and a failed fit are refused
    pose = page.Pose(col=5000, row=7000, spacing=11.0)
    seen = page.pose_dots(pose, margin=0.0)
    matrix = read_symbols(ideal_maps(pose, seen), True)
    if not decoder.decode(matrix).decoded:
        failures.append("reference pose does not decode")
    matrix.ok = False
    if decoder.decode(matrix).status != UNDECODABLE | FIT_FAIL:
        failures.append("failed fit not reported")
    matrix.ok = True
    if decoder.decode(matrix, rebuilding=True).status != UNDECODABLE | TABLE_REBUILDING:
        failures.append("rebuild not reported")
    emptied = read_symbols([], True)
    if decoder.decode(emptied).decoded:
        failures.append("empty matrix decodes")
    return failures, turns, refused


if __name__ == "__main__":
    problems, turns, refused = self_check()
    for line in problems[:20]:
        print("FAIL", line)
    print("orientations", turns, "undecodable with noise", refused)
    print("seqdec self-check", "FAIL" if problems else "PASS", f"({len(problems)} failures)")
    raise SystemExit(1 if problems else 0)
