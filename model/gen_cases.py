import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ldc_cycles as cycles  # noqa: E402
import ldc_model as model  # noqa: E402
import victim_search  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
WINDOW_BLOCK_ROWS = model.WINDOW_BLOCK_ROWS
MASK = (1 << 64) - 1
GOLDEN = 0x9E3779B97F4A7C15
MIX1 = 0xBF58476D1CE4E5B9
MIX2 = 0x94D049BB133111EB
FIELD_MAX = 32767
FIELD_MIN = -32768
TALLEST = 12 * 256                  # Y0 + HEIGHT <= 12 * 2^(5 + CELL) at CELL 3, below the 4094 of HEIGHT


# RANDOM NUMBERS
# A splitmix64 stream of our own keeps the vectors identical across numpy versions.
class Random:
    def __init__(self, seed):
        self.state = seed & MASK

    def next(self):
        self.state = (self.state + GOLDEN) & MASK
        value = self.state
        value = ((value ^ (value >> 30)) * MIX1) & MASK
        value = ((value ^ (value >> 27)) * MIX2) & MASK
        return value ^ (value >> 31)

    def integer(self, low, high):
        return low + self.next() % (high - low + 1)

    def uniform_field(self, shape, low, high):
        index = np.arange(int(np.prod(shape)), dtype=np.uint64) + np.uint64(self.next())
        value = index * np.uint64(GOLDEN)
        value = (value ^ (value >> np.uint64(30))) * np.uint64(MIX1)
        value = (value ^ (value >> np.uint64(27))) * np.uint64(MIX2)
        value = value ^ (value >> np.uint64(31))
        span = np.uint64(high - low + 1)
        return (value % span).astype(np.int64).reshape(shape) + low


# MESHES
# Displacements in pixels are formed with +, -, *, / and sqrt only, which IEEE arithmetic rounds exactly.
def build_mesh(cell, displacement):
    size = 32 << cell
    image_x = (np.arange(model.MESH_COLUMNS, dtype=np.float64) * size)[None, :]
    image_y = (np.arange(model.MESH_ROWS, dtype=np.float64) * size)[:, None]
    fields = displacement(image_x, image_y, 16.0 * size, 12.0 * size)
    mesh = np.zeros((model.MESH_ROWS, model.MESH_COLUMNS, 6), dtype=np.int64)
    for index, value in enumerate(fields):
        value = np.broadcast_to(value, (model.MESH_ROWS, model.MESH_COLUMNS))
        mesh[:, :, index] = np.clip(np.floor(value * 256.0 + 0.5), -32768, 32767).astype(np.int64)
    return mesh


def radial(amount, red_lateral, blue_lateral, red_offset=(0.0, 0.0), blue_offset=(0.0, 0.0)):
    # amount and laterals in pixels at the image corner; negative amount pulls sources toward the centre
    def displacement(x, y, width, height):
        corner = np.sqrt(width * width / 4 + height * height / 4)
        rx = (x - width / 2) / corner
        ry = (y - height / 2) / corner
        cubic = rx * rx + ry * ry
        green_x = amount * cubic * rx
        green_y = amount * cubic * ry
        red_x = green_x + red_lateral * cubic * rx + red_offset[0]
        red_y = green_y + red_lateral * cubic * ry + red_offset[1]
        blue_x = green_x + blue_lateral * cubic * rx + blue_offset[0]
        blue_y = green_y + blue_lateral * cubic * ry + blue_offset[1]
        return red_x, red_y, green_x, green_y, blue_x, blue_y
    return displacement


def zoom(linear, cubic_amount, lateral):
    def displacement(x, y, width, height):
        corner = np.sqrt(width * width / 4 + height * height / 4)
        rx = (x - width / 2) / corner
        ry = (y - height / 2) / corner
        scale = linear + cubic_amount * (rx * rx + ry * ry)
        extra = lateral * (rx * rx + ry * ry)
        return ((scale + extra) * rx, (scale + extra) * ry, scale * rx, scale * ry,
                (scale - extra) * rx, (scale - extra) * ry)
    return displacement


def vertical_stretch(top, bottom, centre_share, horizontal, lateral):
    # dy = -edge * ny * (centre_share + (1 - centre_share) * nx^2), nx and ny from -1 to 1, with edge = top in
    # the upper half and bottom in the lower half
    def displacement(x, y, width, height):
        nx = (x - width / 2) / (width / 2)
        ny = (y - height / 2) / (height / 2)
        edge = np.where(ny < 0.0, top, bottom)
        green_y = -edge * ny * (centre_share + (1.0 - centre_share) * nx * nx)
        green_x = -horizontal * nx * (0.5 + 0.5 * ny * ny)
        return (green_x + lateral * nx, green_y + lateral * ny, green_x, green_y,
                green_x - lateral * nx, green_y - lateral * ny)
    return displacement


def column_tilt(vertical_by_column, lateral_x):
    # vertical displacement set per mesh column, the same on every mesh row and channel
    def displacement(x, y, width, height):
        column_y = np.array(vertical_by_column, dtype=np.float64)[None, :] + 0.0 * y
        zero = 0.0 * x + 0.0 * y
        return zero + lateral_x, column_y, zero, column_y, zero - lateral_x, column_y
    return displacement


def lookup_pattern():
    # Rows above 192: green spreads by 3 px a pixel, so sources move 8 px a pair and a site's four blocks are
    # all new at once, and red and blue sit 36 px to either side, which puts the two sites of a pair eight
    # block columns apart. Rows from 192: red and blue alternate between a cell rising 2 px a pixel and a cell
    # falling 1 px a pixel, where their source stands still on four blocks while green sweeps past.
    def displacement(x, y, width, height):
        zero = 0.0 * x + 0.0 * y
        green = np.clip(3.0 * (x - 64.0), -88.0, 88.0) + zero
        spread = (green + 36.0, zero, green, zero, green - 36.0, zero)
        cell = np.floor(x / 32.0)
        base = -46.0 + 32.0 * np.floor(cell / 2.0)
        offset = x - 32.0 * cell
        held = np.where(cell % 2 == 0, base + 2.0 * offset, base + 64.0 - offset) + zero
        hold = (held, zero, zero + 0.75, 0.15 * (x - 64.0) + zero, held + 1.0, zero)
        return tuple(np.where(y < 192.0, first, second) for first, second in zip(spread, hold))
    return displacement


def stretch(slopes, lateral, vertical, limit=120.0):
    # per channel a horizontal stretch about the image centre plus a lateral offset, held to +-limit pixels,
    # and a constant vertical offset
    def displacement(x, y, width, height):
        zero = 0.0 * x + 0.0 * y
        fields = []
        for slope, offset_x, offset_y in zip(slopes, lateral, vertical):
            fields += [np.clip(slope * (x - width / 2) + offset_x, -limit, limit) + zero, offset_y + zero]
        return tuple(fields)
    return displacement


def random_mesh(seed, amplitude):
    # every field of every point drawn on its own, in 1/256 pixel
    return Random(seed).uniform_field((model.MESH_ROWS, model.MESH_COLUMNS, 6), -amplitude, amplitude)


# RAW STRIPES
def raw_stripe(random, width, height):
    x = np.arange(width, dtype=np.int64)[None, :]
    y = np.arange(height, dtype=np.int64)[:, None]

    # gradient
    image = random.integer(600, 1800) + (x * random.integer(-96, 96) + y * random.integer(-64, 64)) // 16
    image = image + 0 * x * y

    # straight edges
    for _ in range(4):
        a = random.integer(-8, 8)
        b = random.integer(-8, 8) if a else random.integer(1, 8)
        point_x = random.integer(0, width - 1)
        point_y = random.integer(0, height - 1)
        step = random.integer(500, 1800) * (1 if random.integer(0, 1) else -1)
        image = image + np.where(a * (x - point_x) + b * (y - point_y) > 0, step, 0)

    # texture
    period = random.integer(6, 24)
    amplitude = random.integer(150, 500)
    phase = (x * random.integer(-3, 3) + y * random.integer(1, 3)) % period
    image = image + np.abs(2 * phase - period) * amplitude // period - amplitude // 2

    # stretch to most of the 12-bit range
    low = int(image.min())
    span = max(int(image.max()) - low, 1)
    image = 60 + (image - low) * random.integer(3400, 3960) // span

    # fine bars, a dark patch, a bright patch
    def patch():
        patch_width = random.integer(4, max(4, width // 3))
        patch_height = random.integer(4, max(4, height // 3))
        left = random.integer(0, width - patch_width)
        top = random.integer(0, height - patch_height)
        return (x >= left) & (x < left + patch_width) & (y >= top) & (y < top + patch_height)

    bar_period = 2 * random.integer(1, 3)
    bars = ((x if random.integer(0, 1) else y) % bar_period) < bar_period // 2
    image = np.where(patch(), np.where(bars, 4095, 0), image)
    image = np.where(patch(), random.integer(0, 20), image)
    image = np.where(patch(), 4095, image)

    # colour by Bayer phase
    scale = np.array([random.integer(9, 16) for _ in range(4)], dtype=np.int64)
    image = image * scale[(x & 1) + 2 * (y & 1)] // 16

    # noise and impulses
    image = image + random.uniform_field((height, width), -40, 40) + random.uniform_field((height, width), -40, 40)
    impulses = random.uniform_field((height, width), 0, 399)
    image = np.where(impulses == 0, 4095, np.where(impulses == 1, 0, image))
    return np.clip(image, 0, 4095)


# CASES
def config(width, height, x0, y0, cell, bayer=0, gains=(0x100, 0x100, 0x100), sharpen=0, output=(0, 256)):
    return model.Config(width, height, x0, y0, cell, bayer, gains[0], gains[1], gains[2], sharpen, *output)


def stripe(cfg, flags=model.FLAG_ARM, attempt=False):
    return model.Stripe(flags, cfg.words(), attempt)


def case_workload():
    mesh = build_mesh(3, radial(-51.2, 1.5, -1.5))
    # overlapping stripes, output columns 1040 to 1263 and 1264 to 1487 of the image
    stripes = [stripe(config(256, 256, x0, 1408, 3, 0, (0x1A0, 0x100, 0x180), 64, (16, 224)))
               for x0 in (1024, 1248)]
    return dict(seed=101, mesh=mesh, stripes=stripes)


def case_small():
    # Red and blue sit two block columns and two block rows to either side of green, so the sites of a pair
    # often miss twice in one bank. Stripe 1 has a margin pair at both ends of a row, stripe 2 at the right only.
    # The stripes are tall, so that the back-pressure run reaches many row ends with no output credit left.
    mesh = build_mesh(1, radial(-6.4, 0.8, -0.8, red_offset=(8.0, 4.0), blue_offset=(-8.0, -4.0)))
    stripes = [
        stripe(config(64, 96, 64, 32, 1, 0, (0x180, 0x100, 0x140), 48, (8, 48))),
        stripe(config(64, 64, 896, 672, 1, 3, (0x120, 0x0F0, 0x1C0), 128, (0, 40))),
    ]
    return dict(seed=102, mesh=mesh, stripes=stripes)


def case_widths():
    size = 32
    mesh = build_mesh(0, zoom(5.0, 2.0, 1.0))
    bottom = 12 * size - 16
    stripes = [
        stripe(config(16, 16, 0, 0, 0, 0, (0x100, 0x100, 0x100), 32)),
        stripe(config(256, 16, 16 * size - 256, 0, 0, 1, (0x110, 0x100, 0x130), 32, (2, 254))),
        stripe(config(16, 16, 16 * size - 16, bottom, 0, 2, (0x100, 0x120, 0x100), 32)),
        stripe(config(256, 16, 0, bottom, 0, 3, (0x140, 0x100, 0x0C0), 32, (0, 254))),
    ]

    # The x fields swing from +127.996 to -128 px across one mesh cell at CELL 3 and two at CELL 2, under
    # mesh rows that the CELL 0 stripes never read. Each stripe starts on the swing's first mesh column, where
    # the accumulator, the interpolated value, the column difference and the start pass's products need every
    # bit that a legal mesh can ask of them.
    mesh[6:8, 10, 0::2] = FIELD_MAX
    mesh[6:8, 11, 0::2] = FIELD_MIN
    mesh[9:11, 12, 0::2] = FIELD_MAX
    mesh[9:11, 13, 0::2] = FIELD_MIN
    mesh[9:11, 14, 0::2] = FIELD_MAX
    stripes += [
        stripe(config(256, 8, 10 * 256, 6 * 256, 3, 0, (0x100, 0x100, 0x100), 32)),
        stripe(config(256, 8, 12 * 128, 9 * 128, 2, 1, (0x100, 0x100, 0x100), 32)),
    ]
    return dict(seed=103, mesh=mesh, stripes=stripes)


def case_configs():
    mesh = build_mesh(1, radial(-6.4, 0.8, -0.8))
    half = config(32, 16, 40, 300, 1)
    # Stripe 5 asks for OUT_START 23 and OUT_WIDTH 6, which the clamps turn into columns 16 to 31.
    # The armed gains are odd, and together they set every bit of each channel, so that each bit stuck at 0
    # changes some output pixel.
    stripes = [
        stripe(config(32, 16, 448, 8, 0, 0, (0x0D7, 0xA01, 0x17B), 0, (8, 16))),
        stripe(config(32, 16, 1600, 1200, 2, 1, (0x32B, 0x4F5, 0x885), 200, (4, 20))),
        stripe(config(32, 16, 100, 50, 1, 3, (0x080, 0x100, 0x300), 17, (10, 16)), flags=0),
        model.Stripe(model.FLAG_HALF, half.words()[0:2] + (0, 0, 0, 0, 0)),
        stripe(config(32, 16, 3000, 200, 3, 2, (0xC05, 0x30B, 0x6A5), 255, (23, 6))),
    ]
    return dict(seed=104, mesh=mesh, stripes=stripes)


def case_tallmesh():
    mesh = build_mesh(1, vertical_stretch(30.0, 40.0, 0.85, 3.0, 0.5))
    stripes = [
        stripe(config(64, 48, 480, 0, 1, 0, (0x100, 0x100, 0x100), 64)),
        stripe(config(64, 48, 896, 12 * 64 - 48, 1, 0, (0x100, 0x100, 0x100), 64)),
        # The tallest legal stripe, which only CELL 3 allows. At 172 pixels its 66,048 beats reach bit 16 of the
        # beat count, and its output range of 16 pixels keeps it as short as a 16-wide stripe. The walk
        # crosses a mesh column on odd pixels.
        stripe(config(172, TALLEST, 3 * 256 - 11, 0, 3, 0, (0x100, 0x100, 0x100), 64, (0, 16))),
        # HEIGHT 0x286 sets the bits that no other stripe sets
        stripe(config(16, 0x286, 9 * 64 - 7, 12 * 64 - 0x286, 1, 2, (0x100, 0x100, 0x100), 64)),
    ]
    return dict(seed=105, mesh=mesh, stripes=stripes)


def case_window():
    # Columns 2 to 4 span 25 rows (Hb - Lb(y-1) = 15 at most), columns 8 to 10 span 29 rows. The third
    # stripe reads columns 8 to 10 at a cell of 128 pixels, so that its rows clamp at the top of the window
    # late in the row, after the mesh unit has the next row's window.
    vertical = (-6.0, -9.0, -12.5, 0.0, 12.0, 8.0, 0.0, -8.0, -14.5, 0.0, 14.5, 8.0, 0.0, -4.0, -4.0, 0.0, 0.0)
    mesh = build_mesh(0, column_tilt(vertical, 0.5))
    stripes = [
        stripe(config(64, 64, 64, 160, 0, 0, (0x100, 0x100, 0x100), 32)),
        stripe(config(64, 64, 256, 160, 0, 0, (0x100, 0x100, 0x100), 32)),
        stripe(config(256, 64, 1024, 160, 2, 0, (0x100, 0x100, 0x100), 32)),
    ]
    # Odd X0 and Y0 at cells of 32, 64 and 128 pixels, so that odd sites start a mesh cell, one of them at
    # the row's first pair
    stripes += [stripe(config(64, 16, x0, y0, cell, cell + 1, (0x100, 0x100, 0x100), 32))
                for x0, y0, cell in ((31, 161, 0), (127, 33, 1), (199, 67, 2))]
    # A narrow stripe of 1,100 block rows sets every bit of the row counts, and its window passes block row
    # 1,024 with more than a window of rows still to come in
    stripes.append(stripe(config(16, 2200, 64, 0, 3, 0, (0x100, 0x100, 0x100), 32)))
    return dict(seed=106, mesh=mesh, stripes=stripes)


def case_meshwrite():
    mesh = build_mesh(1, radial(-9.6, 1.0, -1.0))
    mesh2 = build_mesh(1, radial(7.7, -0.6, 0.6))
    cfg = config(64, 32, 128, 96, 1, 0, (0x140, 0x100, 0x160), 96)
    stripes = [
        stripe(cfg, attempt=True),
        stripe(cfg, flags=model.FLAG_ARM | model.FLAG_MESH2),
    ]
    return dict(seed=107, mesh=mesh, mesh2=mesh2, stripes=stripes)


def case_conflicts():
    mesh = build_mesh(2, radial(-12.8, 0.4, -0.4, red_offset=(0.3, 1.0), blue_offset=(-0.3, -1.1)))
    stripes = [
        stripe(config(128, 32, 256, 160, 2, 0, (0x100, 0x100, 0x100), 40)),
        stripe(config(128, 32, 1024, 700, 2, 1, (0x100, 0x100, 0x100), 40)),
        stripe(config(128, 32, 1792, 1400, 2, 2, (0x100, 0x100, 0x100), 40)),
        stripe(config(128, 32, 640, 1000, 2, 3, (0x100, 0x100, 0x100), 40)),
    ]
    return dict(seed=108, mesh=mesh, stripes=stripes)


def case_lookup():
    mesh = build_mesh(0, lookup_pattern())
    stripes = [stripe(config(128, 32, x0, 64, 0, 0, (0x100, 0x100, 0x100), 16)) for x0 in (0, 4, 8, 12)]
    stripes += [stripe(config(160, 16, 0, y0, 0, 0, (0x100, 0x100, 0x100), 16)) for y0 in (200, 216, 232, 248)]
    # Short narrow stripes whose tags alias the previous stripe's, so that an entry left valid across a
    # stripe end would hit with the previous stripe's data
    stripes += [stripe(config(20, 8, 16 + 32 * k, 8 * k, 0, k % 4, (0x100, 0x100, 0x100), 16)) for k in range(8)]
    return dict(seed=109, mesh=mesh, stripes=stripes)


def case_narrow():
    mesh = random_mesh(0x6E61, 1280)
    stripes = [stripe(config(width, 8, 36 + width, 40, 0, 0, (0x100, 0x100, 0x100), 24))
               for width in (28, 32, 36, 40, 44)]
    stripes += [stripe(config(36, 8, 300, 200, cell, cell, (0x100, 0x100, 0x100), 24)) for cell in (1, 2, 3)]

    # odd first columns: the walk crosses a mesh column at CELL 0, 2 and 3, and starts on a cell's last
    # pixel at CELL 1
    odd_starts = ((161, 72, 0, 1), (383, 264, 1, 2), (613, 520, 2, 3), (1005, 1040, 3, 0))
    stripes += [stripe(config(36, 8, x0, y0, cell, bayer, (0x100, 0x100, 0x100), 24))
                for x0, y0, cell, bayer in odd_starts]

    # the first stripe of a frame at the reset CELL, which starts on a mesh column
    stripes.append(stripe(config(36, 8, 0, 0, 3, 0, (0x100, 0x100, 0x100), 24)))

    # Sources 40 rows below the whole walk on the first row, so the row window starts capped at 15 block rows
    mesh[8:10, 14:16, 1::2] = 40 * 256
    stripes.append(stripe(config(16, 40, 14 * 256, 8 * 256, 3, 0, (0x100, 0x100, 0x100), 24)))
    return dict(seed=110, mesh=mesh, stripes=stripes)


def case_victim_in_flight():
    # Sources move 3.75 pixels a pixel, so most sites hold a stripe edge's blocks while near the centre both
    # sites sweep about two block columns a pair. The offsets are trial 10049 of model/victim_search.py,
    # which reaches Bayer phases 0 and 2.
    mesh = build_mesh(0, stretch((2.75, 2.75, 2.75), (24.0, 48.0, 36.0), (-1.5, -2.0, 0.5)))
    stripes = [stripe(config(64, 16, 224, 64, 0, bayer, (0x100, 0x100, 0x100), 24)) for bayer in (0, 2)]
    return dict(seed=111, mesh=mesh, stripes=stripes)


def case_range_error():
    # OUTPUT sums of 33, 32, 32 and 33 pairs against 32: the first and last set OUTPUT_RANGE_ERROR, stripe 3
    # has odd fields, and the clamps move stripe 4's range back inside the stripe.
    mesh = build_mesh(0, radial(-4.8, 0.6, -0.6))
    stripes = [stripe(config(64, 8, 200, 96, 0, bayer, (0x100, 0x100, 0x100), 32, output))
               for bayer, output in ((0, (48, 18)), (1, (48, 16)), (2, (47, 19)), (3, (60, 6)))]
    return dict(seed=112, mesh=mesh, stripes=stripes)


CASES = {
    "workload": case_workload,
    "small": case_small,
    "widths": case_widths,
    "configs": case_configs,
    "tallmesh": case_tallmesh,
    "window": case_window,
    "meshwrite": case_meshwrite,
    "conflicts": case_conflicts,
    "lookup": case_lookup,
    "narrow": case_narrow,
    "victim_in_flight": case_victim_in_flight,
    "range_error": case_range_error,
}


# INTENT CHECKS
def bank_conflict_pairs(mesh, cfg):
    geometry = model.stripe_geometry(mesh, cfg, check_stepping=False)
    count = 0
    for y in range(cfg.height):
        for pair in range(geometry.column_a.shape[1] // 2):
            banks = {}
            for x in (2 * pair, 2 * pair + 1):
                for row in (geometry.row_a[y, x], geometry.row_b[y, x]):
                    for column in (geometry.column_a[y, x] >> 1, geometry.column_b[y, x] >> 1):
                        banks.setdefault(((row & 1) << 1) | (column & 1), set()).add((row, column))
            count += any(len(blocks) > 1 for blocks in banks.values())
    return count


def site_blocks(geometry, y, x):
    rows = (geometry.row_a[y, x], geometry.row_b[y, x])
    columns = (geometry.column_a[y, x] >> 1, geometry.column_b[y, x] >> 1)
    return {(row, column) for row in rows for column in columns}


def stripe_blocks(mesh, cfg):
    geometry = model.stripe_geometry(mesh, cfg, check_stepping=False)
    return {(row % 64, column) for y in range(cfg.height) for x in range(geometry.column_a.shape[1])
            for row, column in site_blocks(geometry, y, x)}


def lookup_pairs(mesh, cfg):
    # spread: the even site needs four blocks that the previous pair did not, and the odd site a block of the
    # same block row eight block columns to the left; held: one site keeps the previous pair's four blocks
    # while the other site moves on
    geometry = model.stripe_geometry(mesh, cfg, check_stepping=False)
    spread = 0
    held = 0
    for y in range(cfg.height):
        for x in range(2, geometry.column_a.shape[1], 2):
            even = site_blocks(geometry, y, x)
            odd = site_blocks(geometry, y, x + 1)
            previous = (site_blocks(geometry, y, x - 2), site_blocks(geometry, y, x - 1))
            fresh = not even & (previous[0] | previous[1])
            if len(even) == 4 and fresh and any((row, column - 8) in odd for row, column in even):
                spread += 1
            kept = [len(site) == 4 and site == earlier for site, earlier in zip((even, odd), previous)]
            moved = [site != earlier for site, earlier in zip((even, odd), previous)]
            if (kept[0] and moved[1]) or (kept[1] and moved[0]):
                held += 1
    return spread, held


def stale_steps(mesh, cfg):
    # raster steps of the displacement per mesh cell of the walk, and how many repeat the step before them
    shift = cfg.shift
    walk_first, walk_end = cfg.walk_pairs
    first = (cfg.x0 + 2 * walk_first) >> shift
    last = (cfg.x0 + 2 * walk_end - 1) >> shift
    vertical = model.vertical_interpolation(mesh, cfg.cell, cfg.y0 + np.arange(cfg.height))
    steps = (vertical[:, first + 1:last + 2, :] - vertical[:, first:last + 1, :]).reshape(-1, 6)
    return int(np.count_nonzero(np.all(steps[1:] == steps[:-1], axis=1)))


def late_top_clamps(mesh, cfg):
    # rows whose sites in the right half of the walk clamp at Hb(y) while Hb(y+1) is higher, so that a mesh
    # unit that took the next row's window too early would read above the window
    geometry = model.stripe_geometry(mesh, cfg, check_stepping=False)
    _, displacement = model.stripe_displacements(mesh, cfg, check_stepping=False)
    width = displacement.shape[1]
    colour = model.colour_map(cfg.bayer, width, cfg.height)
    y = np.arange(cfg.height, dtype=np.int64)[:, None]
    d_y = np.take_along_axis(displacement, (2 * colour + 1)[:, :, None], axis=2)[:, :, 0]
    row, _ = model.lattice_position(256 * y + d_y, y & 1)
    high = geometry.window_high
    count = 0
    for line in range(cfg.height - 1):
        if high[line + 1] > high[line] and np.any(row[line, width // 2:] + 1 > high[line]):
            count += 1
    return count


def odd_site_cell_starts(cfg):
    size = 32 << cfg.cell
    return sum(1 for pair in range(cfg.width // 2) if (cfg.x0 + 2 * pair + 1) % size == 0)


def vertical_extremes(mesh, cfg):
    _, displacement = model.stripe_displacements(mesh, cfg, check_stepping=False)
    return displacement[:, :, 1::2].min() / 256, displacement[:, :, 1::2].max() / 256


def signed_bits(low, high):
    # two's complement width that holds every value from low to high
    return max(int(low).bit_length() + 1 if low >= 0 else int(~low).bit_length() + 1,
               int(high).bit_length() + 1 if high >= 0 else int(~high).bit_length() + 1)


def mesh_unit_values(vertical, cfg):
    # The mesh unit's intermediate values over one stripe, in the RTL's order of work: V at the fetched mesh
    # columns, their column differences, the start pass's two weight-digit products, and D with its rounding
    # offsets (the stepping accumulator) with the lattice position taken from it.
    shift = cfg.shift
    size = 1 << shift
    walk_first, walk_end = cfg.walk_pairs
    x_start = cfg.x0 + 2 * walk_first
    x_end = cfg.x0 + 2 * walk_end
    first = x_start >> shift
    last = ((x_end - 1) >> shift) + 1
    fx0 = x_start & (size - 1)
    colour = model.colour_map(cfg.bayer, 2, cfg.height)
    fields = np.stack([2 * colour, 2 * colour + 1], axis=2).reshape(cfg.height, 4)
    rows = np.arange(cfg.height)[:, None]
    fetched = np.stack([vertical[rows, column, fields] for column in range(first, last + 1)], axis=2)
    difference = fetched[:, :, 1:] - fetched[:, :, :-1]

    weight = size - fx0 - np.array([0, 0, 1, 1])[None, :]
    operand = -difference[:, :, 0]
    low = operand * (weight & 15)
    high = np.where(weight == 256, operand * 16, operand * ((weight >> 4) & 15))

    rounding = (1 << (2 * shift - 1)) + (1 << (2 * shift + 3))
    columns = x_start + np.arange(x_end - x_start)
    mesh_column = columns >> shift
    fx = columns & (size - 1)
    site = (columns - x_start) & 1
    site_fields = fields[:, 2 * site][:, :, None] + np.array([0, 1])
    left = vertical[rows[:, :, None], mesh_column[None, :, None], site_fields]
    right = vertical[rows[:, :, None], mesh_column[None, :, None] + 1, site_fields]
    accumulator = left * (size - fx)[None, :, None] + right * fx[None, :, None] + rounding
    lattice = accumulator >> (2 * shift + 4)
    return dict(interpolated=fetched, difference=difference, low_product=low, high_product=high,
                accumulator=accumulator, lattice=lattice)


def mesh_unit_widths(mesh, cfg):
    vertical = model.vertical_interpolation(mesh, cfg.cell, cfg.y0 + np.arange(cfg.height))
    return {key: signed_bits(value.min(), value.max()) for key, value in mesh_unit_values(vertical, cfg).items()}


def legal_widths(cell):
    # the same values at the limits of a 16-bit field, with every weight that a stripe can start on
    shift = 5 + cell
    size = 1 << shift
    rounding = (1 << (2 * shift - 1)) + (1 << (2 * shift + 3))
    difference = (FIELD_MAX - FIELD_MIN) * size
    extremes = dict(interpolated=(FIELD_MIN * size, FIELD_MAX * size),
                    difference=(-difference, difference),
                    low_product=(-15 * difference, 15 * difference),
                    high_product=(-(size >> 4) * difference, (size >> 4) * difference),
                    accumulator=(FIELD_MIN * size * size + rounding, FIELD_MAX * size * size + rounding))
    extremes["lattice"] = tuple(value >> (2 * shift + 4) for value in extremes["accumulator"])
    return {key: signed_bits(*value) for key, value in extremes.items()}


def last_pixel_pairs(cfg):
    # pairs whose odd site is the first pixel of the next mesh cell
    walk_first, walk_end = cfg.walk_pairs
    even = cfg.x0 + 2 * np.arange(walk_first, walk_end)
    return int(np.count_nonzero((even & ((1 << cfg.shift) - 1)) == (1 << cfg.shift) - 1))

def fill_stalls(mesh, configs):
    # pairs and cycles of fill stalls (a second miss in one bank, or a bank that the input claims) per stripe,
    # from the cycle model with the output always ready
    pipe = cycles.Pipe(victim_search.ENTRIES)
    counts = []
    beat = 0
    for cfg in configs:
        before = pipe.counters.stall_bank + pipe.counters.stall_claim
        work = cycles.stripe_work(mesh, cfg)
        beat = pipe.run_stripe(work, beat)
        counts.append((len(work.pairs), pipe.counters.stall_bank + pipe.counters.stall_claim - before))
    return counts


def gain_reach(data, results):
    # Per channel over the armed stripes: the union of the gains, the output pixels whose scaled value is above
    # 8,191, and per gain bit the most output beats of one stripe that change when that bit is stuck at 0.
    # the raw stripes are drawn again, in the order that generate() draws them
    random = Random(data["seed"])
    raws = [raw_stripe(random, cfg.width, cfg.height) for cfg, _ in model.active_configs(data["stripes"])]
    fields = ("gain_r", "gain_g", "gain_b")
    union = [0, 0, 0]
    scaled_high = [0, 0, 0]
    changed = np.zeros((3, 12), dtype=np.int64)
    mesh = data["mesh"]
    for item, result, raw in zip(data["stripes"], results, raws):
        if item.flags & model.FLAG_MESH2:
            mesh = data["mesh2"]
        if not item.flags & model.FLAG_ARM or item.flags & model.FLAG_HALF:
            continue
        cfg = result.config
        neutral = dataclasses.replace(cfg, gain_r=0x100, gain_g=0x100, gain_b=0x100, sharpen=0)
        mosaic = model.resample(raw, model.stripe_geometry(mesh, cfg, check_stepping=False))
        walk_first, _ = cfg.walk_pairs
        first, end = cfg.output_pairs
        output = slice(2 * (first - walk_first), 2 * (end - walk_first))
        channels = model.demosaic_sharpen(mosaic, neutral)[0:3]
        for channel, field in enumerate(fields):
            gain = getattr(cfg, field)
            union[channel] |= gain
            scaled_high[channel] += int(np.count_nonzero((channels[channel][:, output] * gain + 128) >> 8 > 8191))
            for bit in range(12):
                if gain >> bit & 1:
                    stuck = dataclasses.replace(cfg, **{field: gain & ~(1 << bit)})
                    beats, _, _ = model.run_stripe(mesh, stuck, raw, check_stepping=False)
                    count = sum(beat != other for beat, other in zip(result.beats, beats))
                    changed[channel, bit] = max(changed[channel, bit], count)
    return union, scaled_high, changed


def check_intent(name, data, results):
    stats = [result.stats for result in results]
    expects = [result.expect for result in results]
    problems = []
    ranges = [result.config.output_pairs for result in results]
    if name == "widths":
        for key in ("left_clamps", "right_clamps", "top_clamps", "bottom_clamps"):
            if not sum(s[key] for s in stats):
                problems.append(f"no {key}")
        for cell in (2, 3):
            reached = [mesh_unit_widths(data["mesh"], r.config) for r in results if r.config.cell == cell]
            best = {key: max((widths[key] for widths in reached), default=0) for key in legal_widths(cell)}
            if best != legal_widths(cell):
                problems.append(f"CELL {cell} mesh unit widths {best}, legal fields need {legal_widths(cell)}")
        if ranges[1] != (1, 128) or ranges[3] != (0, 127):
            problems.append(f"256-wide output ranges {ranges[1]} and {ranges[3]}")
        if any(e & model.WINDOW_CLAMP for e in expects):
            problems.append("stripe edges raise WINDOW_CLAMP")
    if name == "configs":
        if [e & model.UNARMED_START for e in expects] != [0, 0, 2, 2, 0]:
            problems.append(f"unarmed starts {expects}")
        if len({result.config for result in results}) != 3:
            problems.append("stripes 3 and 4 do not reuse the active set of stripe 2")
        inside = [0 < first and end < cfg.width // 2 and (first, end) == (cfg.out_start // 2, (cfg.out_start
                  + cfg.out_width) // 2) for (first, end), cfg in zip(ranges, (r.config for r in results))]
        if inside[0:2] != [True, True]:
            problems.append(f"stripes 1 and 2 output ranges {ranges[0:2]} not strictly inside and legal")
        last = results[4].config
        if last.out_start <= last.width - 16 or last.out_width >= 16 or ranges[4] == (last.out_start // 2, (
                last.out_start + last.out_width) // 2):
            problems.append(f"stripe 5 output range {ranges[4]} is not one that the clamps change")
        armed = [result.config for item, result in zip(data["stripes"], results)
                 if item.flags & model.FLAG_ARM and not item.flags & model.FLAG_HALF]
        if any(not getattr(cfg, field) & 1 for cfg in armed for field in ("gain_r", "gain_g", "gain_b")):
            problems.append("an armed gain is even")
        union, scaled_high, changed = gain_reach(data, results)
        for channel, colour in enumerate(("red", "green", "blue")):
            if union[channel] != 0xFFF or not scaled_high[channel]:
                problems.append(f"{colour} gains set bits {union[channel]:03x} and scale {scaled_high[channel]} "
                                f"pixels above 8,191")
            weak = [bit for bit in range(12) if changed[channel, bit] < 8]
            if weak:
                problems.append(f"{colour} gain bits {weak} stuck at 0 change fewer than 8 beats of any stripe")
    if name == "small":
        configs = [result.config for result in results]
        margins = [(cfg.walk_pairs[0] < first, end < cfg.walk_pairs[1]) for cfg, (first, end) in zip(configs, ranges)]
        if (True, True) not in margins or not any(left != right for left, right in margins):
            problems.append(f"margin pairs at the left and right ends of the rows, per stripe: {margins}")
        margin_pairs = sum(cfg.height * (left + right) for cfg, (left, right) in zip(configs, margins))
        if margin_pairs < 200:
            problems.append(f"only {margin_pairs} margin pairs in output rows")
        for number, (pairs, stalls) in enumerate(fill_stalls(data["mesh"], configs)):
            if 3 * stalls < pairs:
                problems.append(f"stripe {number + 1} has {stalls} fill stalls in {pairs} pairs")
    if name == "tallmesh":
        configs = [result.config for result in results]
        tallest = [cfg for cfg in configs if cfg.height == TALLEST and cfg.cell == 3
                   and cfg.block_rows * cfg.block_columns >= 1 << 16
                   and cfg.output_pairs[1] - cfg.output_pairs[0] <= 8]
        if not tallest:
            problems.append(f"no stripe of {TALLEST} rows with 65,536 beats or more and eight output pairs")
        height_bits = np.bitwise_or.reduce([cfg.height for cfg in configs])
        if height_bits & 0xE86 != 0xE86:
            problems.append(f"HEIGHT bits {height_bits:#x} leave some of 1, 2, 7, 9, 10 and 11 clear")
        for result in results:
            low, high = vertical_extremes(data["mesh"], result.config)
            if max(abs(low), abs(high)) <= 13:
                problems.append(f"vertical displacement {low:.1f}..{high:.1f} within 13 rows")
        bottom = results[1].config
        low, _ = vertical_extremes(data["mesh"], bottom)
        if low >= -32:
            problems.append(f"bottom stripe reaches only {low:.1f} rows")
        # block rows beyond Lb(H-1) + 15 are written only after the last row, while the padding rows run
        last_low = int(model.stripe_geometry(data["mesh"], bottom, check_stepping=False).window_low[-1])
        if last_low + WINDOW_BLOCK_ROWS >= bottom.block_rows:
            problems.append(f"bottom stripe Lb(H-1) = {last_low} leaves no block row to write after its last row")
        if any(e & model.WINDOW_CLAMP for e in expects):
            problems.append("WINDOW_CLAMP raised")
    if name == "window":
        if stats[0]["full_window_rows"] < 20 or expects[0] & model.WINDOW_CLAMP:
            problems.append(f"stripe 1 full-window rows {stats[0]['full_window_rows']}, status {expects[0]}")
        if not expects[1] & model.WINDOW_CLAMP:
            problems.append("stripe 2 does not raise WINDOW_CLAMP")
        late = late_top_clamps(data["mesh"], results[2].config)
        if late < 8 or not expects[2] & model.WINDOW_CLAMP:
            problems.append(f"stripe 3 has {late} rows that clamp at the window's top late in the row")
        for number, result in enumerate(results[3:6], 4):
            cfg = result.config
            if cfg.x0 % 2 == 0 or cfg.y0 % 2 == 0 or not odd_site_cell_starts(cfg):
                problems.append(f"stripe {number} has no odd site that starts a mesh cell")
        if results[3].config.x0 % (32 << results[3].config.cell) != (32 << results[3].config.cell) - 1:
            problems.append("stripe 4 does not start its rows on a cell's last pixel")
        if results[6].config.height // 2 <= 1024 + 2 * WINDOW_BLOCK_ROWS:
            problems.append(f"stripe 7 has only {results[6].config.height // 2} block rows")
    if name == "meshwrite" and results[0].beats == results[1].beats:
        problems.append("mesh2 gives the same output")
    if name == "conflicts":
        pairs = sum(bank_conflict_pairs(data["mesh"], result.config) for result in results)
        if pairs < 500:
            problems.append(f"only {pairs} pairs with two blocks in one bank")
    if name == "lookup":
        counts = [lookup_pairs(data["mesh"], result.config) for result in results[:8]]
        spread = sum(count[0] for count, result in zip(counts, results) if result.config.y0 < 192)
        held = sum(count[1] for count, result in zip(counts, results) if result.config.y0 >= 192)
        if spread < 600 or held < 1000:
            problems.append(f"{spread} spread pairs and {held} held pairs")
        shared = [len(stripe_blocks(data["mesh"], before.config) & stripe_blocks(data["mesh"], after.config))
                  for before, after in zip(results[8:], results[9:])]
        if min(shared, default=0) < 4:
            problems.append(f"stripes 9 to 16 share only {shared} tags with the stripe before")
    if name == "narrow":
        for number, result in enumerate(results):
            if result.config.width > 44 or stale_steps(data["mesh"], result.config):
                problems.append(f"stripe {number + 1} is wider than 44 or repeats a mesh step")
        configs = [result.config for result in results]
        walk_starts = [(cfg, cfg.x0 + 2 * cfg.walk_pairs[0]) for cfg in configs]
        for cell in range(4):
            if not any(cfg.cell == cell and start & 1 and last_pixel_pairs(cfg) for cfg, start in walk_starts):
                problems.append(f"no walk at CELL {cell} from an odd column onto a mesh column")
        if not any(start & ((1 << cfg.shift) - 1) == (1 << cfg.shift) - 1 for cfg, start in walk_starts):
            problems.append("no walk that starts on the last pixel of a mesh cell")
        if not any(cfg.cell == 3 and start % 256 == 0 for cfg, start in walk_starts):
            problems.append("no CELL 3 walk that starts on a mesh column")
        capped = []
        for cfg in configs:
            vertical = model.vertical_interpolation(data["mesh"], cfg.cell, cfg.y0 + np.arange(cfg.height))
            first = model.row_window(vertical, cfg).source_low[0] >> 1
            capped.append(first > WINDOW_BLOCK_ROWS - 1 and cfg.block_rows > WINDOW_BLOCK_ROWS)
        if not any(capped):
            problems.append("no first row whose low block row lies beyond the window's 15")
    if name == "victim_in_flight":
        counts = victim_search.count_in_flight(data["mesh"], [result.config for result in results])
        if not all(counts):
            problems.append(f"victims chosen again with a fill in flight, per stripe: {counts}")
    if name == "range_error":
        if [e & model.OUTPUT_RANGE_ERROR for e in expects] != [model.OUTPUT_RANGE_ERROR, 0, 0,
                                                                model.OUTPUT_RANGE_ERROR]:
            problems.append(f"OUTPUT_RANGE_ERROR per stripe {expects}")
        if ranges != [(24, 32), (24, 32), (23, 32), (24, 32)]:
            problems.append(f"output ranges {ranges}")
    if name == "workload":
        if any(e & model.WINDOW_CLAMP for e in expects):
            problems.append("WINDOW_CLAMP raised")
        columns = [(r.config.x0 + 2 * first, r.config.x0 + 2 * end) for r, (first, end) in zip(results, ranges)]
        if columns != [(1040, 1264), (1264, 1488)]:
            problems.append(f"output columns {columns} do not abut at 1264")
    return problems


def check_coverage(totals):
    problems = []
    for key in ("phase_carries", "edge_horizontal", "edge_vertical", "edge_equal", "green_saturated_high",
                "green_saturated_low", "chroma_saturated_high", "chroma_saturated_low", "sharpen_nonzero",
                "output_saturated_high", "output_saturated_low"):
        if not totals.get(key):
            problems.append(f"no {key} in any case")
    return problems


# FILES
def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def generate(name, folder):
    data = CASES[name]()
    random = Random(data["seed"])
    stripes = data["stripes"]
    raws = [raw_stripe(random, cfg.width, cfg.height) for cfg, _ in model.active_configs(stripes)]
    results = model.run_case(data["mesh"], data.get("mesh2"), stripes, raws)

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "README.rst").write_text("The files in this folder are generated by ``python3 model/gen_cases.py``.\n")
    write_lines(folder / "mesh.hex", model.mesh_to_words(data["mesh"]), 24)
    if "mesh2" in data:
        write_lines(folder / "mesh2.hex", model.mesh_to_words(data["mesh2"]), 24)
    lines = []
    for item, result in zip(stripes, results):
        words = (item.flags,) + tuple(item.words) + (result.expect,)
        lines.append(int("".join(f"{word:08x}" for word in words), 16))
    write_lines(folder / "stripes.hex", lines, 72)
    raw = [beat for image in raws for beat in model.raw_beats(image)]
    rgb = [beat for result in results for beat in result.beats]
    write_lines(folder / "raw.hex", raw, 25)
    write_lines(folder / "rgb.hex", rgb, 19)
    write_lines(folder / "count.hex", [len(stripes), len(raw), len(rgb)], 8)
    return data, results, len(raw), len(rgb)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()

    problems = []
    totals = {}
    if not arguments.quiet:
        print(f"{'case':16} {'stripes':>7} {'raw':>6} {'rgb':>6}  expect per stripe")
    for name in CASES:
        data, results, raw_count, rgb_count = generate(name, arguments.out / name)
        for result in results:
            for key, value in result.stats.items():
                if key.startswith("neighbour_margin"):
                    totals[key] = min(totals.get(key, value), value)
                else:
                    totals[key] = totals.get(key, 0) + value
        problems += [f"{name}: {problem}" for problem in check_intent(name, data, results)]
        if not arguments.quiet:
            expects = " ".join(f"{result.expect:x}" for result in results)
            print(f"{name:16} {len(results):7} {raw_count:6} {rgb_count:6}  {expects}")
    problems += check_coverage(totals)
    if not arguments.quiet:
        for key, value in totals.items():
            print(f"  {key:24} {value}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
