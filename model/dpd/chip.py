# ============================================================================
# chip.py: whole-chip reference model, frame to position
# ============================================================================

from dataclasses import dataclass

from . import blob, frontend, gridfit, page, seqdec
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
