# ============================================================================
# blob.py: blob extractor, labels, sums and centroids
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

IMAGE_SIZE = 128
LINE_SLOTS = IMAGE_SIZE + 1
LABELS = 256
BANK_WORDS = 256
WEIGHT_LIMIT = 8191
FRACTION_BITS = 9
CENTRE = 64


@dataclass
class Sums:
    weight: int = 0
    wx: int = 0
    wy: int = 0
    saturated: bool = False
    cut: bool = False

    def add(self, weight, wx, wy, saturated=False):
        """Adds sums with the extractor's saturation rule. A saturated
        target takes nothing more. An add that brings a saturated source, or
        that would take the weight sum past the limit, leaves the sums as
        they are and sets the flag."""
        if self.saturated:
            return
        if saturated or self.weight + weight > WEIGHT_LIMIT:
            self.saturated = True
            return
        self.weight += weight
        self.wx += wx
        self.wy += wy

    def add_sums(self, other):
        """Adds another label's or run's sums. The cut flag is taken
        whether or not the sums saturate."""
        self.cut = self.cut or other.cut
        self.add(other.weight, other.wx, other.wy, other.saturated)

    def copy(self):
        return Sums(self.weight, self.wx, self.wy, self.saturated, self.cut)


@dataclass
class Run:
    sums: Sums = field(default_factory=Sums)
    label: int = -1


@dataclass
class Result:
    dots: list
    count: int
    overflow: bool
    stats: dict

    def words(self):
        return [dot_word(*dot) for dot in self.dots]


def dot_word(x, y, weight):
    return (weight << 32) | (y << 16) | x


# ----------------------------------------------------------------------------
# Centroid and window
# ----------------------------------------------------------------------------

def centroid(sums):
    """Unsigned 7.9 centroid, truncated, or None for a zero weight sum."""
    if sums.weight == 0:
        return None
    x = (sums.wx << FRACTION_BITS) // sums.weight
    y = (sums.wy << FRACTION_BITS) // sums.weight
    return x, y


def in_window(value, window):
    offset = value - (CENTRE << FRACTION_BITS)
    return abs(offset) <= (window << FRACTION_BITS)


# ----------------------------------------------------------------------------
# Label pool
# ----------------------------------------------------------------------------

class LabelPool:
    """Labels are handed out in order while unused ones remain in the frame,
    then from the freed labels, last freed first."""

    def __init__(self):
        self.fresh = 0
        self.freed = []
        self.in_use = 0
        self.peak = 0

    def allocate(self):
        if self.fresh < LABELS:
            label = self.fresh
            self.fresh += 1
        else:
            label = self.freed.pop()
        self.in_use += 1
        self.peak = max(self.peak, self.in_use)
        return label

    def free(self, label):
        self.freed.append(label)
        self.in_use -= 1


# ----------------------------------------------------------------------------
# Labelling
# ----------------------------------------------------------------------------

def label_frame(dark, weight):
    """Runs the labelling over the planes, one line slot after each line and
    one blank line after the last, as the extractor does. Returns the closed
    labels' sums in closing order, and statistics."""
    rows = len(dark)
    blank = [0] * IMAGE_SIZE
    entries = {}
    pool = LabelPool()
    queue = deque()
    closed = []
    above = blank
    stats = {"merges": 0, "closes": 0, "saturated": 0, "queue_peak": 0}

    for row in range(rows + 1):
        line = dark[row] if row < rows else blank
        weights = weight[row] if row < rows else blank
        run = None

        for col in range(LINE_SLOTS):
            pixel = line[col] if col < IMAGE_SIZE else 0
            pixel_weight = weights[col] if (col < IMAGE_SIZE and pixel) else 0
            left = above[col - 1] if col >= 1 else 0
            middle = above[col] if col < IMAGE_SIZE else 0
            right = above[col + 1] if col + 1 < IMAGE_SIZE else 0

            # Touches of the line above
            touched = []
            if pixel:
                start = run is None
                if start:
                    run = Run()
                if start and (left or middle):
                    touched.append(queue[0])
                if right and not middle:
                    touched.append(queue[1] if (left or middle) else queue[0])

            loser = None
            for label in touched:
                if run.label < 0:
                    run.label = label
                elif label != run.label:
                    loser = label
                    survivor = run.label
                    for index, value in enumerate(queue):
                        if value == loser:
                            queue[index] = survivor
                    stats["merges"] += 1

            # Pixel, then the merged label's sums. A dark pixel in the
            # first line or in the first or last column cuts its blob.
            if pixel:
                if row == 0 or col == 0 or col == IMAGE_SIZE - 1:
                    run.sums.cut = True
                run.sums.add(pixel_weight, pixel_weight * col, pixel_weight * row)
            if loser is not None:
                run.sums.add_sums(entries.pop(loser))
                pool.free(loser)

            # Up-run that no later pixel can touch. A label that closes in
            # the blank line has a run in the frame's last line, so it is cut.
            if left and not middle:
                label = queue.popleft()
                held = label in queue or (run is not None and run.label == label)
                if not held:
                    sums = entries.pop(label)
                    if row == rows:
                        sums.cut = True
                    closed.append(sums)
                    pool.free(label)
                    stats["closes"] += 1

            # Run end
            if not pixel and run is not None:
                if run.label < 0:
                    label = pool.allocate()
                    entries[label] = run.sums.copy()
                else:
                    label = run.label
                    entries[label].add_sums(run.sums)
                queue.append(label)
                run = None

            stats["queue_peak"] = max(stats["queue_peak"], len(queue))

        above = line

    assert not queue and not entries
    stats["labels_peak"] = pool.peak
    stats["saturated"] = sum(1 for sums in closed if sums.saturated)
    stats["cut"] = sum(1 for sums in closed if sums.cut)
    return closed, stats


# ----------------------------------------------------------------------------
# Dot list
# ----------------------------------------------------------------------------

def extract(dark, weight, window):
    """Dot list of one frame, in bank order, from the dark and weight planes
    (lists of rows, row 0 first). window is the WINDOW register. A blob cut
    by an edge of the frame gives no dot, because the centroid of its visible
    part is not the dot's centre."""
    closed, stats = label_frame(dark, weight)
    dots = []
    overflow = False
    for sums in closed:
        position = centroid(sums)
        if position is None or sums.cut:
            continue
        x, y = position
        if not (in_window(x, window) and in_window(y, window)):
            continue
        if len(dots) < BANK_WORDS:
            dots.append((x, y, sums.weight))
        else:
            overflow = True
    return Result(dots, len(dots), overflow, stats)


def planes_from_stream(pixels):
    """Dark and weight planes from the front end's pixel stream."""
    rows = 1 + max((pixel.row for pixel in pixels), default=-1)
    dark = [[0] * IMAGE_SIZE for _ in range(rows)]
    weight = [[0] * IMAGE_SIZE for _ in range(rows)]
    for pixel in pixels:
        dark[pixel.row][pixel.col] = pixel.dark
        weight[pixel.row][pixel.col] = pixel.weight if pixel.dark else 0
    return dark, weight


def extract_stream(pixels, window):
    dark, weight = planes_from_stream(pixels)
    return extract(dark, weight, window)
