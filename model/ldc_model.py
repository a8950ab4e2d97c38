import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

# REGISTER AND FORMAT CONSTANTS
MESH_COLUMNS = 17
MESH_ROWS = 13
MESH_WORDS = MESH_COLUMNS * MESH_ROWS
FIELDS = ("Rx", "Ry", "Gx", "Gy", "Bx", "By")

RED = 0
GREEN = 1
BLUE = 2

# colour of stripe pixels (0,0), (1,0), (0,1), (1,1)
BAYER_COLOURS = {
    0: (RED, GREEN, GREEN, BLUE),
    1: (GREEN, RED, BLUE, GREEN),
    2: (GREEN, BLUE, RED, GREEN),
    3: (BLUE, GREEN, GREEN, RED),
}

FLAG_ARM = 1
FLAG_MESH2 = 2
FLAG_HALF = 4

WINDOW_CLAMP = 1
UNARMED_START = 2
MESH_WRITE_ERROR = 4
FRAMING_ERROR = 8
SHADOW_WRITE_ERROR = 16
OUTPUT_RANGE_ERROR = 32
STATUS_STICKY = 0x3F

WINDOW_BLOCK_ROWS = 16
SAMPLE_MAX = 4095
OUTPUT_MIN_PAIRS = 8


def sat12(value):
    return np.clip(value, 0, SAMPLE_MAX)


# CONFIGURATION
@dataclasses.dataclass(frozen=True)
class Config:
    width: int = 256
    height: int = 64
    x0: int = 0
    y0: int = 0
    cell: int = 3
    bayer: int = 0
    gain_r: int = 0x100
    gain_g: int = 0x100
    gain_b: int = 0x100
    sharpen: int = 0
    out_start: int = 0
    out_width: int = 256

    @classmethod
    def from_words(cls, words):
        geometry, position, mesh_config, gain_rg, gain_b, sharpen, output = words
        return cls(
            width=geometry & 0x1FF,
            height=(geometry >> 16) & 0xFFF,
            x0=position & 0x1FFF,
            y0=(position >> 16) & 0x1FFF,
            cell=mesh_config & 0x3,
            bayer=(mesh_config >> 4) & 0x3,
            gain_r=gain_rg & 0xFFF,
            gain_g=(gain_rg >> 16) & 0xFFF,
            gain_b=gain_b & 0xFFF,
            sharpen=sharpen & 0xFF,
            out_start=output & 0x1FF,
            out_width=(output >> 16) & 0x1FF,
        )

    def words(self):
        return (
            self.width | (self.height << 16),
            self.x0 | (self.y0 << 16),
            self.cell | (self.bayer << 4),
            self.gain_r | (self.gain_g << 16),
            self.gain_b,
            self.sharpen,
            self.out_start | (self.out_width << 16),
        )

    @property
    def shift(self):
        return 5 + self.cell

    @property
    def block_rows(self):
        return self.height // 2

    @property
    def block_columns(self):
        return self.width // 4

    # Output and walk ranges in column pairs, end exclusive. Illegal OUT_START and OUT_WIDTH are clamped, not
    # refused, because the hardware never stops on them.
    @property
    def output_pairs(self):
        pairs = self.width // 2
        first = min(self.out_start >> 1, pairs - OUTPUT_MIN_PAIRS)
        end = max(first + OUTPUT_MIN_PAIRS, min(first + (self.out_width >> 1), pairs))
        return first, end

    # Judged on the fields as written, in column pairs, whatever the clamps above make of them.
    @property
    def output_range_error(self):
        return (self.out_start >> 1) + (self.out_width >> 1) > (self.width >> 1)

    @property
    def walk_pairs(self):
        first, end = self.output_pairs
        return (first - 1 if first > 0 else 0), (end + 1 if end < self.width // 2 else end)

    def check(self):
        cell_size = 1 << self.shift
        problems = []
        if self.width % 4 or not 16 <= self.width <= 256:
            problems.append(f"width {self.width}")
        if self.height % 2 or not 8 <= self.height <= 4094:
            problems.append(f"height {self.height}")
        if self.x0 + self.width > 16 * cell_size:
            problems.append(f"x0 {self.x0} + width {self.width} beyond the mesh")
        if self.y0 + self.height > 12 * cell_size:
            problems.append(f"y0 {self.y0} + height {self.height} beyond the mesh")
        if problems:
            raise ValueError("unspecified stripe geometry: " + ", ".join(problems))


# MESH WORDS
def mesh_from_words(words):
    if len(words) != MESH_WORDS:
        raise ValueError(f"mesh has {len(words)} words, expected {MESH_WORDS}")
    mesh = np.zeros((MESH_ROWS, MESH_COLUMNS, len(FIELDS)), dtype=np.int64)
    for address, word in enumerate(words):
        row, column = divmod(address, MESH_COLUMNS)
        for field in range(len(FIELDS)):
            value = (word >> (16 * field)) & 0xFFFF
            mesh[row, column, field] = value - 0x10000 if value & 0x8000 else value
    return mesh


def mesh_to_words(mesh):
    words = []
    for row in range(MESH_ROWS):
        for column in range(MESH_COLUMNS):
            word = 0
            for field in range(len(FIELDS)):
                word |= (int(mesh[row, column, field]) & 0xFFFF) << (16 * field)
            words.append(word)
    return words


# MESH INTERPOLATION
def vertical_interpolation(mesh, cell, image_rows):
    # V_f(i) for every mesh column, shape (rows, 17, 6)
    shift = 5 + cell
    size = 1 << shift
    image_rows = np.asarray(image_rows, dtype=np.int64)
    mesh_row = image_rows >> shift
    fraction = image_rows - (mesh_row << shift)
    if np.any(mesh_row + 1 >= MESH_ROWS) or np.any(image_rows < 0):
        raise ValueError("image row outside the mesh")
    upper = mesh[mesh_row]
    lower = mesh[mesh_row + 1]
    return upper * (size - fraction)[:, None, None] + lower * fraction[:, None, None]


def displacement_direct(vertical, cell, image_columns):
    # d_f for each row of vertical and each image column, shape (rows, columns, 6)
    shift = 5 + cell
    size = 1 << shift
    image_columns = np.asarray(image_columns, dtype=np.int64)
    mesh_column = image_columns >> shift
    fraction = image_columns - (mesh_column << shift)
    if np.any(mesh_column + 1 >= MESH_COLUMNS) or np.any(image_columns < 0):
        raise ValueError("image column outside the mesh")
    left = vertical[:, mesh_column, :]
    right = vertical[:, mesh_column + 1, :]
    total = left * (size - fraction)[None, :, None] + right * fraction[None, :, None]
    return (total + (1 << (2 * shift - 1))) >> (2 * shift)


def displacement_stepped(vertical, cell, first_column, count, step=1):
    # Same as displacement_direct, with D stepped along the row and reloaded at each mesh column.
    shift = 5 + cell
    size = 1 << shift
    rows = vertical.shape[0]
    result = np.empty((rows, count, len(FIELDS)), dtype=np.int64)
    accumulated = None
    increment = None
    for index in range(0, count, step):
        column = first_column + index
        mesh_column = column >> shift
        fraction = column - (mesh_column << shift)
        if accumulated is None or fraction < step:
            left = vertical[:, mesh_column, :]
            right = vertical[:, mesh_column + 1, :]
            accumulated = left * (size - fraction) + right * fraction
            increment = (right - left) * step
        else:
            accumulated = accumulated + increment
        result[:, index, :] = (accumulated + (1 << (2 * shift - 1))) >> (2 * shift)
    return result


def stripe_displacements(mesh, cfg, check_stepping=True):
    # vertical over all mesh columns, direct over the walk's columns only
    walk_first, walk_end = cfg.walk_pairs
    first_column = cfg.x0 + 2 * walk_first
    count = 2 * (walk_end - walk_first)
    image_rows = cfg.y0 + np.arange(cfg.height)
    image_columns = first_column + np.arange(count)
    vertical = vertical_interpolation(mesh, cfg.cell, image_rows)
    direct = displacement_direct(vertical, cfg.cell, image_columns)
    if check_stepping:
        for step in (1, 2):
            stepped = displacement_stepped(vertical, cfg.cell, first_column, count, step)
            sampled = direct[:, ::step, :]
            assert np.array_equal(stepped[:, ::step, :], sampled), f"stepping by {step} differs from direct form"
    return vertical, direct


# ROW WINDOW
@dataclasses.dataclass
class RowWindow:
    low: np.ndarray              # Lb(y)
    high: np.ndarray             # Hb(y)
    source_low: np.ndarray       # y + lo - 2
    source_high: np.ndarray      # y + hi + 2


def row_window(vertical, cfg):
    shift = cfg.shift
    walk_first, walk_end = cfg.walk_pairs
    first = (cfg.x0 + 2 * walk_first) >> shift
    last = ((cfg.x0 + 2 * walk_end - 1) >> shift) + 1
    columns = vertical[:, first:last + 1, 1::2]
    vmin = columns.reshape(cfg.height, -1).min(axis=1)
    vmax = columns.reshape(cfg.height, -1).max(axis=1)
    low_rows = vmin >> (8 + shift)
    high_rows = -((-vmax) >> (8 + shift))
    rows = np.arange(cfg.height, dtype=np.int64)
    source_low = rows + low_rows - 2
    source_high = rows + high_rows + 2
    block_low = np.clip(source_low, 0, cfg.height - 1) >> 1
    block_high = np.clip(source_high, 0, cfg.height - 1) >> 1
    window_low = np.empty(cfg.height, dtype=np.int64)
    window_high = np.empty(cfg.height, dtype=np.int64)
    previous_low = 0
    for y in range(cfg.height):
        limit = previous_low + WINDOW_BLOCK_ROWS - 1
        low = max(previous_low, min(int(block_low[y]), limit))
        high = max(low, min(int(block_high[y]), limit))
        window_low[y] = low
        window_high[y] = high
        previous_low = low
    return RowWindow(window_low, window_high, source_low, source_high)


def check_neighbour_rows(row, offset_y, window):
    # Both neighbour rows of every site, after the phase carry and before any clamp, must lie inside the
    # source bound that the row window is built from. Returns the least margin above and below.
    upper = 2 * row + offset_y
    lower = upper + 2
    margin_low = upper - window.source_low[:, None]
    margin_high = window.source_high[:, None] - lower
    bad = (margin_low < 0) | (margin_high < 0)
    if bad.any():
        y, x = (int(v[0]) for v in np.nonzero(bad))
        raise AssertionError(f"site ({x}, {y}) of the walk reads rows {int(upper[y, x])} and {int(lower[y, x])}, "
                             f"outside {int(window.source_low[y])}..{int(window.source_high[y])}")
    return int(margin_low.min()), int(margin_high.min())


# SOURCE POSITIONS, PHASES AND CLAMPS
@dataclasses.dataclass
class Geometry:
    colour: np.ndarray
    column_a: np.ndarray
    column_b: np.ndarray
    row_a: np.ndarray
    row_b: np.ndarray
    phase_x: np.ndarray
    phase_y: np.ndarray
    window_low: np.ndarray
    window_high: np.ndarray
    window_clamp_sites: np.ndarray
    walk_first: int              # first stripe column of the arrays, always even
    stats: dict


def colour_map(bayer, width, height):
    pattern = np.array(BAYER_COLOURS[bayer], dtype=np.int64)
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    return pattern[(x & 1) + 2 * (y & 1)]


def lattice_position(source, offset):
    # source in 1/256 pixel, offset 0 or 1; returns integer part and 5-bit phase
    lattice = (source - 256 * offset + 8) >> 4
    return lattice >> 5, lattice & 31


def stripe_geometry(mesh, cfg, check_stepping=True):
    # every array covers the walk's columns only
    cfg.check()
    vertical, displacement = stripe_displacements(mesh, cfg, check_stepping)
    window = row_window(vertical, cfg)
    window_low, window_high = window.low, window.high
    walk_first = 2 * cfg.walk_pairs[0]
    walk_width = displacement.shape[1]

    colour = colour_map(cfg.bayer, walk_width, cfg.height)
    x = walk_first + np.arange(walk_width, dtype=np.int64)[None, :]
    y = np.arange(cfg.height, dtype=np.int64)[:, None]
    offset_x = x & 1
    offset_y = y & 1

    d_x = np.take_along_axis(displacement, (2 * colour)[:, :, None], axis=2)[:, :, 0]
    d_y = np.take_along_axis(displacement, (2 * colour + 1)[:, :, None], axis=2)[:, :, 0]
    source_x = 256 * x + d_x
    source_y = 256 * y + d_y
    column, phase_x = lattice_position(source_x, offset_x)
    row, phase_y = lattice_position(source_y, offset_y)
    margin_low, margin_high = check_neighbour_rows(row, offset_y, window)

    # column clamps to the stripe, row clamps to the window
    last_column = cfg.width // 2 - 1
    last_row = cfg.block_rows - 1
    column_a = np.clip(column, 0, last_column)
    column_b = np.clip(column + 1, 0, last_column)
    low = window_low[:, None]
    high = window_high[:, None]
    row_a = np.clip(row, low, high)
    row_b = np.clip(row + 1, low, high)
    window_clamp_sites = (np.clip(row, 0, last_row) != row_a) | (np.clip(row + 1, 0, last_row) != row_b)

    carry_x = ((source_x - 256 * offset_x) & 511) >= 504
    carry_y = ((source_y - 256 * offset_y) & 511) >= 504
    stats = {
        "phase_carries": int(np.count_nonzero(carry_x) + np.count_nonzero(carry_y)),
        "left_clamps": int(np.count_nonzero(column < 0)),
        "right_clamps": int(np.count_nonzero(column + 1 > last_column)),
        "top_clamps": int(np.count_nonzero(row < 0)),
        "bottom_clamps": int(np.count_nonzero(row + 1 > last_row)),
        "window_clamp_sites": int(np.count_nonzero(window_clamp_sites)),
        "neighbour_margin_low": margin_low,
        "neighbour_margin_high": margin_high,
        "full_window_rows": int(np.count_nonzero(window_high[1:] - window_low[:-1] == WINDOW_BLOCK_ROWS - 1)
                                + int(window_high[0] == WINDOW_BLOCK_ROWS - 1)),
    }
    return Geometry(colour, column_a, column_b, row_a, row_b, phase_x, phase_y, window_low, window_high,
                    window_clamp_sites, walk_first, stats)


# BILINEAR RESAMPLING
def resample(raw, geometry):
    height, width = geometry.column_a.shape
    raw = raw.astype(np.int64)
    offset_x = (np.arange(width) & 1)[None, :]
    offset_y = (np.arange(height) & 1)[:, None]
    pixel_a = 2 * geometry.column_a + offset_x
    pixel_b = 2 * geometry.column_b + offset_x
    line_a = 2 * geometry.row_a + offset_y
    line_b = 2 * geometry.row_b + offset_y
    p00 = raw[line_a, pixel_a]
    p01 = raw[line_a, pixel_b]
    p10 = raw[line_b, pixel_a]
    p11 = raw[line_b, pixel_b]
    return bilinear(p00, p01, p10, p11, geometry.phase_x, geometry.phase_y)


def bilinear(p00, p01, p10, p11, px, py):
    top = p00 * (32 - px) + p01 * px
    bottom = p10 * (32 - px) + p11 * px
    return (top * (32 - py) + bottom * py + 512) >> 10


# DEMOSAIC, GAINS AND SHARPENING
def demosaic_sharpen(mosaic, cfg, counted=slice(None)):
    # The mosaic starts on an even column, so the Bayer phase of its column 0 is that of the stripe.
    # Mirroring is about its own first and last column. Statistics count the columns in counted only.
    height, width = mosaic.shape
    padded = np.pad(mosaic.astype(np.int64), 2, mode="reflect")

    def at(dx, dy):
        return padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]

    centre = at(0, 0)
    west, east, west2, east2 = at(-1, 0), at(1, 0), at(-2, 0), at(2, 0)
    north, south, north2, south2 = at(0, -1), at(0, 1), at(0, -2), at(0, 2)
    north_west, north_east, south_west, south_east = at(-1, -1), at(1, -1), at(-1, 1), at(1, 1)

    # red or blue site
    gradient_h = np.abs(west - east) + np.abs(2 * centre - west2 - east2)
    gradient_v = np.abs(north - south) + np.abs(2 * centre - north2 - south2)
    estimate_h = 2 * (west + east) + 2 * centre - west2 - east2
    estimate_v = 2 * (north + south) + 2 * centre - north2 - south2
    combined = np.where(gradient_h < gradient_v, 2 * estimate_h,
                        np.where(gradient_v < gradient_h, 2 * estimate_v, estimate_h + estimate_v))
    green_raw = (combined + 4) >> 3
    green_at_chroma = sat12(green_raw)
    diagonal = (north_west + north_east + south_west + south_east + 2) >> 2

    # green site
    chroma_h_raw = (estimate_h + 2) >> 2
    chroma_v_raw = (estimate_v + 2) >> 2
    chroma_h = sat12(chroma_h_raw)
    chroma_v = sat12(chroma_v_raw)

    colour = colour_map(cfg.bayer, width, height)
    pattern = np.array(BAYER_COLOURS[cfg.bayer], dtype=np.int64)
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    colour_h = pattern[((x & 1) ^ 1) + 2 * (y & 1)]
    is_red = colour == RED
    is_blue = colour == BLUE
    is_green = colour == GREEN

    red = np.where(is_red, centre, np.where(is_blue, diagonal, np.where(colour_h == RED, chroma_h, chroma_v)))
    blue = np.where(is_blue, centre, np.where(is_red, diagonal, np.where(colour_h == BLUE, chroma_h, chroma_v)))
    green = np.where(is_green, centre, green_at_chroma)

    # gains
    red1 = (red * cfg.gain_r + 128) >> 8
    green1 = (green * cfg.gain_g + 128) >> 8
    blue1 = (blue * cfg.gain_b + 128) >> 8

    # sharpening
    high_pass = np.where(is_green, 4 * centre - (north_west + north_east + south_west + south_east),
                         4 * green - (west + east + north + south))
    gradient = np.where(is_green, np.abs(north_west - south_east) + np.abs(north_east - south_west),
                        np.abs(west - east) + np.abs(north - south))
    weight = np.minimum(gradient >> 4, 16)
    delta = (high_pass * weight * cfg.sharpen + 2048) >> 12
    red_sum = red1 + delta
    green_sum = green1 + delta
    blue_sum = blue1 + delta

    def counted_part(value):
        return np.broadcast_to(value, (height, width))[:, counted]

    chroma = counted_part(~is_green)
    green_site = counted_part(is_green)
    counted_h = counted_part(gradient_h)
    counted_v = counted_part(gradient_v)
    green_counted = counted_part(green_raw)
    chroma_h_counted = counted_part(chroma_h_raw)
    chroma_v_counted = counted_part(chroma_v_raw)
    sums = [counted_part(value) for value in (red_sum, green_sum, blue_sum)]
    stats = {
        "edge_horizontal": int(np.count_nonzero(chroma & (counted_h < counted_v))),
        "edge_vertical": int(np.count_nonzero(chroma & (counted_v < counted_h))),
        "edge_equal": int(np.count_nonzero(chroma & (counted_v == counted_h))),
        "green_saturated_high": int(np.count_nonzero(chroma & (green_counted > SAMPLE_MAX))),
        "green_saturated_low": int(np.count_nonzero(chroma & (green_counted < 0))),
        "chroma_saturated_high": int(np.count_nonzero(green_site & ((chroma_h_counted > SAMPLE_MAX)
                                                                    | (chroma_v_counted > SAMPLE_MAX)))),
        "chroma_saturated_low": int(np.count_nonzero(green_site & ((chroma_h_counted < 0)
                                                                   | (chroma_v_counted < 0)))),
        "sharpen_nonzero": int(np.count_nonzero(counted_part(delta))),
        "output_saturated_high": int(sum(np.count_nonzero(value > SAMPLE_MAX) for value in sums)),
        "output_saturated_low": int(sum(np.count_nonzero(value < 0) for value in sums)),
    }
    return sat12(red_sum), sat12(green_sum), sat12(blue_sum), stats


# BEATS
def raw_beats(raw):
    height, width = raw.shape
    beats = []
    for block_row in range(height // 2):
        for block_column in range(width // 4):
            data = 0
            for r in range(2):
                for c in range(4):
                    data |= int(raw[2 * block_row + r, 4 * block_column + c]) << (12 * (4 * r + c))
            first = block_row == 0 and block_column == 0
            last_in_row = block_column == width // 4 - 1
            beats.append((int(last_in_row) << 97) | (int(first) << 96) | data)
    return beats


def raw_from_beats(beats, width, height):
    raw = np.zeros((height, width), dtype=np.int64)
    expected = (height // 2) * (width // 4)
    if len(beats) != expected:
        raise ValueError(f"{len(beats)} raw beats, stripe needs {expected}")
    for index, beat in enumerate(beats):
        block_row, block_column = divmod(index, width // 4)
        for r in range(2):
            for c in range(4):
                raw[2 * block_row + r, 4 * block_column + c] = (beat >> (12 * (4 * r + c))) & 0xFFF
    return raw


def rgb_beats(red, green, blue):
    height, width = red.shape
    pixel = ((red << 24) | (green << 12) | blue).tolist()
    beats = []
    for y in range(height):
        for b in range(width // 2):
            first = y == 0 and b == 0
            last_in_row = b == width // 2 - 1
            data = pixel[y][2 * b] | (pixel[y][2 * b + 1] << 36)
            beats.append((int(last_in_row) << 73) | (int(first) << 72) | data)
    return beats


# STRIPES AND CONFIGURATION SEMANTICS
@dataclasses.dataclass
class Stripe:
    flags: int
    words: tuple                 # GEOMETRY, POSITION, MESH_CONFIG, GAIN_RG, GAIN_B, SHARPEN, OUTPUT
    mesh_commit_attempt: bool = False


def active_configs(stripes):
    # shadow writes and arming in stripe order; returns the active set of each stripe and its raised bits
    shadow = list(Config().words())
    active = None
    result = []
    for number, stripe in enumerate(stripes):
        if stripe.flags & FLAG_HALF:
            shadow[0:2] = stripe.words[0:2]
        else:
            shadow[:] = stripe.words
        status = 0
        if stripe.flags & FLAG_ARM and not stripe.flags & FLAG_HALF:
            active = Config.from_words(shadow)
            if active.output_range_error:
                status |= OUTPUT_RANGE_ERROR
        else:
            status |= UNARMED_START
        if active is None:
            raise ValueError(f"stripe {number + 1} starts unarmed after power-up: active set undefined")
        if stripe.mesh_commit_attempt:
            status |= MESH_WRITE_ERROR
        result.append((active, status))
    return result


@dataclasses.dataclass
class StripeResult:
    config: Config
    expect: int
    beats: list
    stats: dict


def run_stripe(mesh, cfg, raw, check_stepping=True):
    if raw.shape != (cfg.height, cfg.width):
        raise ValueError(f"raw stripe {raw.shape} does not match {cfg.height} x {cfg.width}")
    if raw.min() < 0 or raw.max() > SAMPLE_MAX:
        raise ValueError("raw sample outside 12 bits")
    geometry = stripe_geometry(mesh, cfg, check_stepping)
    mosaic = resample(raw, geometry)
    walk_first, _ = cfg.walk_pairs
    first, end = cfg.output_pairs
    output = slice(2 * (first - walk_first), 2 * (end - walk_first))
    red, green, blue, stats = demosaic_sharpen(mosaic, cfg, output)
    stats = {**geometry.stats, **stats}
    status = WINDOW_CLAMP if geometry.window_clamp_sites.any() else 0
    return rgb_beats(red[:, output], green[:, output], blue[:, output]), status, stats


def run_case(mesh, mesh2, stripes, raws, check_stepping=True):
    results = []
    current_mesh = mesh
    for stripe, (cfg, status), raw in zip(stripes, active_configs(stripes), raws, strict=True):
        if stripe.flags & FLAG_MESH2:
            if mesh2 is None:
                raise ValueError("stripe asks for mesh2 but none is given")
            current_mesh = mesh2
        beats, stripe_status, stats = run_stripe(current_mesh, cfg, raw, check_stepping)
        results.append(StripeResult(cfg, status | stripe_status, beats, stats))
    return results


# CASE FILES
def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_setup(folder):
    folder = Path(folder)
    mesh = mesh_from_words(read_hex(folder / "mesh.hex"))
    mesh2 = mesh_from_words(read_hex(folder / "mesh2.hex")) if (folder / "mesh2.hex").exists() else None
    stripes = []
    expects = []
    for line in (folder / "stripes.hex").read_text().split():
        words = [int(line[8 * n:8 * n + 8], 16) for n in range(9)]
        expects.append(words[8] & STATUS_STICKY)
        # The mesh commit during a stripe is the testbench's own action, known only from its expected bit.
        stripes.append(Stripe(words[0], tuple(words[1:8]), bool(words[8] & MESH_WRITE_ERROR)))
    return mesh, mesh2, stripes, expects


def read_case(folder):
    folder = Path(folder)
    mesh, mesh2, stripes, expects = read_setup(folder)
    raw_lines = read_hex(folder / "raw.hex")
    raws = []
    position = 0
    for cfg, _ in active_configs(stripes):
        count = cfg.block_rows * cfg.block_columns
        raws.append(raw_from_beats(raw_lines[position:position + count], cfg.width, cfg.height))
        position += count
    if position != len(raw_lines):
        raise ValueError(f"raw.hex has {len(raw_lines)} beats, stripes take {position}")
    return mesh, mesh2, stripes, raws, expects, read_hex(folder / "rgb.hex")


def check_case(folder):
    mesh, mesh2, stripes, raws, expects, rgb = read_case(folder)
    results = run_case(mesh, mesh2, stripes, raws)
    beats = [beat for result in results for beat in result.beats]
    failures = 0
    if len(beats) != len(rgb):
        print(f"FAIL {folder}: {len(rgb)} rgb beats in file, model gives {len(beats)}")
        failures += 1
    mismatches = [n for n, (a, b) in enumerate(zip(beats, rgb)) if a != b]
    if mismatches:
        print(f"FAIL {folder}: {len(mismatches)} rgb beats differ, first at beat {mismatches[0]}")
        failures += 1
    for number, (result, expect) in enumerate(zip(results, expects)):
        if result.expect != expect:
            print(f"FAIL {folder}: stripe {number + 1} raises {result.expect:#x}, file expects {expect:#x}")
            failures += 1
    if not failures:
        print(f"PASS {folder}: {len(stripes)} stripes, {len(beats)} rgb beats")
    return failures == 0


# SELF-TEST
def selftest():
    failures = []

    def expect(name, got, wanted):
        got = tuple(int(v) for v in got) if isinstance(got, tuple) else (int(got),)
        wanted = wanted if isinstance(wanted, tuple) else (wanted,)
        if got != wanted:
            failures.append(f"{name}: got {got}, expected {wanted}")
        print(f"{'ok  ' if got == wanted else 'FAIL'} {name}: {got}")

    # phase rounding and carry
    expect("phase 503/256 past odd lattice stays", lattice_position(256 * 5 + 503, 1), (2, 31))
    expect("phase 504/256 rounds to 32 and carries", lattice_position(256 * 4 + 504, 0), (3, 0))
    expect("phase just below zero", lattice_position(-9, 0), (-1, 31))
    expect("phase -8/256 rounds up to zero", lattice_position(-8, 0), (0, 0))

    # bilinear resampling
    expect("bilinear half way rounds up", bilinear(0, 1, 0, 1, 16, 0), 1)
    expect("bilinear 100..400 at (8/32, 24/32)", bilinear(100, 200, 300, 400, 8, 24), 275)
    expect("bilinear full scale", bilinear(4095, 4095, 4095, 4095, 31, 31), 4095)

    # mesh interpolation: one point of 1 px, a quarter of the way
    mesh = np.zeros((MESH_ROWS, MESH_COLUMNS, 6), dtype=np.int64)
    mesh[0, 0, 0] = 256
    vertical = vertical_interpolation(mesh, 0, [16])
    expect("mesh bilinear weight 1/4", displacement_direct(vertical, 0, [16])[0, 0, 0], 64)
    mesh[0, 0, 0] = 512
    vertical = vertical_interpolation(mesh, 0, [31])
    expect("mesh rounding, +1/2 up", displacement_direct(vertical, 0, [31])[0, 0, 0], 1)
    mesh[0, 0, 0] = -512
    vertical = vertical_interpolation(mesh, 0, [31])
    expect("mesh rounding, -1/2 up", displacement_direct(vertical, 0, [31])[0, 0, 0], 0)

    # stepping equals the direct form on a random mesh
    generator = np.random.default_rng(7)
    random_mesh = generator.integers(-32768, 32768, size=(MESH_ROWS, MESH_COLUMNS, 6))
    for cell in range(4):
        vertical = vertical_interpolation(random_mesh, cell, [0, 5, 12 * (32 << cell) - 1])
        columns = 16 * (32 << cell)
        direct = displacement_direct(vertical, cell, np.arange(columns))
        stepped = displacement_stepped(vertical, cell, 0, columns)
        expect(f"stepping equals direct, CELL {cell}", int(np.array_equal(direct, stepped)), 1)

    # stripe edge clamps: uniform displacement of -1.5 px in x and +20 px in y
    cfg = Config(width=16, height=16, x0=64, y0=64, cell=0)
    mesh = np.zeros((MESH_ROWS, MESH_COLUMNS, 6), dtype=np.int64)
    mesh[:, :, 0::2] = -384
    geometry = stripe_geometry(mesh, cfg)
    expect("left edge clamp, site (0,0)", (geometry.column_a[0, 0], geometry.column_b[0, 0],
                                           geometry.phase_x[0, 0]), (0, 0, 8))
    expect("left edge, site (1,0)", (geometry.column_a[0, 1], geometry.column_b[0, 1]), (0, 0))
    mesh[:, :, 0::2] = 384
    geometry = stripe_geometry(mesh, cfg)
    expect("right edge clamp, site (15,0)", (geometry.column_a[0, 15], geometry.column_b[0, 15]), (7, 7))
    expect("right edge, site (12,0)", (geometry.column_a[0, 12], geometry.column_b[0, 12], geometry.phase_x[0, 12]),
           (6, 7, 24))
    mesh[:, :, 1::2] = -384
    geometry = stripe_geometry(mesh, cfg)
    expect("top edge clamp, site (0,0)", (geometry.row_a[0, 0], geometry.row_b[0, 0]), (0, 0))
    mesh[:, :, 1::2] = 384
    geometry = stripe_geometry(mesh, cfg)
    expect("bottom edge clamp, site (0,15)", (geometry.row_a[15, 0], geometry.row_b[15, 0]), (7, 7))
    expect("no window clamp at stripe edges", int(geometry.window_clamp_sites.any()), 0)

    # row window: uniform +3.5 px, then +40 px which exceeds the window
    cfg = Config(width=64, height=64, x0=64, y0=64, cell=0)
    mesh = np.zeros((MESH_ROWS, MESH_COLUMNS, 6), dtype=np.int64)
    mesh[:, :, 1::2] = 896
    geometry = stripe_geometry(mesh, cfg)
    expect("window rows 0 and 10, +3.5 px", (geometry.window_low[0], geometry.window_high[0],
                                             geometry.window_low[10], geometry.window_high[10]), (0, 3, 5, 8))
    expect("no window clamp, +3.5 px", int(geometry.window_clamp_sites.any()), 0)
    mesh[:, :, 1::2] = 40 * 256
    geometry = stripe_geometry(mesh, cfg)
    expect("window row 0, +40 px", (geometry.window_low[0], geometry.window_high[0]), (15, 15))
    expect("window clamp, +40 px, site (0,0)", (geometry.row_a[0, 0], geometry.row_b[0, 0],
                                                int(geometry.window_clamp_sites[0, 0])), (15, 15, 1))

    # demosaic on a ramp: mirrored edges
    ramp = 1000 + 100 * np.arange(8)[None, :] + 10 * np.arange(6)[:, None]
    cfg = Config(width=8, height=6, bayer=0)
    red, green, blue, _ = demosaic_sharpen(ramp, cfg)
    expect("mirrored top left, red site (0,0)", (red[0, 0], green[0, 0], blue[0, 0]), (1000, 1000, 1110))
    expect("mirrored right edge, green site (7,0)", (red[0, 7], green[0, 7], blue[0, 7]), (1700, 1700, 1700))
    expect("mirrored bottom edge, green site (0,5)", (red[5, 0], green[5, 0], blue[5, 0]), (1050, 1050, 1050))
    cfg = Config(width=8, height=6, bayer=0, gain_r=0x1A0)
    red, _, _, _ = demosaic_sharpen(ramp, cfg)
    expect("red gain 0x1A0 on 1000", red[0, 0], 1625)

    # demosaic saturation: bright red site between bright greens and dark reds
    mosaic = np.zeros((8, 8), dtype=np.int64)
    mosaic[2:7, 2:7] = 4095
    mosaic[2, 4] = mosaic[6, 4] = mosaic[4, 2] = mosaic[4, 6] = 0
    red, green, blue, stats = demosaic_sharpen(mosaic, Config(width=8, height=8, bayer=0))
    expect("green saturates high at red site (4,4)", green[4, 4], 4095)
    inverse = SAMPLE_MAX - mosaic
    red, green, blue, stats = demosaic_sharpen(inverse, Config(width=8, height=8, bayer=0))
    expect("green saturates low at red site (4,4)", green[4, 4], 0)
    mosaic = np.zeros((8, 8), dtype=np.int64)
    mosaic[4, 4:7] = 4095
    red, green, blue, stats = demosaic_sharpen(mosaic, Config(width=8, height=8, bayer=0))
    expect("horizontal chroma saturates at green site (5,4)", red[4, 5], 4095)

    # sharpening saturation: hp = 4*4095 at a bright green peak with grad >= 256
    mosaic = np.zeros((8, 8), dtype=np.int64)
    mosaic[4, 5] = 4095
    mosaic[3, 6] = 4095
    cfg = Config(width=8, height=8, bayer=0, sharpen=255)
    red, green, blue, stats = demosaic_sharpen(mosaic, cfg)
    # green site (5,4): C = 4095, diagonal (6,3) = 4095 -> hp = 12285, grad = 4095 -> w = 16
    # delta = (12285 * 16 * 255 + 2048) >> 12 = 12237
    expect("sharpening saturates high at (5,4)", (red[4, 5], green[4, 5], blue[4, 5]), (4095, 4095, 4095))
    # red site (6,4) at the right edge: gh = gv = 4095, G = (8190 + 8190 + 4) >> 3 = 2048, B = 0
    # hp = 4 * 2048 - 2 * 4095 = 2, grad = 8190 -> delta = (2 * 16 * 255 + 2048) >> 12 = 2
    expect("sharpening at red site (6,4)", (red[4, 6], green[4, 6], blue[4, 6]), (2, 2050, 2))
    mosaic = np.full((8, 8), 4095, dtype=np.int64)
    mosaic[4, 5] = 0
    mosaic[3, 6] = 0
    red, green, blue, stats = demosaic_sharpen(mosaic, cfg)
    expect("sharpening saturates low at (5,4)", (red[4, 5], green[4, 5], blue[4, 5]), (0, 0, 0))

    # output range: reset values give the whole stripe at every width
    expect("OUTPUT reset word", Config().words()[6], 0x0100_0000)
    whole = [w for w in range(16, 257, 4) if Config(width=w).output_pairs != (0, w // 2)
             or Config(width=w).walk_pairs != (0, w // 2)]
    expect("reset OUTPUT walks and emits the whole stripe, widths 16 to 256", len(whole), 0)
    expect("OUTPUT fields from 0xFFFFFFFF", (Config.from_words((0,) * 6 + (0xFFFF_FFFF,)).out_start,
                                             Config.from_words((0,) * 6 + (0xFFFF_FFFF,)).out_width), (511, 511))

    # output range: legal values
    def ranges(width, out_start, out_width):
        cfg = Config(width=width, out_start=out_start, out_width=out_width)
        return cfg.output_pairs + cfg.walk_pairs

    expect("range 16+224 of 256, margins both sides", ranges(256, 16, 224), (8, 120, 7, 121))
    expect("range 0+128 of 256, walk edge at column 0", ranges(256, 0, 128), (0, 64, 0, 65))
    expect("range 128+128 of 256, walk edge at column 255", ranges(256, 128, 128), (64, 128, 63, 128))
    expect("range 2+254 of 256", ranges(256, 2, 254), (1, 128, 0, 128))
    expect("range 16+16 of 32, legal limits", ranges(32, 16, 16), (8, 16, 7, 16))

    # output range: clamps of illegal values
    expect("OUT_START 30 beyond 32 - 16", ranges(32, 30, 16), (8, 16, 7, 16))
    expect("OUT_WIDTH 6 below 16", ranges(64, 10, 6), (5, 13, 4, 14))
    expect("OUT_WIDTH 0", ranges(64, 20, 0), (10, 18, 9, 19))
    expect("odd OUT_START 21 and OUT_WIDTH 33", ranges(64, 21, 33), (10, 26, 9, 27))
    expect("OUT_WIDTH past the stripe end", ranges(64, 40, 256), (20, 32, 19, 32))
    expect("OUT_START 511, OUT_WIDTH 511, width 16", ranges(16, 511, 511), (0, 8, 0, 8))

    # OUTPUT_RANGE_ERROR on arming: pair sums against WIDTH / 2
    def range_error(width, out_start, out_width):
        return int(Config(width=width, out_start=out_start, out_width=out_width).output_range_error)

    expect("range error 24 + 8 pairs of 32", range_error(64, 48, 16), 0)
    expect("range error 24 + 9 pairs of 32", range_error(64, 48, 18), 1)
    expect("range error, reset OUTPUT at width 256 and 252", (range_error(256, 0, 256), range_error(252, 0, 256)),
           (0, 1))
    expect("range error, odd OUT_START 47 and OUT_WIDTH 19", range_error(64, 47, 19), 0)
    expect("range error, OUT_START 60 moved by the clamp", range_error(64, 60, 6), 1)
    expect("range error, OUT_WIDTH 6 widened by the clamp", range_error(64, 0, 6), 0)
    expect("range error, fields of 0xFFFFFFFF", int(Config.from_words((0x1FF,) + (0,) * 5 + (0xFFFF_FFFF,))
                                                    .output_range_error), 1)
    armed = Stripe(FLAG_ARM, Config(width=64, height=8, out_start=48, out_width=18).words())
    exact = Stripe(FLAG_ARM, Config(width=64, height=8, out_start=48, out_width=16).words())
    unarmed = Stripe(0, armed.words)
    half = Stripe(FLAG_ARM | FLAG_HALF, armed.words)
    raised = [status & OUTPUT_RANGE_ERROR for _, status in active_configs([exact, armed, unarmed, half, exact])]
    expect("range error raised by arming only", tuple(raised), (0, OUTPUT_RANGE_ERROR, 0, 0, 0))

    # output range: pixels and beats against the whole stripe
    generator = np.random.default_rng(11)
    mesh = generator.integers(-600, 600, size=(MESH_ROWS, MESH_COLUMNS, 6))
    raw = generator.integers(0, SAMPLE_MAX + 1, size=(32, 128))
    base = dict(width=128, height=32, x0=96, y0=64, cell=0, gain_r=0x150, sharpen=90)
    whole_beats, whole_status, _ = run_stripe(mesh, Config(**base), raw)
    for out_start, out_width in ((20, 64), (2, 126), (0, 100), (64, 64)):
        cfg = Config(**base, out_start=out_start, out_width=out_width)
        first, end = cfg.output_pairs
        beats, status, _ = run_stripe(mesh, cfg, raw)
        wanted = [beat & ((1 << 72) - 1) for y in range(32) for beat in whole_beats[64 * y + first:64 * y + end]]
        same = [beat & ((1 << 72) - 1) for beat in beats] == wanted
        flags = [beat >> 72 for beat in beats]
        layout = flags[0] == 1 and flags.count(1) == 1 and flags.count(2) == 32 \
            and all(flags[(end - first) * (y + 1) - 1] == 2 for y in range(32))
        expect(f"range {out_start}+{out_width}: beats, pixels of the whole stripe, flags",
               (len(beats), int(same), int(layout), status), ((end - first) * 32, 1, 1, whole_status))

    # mirror at the walk's first column, which the output never uses
    cfg = Config(**base, out_start=20, out_width=64)
    geometry = stripe_geometry(mesh, cfg)
    walk_mosaic = resample(raw, geometry)
    whole_mosaic = resample(raw, stripe_geometry(mesh, Config(**base)))
    walk_red, _, _, _ = demosaic_sharpen(walk_mosaic, cfg)
    mirrored, _, _, _ = demosaic_sharpen(whole_mosaic[:, 18:], cfg)
    whole_red, _, _, _ = demosaic_sharpen(whole_mosaic, cfg)
    expect("walk starts at column 18, mosaic as the whole stripe",
           (geometry.walk_first, int(np.array_equal(walk_mosaic, whole_mosaic[:, 18:18 + walk_mosaic.shape[1]]))),
           (18, 1))
    expect("walk column 18 mirrors about itself, not the stripe edge",
           (int(np.array_equal(walk_red[:, 0], mirrored[:, 0])),
            int(np.array_equal(walk_red[:, 0], whole_red[:, 18]))),
           (1, 0))

    # row window over the walk's mesh columns only: +40 px at mesh column 10
    mesh = np.zeros((MESH_ROWS, MESH_COLUMNS, 6), dtype=np.int64)
    mesh[:, 10, 1::2] = 40 * 256
    base = dict(width=256, height=64, x0=64, y0=64, cell=0)
    whole = stripe_geometry(mesh, Config(**base))
    left = stripe_geometry(mesh, Config(**base, out_start=0, out_width=128))
    expect("whole stripe reaches mesh column 10 and clamps",
           (whole.window_high[0], int(whole.window_clamp_sites.any())), (15, 1))
    expect("walk to column 129 ends at mesh column 7, no clamp", (left.window_low[10], left.window_high[10],
                                                                   int(left.window_clamp_sites.any())), (4, 6, 0))

    # neighbour rows inside y + lo - 2 .. y + hi + 2, random meshes with vertical fields near a carry
    generator = np.random.default_rng(5)
    carries = 0
    tight = 0
    least_low = None
    stripes = 0
    for trial in range(300):
        mesh = generator.integers(-3000, 3001, size=(MESH_ROWS, MESH_COLUMNS, 6))
        rows = generator.integers(-30, 31, size=(MESH_ROWS, MESH_COLUMNS, 3))
        mesh[:, :, 1::2] = 256 * rows - 8 + generator.integers(-3, 4, size=rows.shape)
        if trial % 3 == 0:
            mesh[:, :, 1::2] = mesh[0, 0, 1::2]
        cell = int(generator.integers(0, 4))
        size = 32 << cell
        width = 4 * int(generator.integers(4, 65))
        height = 2 * int(generator.integers(4, 49))
        x0 = int(generator.integers(0, 16 * size - width + 1))
        y0 = int(generator.integers(0, 12 * size - height + 1))
        cfg = Config(width=width, height=height, x0=x0, y0=y0, cell=cell, bayer=int(generator.integers(0, 4)),
                     out_start=int(generator.integers(0, 512)), out_width=int(generator.integers(0, 512)))
        geometry = stripe_geometry(mesh, cfg, check_stepping=False)
        carries += geometry.stats["phase_carries"]
        tight += geometry.stats["neighbour_margin_high"] == 0
        margin = geometry.stats["neighbour_margin_low"]
        least_low = margin if least_low is None else min(least_low, margin)
        stripes += 1
    expect("neighbour rows inside the bound on 300 random stripes", stripes, 300)
    print(f"     {carries} phase carries, {tight} stripes with a site on the bound's last row, "
          f"least margin to the first row {least_low}")
    expect("carries and stripes at the bound's last row", (int(carries > 1000), int(tight > 20)), (1, 1))

    # the bound is exact at the bottom: a window one row narrower there must fail
    mesh = np.zeros((MESH_ROWS, MESH_COLUMNS, 6), dtype=np.int64)
    mesh[:, :, 1::2] = 256 * 4 - 6
    cfg = Config(width=64, height=16, x0=64, y0=64, cell=0)
    vertical, displacement = stripe_displacements(mesh, cfg)
    window = row_window(vertical, cfg)
    y = np.arange(cfg.height)[:, None]
    row, _ = lattice_position(256 * y + displacement[:, :, 1], y & 1)
    expect("margins at +4 rows less 6/256, after the carry", check_neighbour_rows(row, y & 1, window), (3, 0))
    try:
        check_neighbour_rows(row, y & 1, dataclasses.replace(window, source_high=window.source_high - 1))
        raised = 0
    except AssertionError:
        raised = 1
    expect("bound one row narrower raises", raised, 1)

    # beat layout
    beats = rgb_beats(np.array([[0xABC, 0x123]]), np.array([[0x456, 0x789]]), np.array([[0xDEF, 0x0F0]]))
    expect("rgb beat layout", beats[0], (3 << 72) | (0x1237890F0 << 36) | 0xABC456DEF)

    print(f"{len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--case", action="append", default=[], help="case folder to check against the model")
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.case:
        parser.error("nothing to do: give --selftest or --case")
    passed = True
    if arguments.selftest:
        passed = selftest() and passed
    for folder in arguments.case:
        passed = check_case(folder) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
