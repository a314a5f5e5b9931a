# ============================================================================
# symread.py: symbol reader, dot map to symbol matrix
# ============================================================================

from dataclasses import dataclass, field

MATRIX_SIZE = 10
ANCHOR_INDEX = 5
DEAD_ZONE = 16
MAJOR_LIMIT = 72
MINOR_LIMIT = 24
CELL_VALID = 4


@dataclass
class SymbolMatrix:
    """cells[j * 10 + i] = {valid, d[1:0]} for column i and row j. An invalid
    cell reads 0."""
    cells: list = field(default_factory=lambda: [0] * (MATRIX_SIZE * MATRIX_SIZE))
    ok: bool = False

    def cell(self, col, row):
        return self.cells[row * MATRIX_SIZE + col]

    def row_word(self, row):
        """30-bit row as the host reads it: column i at bits [3i+2:3i]."""
        word = 0
        for col in range(MATRIX_SIZE):
            word |= self.cell(col, row) << (3 * col)
        return word

    def packed(self):
        """300-bit sym_matrix bus."""
        word = 0
        for index, value in enumerate(self.cells):
            word |= value << (3 * index)
        return word

    def valid_count(self):
        return sum(1 for value in self.cells if value & CELL_VALID)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def snap(coordinate):
    """Grid index and Q8.8 offset. A half rounds up, so the offset is in
    -128..127."""
    index = (coordinate + 128) >> 8
    return index, coordinate - (index << 8)


def direction(offset_u, offset_v):
    """Code from the offset, or None in the dead zone, on a tie, or where no
    printed dot can be (speckle)."""
    size_u = abs(offset_u)
    size_v = abs(offset_v)
    major = max(size_u, size_v)
    minor = min(size_u, size_v)
    if major < DEAD_ZONE or major > MAJOR_LIMIT or minor > MINOR_LIMIT:
        return None
    if size_u == size_v:
        return None
    if size_u > size_v:
        return 0 if offset_u > 0 else 2
    return 3 if offset_v > 0 else 1


def read_symbols(maps, fit_ok):
    """maps: (u, v) pairs in Q8.8, as 16-bit words or signed ints, in the
    order the grid fitter streams them. A dot that gives no code is dropped,
    and a cell that two coded dots hit is invalid."""
    hits = [0] * (MATRIX_SIZE * MATRIX_SIZE)
    codes = [None] * (MATRIX_SIZE * MATRIX_SIZE)

    for raw_u, raw_v in maps:
        u = to_signed16(raw_u)
        v = to_signed16(raw_v)
        index_u, offset_u = snap(u)
        index_v, offset_v = snap(v)
        col = index_u + ANCHOR_INDEX
        row = index_v + ANCHOR_INDEX
        code = direction(offset_u, offset_v)
        if code is None or not (0 <= col < MATRIX_SIZE and 0 <= row < MATRIX_SIZE):
            continue
        cell = row * MATRIX_SIZE + col
        hits[cell] += 1
        codes[cell] = code

    result = SymbolMatrix(ok=bool(fit_ok))
    for cell in range(MATRIX_SIZE * MATRIX_SIZE):
        if hits[cell] == 1:
            result.cells[cell] = CELL_VALID | codes[cell]
    return result
