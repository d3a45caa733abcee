"""The grid of DRC windows over the die, on which the sign-off command draws its windows."""

DIE_UM = (241.92, 142.56)
GRID = (25, 15)


class WindowGrid:
    """Windows in columns from west to east and rows from south to north, in any one unit."""

    def __init__(self, left, bottom, right, top, columns=GRID[0], rows=GRID[1]):
        if right <= left or top <= bottom or columns < 1 or rows < 1:
            raise ValueError(f"no grid of {columns} x {rows} on ({left} {bottom}) ({right} {top})")
        self.left, self.bottom = left, bottom
        self.width, self.height = right - left, top - bottom
        self.columns, self.rows = columns, rows

    def window_of(self, x, y):
        """Window that holds one point."""
        column = int((x - self.left) * self.columns // self.width)
        row = int((y - self.bottom) * self.rows // self.height)
        if not (0 <= column < self.columns and 0 <= row < self.rows):
            raise ValueError(f"point ({x} {y}) lies off the grid")
        return column, row

    def windows_of_box(self, x1, y1, x2, y2):
        """Every window whose area a box overlaps. A box that only touches a window's edge is not in it."""
        first_column, first_row = self._first(x1, self.left, self.width, self.columns), \
            self._first(y1, self.bottom, self.height, self.rows)
        last_column, last_row = self._last(x2, self.left, self.width, self.columns), \
            self._last(y2, self.bottom, self.height, self.rows)
        last_column, last_row = max(first_column, last_column), max(first_row, last_row)
        if first_column < 0 or first_row < 0 or last_column >= self.columns or last_row >= self.rows:
            raise ValueError(f"box ({x1} {y1}) ({x2} {y2}) reaches off the grid")
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)]

    @staticmethod
    def _first(low, origin, size, count):
        return int((low - origin) * count // size)

    @staticmethod
    def _last(high, origin, size, count):
        return int(-((origin - high) * count // size)) - 1

    def box(self, window):
        column, row = window
        return (self.left + self.width * column / self.columns, self.bottom + self.height * row / self.rows,
                self.left + self.width * (column + 1) / self.columns, self.bottom + self.height * (row + 1) / self.rows)


def name(window):
    return f"{window[0]},{window[1]}"


def parse_name(text):
    column, row = text.split(",")
    return int(column), int(row)


def add_grid_argument(parser):
    parser.add_argument("--grid", nargs=2, type=int, default=list(GRID), metavar=("COLUMNS", "ROWS"),
                        help="windows across and up the die")
