# ============================================================================
# page.py: main sequences, difference code and pen pose geometry
# ============================================================================

import math
import random
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------------

SEQUENCE_LENGTH = 511
PAGE_SIZE = 1 << 20

X_TAPS_DEFAULT = 0x110
X_SEED_DEFAULT = 0x001
Y_TAPS_DEFAULT = 0x12C
Y_SEED_DEFAULT = 0x001


def make_coef(taps, seed):
    """Pack taps and seed into the decoder's 18-bit coefficient {seed, taps}."""
    return ((seed & 0x1FF) << 9) | (taps & 0x1FF)


def coef_fields(coef):
    return coef & 0x1FF, (coef >> 9) & 0x1FF


XCOEF_DEFAULT = make_coef(X_TAPS_DEFAULT, X_SEED_DEFAULT)
YCOEF_DEFAULT = make_coef(Y_TAPS_DEFAULT, Y_SEED_DEFAULT)


# ----------------------------------------------------------------------------
# Main sequence and position table
# ----------------------------------------------------------------------------

def lfsr_step(state, taps):
    feedback = bin(state & taps).count("1") & 1
    return ((state << 1) & 0x1FF) | feedback


def lfsr_states(taps, seed, count=SEQUENCE_LENGTH):
    states = []
    state = seed & 0x1FF
    for _ in range(count):
        states.append(state)
        state = lfsr_step(state, taps)
    return states


def main_sequence(taps, seed):
    """Bit k is the MSB of the LFSR state after k steps."""
    return [state >> 8 for state in lfsr_states(taps, seed)]


def is_primitive(taps, seed=1):
    return len(set(lfsr_states(taps, seed))) == SEQUENCE_LENGTH and seed != 0


def build_table(coef):
    """Table words exactly as the generator writes them: all 512 cleared, then
    511 writes table[state_k] = {1, k}. A state met twice keeps its last k."""
    taps, seed = coef_fields(coef)
    table = [0] * 512
    for position, state in enumerate(lfsr_states(taps, seed)):
        table[state] = (1 << 9) | position
    return table


def window_at(sequence, start, length=9):
    """Window of the cyclic sequence starting at start, first bit as MSB."""
    value = 0
    for k in range(length):
        value = (value << 1) | sequence[(start + k) % SEQUENCE_LENGTH]
    return value


# ----------------------------------------------------------------------------
# Difference code
# ----------------------------------------------------------------------------

M_LIMIT = (PAGE_SIZE - 4) // 3 + 1


def difference(j):
    m, p = divmod(j, 3)
    return 128 * p + ((m >> (7 * p)) & 0x7F)


_shift_cache = None


def shift(j):
    """s(j): cyclic shift of line j, s(0) = 0."""
    global _shift_cache
    if _shift_cache is None:
        js = np.arange(PAGE_SIZE, dtype=np.int64)
        m = js // 3
        p = js % 3
        d = 128 * p + ((m >> (7 * p)) & 0x7F)
        s = np.zeros(PAGE_SIZE + 1, dtype=np.int64)
        s[1:] = np.cumsum(d) % SEQUENCE_LENGTH
        _shift_cache = s
    return int(_shift_cache[j])


def decode_differences(d0, d1, d2):
    """Line index j0 of the first of four adjacent lines, or None if illegal.

    Each difference carries its phase p = d >> 7 and a 7-bit chunk. The phases
    must run p0, p0+1, p0+2 (mod 3). For p0 = 0 all chunks belong to m. For
    p0 = 1 the last chunk is chunk 0 of m + 1, so m's low chunk is one less
    (mod 128). For p0 = 2 the last two chunks are the low 14 bits of m + 1,
    so one is taken from them with a borrow, and chunk 2 is m's own."""
    diffs = (d0, d1, d2)
    if any(d < 0 or d >= 384 for d in diffs):
        return None
    phases = [d >> 7 for d in diffs]
    chunks = [d & 0x7F for d in diffs]
    p0 = phases[0]
    if phases[1] != (p0 + 1) % 3 or phases[2] != (p0 + 2) % 3:
        return None
    if p0 == 0:
        m = chunks[0] | (chunks[1] << 7) | (chunks[2] << 14)
    elif p0 == 1:
        low = (chunks[2] - 1) & 0x7F
        m = low | (chunks[0] << 7) | (chunks[1] << 14)
    else:
        low = (chunks[1] | (chunks[2] << 7)) - 1
        low &= 0x3FFF
        m = low | (chunks[0] << 14)
    j0 = 3 * m + p0
    if j0 > PAGE_SIZE - 4:
        return None
    return j0


def pos_difference(pos_a, pos_b):
    """(pos_b - pos_a) mod 511 for two 9-bit table positions."""
    return (pos_b - pos_a) % SEQUENCE_LENGTH


# ----------------------------------------------------------------------------
# Page pattern
# ----------------------------------------------------------------------------

# Direction codes: 0 right (+u), 1 up (-v), 2 left (-u), 3 down (+v)
DIRECTION_VECTORS = ((1.0, 0.0), (0.0, -1.0), (-1.0, 0.0), (0.0, 1.0))


class Page:
    def __init__(self, xcoef=XCOEF_DEFAULT, ycoef=YCOEF_DEFAULT):
        self.xcoef = xcoef
        self.ycoef = ycoef
        self.xseq = main_sequence(*coef_fields(xcoef))
        self.yseq = main_sequence(*coef_fields(ycoef))

    def x_bit(self, col, row):
        return self.xseq[(shift(col) + row) % SEQUENCE_LENGTH]

    def y_bit(self, col, row):
        return self.yseq[(shift(row) + col) % SEQUENCE_LENGTH]

    def symbol(self, col, row):
        return self.x_bit(col, row) | (self.y_bit(col, row) << 1)


# ----------------------------------------------------------------------------
# Pen pose geometry
# ----------------------------------------------------------------------------

IMAGE_SIZE = 128
IMAGE_CENTRE = 64.0
FOCAL_PX = 180.0
OFFSET_FRACTION = 1.0 / 6.0


@dataclass
class Pose:
    """col, row: page grid point nearest the image centre. centre_u, centre_v:
    position of the image centre from that grid point, in grid units along the
    page's columns and rows. angle: counter-clockwise turn of the pattern as
    seen in the image, degrees. spacing: pixels per grid unit at the image
    centre along the tilt axis. tilt: pen tilt in degrees about an axis in
    the image plane at tilt_axis degrees from image +x."""
    col: int
    row: int
    angle: float = 0.0
    spacing: float = 12.0
    centre_u: float = 0.0
    centre_v: float = 0.0
    tilt: float = 0.0
    tilt_axis: float = 0.0
    offset: float = OFFSET_FRACTION
    noise: float = 0.0
    missing: float = 0.0
    seed: int = 1


@dataclass
class Dot:
    x: float
    y: float
    col: int
    row: int
    code: int


@dataclass
class PoseDots:
    dots: list = field(default_factory=list)
    anchor: int = -1
    anchor_margin: float = 0.0

    @property
    def anchor_dot(self):
        return self.dots[self.anchor] if self.anchor >= 0 else None


def project(pose, gu, gv):
    """Image position (x, y) of page point (gu, gv), in grid units from the
    image centre's page position."""
    angle = math.radians(pose.angle)
    cos_a = math.cos(angle)
    sin_a = math.sin(angle)

    # Turn counter-clockwise on screen, y down
    px = pose.spacing * (cos_a * gu + sin_a * gv)
    py = pose.spacing * (-sin_a * gu + cos_a * gv)

    axis = math.radians(pose.tilt_axis)
    ex, ey = math.cos(axis), math.sin(axis)
    along = px * ex + py * ey
    across = -px * ey + py * ex
    tilt = math.radians(pose.tilt)
    depth = across * math.sin(tilt)
    across *= math.cos(tilt)
    scale = FOCAL_PX / (FOCAL_PX + depth)
    x = IMAGE_CENTRE + scale * (along * ex - across * ey)
    y = IMAGE_CENTRE + scale * (along * ey + across * ex)
    return x, y


def pose_dots(pose, page=None, margin=4.0, reach=9):
    """Dots of the page seen in the image at this pose, with the index of the
    dot nearest the image centre. Dots whose centre lies up to margin pixels
    outside the image are kept, because a renderer draws their visible part."""
    if page is None:
        page = Page()
    rng = random.Random(pose.seed)
    result = PoseDots()

    for dv in range(-reach, reach + 1):
        for du in range(-reach, reach + 1):
            col = pose.col + du
            row = pose.row + dv
            if not (0 <= col < PAGE_SIZE and 0 <= row < PAGE_SIZE):
                continue
            code = page.symbol(col, row)
            ox, oy = DIRECTION_VECTORS[code]
            gu = du + pose.offset * ox - pose.centre_u
            gv = dv + pose.offset * oy - pose.centre_v
            x, y = project(pose, gu, gv)
            if pose.noise > 0.0:
                x += rng.gauss(0.0, pose.noise)
                y += rng.gauss(0.0, pose.noise)
            if not (-margin <= x <= IMAGE_SIZE - 1 + margin):
                continue
            if not (-margin <= y <= IMAGE_SIZE - 1 + margin):
                continue
            if pose.missing > 0.0 and rng.random() < pose.missing:
                continue
            result.dots.append(Dot(x, y, col, row, code))

    # Anchor by distance to the image centre
    ranked = sorted(range(len(result.dots)),
                    key=lambda k: math.hypot(result.dots[k].x - IMAGE_CENTRE,
                                             result.dots[k].y - IMAGE_CENTRE))
    if ranked:
        result.anchor = ranked[0]
    if len(ranked) > 1:
        first = result.dots[ranked[0]]
        second = result.dots[ranked[1]]
        result.anchor_margin = (
            math.hypot(second.x - IMAGE_CENTRE, second.y - IMAGE_CENTRE)
            - math.hypot(first.x - IMAGE_CENTRE, first.y - IMAGE_CENTRE))
    return result


def random_pose(rng, col=None, row=None, angle=None, spacing=None,
                tilt_max=25.0, noise=0.2):
    """Pose away from the page edges with a random sub-grid centre."""
    if col is None:
        col = rng.randrange(16, PAGE_SIZE - 16)
    if row is None:
        row = rng.randrange(16, PAGE_SIZE - 16)
    return Pose(
        col=col,
        row=row,
        angle=rng.uniform(0.0, 360.0) if angle is None else angle,
        spacing=rng.uniform(11.0, 13.2) if spacing is None else spacing,
        centre_u=rng.uniform(-0.3, 0.3),
        centre_v=rng.uniform(-0.3, 0.3),
        tilt=rng.uniform(0.0, tilt_max),
        tilt_axis=rng.uniform(0.0, 180.0),
        noise=noise,
        seed=rng.randrange(1 << 30))


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def self_check(samples=20000, seed=7):
    rng = random.Random(seed)
    failures = []

    # Sequences and tables
    for coef in (XCOEF_DEFAULT, YCOEF_DEFAULT):
        taps, seed_value = coef_fields(coef)
        if not is_primitive(taps, seed_value):
            failures.append(f"taps {taps:#05x} not primitive")
        sequence = main_sequence(taps, seed_value)
        table = build_table(coef)
        for start in range(SEQUENCE_LENGTH):
            word = table[window_at(sequence, start)]
            if word != (1 << 9) | start:
                failures.append(f"table {coef:#07x} window {start}")
                break
        if table[0] != 0:
            failures.append("all-zero window marked valid")

    # Every sampled line decodes
    starts = [rng.randrange(PAGE_SIZE - 3) for _ in range(samples)]
    starts += [0, 1, 2, PAGE_SIZE - 6, PAGE_SIZE - 5, PAGE_SIZE - 4]
    for j in starts:
        diffs = [(shift(j + k + 1) - shift(j + k)) % SEQUENCE_LENGTH for k in range(3)]
        if decode_differences(*diffs) != j:
            failures.append(f"line {j} decodes to {decode_differences(*diffs)}")

    # Illegal differences are refused
    refused = [(384, 0, 128), (0, 128, 400), (0, 0, 0), (128, 0, 256),
               (256, 128, 0), (0, 256, 128), (300, 0, 128)]
    for diffs in refused:
        if decode_differences(*diffs) is not None:
            failures.append(f"illegal {diffs} accepted")
    return failures


if __name__ == "__main__":
    problems = self_check()
    for line in problems[:20]:
        print("FAIL", line)
    print("page self-check", "FAIL" if problems else "PASS")
    raise SystemExit(1 if problems else 0)
