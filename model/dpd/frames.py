# ============================================================================
# frames.py: synthetic sensor frames of the dot pattern
# ============================================================================

import math
import random
from dataclasses import dataclass

IMAGE_SIZE = 128


@dataclass
class Style:
    """Paper, dot and disturbance settings of one rendered frame. Levels are
    8-bit pixel values, lengths are pixels."""
    paper: float = 205.0
    gradient: float = 24.0
    vignette: float = 12.0
    radius: float = 1.7
    darkness: float = 120.0
    noise: float = 0.0
    speckle: int = 0
    speckle_darkness: float = 50.0
    large_dots: int = 0
    large_radius: float = 5.0
    large_darkness: float = 190.0


@dataclass
class Spot:
    x: float
    y: float
    radius: float
    darkness: float


# ----------------------------------------------------------------------------
# Dot list
# ----------------------------------------------------------------------------

def as_spot(dot, style):
    """Accept a page dot (attributes x and y), a tuple (x, y) or a tuple
    (x, y, radius, darkness)."""
    if isinstance(dot, Spot):
        return dot
    if hasattr(dot, "x") and hasattr(dot, "y"):
        return Spot(float(dot.x), float(dot.y), style.radius, style.darkness)
    if len(dot) == 2:
        return Spot(float(dot[0]), float(dot[1]), style.radius, style.darkness)
    return Spot(float(dot[0]), float(dot[1]), float(dot[2]), float(dot[3]))


def disturbance_spots(style, rng):
    spots = []
    for _ in range(style.speckle):
        spots.append(Spot(rng.uniform(0.0, IMAGE_SIZE - 1.0),
                          rng.uniform(0.0, IMAGE_SIZE - 1.0),
                          rng.uniform(0.4, 0.9),
                          style.speckle_darkness * rng.uniform(0.6, 1.2)))
    for _ in range(style.large_dots):
        spots.append(Spot(rng.uniform(24.0, IMAGE_SIZE - 25.0),
                          rng.uniform(24.0, IMAGE_SIZE - 25.0),
                          style.large_radius,
                          style.large_darkness))
    return spots


# ----------------------------------------------------------------------------
# Paper
# ----------------------------------------------------------------------------

def paper_plane(style, rng):
    """Smooth illumination: a linear gradient in a random direction and a
    darkening towards the corners, as the pen's LED gives."""
    angle = rng.uniform(0.0, 2.0 * math.pi)
    gx = math.cos(angle) * style.gradient / IMAGE_SIZE
    gy = math.sin(angle) * style.gradient / IMAGE_SIZE
    centre = (IMAGE_SIZE - 1) / 2.0
    reach = centre * centre * 2.0
    plane = []
    for y in range(IMAGE_SIZE):
        row = []
        for x in range(IMAGE_SIZE):
            radial = ((x - centre) ** 2 + (y - centre) ** 2) / reach
            row.append(style.paper + gx * (x - centre) + gy * (y - centre)
                       - style.vignette * radial)
        plane.append(row)
    return plane


# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

def coverage(distance, radius):
    """Share of a pixel inside a disc, with a one-pixel linear edge."""
    return min(1.0, max(0.0, radius + 0.5 - distance))


def render(dots, seed=1, style=None):
    """Render a 128x128 frame, rows of 8-bit values, from a dot list. Every
    random choice (gradient direction, noise, speckle, large dots) follows
    from seed, so one seed always gives one image."""
    if style is None:
        style = Style()
    rng = random.Random(seed)
    plane = paper_plane(style, rng)
    shade = [[0.0] * IMAGE_SIZE for _ in range(IMAGE_SIZE)]

    # Dots, darkest cover wins where two overlap
    spots = [as_spot(dot, style) for dot in dots] + disturbance_spots(style, rng)
    for spot in spots:
        reach = int(math.ceil(spot.radius + 1.0))
        x_low = max(0, int(math.floor(spot.x)) - reach)
        x_high = min(IMAGE_SIZE - 1, int(math.floor(spot.x)) + reach + 1)
        y_low = max(0, int(math.floor(spot.y)) - reach)
        y_high = min(IMAGE_SIZE - 1, int(math.floor(spot.y)) + reach + 1)
        for y in range(y_low, y_high + 1):
            for x in range(x_low, x_high + 1):
                amount = spot.darkness * coverage(
                    math.hypot(x - spot.x, y - spot.y), spot.radius)
                if amount > shade[y][x]:
                    shade[y][x] = amount

    # Sensor noise and quantisation
    image = []
    for y in range(IMAGE_SIZE):
        row = []
        for x in range(IMAGE_SIZE):
            value = plane[y][x] - shade[y][x]
            if style.noise > 0.0:
                value += rng.gauss(0.0, style.noise)
            row.append(min(255, max(0, int(round(value)))))
        image.append(row)
    return image


def render_pose(pose, page=None, seed=None, style=None):
    """Render the dots that a pen pose sees (page.pose_dots), with the pose's
    own seed unless another is given."""
    from .page import pose_dots
    seen = pose_dots(pose, page)
    return render(seen.dots, pose.seed if seed is None else seed, style)


# ----------------------------------------------------------------------------
# Sampled discs
# ----------------------------------------------------------------------------

def render_sampled(dots, radius, paper, ink):
    """Flat paper with sharp discs. A pixel is darkened by (ink n + 8) / 16,
    in integers, for each disc, where n counts which of its 4x4 sample
    points lie inside the disc. Dots whose centre lies more than 4 px
    outside the image are not drawn."""
    image = [[paper] * IMAGE_SIZE for _ in range(IMAGE_SIZE)]
    samples = [(-0.375 + 0.25 * b, -0.375 + 0.25 * a) for a in range(4) for b in range(4)]
    for x, y in dots:
        if not (-4.0 <= x <= IMAGE_SIZE - 1 + 4.0 and -4.0 <= y <= IMAGE_SIZE - 1 + 4.0):
            continue
        reach = int(math.ceil(radius)) + 1
        for row in range(max(0, int(math.floor(y)) - reach), min(IMAGE_SIZE, int(math.floor(y)) + reach + 1)):
            for col in range(max(0, int(math.floor(x)) - reach), min(IMAGE_SIZE, int(math.floor(x)) + reach + 1)):
                inside = sum(1 for dx, dy in samples
                             if (col + dx - x) ** 2 + (row + dy - y) ** 2 < radius * radius)
                image[row][col] = max(0, image[row][col] - (ink * inside + 8) // 16)
    return image


def printed_dots(col, row, spacing, angle, centre_x, centre_y, page=None, reach=12):
    """Image positions of the printed dots of page grid points (col + u,
    row + v), u and v from -reach to reach, on a pose without tilt. angle is
    the pattern's turn in radians; (centre_x, centre_y) is the image position
    of grid point (col, row). Returns (x, y, col, row, code) tuples."""
    from .page import DIRECTION_VECTORS, OFFSET_FRACTION, Page
    if page is None:
        page = Page()
    cos_a = math.cos(angle)
    sin_a = math.sin(angle)
    dots = []
    for v in range(-reach, reach + 1):
        for u in range(-reach, reach + 1):
            code = page.symbol(col + u, row + v)
            ox, oy = DIRECTION_VECTORS[code]
            gu = u + OFFSET_FRACTION * ox
            gv = v + OFFSET_FRACTION * oy
            x = centre_x + spacing * (cos_a * gu + sin_a * gv)
            y = centre_y + spacing * (-sin_a * gu + cos_a * gv)
            dots.append((x, y, col + u, row + v, code))
    return dots


def flat_bytes(image):
    """Pixels in sensor order: row 0 first, column 0 first within a row."""
    return [value for row in image for value in row]


def hex_lines(image):
    """One pixel a line, two hex digits, in sensor order ($readmemh)."""
    return ["%02x" % value for value in flat_bytes(image)]


def regular_grid(spacing=12.0, angle=0.0, origin=(64.0, 64.0), reach=7):
    """Plain square grid of dots without offsets, for front-end cases."""
    turn = math.radians(angle)
    cos_a = math.cos(turn)
    sin_a = math.sin(turn)
    dots = []
    for v in range(-reach, reach + 1):
        for u in range(-reach, reach + 1):
            x = origin[0] + spacing * (cos_a * u + sin_a * v)
            y = origin[1] + spacing * (-sin_a * u + cos_a * v)
            if -3.0 <= x <= IMAGE_SIZE + 2.0 and -3.0 <= y <= IMAGE_SIZE + 2.0:
                dots.append((x, y))
    return dots
