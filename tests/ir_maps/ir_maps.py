#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_maps.py  IR drop map of each supply rail as PNG
# -----------------------------------------------------------------------------
# matplotlib draws the maps where it is installed. Otherwise the PNG is
# written here with zlib alone, and a small bitmap font labels it.

import argparse
import csv
import glob
import os
import struct
import sys
import zlib

RAILS = ("VDD", "VSS")
COLUMNS = ("X location", "Y location", "Voltage")
PIXELS_PER_UM = 3
MINIMUM_POINTS = 16


class CheckError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================
def newest_ir_folder(root):
    found = []
    for pattern in ("build/signoff*/ir", "build/signoff*/*/ir"):
        for folder in glob.glob(os.path.join(root, pattern)):
            files = [os.path.join(folder, f"{rail}.voltage.csv") for rail in RAILS]
            if all(os.path.isfile(path) for path in files):
                found.append((max(os.path.getmtime(path) for path in files), folder))
    if not found:
        raise CheckError("no build/signoff*/ir folder with VDD and VSS voltage files; run the sign-off ir check")
    return max(found)[1]


def die_of(def_path):
    """Die box in um from the DEF's UNITS and DIEAREA lines."""
    if not os.path.isfile(def_path):
        raise CheckError(f"{def_path} is missing")
    units = None
    with open(def_path) as stream:
        for line in stream:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) / units for word in words[1:] if word != ";"]
                if len(numbers) != 4:
                    raise CheckError(f"{def_path}: DIEAREA is not a rectangle")
                return numbers
            elif words[:1] == ["COMPONENTS"]:
                break
    raise CheckError(f"{def_path}: no UNITS or DIEAREA before COMPONENTS")


def read_voltages(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise CheckError(f"{path}: no column {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append(tuple(float(row[name]) for name in COLUMNS))
            except (TypeError, ValueError):
                raise CheckError(f"{path} line {number}: not a number in {dict(row)}") from None
    if len(points) < MINIMUM_POINTS:
        raise CheckError(f"{path}: {len(points)} points, fewer than {MINIMUM_POINTS}")
    return points


# =============================================================================
# Raster
# =============================================================================
def raster(points, die, drop_of):
    """Worst drop in mV in each pixel, with empty pixels filled from neighbours."""
    x0, y0, x1, y1 = die
    width = max(1, round((x1 - x0) * PIXELS_PER_UM))
    height = max(1, round((y1 - y0) * PIXELS_PER_UM))
    grid = [[None] * width for _ in range(height)]
    outside = 0
    for x, y, volts in points:
        column = int((x - x0) * PIXELS_PER_UM)
        row = int((y1 - y) * PIXELS_PER_UM)
        if not (0 <= column < width and 0 <= row < height):
            outside += 1
            continue
        drop = drop_of(volts)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    if outside > len(points) // 100:
        raise CheckError(f"{outside} of {len(points)} points lie outside the die; are they in um?")

    # Each pass takes the worst of the filled neighbours, up to 4 um away.
    for _ in range(4 * PIXELS_PER_UM):
        empty = [(row, column) for row in range(height) for column in range(width) if grid[row][column] is None]
        if not empty:
            break
        updates = []
        for row, column in empty:
            near = [grid[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1), (row, column + 1))
                    if 0 <= r < height and 0 <= c < width and grid[r][c] is not None]
            if near:
                updates.append((row, column, max(near)))
        for row, column, value in updates:
            grid[row][column] = value
    return grid


# Anchors of the colour scale, low drop to high
SCALE = ((0.00, (48, 18, 59)), (0.25, (40, 120, 240)), (0.50, (30, 210, 150)),
         (0.75, (245, 200, 40)), (1.00, (200, 20, 10)))


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


# =============================================================================
# Plain PNG writer
# =============================================================================
# A 5 by 7 font, one string of 35 bits a glyph, row by row.
FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11111000100010000010000011000101110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", "-": "00000000000000011111000000000000000",
    "%": "11000110010001000100010001001100011", " ": "0" * 35,
    ",": "00000000000000000000001100010001000", ":": "00000011000110000000011000110000000",
    "(": "00010001000100001000010000010000010", ")": "01000001000001000010000100010001000",
    "m": "00000000001101010101101011000110001",
    "A": "01110100011000111111100011000110001", "B": "11110100011000111110100011000111110",
    "C": "01110100011000010000100001000101110", "D": "11100100101000110001100011001011100",
    "E": "11111100001000011110100001000011111", "F": "11111100001000011110100001000010000",
    "G": "01110100011000010111100011000101111", "H": "10001100011000111111100011000110001",
    "I": "01110001000010000100001000010001110", "K": "10001100101010011000101001001010001",
    "L": "10000100001000010000100001000011111", "M": "10001110111010110101100011000110001",
    "N": "10001100011100110101100111000110001", "O": "01110100011000110001100011000101110",
    "P": "11110100011000111110100001000010000", "R": "11110100011000111110101001001010001",
    "S": "01111100001000001110000010000111110", "T": "11111001000010000100001000010000100",
    "U": "10001100011000110001100011000101110", "V": "10001100011000110001100010101000100",
    "W": "10001100011000110101101011010101010", "X": "10001100010101000100010101000110001",
    "Y": "10001100010101000100001000010000100", "Z": "11111000010001000100010001000011111",
}


def draw_text(image, left, top, text, ink=(0, 0, 0), scale=2):
    for index, character in enumerate(text):
        glyph = FONT.get(character) or FONT.get(character.upper(), FONT[" "])
        for bit, value in enumerate(glyph):
            if value == "1":
                row, column = divmod(bit, 5)
                for dy in range(scale):
                    for dx in range(scale):
                        y = top + row * scale + dy
                        x = left + (index * 6 + column) * scale + dx
                        if 0 <= y < len(image) and 0 <= x < len(image[0]):
                            image[y][x] = ink


def write_png(path, image):
    height, width = len(image), len(image[0])
    rows = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def plain_map(path, grid, title, low, high):
    margin, bar_width, scale_width = 40, 20, 110
    height, width = len(grid), len(grid[0])
    canvas_width = max(margin + width + 30 + bar_width + scale_width, margin + 12 * len(title) + 10)
    canvas_height = margin + height + margin
    image = [[(255, 255, 255)] * canvas_width for _ in range(canvas_height)]
    span = (high - low) or 1.0

    # Map and die outline
    for row in range(height):
        for column in range(width):
            value = grid[row][column]
            image[margin + row][margin + column] = (215, 215, 215) if value is None else colour((value - low) / span)
    for column in range(-1, width + 1):
        image[margin - 1][margin + column] = image[margin + height][margin + column] = (0, 0, 0)
    for row in range(-1, height + 1):
        image[margin + row][margin - 1] = image[margin + row][margin + width] = (0, 0, 0)

    # Colour scale, high at the top
    bar_left = margin + width + 30
    for row in range(height):
        shade = colour(1.0 - row / max(1, height - 1))
        for column in range(bar_width):
            image[margin + row][bar_left + column] = shade
    for step in range(5):
        row = margin + round(step * (height - 1) / 4)
        for column in range(bar_left + bar_width, bar_left + bar_width + 5):
            image[row][column] = (0, 0, 0)
        draw_text(image, bar_left + bar_width + 8, row - 7, f"{high - step * span / 4:.2f}")
    draw_text(image, bar_left, margin + height + 10, "mV")
    draw_text(image, margin, 12, title)
    write_png(path, image)


def matplotlib_map(path, grid, title, low, high, die):
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot
    from matplotlib.patches import Rectangle

    x0, y0, x1, y1 = die
    values = [[float("nan") if value is None else value for value in line] for line in grid]
    figure, axes = pyplot.subplots(figsize=(4.5, 7))
    picture = axes.imshow(values, extent=(x0, x1, y0, y1), origin="upper", cmap="turbo",
                          vmin=low, vmax=high, interpolation="nearest")
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="black", linewidth=1.2))
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=9)
    figure.colorbar(picture, ax=axes, label="mV")
    figure.tight_layout()
    figure.savefig(path, dpi=120)
    pyplot.close(figure)


# =============================================================================
# Main
# =============================================================================
def main():
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser = argparse.ArgumentParser(description="IR drop map of each supply rail")
    parser.add_argument("--ir", help="folder with VDD.voltage.csv and VSS.voltage.csv (default: newest sign-off run)")
    parser.add_argument("--def", dest="def_path", default=os.path.join(root, "build/flow/final/phlox_iq.def"),
                        help="layout whose DIEAREA gives the outline")
    # The sign-off power and drop are taken at the typical corner, 0.7 V.
    parser.add_argument("--supply", type=float, default=0.70, help="VDD of the power corner in V")
    parser.add_argument("--out", default=os.path.join(root, "build/checks/ir_maps"))
    parser.add_argument("--label", default="", help="added to each picture's name, such as before")
    parser.add_argument("--scale-mv", type=float, help="top of a colour scale from 0 mV, shared by maps to compare")
    arguments = parser.parse_args()

    try:
        folder = arguments.ir or newest_ir_folder(root)
        die = die_of(arguments.def_path)
        try:
            import matplotlib  # noqa: F401
            renderer = "matplotlib"
        except ImportError:
            renderer = "plain"
        os.makedirs(arguments.out, exist_ok=True)
        print(f"ir maps: {folder}, die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um, drawn by {renderer}")

        for rail in RAILS:
            points = read_voltages(os.path.join(folder, f"{rail}.voltage.csv"))
            if rail == "VDD":
                drop_of = lambda volts: 1e3 * (arguments.supply - volts)
            else:
                drop_of = lambda volts: 1e3 * volts
            drops = [drop_of(volts) for _, _, volts in points]
            low, high = min(drops), max(drops)
            if arguments.scale_mv is not None and high > arguments.scale_mv:
                raise CheckError(f"{rail}: worst drop {high:.1f} mV is above the scale's top, {arguments.scale_mv} mV")
            if high > 1e3 * arguments.supply or low < -1e3 * arguments.supply:
                raise CheckError(f"{rail}: drops from {low:.1f} to {high:.1f} mV do not fit a {arguments.supply} V supply")
            grid = raster(points, die, drop_of)
            name = f"{rail}{'_' + arguments.label if arguments.label else ''}.png"
            path = os.path.join(arguments.out, name)
            title = f"{rail} drop, worst {high:.1f} mV ({100 * high / (1e3 * arguments.supply):.2f}%)"
            scale = (0.0, arguments.scale_mv) if arguments.scale_mv is not None else (low, high)
            if renderer == "matplotlib":
                matplotlib_map(path, grid, title, *scale, die)
            else:
                plain_map(path, grid, title, *scale)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"{path} was not written")
            print(f"  {rail}: {len(points)} points, {low:.2f} to {high:.2f} mV, {path}")
    except CheckError as error:
        print(f"ir maps: FAIL, {error}")
        return 1
    print("ir maps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
