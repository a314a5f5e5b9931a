# ============================================================================
# gridfit.py: bit-exact grid fitter and dot mapping
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

MAX_KEPT = 100
MIN_DOTS = 8
CENTRE = 0x8000
INDEX_LIMIT = 10

# Stage table: radius, projective, compensated, tolerance
STAGES = (
    (2, False, False, 90),
    (3, True, False, 90),
    (5, True, False, 90),
    (15, True, False, 90),
    (15, True, True, 320),
)
MIN_USED = (4, 8, 8, 8, 8)

# The compensated stage leaves out a dot whose two offsets differ by less
# than this (1/256 grid unit), since its printed direction is not known
DIRECTION_MARGIN = 16

# Reference directions for the eight octants of the fourth-power sum,
# 127 * (cos, sin) of (22.5 + 45 k) / 4 degrees
REFERENCE = ((126, 12), (122, 37), (112, 60), (98, 81),
             (81, 98), (60, 112), (37, 122), (12, 126))

# Floating-point constants (mantissa, exponent)
INIT_SCALE = (27768, -13)       # 4 / 1.18
SIXTH = (21845, -17)            # 1 / 6

# Map coefficient formats (fraction bits)
COEF_FRACTION = (17, 17, 12, 17, 17, 12, 21, 21)


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def significant_bits(value):
    """Smallest n with -2^n <= value < 2^n."""
    return (value if value >= 0 else ~value).bit_length()


# ----------------------------------------------------------------------------
# Floating point: 16-bit two's complement mantissa, exponent, value m * 2^e
# ----------------------------------------------------------------------------

ZERO = (0, 0)


def fp_norm(value, exponent):
    if value == 0:
        return ZERO
    shift = significant_bits(value) - 15
    if shift > 0:
        return value >> shift, exponent + shift
    return value << -shift, exponent + shift


def fp_fma(addend, left, right, negate=False):
    """addend + left * right (or minus), aligned to the larger exponent with
    the smaller operand's low bits dropped."""
    product = left[0] * right[0]
    if negate:
        product = -product
    product_exp = left[1] + right[1]
    wide = addend[0] << 15
    wide_exp = addend[1] - 15
    if product == 0:
        return fp_norm(wide, wide_exp)
    if wide == 0:
        return fp_norm(product, product_exp)
    if product_exp >= wide_exp:
        distance = min(product_exp - wide_exp, 31)
        total = product + (wide >> distance)
        return fp_norm(total, product_exp)
    distance = min(wide_exp - product_exp, 31)
    total = wide + (product >> distance)
    return fp_norm(total, wide_exp)


def fp_mul(left, right, negate=False):
    return fp_fma(ZERO, left, right, negate)


def fp_recip(value):
    mantissa, exponent = value
    if mantissa >= 0:
        return fp_norm((1 << 29) // mantissa, -29 - exponent)
    return fp_norm(-((1 << 29) // -mantissa), -29 - exponent)


def fp_to_fix(value, fraction):
    """Fixed-point value with the given fraction bits, 16-bit saturated, and
    whether it saturated."""
    mantissa, exponent = value
    shift = exponent + fraction
    if shift >= 0:
        if shift > 16:
            result = (1 << 40) if mantissa > 0 else (-(1 << 40) if mantissa < 0 else 0)
        else:
            result = mantissa << shift
    else:
        result = mantissa >> min(-shift, 31)
    clipped = saturate(result, 16)
    return clipped, clipped != result


# ----------------------------------------------------------------------------
# Dot words and lanes
# ----------------------------------------------------------------------------

def dot_x(word):
    return word & 0xFFFF


def dot_y(word):
    return (word >> 16) & 0xFFFF


def dot_field(word):
    return (word >> 32) & 0xFFFF


def with_field(word, value):
    return (word & 0xFFFFFFFF) | ((value & 0xFFFF) << 32)


def lane_write(acc, shift):
    """Lane register write: arithmetic shift, 16-bit saturation."""
    return saturate(acc >> shift, 16)


def negated(value):
    """Lane operand negation, which wraps at -2^15."""
    return signed(-value, 16)


def map_dot(coef, x_rel, y_rel):
    """Lane program of one map step. The perspective divide uses
    1 / (1 + e) ~ (1 - e)(1 + e^2), which is within e^4 for the |e| < 0.3
    that a 25 degree tilt gives. Returns (u, v) in Q8.8."""
    h1, h2, h3, h4, h5, h6, h7, h8 = coef
    one = 1 << 14
    unit = 1 << 12

    error = lane_write(x_rel * h7 + y_rel * h8, 14)
    numer_u = lane_write(x_rel * h1 + y_rel * h2 + unit * h3, 13)
    first = lane_write(one * one + negated(error) * one, 15)
    second = lane_write(error * error + one * one, 15)
    numer_v = lane_write(x_rel * h4 + y_rel * h5 + unit * h6, 13)
    recip = lane_write(first * second, 13)
    u = lane_write(numer_u * recip, 16)
    v = lane_write(numer_v * recip, 16)
    return u, v


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

@dataclass
class Fit:
    maps: list = field(default_factory=list)
    fit_ok: bool = False
    kept: int = 0
    anchor: int = -1
    coef: tuple = ()
    reason: str = ""
    used: list = field(default_factory=list)
    bank: list = field(default_factory=list)


class FitFail(Exception):
    pass


# ----------------------------------------------------------------------------
# Grid fitter
# ----------------------------------------------------------------------------

class GridFit:
    def __init__(self, words, dot_count):
        self.bank = [0] * 256
        for address, word in enumerate(words[:256]):
            self.bank[address] = word & ((1 << 48) - 1)
        self.dot_count = min(dot_count, 256)
        self.kept = 0
        self.anchor = 0
        self.used = []

    # Dots nearest the centre

    @staticmethod
    def ring(word):
        return max(abs((dot_x(word) >> 9) - 64), abs((dot_y(word) >> 9) - 64))

    def select(self):
        count = self.dot_count
        if count <= MAX_KEPT:
            self.kept = count
            return
        rings = [self.ring(self.bank[a]) for a in range(count)]
        limit = 0
        for bit in range(6, -1, -1):
            trial = limit | (1 << bit)
            if sum(1 for r in rings if r < trial) <= MAX_KEPT:
                limit = trial
        inside = sum(1 for r in rings if r < limit)
        write = 0
        edge_left = MAX_KEPT - inside
        for address in range(count):
            r = rings[address]
            keep = r < limit
            if r == limit and edge_left > 0:
                keep = True
                edge_left -= 1
            if keep:
                self.bank[write] = self.bank[address]
                write += 1
        self.kept = write

    # Anchor by exact squared distance

    def find_anchor(self):
        best = None
        for address in range(self.kept):
            word = self.bank[address]
            dx = (dot_x(word) >> 1) - (CENTRE >> 1)
            dy = (dot_y(word) >> 1) - (CENTRE >> 1)
            distance = dx * dx + dy * dy
            if best is None or distance < best:
                best = distance
                self.anchor = address

    # Nearest neighbour of each dot

    @staticmethod
    def octagon(dx, dy):
        big = max(abs(dx), abs(dy))
        small = min(abs(dx), abs(dy))
        return big + (small >> 2) + (small >> 3)

    def neighbours(self):
        points = [(dot_x(self.bank[a]), dot_y(self.bank[a])) for a in range(self.kept)]
        for query in range(self.kept):
            qx, qy = points[query]
            best = None
            vector = (0, 0)
            for other in range(self.kept):
                if other == query:
                    continue
                dx = (points[other][0] - qx) >> 3
                dy = (points[other][1] - qy) >> 3
                distance = self.octagon(dx, dy)
                if best is None or distance < best:
                    best = distance
                    vector = (dx, dy)
            a = max(-127, min(127, vector[0] >> 4))
            b = max(-127, min(127, vector[1] >> 4))
            self.bank[query] = with_field(self.bank[query], ((b & 0xFF) << 8) | (a & 0xFF))

    def vectors(self):
        result = []
        for address in range(self.kept):
            value = dot_field(self.bank[address])
            result.append((signed(value, 8), signed(value >> 8, 8)))
        return result

    # Grid directions

    def reference(self, vectors):
        """Octant of the fourth-power sum: with c = a^2 - b^2 and d = 2ab,
        p = sum(c^2 - d^2) and q = 2 sum(c d) are the parts of sum (a + ib)^4."""
        p = half_q = 0
        for a, b in vectors:
            c = a * a - b * b
            d = 2 * a * b
            p += c * c - d * d
            half_q += c * d
        q = 2 * half_q
        if q >= 0:
            if p > 0:
                octant = 0 if q < p else 1
            else:
                octant = 2 if q > -p else 3
        else:
            if p < 0:
                octant = 4 if q > p else 5
            else:
                octant = 6 if -q > p else 7
        return REFERENCE[octant]

    @staticmethod
    def fold(vectors, ref, strict):
        rx, ry = ref
        u_sum = [0, 0]
        v_sum = [0, 0]
        u_count = v_count = 0
        for a, b in vectors:
            if a == 0 and b == 0:
                continue
            along = a * rx + b * ry
            across = b * rx - a * ry
            if abs(along) >= abs(across):
                if strict and abs(along) < 2 * abs(across):
                    continue
                sign = 1 if along >= 0 else -1
                u_sum[0] += sign * a
                u_sum[1] += sign * b
                u_count += 1
            else:
                if strict and abs(across) < 2 * abs(along):
                    continue
                sign = 1 if across >= 0 else -1
                v_sum[0] += sign * a
                v_sum[1] += sign * b
                v_count += 1
        return u_sum, u_count, v_sum, v_count

    @staticmethod
    def shrink(vector):
        shift = 0
        while max(abs(vector[0] >> shift), abs(vector[1] >> shift)) > 127:
            shift += 1
        return vector[0] >> shift, vector[1] >> shift

    def directions(self):
        vectors = self.vectors()
        ref = self.reference(vectors)
        u_sum, u_count, v_sum, v_count = self.fold(vectors, ref, False)
        if u_count == 0:
            raise FitFail("no first fold")
        ref = self.shrink(u_sum)
        u_sum, u_count, v_sum, v_count = self.fold(vectors, ref, True)
        if u_count == 0 or v_count == 0:
            raise FitFail("no second fold")

        # Quarter turn from the first direction's cone, so that u lies
        # within (-45, 45] degrees of image +x
        if u_sum[0] * v_sum[1] - u_sum[1] * v_sum[0] < 0:
            v_sum = [-v_sum[0], -v_sum[1]]
        x, y = u_sum
        if -x < y <= x:
            turn = 0
        elif y > x and y >= -x:
            turn = 1
        elif y < -x and y >= x:
            turn = 2
        else:
            turn = 3
        minus_u = [-u_sum[0], -u_sum[1]]
        minus_v = [-v_sum[0], -v_sum[1]]
        u_vec, u_n, v_vec, v_n = (
            (u_sum, u_count, v_sum, v_count),
            (minus_v, v_count, u_sum, u_count),
            (minus_u, u_count, minus_v, v_count),
            (v_sum, v_count, minus_u, u_count),
        )[turn]
        return u_vec, u_n, v_vec, v_n

    def initial_coef(self, u_vec, u_n, v_vec, v_n):
        ux = fp_norm(u_vec[0], 0)
        uy = fp_norm(u_vec[1], 0)
        vx = fp_norm(v_vec[0], 0)
        vy = fp_norm(v_vec[1], 0)
        cross = fp_fma(fp_mul(ux, vy), uy, vx, negate=True)
        if cross[0] <= 0:
            raise FitFail("degenerate axes")
        scale = fp_mul(fp_recip(cross), INIT_SCALE)
        scale_u = fp_mul(scale, fp_norm(u_n, 0))
        scale_v = fp_mul(scale, fp_norm(v_n, 0))
        values = [fp_mul(scale_u, vy), fp_mul(scale_u, vx, negate=True), ZERO,
                  fp_mul(scale_v, uy, negate=True), fp_mul(scale_v, ux), ZERO, ZERO, ZERO]
        return self.to_coef(values)

    @staticmethod
    def to_coef(values):
        coef = []
        for value, fraction in zip(values, COEF_FRACTION):
            fixed, clipped = fp_to_fix(value, fraction)
            if clipped:
                raise FitFail("coefficient range")
            coef.append(fixed)
        return tuple(coef)

    # Grid point assignment

    def relative(self, address):
        word = self.bank[address]
        anchor = self.bank[self.anchor]
        x_rel = (dot_x(word) - dot_x(anchor)) >> 2
        y_rel = (dot_y(word) - dot_y(anchor)) >> 2
        return x_rel, y_rel

    def assign(self, coef, stage):
        radius, _, compensated, tolerance = STAGES[stage]
        used = 0
        for address in range(self.kept):
            u, v = map_dot(coef, *self.relative(address))
            index_u = (u + 128) >> 8
            index_v = (v + 128) >> 8
            frac_u = u - (index_u << 8)
            frac_v = v - (index_v << 8)
            target_u = 6 * index_u
            target_v = 6 * index_v
            if compensated:
                if abs(frac_u) >= abs(frac_v):
                    target_u += (frac_u > 0) - (frac_u < 0)
                else:
                    target_v += (frac_v > 0) - (frac_v < 0)
                fits = (abs(6 * u - 256 * target_u) <= tolerance
                        and abs(6 * v - 256 * target_v) <= tolerance
                        and abs(abs(frac_u) - abs(frac_v)) >= DIRECTION_MARGIN)
            else:
                fits = abs(frac_u) <= tolerance and abs(frac_v) <= tolerance
            inside = abs(index_u) <= radius and abs(index_v) <= radius
            valid = abs(index_u) <= INDEX_LIMIT and abs(index_v) <= INDEX_LIMIT
            use = fits and inside and valid
            if not valid:
                target_u = target_v = 0
            used += use
            value = (use << 15) | ((target_v & 0x7F) << 7) | (target_u & 0x7F)
            self.bank[address] = with_field(self.bank[address], value)
        return used

    # Normal equations

    def features(self, address):
        x_rel, y_rel = self.relative(address)
        value = dot_field(self.bank[address])
        target_u = signed(value, 7)
        target_v = signed(value >> 7, 7)
        use = value >> 15
        return {
            "1": 1, "x": x_rel, "y": y_rel, "u": target_u, "v": target_v,
            "xu": (x_rel * target_u) >> 5, "yu": (y_rel * target_u) >> 5,
            "xv": (x_rel * target_v) >> 5, "yv": (y_rel * target_v) >> 5,
        }, use

    def sums(self, table):
        totals = {}
        for name, terms in table:
            totals[name] = 0
        for address in range(self.kept):
            feature, use = self.features(address)
            if not use:
                continue
            for name, terms in table:
                totals[name] += sum(feature[a] * feature[b] for a, b in terms)
        for name, total in totals.items():
            assert -(1 << 39) <= total < (1 << 39), name
        return totals

    # Elimination

    @staticmethod
    def eliminate(matrix, size, columns):
        """Symmetric elimination without pivoting on the upper triangle,
        then back substitution. matrix[q][c] for c >= q."""
        for p in range(size):
            pivot = matrix[p][p]
            if pivot[0] <= 0:
                raise FitFail("pivot")
            inverse = fp_recip(pivot)
            matrix[p][p] = inverse
            for q in range(p + 1, size):
                factor = fp_mul(matrix[p][q], inverse)
                for c in range(q, size + columns):
                    matrix[q][c] = fp_fma(matrix[q][c], factor, matrix[p][c], negate=True)
        # Back substitution by columns: each solved unknown is taken out of
        # the right sides above it
        solution = [[matrix[p][size + k] for k in range(columns)] for p in range(size)]
        for c in range(size - 1, -1, -1):
            for k in range(columns):
                solution[c][k] = fp_mul(solution[c][k], matrix[c][c])
            for p in range(c):
                for k in range(columns):
                    solution[p][k] = fp_fma(solution[p][k], matrix[p][c], solution[c][k], negate=True)
        return solution

    def solve_affine(self, used):
        s = self.sums(AFFINE_SUMS)
        n = fp_norm(used, 0)
        xx = fp_norm(s["xx"], -14)
        xy = fp_norm(s["xy"], -14)
        yy = fp_norm(s["yy"], -14)
        x1 = fp_norm(s["x"], -7)
        y1 = fp_norm(s["y"], -7)
        matrix = [
            [xx, xy, x1, fp_norm(s["xu"], -2), fp_norm(s["xv"], -2)],
            [None, yy, y1, fp_norm(s["yu"], -2), fp_norm(s["yv"], -2)],
            [None, None, n, fp_norm(s["u"], 0), fp_norm(s["v"], 0)],
        ]
        solution = self.eliminate(matrix, 3, 2)
        values = [solution[0][0], solution[1][0], solution[2][0],
                  solution[0][1], solution[1][1], solution[2][1], ZERO, ZERO]
        return self.to_coef([fp_mul(v, SIXTH) for v in values[:6]] + [ZERO, ZERO])

    def solve_projective(self, used):
        s = self.sums(PROJECTIVE_SUMS)
        n = fp_norm(used, 0)

        def f(name, exponent, negate=False):
            return fp_norm(-s[name] if negate else s[name], exponent)

        xx, xy, yy = f("xx", -14), f("xy", -14), f("yy", -14)
        x1, y1 = f("x", -7), f("y", -7)
        matrix = [
            [xx, xy, x1, ZERO, ZERO, ZERO, f("x_xu", -9, True), f("x_yu", -9, True), f("xu", -2)],
            [None, yy, y1, ZERO, ZERO, ZERO, f("x_yu", -9, True), f("y_yu", -9, True), f("yu", -2)],
            [None, None, n, ZERO, ZERO, ZERO, f("xu", -2, True), f("yu", -2, True), f("u", 0)],
            [None, None, None, xx, xy, x1, f("x_xv", -9, True), f("x_yv", -9, True), f("xv", -2)],
            [None, None, None, None, yy, y1, f("x_yv", -9, True), f("y_yv", -9, True), f("yv", -2)],
            [None, None, None, None, None, n, f("xv", -2, True), f("yv", -2, True), f("v", 0)],
            [None] * 6 + [f("d_xx", -4), f("d_xy", -4), f("b_x", -2, True)],
            [None] * 7 + [f("d_yy", -4), f("b_y", -2, True)],
        ]
        solution = self.eliminate(matrix, 8, 1)
        values = [fp_mul(solution[k][0], SIXTH) for k in range(6)]
        values += [solution[6][0], solution[7][0]]
        return self.to_coef(values)

    # Whole fit

    def run(self):
        result = Fit()
        try:
            self.select()
            result.kept = self.kept
            if self.kept < MIN_DOTS:
                raise FitFail("too few dots")
            self.find_anchor()
            result.anchor = self.anchor
            self.neighbours()
            coef = self.initial_coef(*self.directions())
            for stage, (_, projective, _, _) in enumerate(STAGES):
                used = self.assign(coef, stage)
                self.used.append(used)
                if used < MIN_USED[stage]:
                    raise FitFail(f"stage {stage} used {used}")
                # The last fit must hold at least 11/16 of the kept dots
                if stage == len(STAGES) - 1 and 16 * used < 11 * self.kept:
                    raise FitFail(f"last stage used {used} of {self.kept}")
                coef = self.solve_projective(used) if projective else self.solve_affine(used)
        except FitFail as failure:
            result.reason = str(failure)
            result.used = self.used
            result.bank = self.bank
            return result

        # Anchor's grid point becomes (0, 0)
        coef = list(coef)
        coef[2] -= ((coef[2] + 2048) >> 12) << 12
        coef[5] -= ((coef[5] + 2048) >> 12) << 12
        result.coef = tuple(coef)
        result.maps = [map_dot(coef, *self.relative(a)) for a in range(self.kept)]
        result.fit_ok = True
        result.used = self.used
        result.bank = self.bank
        return result


AFFINE_SUMS = (
    ("xx", (("x", "x"),)), ("xy", (("x", "y"),)), ("yy", (("y", "y"),)),
    ("x", (("x", "1"),)), ("y", (("y", "1"),)),
    ("xu", (("xu", "1"),)), ("yu", (("yu", "1"),)), ("u", (("u", "1"),)),
    ("xv", (("xv", "1"),)), ("yv", (("yv", "1"),)), ("v", (("v", "1"),)),
)

PROJECTIVE_SUMS = AFFINE_SUMS + (
    ("x_xu", (("x", "xu"),)), ("x_yu", (("x", "yu"),)), ("y_yu", (("y", "yu"),)),
    ("x_xv", (("x", "xv"),)), ("x_yv", (("x", "yv"),)), ("y_yv", (("y", "yv"),)),
    ("d_xx", (("xu", "xu"), ("xv", "xv"))), ("d_xy", (("xu", "yu"), ("xv", "yv"))),
    ("d_yy", (("yu", "yu"), ("yv", "yv"))),
    ("b_x", (("xu", "u"), ("xv", "v"))), ("b_y", (("yu", "u"), ("yv", "v"))),
)


def fit(words, dot_count):
    """Grid fit of a dot list: dot words {weight, y, x} as the dot bank holds them."""
    return GridFit(words, dot_count).run()
