# ============================================================================
# ir_map.py
# Static IR drop maps of each rail, drawn by klayout
# ============================================================================

import csv
import fnmatch
import json
import math
import os
import re
import sys

import pya

RAILS = ["VDD", "VSS"]
MAP_WIDTH = 1100
MAP_HEIGHT = 640
BINS = 240
TARGET_PCT = 3.0
RAMP = [(0.00, 0x30123b), (0.20, 0x4686fb), (0.45, 0x1be5b5), (0.70, 0xfaba39), (0.88, 0xe4460a), (1.00, 0x7a0403)]
EMPTY = 0x3a3a3a


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            channels = [round(((low_rgb >> shift) & 255) * (1 - weight) + ((high_rgb >> shift) & 255) * weight)
                        for shift in (16, 8, 0)]
            return pya.QColor(*channels)
    return pya.QColor(RAMP[-1][1] >> 16, (RAMP[-1][1] >> 8) & 255, RAMP[-1][1] & 255)


def pen(color, width):
    return pya.QPen(pya.QBrush(color), width)


def nice_ceiling(value):
    if value <= 0:
        return 1.0
    step = 10 ** math.floor(math.log10(value))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * step >= value:
            return factor * step
    return 10 * step


# ----------------------------------------------------------------------------
# Sign-off results of one configuration
# ----------------------------------------------------------------------------

def supply_volts(folder, rail):
    with open(os.path.join(folder, "ir", f"{rail}.tcl")) as stream:
        for line in stream:
            found = re.match(r'set ::so::volts "([0-9.eE+-]+)"', line)
            if found:
                return float(found[1])
    raise ValueError(f"no supply voltage in {folder}/ir/{rail}.tcl")


def die_area(folder, points):
    path = os.path.join(folder, "layout", "final.def")
    if os.path.isfile(path):
        units = 1000.0
        with open(path, errors="replace") as stream:
            for line in stream:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found[1])
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    return [float(value) / units for value in found.groups()]
                if line.startswith("COMPONENTS"):
                    break
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return [0.0, 0.0, max(xs), max(ys)]


def rail_drops(folder, rail, volts):
    points = []
    with open(os.path.join(folder, "ir", f"{rail}.voltage.csv")) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = volts - voltage if rail == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        raise ValueError(f"{folder}/ir/{rail}.voltage.csv has no points")
    return points


def power_mw(folder):
    with open(os.path.join(folder, "report.json")) as stream:
        return json.load(stream)["figures"]["power_mw"]


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw(path, title, notes, points, area, volts, scale, blocks):
    x0, y0, x1, y1 = area
    width_um, height_um = x1 - x0, y1 - y0
    pixels = min(MAP_WIDTH / width_um, MAP_HEIGHT / height_um)
    map_width, map_height = round(width_um * pixels), round(height_um * pixels)
    left, top = 30, 30 + 22 * (1 + len(notes))
    image = pya.QImage(left + map_width + 190, top + map_height + 90, pya.QImage.Format_RGB32)
    image.fill(0xffffff)
    painter = pya.QPainter(image)
    try:
        paint(painter, title, notes, points, area, volts, scale, blocks, pixels, left, top, map_width, map_height)
    finally:
        painter.end()
    if not image.save(path, "PNG"):
        raise OSError(f"could not write {path}")


def paint(painter, title, notes, points, area, volts, scale, blocks, pixels, left, top, map_width, map_height):
    x0, y0, x1, y1 = area
    width_um, height_um = x1 - x0, y1 - y0
    painter.setRenderHint(pya.QPainter.Antialiasing, True)

    # Worst drop of each bin, scaled
    size = width_um / BINS
    columns, rows = BINS, max(1, math.ceil(height_um / size))
    worst = {}
    inside = [point for point in points if not any(fnmatch.fnmatch(point[3], pattern) for pattern in blocks)]
    for x, y, drop, _ in inside:
        key = (min(int((x - x0) / size), columns - 1), min(int((y - y0) / size), rows - 1))
        worst[key] = max(worst.get(key, 0.0), drop * scale)
    peak = max(point[2] for point in points) * scale
    ceiling = nice_ceiling(peak * 1000) / 1000

    painter.fillRect(pya.QRect(left, top, map_width, map_height), pya.QColor(EMPTY >> 16, (EMPTY >> 8) & 255, EMPTY & 255))
    for (column, row), drop in worst.items():
        x = left + round(column * size * pixels)
        y = top + map_height - round((row + 1) * size * pixels)
        painter.fillRect(pya.QRect(x, y, math.ceil(size * pixels) + 1, math.ceil(size * pixels) + 1), colour(drop / ceiling))
    painter.setPen(pen(pya.QColor(0, 0, 0), 1))
    painter.drawRect(pya.QRect(left, top, map_width, map_height))

    def at(x, y):
        return pya.QPoint(left + round((x - x0) * pixels), top + map_height - round((y - y0) * pixels))

    # Hardened blocks' supply terminals, with their drop
    font = pya.QFont("DejaVu Sans", 9)
    painter.setFont(font)
    for x, y, drop, name in points:
        if any(fnmatch.fnmatch(name, pattern) for pattern in blocks):
            spot = at(x, y)
            painter.setBrush(pya.QBrush(colour(drop * scale / ceiling)))
            painter.setPen(pen(pya.QColor(255, 255, 255), 1))
            painter.drawEllipse(spot, 5, 5)
            painter.drawText(spot.x + 8, spot.y + 4, f"{name} {drop * scale * 1000:.2f} mV")

    # Worst point
    x, y, drop, name = max(points, key=lambda point: point[2])
    spot = at(x, y)
    painter.setBrush(pya.QBrush())
    painter.setPen(pen(pya.QColor(255, 255, 255), 2))
    painter.drawEllipse(spot, 9, 9)
    painter.setPen(pen(pya.QColor(0, 0, 0), 2))
    painter.drawEllipse(spot, 11, 11)

    # Titles
    painter.setPen(pya.QColor(0, 0, 0))
    painter.setFont(pya.QFont("DejaVu Sans", 13, pya.QFont.Bold))
    painter.drawText(left, 26, title)
    painter.setFont(pya.QFont("DejaVu Sans", 10))
    for index, note in enumerate(notes):
        painter.drawText(left, 26 + 22 * (index + 1), note)
    painter.drawText(left, top + map_height + 24,
                     f"Worst {drop * scale * 1000:.2f} mV ({drop * scale / volts * 100:.3f}% of {volts:.2f} V) "
                     f"at {name} ({x:.2f}, {y:.2f}) um, circled")
    painter.drawText(left, top + map_height + 46,
                     f"Die {width_um:.3f} x {height_um:.3f} um; each square is the worst point of {size:.2f} um, "
                     f"grey holds no cell of this level")
    painter.drawText(left, top + map_height + 68, "Drawn by make ir-maps (scripts/ir_map.py) from the sign-off IR results")

    # Colour scale in mV and in percent of the supply
    bar_left, bar_width = left + map_width + 50, 24
    steps = 200
    for step in range(steps):
        y = top + map_height - round((step + 1) * map_height / steps)
        painter.fillRect(pya.QRect(bar_left, y, bar_width, math.ceil(map_height / steps) + 1), colour((step + 0.5) / steps))
    painter.setPen(pen(pya.QColor(0, 0, 0), 1))
    painter.drawRect(pya.QRect(bar_left, top, bar_width, map_height))
    painter.setFont(font)
    for tick in range(6):
        value = ceiling * tick / 5
        y = top + map_height - round(map_height * tick / 5)
        painter.drawLine(bar_left - 4, y, bar_left, y)
        painter.drawLine(bar_left + bar_width, y, bar_left + bar_width + 4, y)
        painter.drawText(bar_left - 44, y + 4, f"{value * 1000:.1f}")
        painter.drawText(bar_left + bar_width + 7, y + 4, f"{value / volts * 100:.2f}")
    painter.drawText(bar_left - 44, top - 8, "mV")
    painter.drawText(bar_left + bar_width + 7, top - 8, "%")


# ----------------------------------------------------------------------------
# Every configuration and the combined drop
# ----------------------------------------------------------------------------

def main():
    entries = [item.split("=", 1) for item in configs.split(",")]
    shown = float(scale)
    block_patterns = [item for item in blocks.split(",") if item]
    os.makedirs(out, exist_ok=True)
    worst = {}
    at_blocks = {}
    for name, folder in entries:
        level, _, mode = name.partition(":")
        watts = power_mw(folder)
        for rail in RAILS:
            volts = supply_volts(folder, rail)
            points = rail_drops(folder, rail, volts)
            area = die_area(folder, points)
            drop = max(point[2] for point in points)
            worst[(level, mode, rail)] = (drop, volts)
            for x, y, value, instance in points:
                if any(fnmatch.fnmatch(instance, pattern) for pattern in block_patterns):
                    key = (level, mode, rail)
                    at_blocks[key] = max(at_blocks.get(key, 0.0), value)

            scaled = "" if shown == 1 else f", shown at {shown:g} x: the 1 x solution scaled, since static drop is linear in current"
            notes = [
                f"Sign-off static IR of {os.path.basename(os.path.normpath(folder))}, {watts:.2f} mW at TT{scaled}",
                f"1 x worst {drop * 1000:.2f} mV ({drop / volts * 100:.3f}%), {shown:g} x worst {drop * shown * 1000:.2f} mV "
                f"({drop * shown / volts * 100:.3f}%), supply {volts:.2f} V",
            ]
            title = f"{level}, mode {mode}, {rail} static drop, run {run}"
            picture = os.path.join(out, f"{level}_{mode}_{rail}.png")
            draw(picture, title, notes, points, area, volts, shown, block_patterns)
            print(f"{picture}: {rail} worst {drop * 1000:.2f} mV ({drop / volts * 100:.3f}%) at 1 x")

    # Combined worst, top plus tile
    levels = sorted({key[0] for key in worst})
    modes = sorted({key[1] for key in worst})
    if len(levels) != 2:
        print("combined drop: needs one top and one block level")
        return 0
    outer, inner = ("dcmp_top", "dcmp_tile") if "dcmp_top" in levels else levels
    lines = ["Written by make ir-maps (scripts/ir_map.py)",
             f"Combined static drop, {outer} plus {inner}, run {run}, at {shown:g} x against {TARGET_PCT:g}%",
             f"{'mode':<6} {'rail':<4} {'top':>8} {'tile':>8} {'sum':>8} {'at tiles':>9} {'1 x sum':>8} {'verdict':>7}"]
    for mode in modes:
        for rail in RAILS:
            if (outer, mode, rail) not in worst or (inner, mode, rail) not in worst:
                continue
            top_drop, volts = worst[(outer, mode, rail)]
            tile_drop, _ = worst[(inner, mode, rail)]
            total = (top_drop + tile_drop) * shown / volts * 100
            local = (at_blocks.get((outer, mode, rail), 0.0) + tile_drop) * shown / volts * 100
            verdict = "meets" if total <= TARGET_PCT else "misses"
            lines.append(f"{mode:<6} {rail:<4} {top_drop * shown / volts * 100:>7.3f}% {tile_drop * shown / volts * 100:>7.3f}% "
                         f"{total:>7.3f}% {local:>8.3f}% {(top_drop + tile_drop) / volts * 100:>7.3f}% {verdict:>7}")
    lines.append("sum: the worst points of both levels added; at tiles: the top's drop at the tiles' supply terminals plus the tile's worst")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(out, "combined.txt"), "w") as stream:
        stream.write(text)
    return 0


try:
    code = main()
except Exception as error:
    print(f"ir_map.py: {error}")
    code = 1
sys.exit(code)
