# ============================================================================
# frontend.py: pixel front end, background and threshold
# ============================================================================

from dataclasses import dataclass

IMAGE_SIZE = 128

# The background window of pixel (r, c) is rows r-3..r+4 and columns c-3..c+4,
# clipped at the frame's edges.
WINDOW_BEFORE = 3
WINDOW_AFTER = 4


@dataclass(frozen=True)
class Pixel:
    row: int
    col: int
    dark: int
    weight: int
    last_col: int


# ----------------------------------------------------------------------------
# Background
# ----------------------------------------------------------------------------

def window_max(values, index):
    low = max(0, index - WINDOW_BEFORE)
    high = min(len(values) - 1, index + WINDOW_AFTER)
    return max(values[low:high + 1])


def horizontal_max(line):
    return [window_max(line, col) for col in range(len(line))]


def background(image):
    """Separable maximum over the window, first along each line, then down
    each column of the filtered lines. A frame may have fewer than 128 lines;
    lines past the 128th are ignored, as the front end does."""
    lines = [list(line) for line in image[:IMAGE_SIZE]]
    filtered = [horizontal_max(line) for line in lines]
    result = []
    for row in range(len(filtered)):
        low = max(0, row - WINDOW_BEFORE)
        high = min(len(filtered) - 1, row + WINDOW_AFTER)
        result.append([max(filtered[line][col] for line in range(low, high + 1))
                       for col in range(len(filtered[row]))])
    return result


# ----------------------------------------------------------------------------
# Threshold
# ----------------------------------------------------------------------------

def classify(level, value, threshold):
    """Dark when the background exceeds the pixel by more than the
    threshold. The weight is half the difference, 7 bits."""
    contrast = level - value
    dark = 1 if contrast > threshold else 0
    weight = (contrast >> 1) if dark else 0
    return dark, weight


def planes(image, threshold):
    """Dark and weight planes, indexed [row][col]."""
    levels = background(image)
    dark_plane = []
    weight_plane = []
    for row, line in enumerate(image[:IMAGE_SIZE]):
        dark_row = []
        weight_row = []
        for col, value in enumerate(line):
            dark, weight = classify(levels[row][col], value, threshold & 0xFF)
            dark_row.append(dark)
            weight_row.append(weight)
        dark_plane.append(dark_row)
        weight_plane.append(weight_row)
    return dark_plane, weight_plane


def pixel_stream(image, threshold):
    """The front end's output stream for one frame, in order (row by row,
    column 0 first). px_frame_end follows the last entry."""
    dark_plane, weight_plane = planes(image, threshold)
    stream = []
    for row, line in enumerate(dark_plane):
        for col in range(len(line)):
            stream.append(Pixel(row, col, line[col], weight_plane[row][col],
                                1 if col == IMAGE_SIZE - 1 else 0))
    return stream


def stream_lines(image, threshold):
    """The stream as hex lines for a testbench, one pixel a line:
    row (2 digits), col (2), dark (1), weight (2), last_col (1)."""
    return ["%02x%02x%01x%02x%01x" % (p.row, p.col, p.dark, p.weight, p.last_col)
            for p in pixel_stream(image, threshold)]

