#!/usr/bin/env python3
# Routing density and IR drop maps
import argparse
import csv
import math
import struct
import sys
import time
import zlib
from array import array

import numpy as np

USAGE = """\
Draws a tile map of a routed design as a PNG and prints its summary. Both
subcommands need numpy, which the plain python3 and $PYTHON_EXE both have.

Routing density of M2 to M7 from a routed DEF, as wire length over the track
length in each tile:
  python3 scripts/route_maps.py density --def build/pnr/5_3_finish.def --out density.png [--tile 5]

Worst IR drop per tile from the voltage CSV of the sign-off IR analysis:
  python3 scripts/route_maps.py ir --ir-csv build/signoff/<run>/ir/VDD.voltage.csv --out ir_vdd.png
                                   [--net VDD|VSS] [--vdd 0.7] [--tile 2] [--limit-pct 3]

The colour bar on the right runs from the bottom of the scale to the top, and
the scale is printed. A missing or malformed input ends the run with exit 1.
"""

ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
HORIZONTAL = {"M2", "M4", "M6"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
IR_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

IMAGE_WIDTH = 800
MARGIN = 10
BAR_GAP = 14
BAR_WIDTH = 20
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
COLOUR_STOPS = (
    (0.00, (0, 0, 128)),
    (0.15, (0, 0, 255)),
    (0.40, (0, 255, 255)),
    (0.65, (255, 255, 0)),
    (1.00, (255, 0, 0)),
)


class InputError(Exception):
    pass


# PNG output

def write_png(path, image):
    height, width, _ = image.shape
    rows = np.zeros((height, 1 + 3 * width), dtype=np.uint8)
    rows[:, 1:] = image.reshape(height, 3 * width)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 6)))
        handle.write(chunk(b"IEND", b""))


def colours(fraction):
    positions = [stop[0] for stop in COLOUR_STOPS]
    rgb = np.empty(fraction.shape + (3,), dtype=np.uint8)
    clipped = np.clip(np.nan_to_num(fraction, nan=0.0), 0.0, 1.0)
    for channel in range(3):
        levels = [stop[1][channel] for stop in COLOUR_STOPS]
        rgb[..., channel] = np.round(np.interp(clipped, positions, levels)).astype(np.uint8)
    rgb[np.isnan(fraction)] = WHITE
    return rgb


def draw_map(path, values, top, box, tile):
    """Paint tile values (row 0 at the bottom) over box in the same units as tile."""
    x0, y0, x1, y1 = box
    scale = IMAGE_WIDTH / (x1 - x0)
    width = IMAGE_WIDTH
    height = max(1, round((y1 - y0) * scale))
    rows, columns = values.shape

    # map every pixel centre to its tile, top image row first
    column_of = np.minimum(((np.arange(width) + 0.5) / scale // tile).astype(int), columns - 1)
    row_of = np.minimum(((height - np.arange(height) - 0.5) / scale // tile).astype(int), rows - 1)
    tiles = colours(values / top)

    image = np.full((height + 2 * MARGIN, width + 2 * MARGIN + BAR_GAP + BAR_WIDTH, 3), 255, dtype=np.uint8)
    image[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = tiles[row_of[:, None], column_of[None, :]]

    # outline the die
    image[MARGIN - 1, MARGIN - 1:MARGIN + width + 1] = BLACK
    image[MARGIN + height, MARGIN - 1:MARGIN + width + 1] = BLACK
    image[MARGIN - 1:MARGIN + height + 1, MARGIN - 1] = BLACK
    image[MARGIN - 1:MARGIN + height + 1, MARGIN + width] = BLACK

    # add the colour bar, bottom of the scale at the bottom
    left = MARGIN + width + BAR_GAP
    ramp = colours(np.linspace(1.0, 0.0, height))
    image[MARGIN:MARGIN + height, left:left + BAR_WIDTH] = ramp[:, None, :]
    image[MARGIN - 1, left - 1:left + BAR_WIDTH + 1] = BLACK
    image[MARGIN + height, left - 1:left + BAR_WIDTH + 1] = BLACK
    image[MARGIN - 1:MARGIN + height + 1, left - 1] = BLACK
    image[MARGIN - 1:MARGIN + height + 1, left + BAR_WIDTH] = BLACK

    write_png(path, image)
    return image.shape[1], image.shape[0]


# DEF reading

def read_header_line(tokens, design, number):
    keyword = tokens[0]
    try:
        if keyword == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
            design["dbu"] = int(tokens[3])
        elif keyword == "DIEAREA":
            points = [int(token) for token in tokens[1:] if token.lstrip("-").isdigit()]
            xs, ys = points[0::2], points[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "TRACKS":
            axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
            layers = tokens[tokens.index("LAYER") + 1:tokens.index(";")]
            for layer in layers:
                design["tracks"].setdefault((layer, axis), set()).update(range(start, start + count * step, step))
    except (ValueError, IndexError) as error:
        raise InputError(f"line {number}: cannot read {keyword}: {error}")


def read_def(path):
    design = {"dbu": None, "die": None, "tracks": {}}
    layer_index = {layer: index for index, layer in enumerate(ROUTING_LAYERS)}
    wires = {name: array("q") for name in ("layer", "x1", "y1", "x2", "y2")}
    other_length = 0
    declared = None
    nets = 0
    in_nets = False
    closed = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not in_nets:
                if line.startswith(("UNITS", "DIEAREA", "TRACKS")):
                    read_header_line(line.split(), design, number)
                elif line.startswith("NETS "):
                    try:
                        declared = int(line.split()[1])
                    except (ValueError, IndexError):
                        raise InputError(f"line {number}: cannot read the net count: {line.strip()}")
                    check_header(design)
                    in_nets = True
                    layer = None
                    last = None
                    virtual = False
                    after_via = False
                continue

            tokens = line.split()
            if tokens[:2] == ["END", "NETS"]:
                closed = True
                break

            # walk the tokens, one wire statement spanning lines if need be
            index = 0
            count = len(tokens)
            try:
                while index < count:
                    token = tokens[index]
                    if token == "(":
                        end = tokens.index(")", index)
                        if layer is not None:
                            if after_via:
                                raise InputError(f"line {number}: routing continues past a via, which this reader does not follow")
                            values = tokens[index + 1:end]
                            x = last[0] if values[0] == "*" else int(values[0])
                            y = last[1] if values[1] == "*" else int(values[1])
                            if last is not None and not virtual and (x, y) != last:
                                if x != last[0] and y != last[1]:
                                    raise InputError(f"line {number}: diagonal wire on {layer}")
                                if layer in layer_index:
                                    wires["layer"].append(layer_index[layer])
                                    wires["x1"].append(last[0])
                                    wires["y1"].append(last[1])
                                    wires["x2"].append(x)
                                    wires["y2"].append(y)
                                else:
                                    other_length += abs(x - last[0]) + abs(y - last[1])
                            last = (x, y)
                            virtual = False
                        index = end + 1
                        continue
                    if token == "-":
                        nets += 1
                        layer = None
                        index += 2
                        continue
                    if token in ("+", "NEW"):
                        keyword = tokens[index + 1]
                        if token == "NEW" or keyword in WIRE_KEYWORDS:
                            layer = tokens[index + 1] if token == "NEW" else tokens[index + 2]
                            last = None
                            virtual = False
                            after_via = False
                            index += 2 if token == "NEW" else 3
                        else:
                            layer = None
                            index += 2
                        continue
                    if token == ";":
                        layer = None
                    elif layer is not None:
                        if token == "RECT":
                            layer = None
                        elif token == "VIRTUAL":
                            virtual = True
                        elif token in ("MASK", "TAPERRULE", "STYLE"):
                            index += 1
                        elif token != "TAPER":
                            after_via = True
                    index += 1
            except (ValueError, IndexError, TypeError) as error:
                raise InputError(f"line {number}: cannot read the routing: {line.strip()[:80]} ({error})")

    if declared is None:
        raise InputError(f"{path} has no NETS section")
    if not closed:
        raise InputError(f"{path} ends inside the NETS section (after {nets} nets), so the file is truncated")
    if nets != declared:
        raise InputError(f"{path} declares {declared} nets but holds {nets}")
    if not wires["layer"]:
        raise InputError(f"{path} holds no routed wires on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")

    segments = {name: np.frombuffer(values, dtype=np.int64) for name, values in wires.items()}
    return design, segments, nets, other_length


def check_header(design):
    if design["dbu"] is None:
        raise InputError("no UNITS DISTANCE MICRONS line ahead of the NETS section")
    if design["die"] is None:
        raise InputError("no DIEAREA ahead of the NETS section")
    missing = [layer for layer in ROUTING_LAYERS
               if (layer, "Y" if layer in HORIZONTAL else "X") not in design["tracks"]]
    if missing:
        raise InputError(f"no TRACKS in the preferred direction for {' '.join(missing)}")


# tile arithmetic

def split_runs(fixed, start, end, fixed_origin, run_origin, tile, fixed_tiles, run_tiles):
    """Cut straight runs at tile edges; returns (run number, fixed tile, run tile, length)."""
    low = np.minimum(start, end) - run_origin
    high = np.maximum(start, end) - run_origin
    across = np.clip((fixed - fixed_origin) // tile, 0, fixed_tiles - 1)
    first = np.clip(low // tile, 0, run_tiles - 1)
    last = np.clip(high // tile, 0, run_tiles - 1)
    spans = last - first + 1
    owner = np.repeat(np.arange(spans.size), spans)
    along = first[owner] + np.arange(owner.size) - np.repeat(np.cumsum(spans) - spans, spans)
    length = np.minimum(high[owner], (along + 1) * tile) - np.maximum(low[owner], along * tile)
    return owner, across[owner], along, np.maximum(length, 0)


def tile_box(row, column, origin, tile, dbu):
    left = (origin[0] + column * tile) / dbu
    bottom = (origin[1] + row * tile) / dbu
    size = tile / dbu
    return f"({left:.1f}, {bottom:.1f})-({left + size:.1f}, {bottom + size:.1f}) um"


def density(args):
    started = time.time()
    print(f"reading {args.def_path}", flush=True)
    design, segments, nets, other_length = read_def(args.def_path)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    tile = round(args.tile * dbu)
    columns = math.ceil((x1 - x0) / tile)
    rows = math.ceil((y1 - y0) / tile)
    print(f"read {nets} nets and {segments['layer'].size} wire segments on M2-M7 in {time.time() - started:.0f} s")
    print(f"die {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um, {columns} x {rows} tiles of {args.tile:g} um")
    if other_length:
        print(f"left out {other_length / dbu:.0f} um of wire on other layers")

    # sum track length per tile in each layer's preferred direction
    tile_widths = np.minimum(tile, x1 - (x0 + tile * np.arange(columns)))
    tile_heights = np.minimum(tile, y1 - (y0 + tile * np.arange(rows)))
    capacity = np.zeros((len(ROUTING_LAYERS), rows, columns))
    for index, layer in enumerate(ROUTING_LAYERS):
        if layer in HORIZONTAL:
            tracks = np.array(sorted(design["tracks"][(layer, "Y")]))
            tracks = tracks[(tracks >= y0) & (tracks <= y1)]
            per_row = np.bincount(np.minimum((tracks - y0) // tile, rows - 1), minlength=rows)
            capacity[index] = per_row[:, None] * tile_widths[None, :]
        else:
            tracks = np.array(sorted(design["tracks"][(layer, "X")]))
            tracks = tracks[(tracks >= x0) & (tracks <= x1)]
            per_column = np.bincount(np.minimum((tracks - x0) // tile, columns - 1), minlength=columns)
            capacity[index] = tile_heights[:, None] * per_column[None, :]

    # sum wire length per tile, wrong-way jogs included
    used = np.zeros_like(capacity)
    flat = segments["y1"] == segments["y2"]
    owner, row, column, length = split_runs(segments["y1"][flat], segments["x1"][flat], segments["x2"][flat],
                                            y0, x0, tile, rows, columns)
    np.add.at(used, (segments["layer"][flat][owner], row, column), length)
    upright = ~flat
    owner, column, row, length = split_runs(segments["x1"][upright], segments["y1"][upright], segments["y2"][upright],
                                            x0, y0, tile, columns, rows)
    np.add.at(used, (segments["layer"][upright][owner], row, column), length)

    with np.errstate(divide="ignore", invalid="ignore"):
        usage = np.where(capacity > 0, used / capacity, np.nan)

    # report each layer
    print(f"{'layer':6} {'wire um':>10} {'mean':>7} {'p99':>7} {'max':>7}")
    for index, layer in enumerate(ROUTING_LAYERS):
        values = usage[index][~np.isnan(usage[index])]
        print(f"{layer:6} {used[index].sum() / dbu:10.0f} {100 * values.mean():6.1f}% "
              f"{100 * np.percentile(values, 99):6.1f}% {100 * values.max():6.1f}%")

    print("worst tiles:")
    ranked = np.argsort(np.nan_to_num(usage, nan=-1.0), axis=None)[::-1][:10]
    for layer_index, row, column in zip(*np.unravel_index(ranked, usage.shape)):
        print(f"  {tile_box(row, column, (x0, y0), tile, dbu)}  {ROUTING_LAYERS[layer_index]}  "
              f"{100 * usage[layer_index, row, column]:.1f}%")

    # draw the busiest layer of each tile
    routed = ~np.isnan(usage)
    worst = np.where(routed.any(axis=0), np.nanmax(np.where(routed, usage, -1.0), axis=0), np.nan)
    size = draw_map(args.out, worst, 1.0, (0, 0, x1 - x0, y1 - y0), tile)
    print("scale: dark blue 0% to red 100% of the tracks and above, white where a tile has no tracks")
    print(f"wrote {args.out} ({size[0]} x {size[1]} px) in {time.time() - started:.0f} s")


# IR drop

def read_voltages(path):
    names, xs, ys, volts = [], array("d"), array("d"), array("d")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != IR_HEADER:
            raise InputError(f"{path}: header is {header}, expected {','.join(IR_HEADER)}")
        for fields in reader:
            if len(fields) != len(IR_HEADER):
                raise InputError(f"{path} line {reader.line_num}: {len(fields)} fields, expected {len(IR_HEADER)}")
            try:
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError as error:
                raise InputError(f"{path} line {reader.line_num}: {error}")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise InputError(f"{path} line {reader.line_num}: value is not finite")
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not names:
        raise InputError(f"{path} holds no voltages")
    return names, np.frombuffer(xs), np.frombuffer(ys), np.frombuffer(volts)


def ir_drop(args):
    started = time.time()
    print(f"reading {args.ir_csv}", flush=True)
    names, xs, ys, volts = read_voltages(args.ir_csv)
    print(f"read {len(names)} node voltages in {time.time() - started:.0f} s")

    # refuse a file of the other rail, which would read as a drop of the full supply
    middle = np.median(volts)
    if (args.net == "VDD") != (middle > args.vdd / 2):
        raise InputError(f"median voltage {middle:.4f} V does not fit net {args.net} at {args.vdd} V")
    drops = args.vdd - volts if args.net == "VDD" else volts

    # keep the worst drop in each tile, the grid starting at the die origin
    tile = args.tile
    left = min(0.0, math.floor(xs.min() / tile) * tile)
    bottom = min(0.0, math.floor(ys.min() / tile) * tile)
    columns = max(1, math.ceil((xs.max() - left) / tile))
    rows = max(1, math.ceil((ys.max() - bottom) / tile))
    column = np.minimum(((xs - left) // tile).astype(int), columns - 1)
    row = np.minimum(((ys - bottom) // tile).astype(int), rows - 1)
    worst = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (row, column), drops)
    worst[np.isinf(worst)] = np.nan

    # report the worst node and the tiles over the limit
    peak = int(np.argmax(drops))
    limit = args.limit_pct / 100 * args.vdd
    filled = worst[~np.isnan(worst)]
    print(f"net {args.net}, supply {args.vdd} V, {columns} x {rows} tiles of {tile:g} um")
    print(f"average drop {1000 * drops.mean():.2f} mV")
    print(f"worst drop {1000 * drops[peak]:.2f} mV ({100 * drops[peak] / args.vdd:.2f}% of {args.vdd} V) "
          f"at ({xs[peak]:.3f}, {ys[peak]:.3f}) um, {names[peak]}")
    print(f"tiles over {args.limit_pct:g}% ({1000 * limit:.1f} mV): {np.count_nonzero(filled > limit)} of {filled.size} "
          f"({100 * np.count_nonzero(filled > limit) / filled.size:.2f}%)")

    top = max(float(drops[peak]), 1e-9)
    size = draw_map(args.out, worst, top, (left, bottom, left + columns * tile, bottom + rows * tile), tile)
    print(f"scale: dark blue 0 mV to red {1000 * top:.2f} mV, white where a tile has no node")
    print(f"wrote {args.out} ({size[0]} x {size[1]} px) in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    routing = commands.add_parser("density", help="routing density of M2 to M7 from a routed DEF")
    routing.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    routing.add_argument("--tile", type=float, default=5.0, help="tile edge in um (default 5)")
    routing.add_argument("--out", required=True, help="PNG to write")

    supply = commands.add_parser("ir", help="worst IR drop per tile from a voltage CSV")
    supply.add_argument("--ir-csv", required=True, help="voltage CSV of the IR analysis")
    supply.add_argument("--net", choices=("VDD", "VSS"), default="VDD")
    supply.add_argument("--vdd", type=float, default=0.7, help="nominal supply in V (default 0.7)")
    supply.add_argument("--tile", type=float, default=2.0, help="tile edge in um (default 2)")
    supply.add_argument("--limit-pct", type=float, default=3.0, help="drop limit in percent of the supply (default 3)")
    supply.add_argument("--out", required=True, help="PNG to write")

    args = parser.parse_args()
    if args.tile <= 0:
        parser.error("--tile must be positive")
    try:
        if args.command == "density":
            density(args)
        else:
            ir_drop(args)
    except (InputError, OSError) as error:
        print(f"route_maps: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
