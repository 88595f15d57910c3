#!/usr/bin/env python3
# Static IR-drop maps

import argparse
import csv
import math
import os
import shutil
import subprocess
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = (150, 150, 150)
FRAME = (0, 0, 0)
BACKGROUND = (255, 255, 255)
COLOURS = [(0.0, (255, 255, 255)), (0.15, (170, 200, 255)), (0.35, (30, 80, 230)),
           (0.55, (40, 175, 80)), (0.75, (250, 215, 40)), (1.0, (210, 20, 20))]


def fail(message):
    print(f"ir_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def read_rail(path, rail, ground, supply, die):
    x0, y0, x1, y1 = die
    print(f"ir_map: reading {os.path.basename(path)}", flush=True)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")

    # check the header, then each pin
    pins = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: header {','.join(header or [])!r}, expected {','.join(HEADER)!r}")
        for row in rows:
            line = rows.line_num
            if len(row) != len(HEADER):
                fail(f"{path}:{line}: {len(row)} fields, expected {len(HEADER)}: {','.join(row)!r}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{line}: cannot read the numbers in {','.join(row)!r}")
            if not (math.isfinite(x) and math.isfinite(y) and math.isfinite(volts)):
                fail(f"{path}:{line}: number out of range in {','.join(row)!r}")
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                fail(f"{path}:{line}: pin {row[0]}/{row[1]} at {x}, {y} um is outside the die "
                     f"{x0} {y0} {x1} {y1}")
            drop = volts if ground else supply - volts
            pins.append((drop, x, y, row[0], row[1], row[2]))
    if not pins:
        fail(f"{path} has a header and no pins")
    print(f"ir_map: {rail} {len(pins)} pins", flush=True)
    return pins


# read the settings
arguments = argparse.ArgumentParser(description="Static IR-drop maps and summary per rail")
arguments.add_argument("--dir", required=True)
arguments.add_argument("--out", required=True)
arguments.add_argument("--supply", type=float, default=0.7)
arguments.add_argument("--die", type=float, nargs=4, default=[0.0, 0.0, 303.264, 189.540])
arguments.add_argument("--tile", type=float, default=1.5)
arguments.add_argument("--limit", type=float, default=3.0)
arguments.add_argument("--power", nargs="*", default=["VDD"])
arguments.add_argument("--ground", nargs="*", default=["VSS"])
options = arguments.parse_args()
supply = options.supply
limit = options.limit / 100 * supply
x0, y0, x1, y1 = options.die
if x1 <= x0 or y1 <= y0 or options.tile <= 0 or supply <= 0 or limit <= 0:
    fail(f"bad settings: die {options.die}, tile {options.tile}, supply {supply}, limit {options.limit}")
if shutil.which("convert") is None:
    fail("ImageMagick convert not found")
if not os.path.isdir(options.dir):
    fail(f"IR folder {options.dir} is missing")

# remove the last run's results, so a failed run leaves none behind
rails = [(rail, False) for rail in options.power] + [(rail, True) for rail in options.ground]
outputs = {rail: os.path.join(options.out, f"ir_{rail}.png") for rail, _ in rails}
summary_path = os.path.join(options.out, "ir_summary.txt")
for path in [*outputs.values(), summary_path]:
    if os.path.exists(path):
        os.remove(path)

# read every rail before drawing any
results = {}
for rail, ground in rails:
    path = os.path.join(options.dir, f"{rail}.voltage.csv")
    results[rail] = read_rail(path, rail, ground, supply, options.die)
os.makedirs(options.out, exist_ok=True)

# lay out the picture
columns = math.ceil((x1 - x0) / options.tile)
tile_rows = math.ceil((y1 - y0) / options.tile)
scale = max(1, round(800 / columns))
map_width = round((x1 - x0) / options.tile * scale)
map_height = round((y1 - y0) / options.tile * scale)
left, top, right, bottom = 48, 44, 84, 40
width, height = left + map_width + right, top + map_height + bottom
bar_left, bar_width = left + map_width + 18, 16
pixels_per_um = map_width / (x1 - x0)

for rail, ground in rails:
    pins = results[rail]
    picture = outputs[rail]
    print(f"ir_map: drawing {picture}", flush=True)

    # keep the worst drop of each tile
    worst_tiles = [None] * (columns * tile_rows)
    for drop, x, y, *_ in pins:
        column = min(int((x - x0) / options.tile), columns - 1)
        row = min(int((y - y0) / options.tile), tile_rows - 1)
        index = row * columns + column
        if worst_tiles[index] is None or drop > worst_tiles[index]:
            worst_tiles[index] = drop

    # paint the tiles from the bottom line up, cutting the last ones at the die edge
    image = bytearray(bytes(BACKGROUND) * (width * height))
    for row in range(tile_rows):
        lines = range(row * scale, min((row + 1) * scale, map_height))
        for column in range(columns):
            drop = worst_tiles[row * columns + column]
            start, end = column * scale, min((column + 1) * scale, map_width)
            block = bytes(EMPTY if drop is None else colour(drop / limit)) * (end - start)
            for line in lines:
                offset = ((top + map_height - 1 - line) * width + left + start) * 3
                image[offset:offset + len(block)] = block

    # paint the colour bar, 0 at the bottom
    for line in range(map_height):
        offset = ((top + line) * width + bar_left) * 3
        image[offset:offset + bar_width * 3] = bytes(colour(1 - (line + 0.5) / map_height)) * bar_width

    # frame the map and the bar
    for box_left, box_width in ((left, map_width), (bar_left, bar_width)):
        for line in (top - 1, top + map_height):
            offset = (line * width + box_left - 1) * 3
            image[offset:offset + (box_width + 2) * 3] = bytes(FRAME) * (box_width + 2)
        for line in range(top - 1, top + map_height + 1):
            for column in (box_left - 1, box_left + box_width):
                offset = (line * width + column) * 3
                image[offset:offset + 3] = bytes(FRAME)

    # write the PPM
    raw = os.path.join(options.out, f"ir_{rail}.ppm")
    with open(raw, "wb") as stream:
        stream.write(f"P6\n{width} {height}\n255\n".encode())
        stream.write(image)

    # label the axes, the bar and the worst pin
    drop, x, y, instance, terminal, layer = max(pins, key=lambda pin: pin[0])
    title = (f"{rail}: worst drop {100 * drop / supply:.2f}% ({1000 * drop:.2f} mV) at "
             f"X {x:.3f} Y {y:.3f} um, {instance}/{terminal}")
    draw = ["-font", "DejaVu-Sans", "-fill", "black", "-pointsize", "15", "-annotate", f"+{left}+24", title,
            "-pointsize", "11"]
    for tick in range(math.ceil(x0 / 50) * 50, math.floor(x1) + 1, 50):
        position = left + round((tick - x0) * pixels_per_um)
        draw += ["-draw", f"line {position},{top + map_height} {position},{top + map_height + 4}",
                 "-annotate", f"+{position - 3 * len(str(tick))}+{top + map_height + 16}", str(tick)]
    draw += ["-annotate", f"+{left + map_width // 2 - 30}+{top + map_height + 32}", "X (um)"]
    for tick in range(math.ceil(y0 / 50) * 50, math.floor(y1) + 1, 50):
        position = top + map_height - round((tick - y0) * pixels_per_um)
        draw += ["-draw", f"line {left - 5},{position} {left - 1},{position}",
                 "-annotate", f"+{left - 8 - 7 * len(str(tick))}+{position + 4}", str(tick)]
    draw += ["-annotate", f"+4+{top + 12}", "Y (um)"]
    for step in range(7):
        position = top + map_height - round(step / 6 * map_height)
        draw += ["-draw", f"line {bar_left + bar_width},{position} {bar_left + bar_width + 4},{position}"]
        if step % 2 == 0:
            label = f"{step / 6 * options.limit:.3g}%"
            draw += ["-annotate", f"+{bar_left + bar_width + 7}+{position + 4}", label]
    draw += ["-annotate", f"+{bar_left - 14}+{top - 6}", f"of {supply:g} V",
             "-fill", "rgb({},{},{})".format(*EMPTY), "-draw",
             f"rectangle {bar_left},{top + map_height + 14} {bar_left + bar_width},{top + map_height + 26}",
             "-fill", "black", "-annotate", f"+{bar_left + bar_width + 5}+{top + map_height + 25}", "no pins"]
    marker_x = left + (x - x0) * pixels_per_um
    marker_y = top + map_height - (y - y0) * pixels_per_um
    draw += ["-fill", "none", "-stroke", "black", "-strokewidth", "2",
             "-draw", f"circle {marker_x:.1f},{marker_y:.1f} {marker_x + 7:.1f},{marker_y:.1f}"]

    # convert to PNG
    done = subprocess.run(["convert", raw, *draw, picture], capture_output=True, text=True)
    os.remove(raw)
    if done.returncode != 0:
        fail(f"convert could not write {picture}: {done.stderr.strip()}")

# write the summary
lines = [f"Static IR drop from {options.dir}",
         f"supply {supply:g} V, die {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um, limit {options.limit:g}% "
         f"({1000 * limit:.1f} mV), tiles {options.tile:g} um", ""]
for rail, ground in rails:
    pins = results[rail]
    drop, x, y, instance, terminal, layer = max(pins, key=lambda pin: pin[0])
    mean = sum(pin[0] for pin in pins) / len(pins)
    lines += [f"{rail} ({'ground' if ground else 'power'}), {len(pins)} pins",
              f"  worst drop  {100 * drop / supply:.3f}% ({1000 * drop:.2f} mV)",
              f"  worst pin   {instance}/{terminal} on {layer} at X {x:.3f} Y {y:.3f} um",
              f"  mean drop   {100 * mean / supply:.3f}% ({1000 * mean:.3f} mV)"]
    for percent in (1, 2, 3):
        count = sum(1 for pin in pins if pin[0] > percent / 100 * supply)
        lines.append(f"  above {percent}%    {100 * count / len(pins):.3f}% of pins ({count})")
    lines += [f"  map         {outputs[rail]}", ""]
with open(summary_path, "w") as stream:
    stream.write("\n".join(lines))
print(f"ir_map: wrote {summary_path}", flush=True)
