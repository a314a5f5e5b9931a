# ============================================================================
# chip.py: whole-chip reference model, frame to position
# ============================================================================

import random
from dataclasses import dataclass

from . import blob, frames, frontend, gridfit, page, seqdec
from .symread import SymbolMatrix, read_symbols

THRESH_DEFAULT = 0x20
WINDOW_DEFAULT = 0x40


@dataclass
class FrameResult:
    dot_count: int
    overflow: bool
    dots: blob.Result
    fit: gridfit.Fit
    matrix: SymbolMatrix
    result: seqdec.Result

    @property
    def status(self):
        return self.result.status

    @property
    def x(self):
        return self.result.x

    @property
    def y(self):
        return self.result.y

    def expected(self):
        """Values of a case's expected-results file, in order."""
        values = [self.dot_count, int(self.overflow), self.status, self.x, self.y]
        values += [self.matrix.row_word(row) for row in range(10)]
        return values


class Chip:
    """Register settings and tables of one chip."""

    def __init__(self, threshold=THRESH_DEFAULT, window=WINDOW_DEFAULT,
                 xcoef=page.XCOEF_DEFAULT, ycoef=page.YCOEF_DEFAULT):
        self.threshold = threshold
        self.window = window
        self.decoder = seqdec.Decoder(xcoef, ycoef)

    def run(self, image):
        """image: 128 rows of 128 pixel values, row 0 first."""
        dark, weight = frontend.planes(image, self.threshold)
        dots = blob.extract(dark, weight, self.window)
        fit = gridfit.fit(dots.words(), dots.count)
        matrix = read_symbols(fit.maps, fit.fit_ok)
        result = self.decoder.decode(matrix, overflow=dots.overflow)
        return FrameResult(dots.count, dots.overflow, dots, fit, matrix, result)


# ----------------------------------------------------------------------------
# Self-check on random frames
# ----------------------------------------------------------------------------

def self_check(frames_count=120, seed=99):
    """Random poses (tilt up to 25 degrees, 0.15 px position noise, some
    pixel noise and speckle) rendered and run through the whole model. A
    wrong position fails; undecodable frames are counted."""
    rng = random.Random(seed)
    model = Chip()
    counts = {"decoded": 0, "wrong": 0, "undecodable": 0}
    for _ in range(frames_count):
        pose = page.random_pose(rng, tilt_max=25.0, noise=0.15)
        style = frames.Style(noise=rng.choice((0.0, 2.0, 3.0)), speckle=rng.choice((0, 0, 5, 10)))
        frame = model.run(frames.render_pose(pose, style=style))
        anchor = page.pose_dots(pose).anchor_dot
        if not frame.result.decoded:
            counts["undecodable"] += 1
        elif (frame.x, frame.y) == (anchor.col, anchor.row):
            counts["decoded"] += 1
        else:
            counts["wrong"] += 1
    return counts


if __name__ == "__main__":
    result = self_check()
    print(" ".join(f"{key} {value}" for key, value in result.items()))
    print("chip self-check", "FAIL" if result["wrong"] else "PASS")
    raise SystemExit(1 if result["wrong"] else 0)
