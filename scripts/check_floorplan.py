#!/usr/bin/env python3
# Floorplan and scan targets
"""Hold the placed design and the flow's settings to the floorplan and scan targets.

usage: python3 scripts/check_floorplan.py [--facts FILE] [--sizing FILE] [--chains FILE] [--def FILE]
                                          [--settings FILE] [--tech-lef FILE] [--turn MACRO=ORIENT]
                                          [--pending FILE]

The facts come from flow/scripts/facts.tcl at the end of placement. --turn changes one
macro's orientation in the facts before checking, to see the check fail, for example:

    python3 scripts/check_floorplan.py --turn 'g_bank[0].u_bank.u_sram.u_macro=R180'

must report the bank's orientation as failed and exit 1.

The M6 signal pins are held clear of the M6 supply straps by two M6 pitches. Giving --def
the DEF of a database whose pin stage left M6 pins in the supply rows, for example

    python3 scripts/check_floorplan.py --def build/pnr/old_pins.def

must report those pins as failed and exit 1.

The grid's share of the M5 to M7 tracks is held to the plan's budgets. A miss there is
printed as MISS and does not fail the run while signoff/pending lists the row grid_tracks;
with --pending /dev/null it fails like any other item.
"""
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

PNR = Path("build/pnr")
LAYER_LEVEL = {f"M{level}": level for level in range(1, 10)}
TOP_LEVEL = 7


class Checker:
    """Counts items. A failed item that names a row of the pending list (signoff/pending)
    is printed as a listed MISS with the row's name and does not fail the run; any other
    failed item does."""

    def __init__(self, pending=()):
        self.passed = 0
        self.failed = 0
        self.listed = 0
        self.pending = set(pending)

    def item(self, ok, text, row=None):
        if ok:
            self.passed += 1
            print(f"PASS {text}")
        elif row is not None and row in self.pending:
            self.listed += 1
            print(f"MISS {text} (listed as {row} in signoff/pending)")
        else:
            self.failed += 1
            print(f"FAIL {text}")
        return ok


def read_pending(path):
    """Row names of the pending list: the first word of each line that is not a comment."""
    if not path.exists():
        return set()
    names = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            names.add(line.split()[0])
    return names


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def read_layer_rules(path):
    rules = {}
    routing = []
    text = path.read_text()
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        if not re.search(r"TYPE ROUTING", body):
            continue
        routing.append(name)
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if not (direction and width and table):
            continue
        # rows of (width, spacing at the longest parallel run)
        rows = [(float(row.group(1)), float(row.group(2).split()[-1]))
                for row in re.finditer(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1))]
        rules[name] = {"vertical": direction.group(1) == "VERTICAL", "width": float(width.group(1)), "spacing": rows,
                       "pitch": float(pitch.group(1)) if pitch else None}
    return rules, routing


def wide_spacing(rule, width):
    return max(spacing for row_width, spacing in rule["spacing"] if row_width <= width)


def def_scale(text):
    return float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def def_supply_wires(text, layers, shapes=("STRIPE",)):
    """Special wires of the given layers and shapes, as boxes in microns."""
    scale = def_scale(text)
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    stripes = []
    path_wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    for match in path_wire.finditer(section.group(0) if section else ""):
        layer, width, shape, x1, y1, x2, y2 = match.groups()
        if layer not in layers or shape not in shapes or int(width) == 0:
            continue
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = int(width) / 2
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        stripes.append((layer, tuple(value / scale for value in box)))
    return stripes


def read_def_grid(path, layers):
    """Tracks and supply stripes of the given layers, in microns."""
    text = path.read_text()
    scale = def_scale(text)
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        if layer in layers:
            tracks.setdefault((layer, axis), []).append((int(start) / scale, int(count), int(step) / scale))
    return tracks, def_supply_wires(text, layers)


# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_def_pins(text):
    """Pin shapes as (name, use, layer, box in microns)."""
    scale = def_scale(text)
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    shape = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    pins = []
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(0) if section else "", re.S | re.M):
        name, body = entry.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        for (layer, *corners), (x, y, orientation) in zip(shape.findall(body), place.findall(body)):
            a, b, c, d = ORIENTATIONS[orientation]
            x1, y1, x2, y2 = (int(value) for value in corners)
            xs = [a * px + b * py for px, py in ((x1, y1), (x2, y2))]
            ys = [c * px + d * py for px, py in ((x1, y1), (x2, y2))]
            box = (min(xs) + int(x), min(ys) + int(y), max(xs) + int(x), max(ys) + int(y))
            pins.append((name.replace("\\", ""), use.group(1) if use else "SIGNAL", layer,
                         tuple(value / scale for value in box)))
    return pins


def number(settings, name):
    return float(settings[name])


def box_centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def pin_edge(macro):
    # fakeram pins are on the macro's left edge, so MY puts them on the right
    return "west" if macro["orientation"] == "R0" else "east"


def check_settings(check, settings):
    check.item(abs(number(settings, "core_utilization") - 0.52) < 1e-9,
               f"settings: starting utilization {settings['core_utilization']} (target 0.52)")
    check.item(abs(number(settings, "die_aspect") - 1.6) < 1e-9,
               f"settings: die aspect {settings['die_aspect']} (target 1.6)")
    for name in ("max_route_layer", "top_supply_layer", "min_clock_layer", "min_route_layer"):
        level = LAYER_LEVEL.get(settings.get(name), 99)
        check.item(level <= TOP_LEVEL, f"settings: {name} {settings.get(name)} at or below M7")
    pin_layers = settings.get("pin_hor_layers", []) + settings.get("pin_ver_layers", [])
    check.item(pin_layers and all(LAYER_LEVEL.get(layer, 99) <= TOP_LEVEL for layer in pin_layers),
               f"settings: pin layers {' '.join(pin_layers)} at or below M7")


def check_grid_tracks(check, facts, settings, rules, def_path):
    # A track is lost to the grid wherever a wire of the layer's minimum width on it would
    # come closer to a strap than the spacing table allows for the strap's width.
    limits = {"M5": 0.22, "M6": 0.22, "M7": 0.28}
    tracks, stripes = read_def_grid(def_path, set(limits))
    core = facts["core"]
    for layer, limit in limits.items():
        rule = rules.get(layer)
        if rule is None:
            check.item(False, f"grid: no width or spacing table for {layer} in the technology LEF")
            continue
        across, along = (0, 1) if rule["vertical"] else (1, 0)
        low, high = core[across], core[across + 2]
        length = core[along + 2] - core[along]
        positions = [start + index * step
                     for start, count, step in tracks.get((layer, "X" if rule["vertical"] else "Y"), [])
                     for index in range(count)]
        positions = sorted(position for position in positions if low <= position <= high)
        if len(positions) < 2 or not any(stripe_layer == layer for stripe_layer, _ in stripes):
            check.item(False, f"grid: no {layer} tracks or supply stripes in {def_path}")
            continue
        blocked = {}
        for stripe_layer, box in stripes:
            if stripe_layer != layer or box[across + 2] - box[across] >= box[along + 2] - box[along]:
                continue
            keep = wide_spacing(rule, box[across + 2] - box[across]) + rule["width"] / 2
            start = max(box[along], core[along])
            end = min(box[along + 2], core[along + 2])
            if end <= start:
                continue
            for position in positions:
                if box[across] - keep < position - 1e-6 and position + 1e-6 < box[across + 2] + keep:
                    blocked.setdefault(position, []).append((start, end))
        lost = 0.0
        for spans in blocked.values():
            reach = None
            for start, end in sorted(spans):
                if reach is None or start > reach:
                    lost += end - start
                    reach = end
                elif end > reach:
                    lost += end - reach
                    reach = end
        share = lost / (len(positions) * length)
        pair_pitch = number(settings, f"{layer.lower()}_pitch")
        step = (positions[-1] - positions[0]) / (len(positions) - 1)
        per_pair = pair_pitch / step
        check.item(share <= limit + 1e-9,
                   f"grid: takes {100 * share:.1f}% of {layer} tracks over the core, {share * per_pair:.1f} of the "
                   f"{per_pair:.0f} tracks in each {pair_pitch} um pair pitch (at most {100 * limit:.0f}%)",
                   row="grid_tracks")


def check_outline(check, facts, sizing):
    # The floorplan stage sizes the outline from the netlist that it lays out, so its
    # record must be of this die.
    die = facts["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    sized = (sizing.get("die_width_um"), sizing.get("die_height_um"))
    check.item(None not in sized and abs(sized[0] - width) < 0.001 and abs(sized[1] - height) < 0.001,
               f"floorplan: sized for a die of {sized[0]:.3f} x {sized[1]:.3f} um, placed in {width:.3f} x {height:.3f} um")
    start = sizing.get("starting_utilization")
    cell_area = sizing.get("cell_area_um2")
    check.item(start is not None and abs(start - 0.52) <= 0.005,
               f"floorplan: starting utilization {start} with the {cell_area} um2 of cells of the netlist laid out "
               f"(0.52 within 0.005)")
    aspect = height / width
    check.item(abs(aspect - 1.6) <= 0.0016,
               f"floorplan: die {width:.3f} x {height:.3f} um, aspect {aspect:.4f} (1.6 within 0.1%)")
    core = facts["core"]
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check.item(min(margins) >= 3.99 and max(margins) <= 4.1,
               f"floorplan: core margins {', '.join(f'{margin:.3f}' for margin in margins)} um (4 um on the site and row grid)")
    utilization = facts.get("utilization")
    check.item(isinstance(utilization, float) and 0 < utilization < 1,
               f"placement: utilization {100 * utilization:.2f}% (cells, taps and macros over the core)")
    check.item(facts.get("placed_cells", 0) > 0, f"placement: {facts.get('placed_cells')} placed cells, taps and fill aside")


def check_macros(check, facts, settings):
    macros = facts["macros"]
    core = facts["core"]
    centre_x = (core[0] + core[2]) / 2
    halo = number(settings, "macro_halo")
    channel = number(settings, "bank_channel")
    counts = {master: sum(1 for macro in macros if macro["master"] == master)
              for master in ("fakeram_256x128", "fakeram_32x46", "fakeram7_64x256")}
    check.item(counts == {"fakeram_256x128": 8, "fakeram_32x46": 2, "fakeram7_64x256": 1},
               f"macros: {counts}")

    banks = [macro for macro in macros if macro["master"] == "fakeram_256x128"]
    field_top = max((bank["box"][3] for bank in banks), default=core[1])
    for macro in macros:
        name = macro["name"]
        box = macro["box"]
        check.item(macro["orientation"] in ("R0", "MY"), f"macro {name}: orientation {macro['orientation']} (R0 or MY)")
        check.item(macro["status"] in ("FIRM", "LOCKED"), f"macro {name}: status {macro['status']}")
        on_grid = all(abs(value * 1000 - round(value * 1000)) < 1e-6 for value in box)
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        check.item(on_grid and inside, f"macro {name}: inside the core and on the manufacturing grid")
        check.item(macro["cell_gap_um"] >= halo - 0.01,
                   f"macro {name}: nearest cell {macro['cell_gap_um']:.3f} um away (keep-out {halo} um)")

        if macro["master"] == "fakeram_256x128":
            # the bank across the channel must show its pins to this one's
            edge_x = box[0] if pin_edge(macro) == "west" else box[2]
            facing = []
            for other in banks:
                if other is macro or abs(other["box"][1] - box[1]) > 0.5:
                    continue
                other_x = other["box"][0] if pin_edge(other) == "west" else other["box"][2]
                if pin_edge(macro) == "east" and pin_edge(other) == "west":
                    facing.append(other_x - edge_x)
                if pin_edge(macro) == "west" and pin_edge(other) == "east":
                    facing.append(edge_x - other_x)
            check.item(any(abs(gap - channel) <= 1.0 for gap in facing),
                       f"macro {name}: pins face a bank across a {channel} um channel (gaps {[round(g, 2) for g in facing]})")
        else:
            # north band macros face the race check and crossbar on the centre line
            edge_x = box[0] if pin_edge(macro) == "west" else box[2]
            faces_centre = edge_x >= centre_x if pin_edge(macro) == "west" else edge_x <= centre_x
            check.item(box[1] >= field_top and faces_centre,
                       f"macro {name}: in the north band, pins ({pin_edge(macro)} edge) facing the centre line")

    for macro in macros:
        if macro["master"] != "fakeram7_64x256":
            continue
        box = macro["box"]
        north = core[3] - box[3]
        east = core[2] - box[2]
        check.item(box_centre(box)[0] > centre_x and north >= number(settings, "line_buffer_inset_north") - 0.5
                   and east >= number(settings, "line_buffer_inset_east") - 0.5,
                   f"macro {macro['name']}: north-east, set in {north:.2f} um from north and {east:.2f} um from east")


PIN_GROUPS = (
    ("cxl_*", "west", "upper_part"),
    ("rr_in_*", "west", "lower_part"),
    ("mc_*", "east", "upper_part"),
    ("rr_out_*", "east", "lower_part"),
    ("acc_*", "north", None),
    ("ahb_*", "south", None),
    ("scan_*", "south", None),
    ("test_mode", "south", None),
    ("mrst_n", "south", None),
    ("frst_n", "south", None),
    ("mclk", "south", None),
    ("fclk", "south", None),
)


def check_pins(check, facts, settings):
    die = facts["die"]
    height = die[3] - die[1]
    signals = [pin for pin in facts["pins"] if pin["net_type"] not in ("POWER", "GROUND")]
    grouped = set()
    spans = {}
    for pattern, edge, part in PIN_GROUPS:
        pins = [pin for pin in signals if fnmatch.fnmatchcase(pin["name"], pattern)]
        grouped.update(pin["name"] for pin in pins)
        wrong = [pin["name"] for pin in pins if pin["edge"] != edge or pin["edge_distance_um"] > 0]
        outside = []
        if part and pins:
            low, high = (float(value) * height for value in settings[part])
            ys = [box_centre(pin["box"])[1] for pin in pins]
            spans[pattern] = (min(ys), max(ys))
            outside = [pin["name"] for pin, y in zip(pins, ys) if not low - 0.5 <= y <= high + 0.5]
        where = f"{edge} edge" + (f", {part.replace('_', ' ')}" if part else "")
        check.item(pins and not wrong and not outside,
                   f"pins {pattern}: {len(pins)} on the {where}" + (f", misplaced {(wrong + outside)[:3]}" if wrong or outside else ""))
    ungrouped = sorted({pin["name"] for pin in signals} - grouped)
    check.item(not ungrouped, f"pins: every signal pin has a group{f', not {ungrouped[:5]}' if ungrouped else ''}")
    if "rr_in_*" in spans and "rr_out_*" in spans:
        level = all(abs(a - b) <= 2.0 for a, b in zip(spans["rr_in_*"], spans["rr_out_*"]))
        check.item(level, f"pins: rr_out_* level with rr_in_* ({spans['rr_out_*'][0]:.1f}..{spans['rr_out_*'][1]:.1f} um "
                          f"against {spans['rr_in_*'][0]:.1f}..{spans['rr_in_*'][1]:.1f} um)")
    # supply pins on M7 on every edge, each touching the die boundary
    for net in ("VDD", "VSS"):
        pins = [pin for pin in facts["pins"] if pin["name"] == net]
        layers = {pin["layer"] for pin in pins}
        per_edge = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in ("north", "east", "south", "west")}
        inside = [pin for pin in pins if pin["edge_distance_um"] > 0]
        check.item(all(per_edge.values()) and layers == {"M7"} and not inside,
                   f"pins {net}: {len(pins)} on {sorted(layers)} ({', '.join(f'{count} {edge}' for edge, count in per_edge.items())}), "
                   f"{len(inside)} off the die edge" + (f", first at {inside[0]['box']}" if inside else ""))


def check_pin_keepout(check, rules, def_path):
    # The M6 straps run on to the die edge and stop short of the pins in their row, so an
    # M6 pin there faces a strap end. Rings count too, since they are M6 rows of the grid.
    pitch = rules.get("M6", {}).get("pitch")
    if not pitch:
        check.item(False, "pins: no M6 pitch in the technology LEF")
        return
    keepout = 2 * pitch
    text = def_path.read_text()
    rows = sorted({(box[1], box[3]) for _, box in def_supply_wires(text, {"M6"}, ("STRIPE", "RING"))
                   if box[2] - box[0] > box[3] - box[1]})
    pins = [(name, box) for name, use, layer, box in read_def_pins(text)
            if layer == "M6" and use not in ("POWER", "GROUND")]
    if not rows or not pins:
        check.item(False, f"pins: {len(rows)} M6 supply rows and {len(pins)} M6 signal pins in {def_path}")
        return
    inside = []
    nearest = None
    for name, box in pins:
        gap = min(max(low - box[3], box[1] - high) for low, high in rows)
        nearest = gap if nearest is None else min(nearest, gap)
        if gap < keepout - 1e-6:
            inside.append(name)
    check.item(not inside,
               f"pins: {len(inside)} of {len(pins)} M6 signal pins within {keepout:.3f} um of an M6 supply strap "
               f"({len(rows)} strap rows, closest gap {nearest:.3f} um)" + (f", first {inside[:3]}" if inside else ""))


def check_layers(check, facts, tech_layers):
    pin_layers = sorted({pin["layer"] for pin in facts["pins"]})
    check.item(all(LAYER_LEVEL.get(layer, 99) <= TOP_LEVEL for layer in pin_layers), f"layers: pins on {pin_layers}")
    shapes = sorted(facts["shape_layers"])
    check.item(all(LAYER_LEVEL.get(layer, 99) <= TOP_LEVEL for layer in shapes), f"layers: shapes on {shapes}")
    tracks = sorted(set(facts["track_layers"]))
    check.item(tracks == [f"M{level}" for level in range(1, 8)], f"layers: tracks on {tracks}")
    above = [layer for layer in facts["routing_layers"] + tech_layers if LAYER_LEVEL.get(layer, 0) > TOP_LEVEL]
    check.item(not above, f"layers: no routing layer above M7 in the database or technology LEF{f' ({above})' if above else ''}")
    top = facts.get("max_routing_layer") or ""
    check.item(top == "" or LAYER_LEVEL.get(top, 99) <= TOP_LEVEL, f"layers: router's top layer '{top}'")


def check_scan(check, facts, settings, chains_path):
    scan = facts["scan"]
    chains = scan["chains"]
    mclk_chains = int(settings["mclk_chains"])
    check.item(scan["flops"] > 0 and scan["plain_flops"] == 0,
               f"scan: {scan['flops']} scan flops, {scan['plain_flops']} flops without scan")
    check.item(scan["open_si"] == 0 and not scan["bad_se"],
               f"scan: {scan['open_si']} open SI pins, {len(scan['bad_se'])} SE pins not from {settings['scan_enable_port']}")
    check.item(len(chains) == mclk_chains + 1, f"scan: {len(chains)} chains")
    for chain in chains:
        index = chain["index"]
        domain = ["mclk"] if index < mclk_chains else ["fclk"]
        check.item(chain["scan_in"] == f"scan_in[{index}]" and chain["domains"] == domain and chain["length"] > 0,
                   f"scan chain {index}: {chain['length']} flops from {chain['scan_in']} on {chain['domains']} (wants {domain})")
        check.item(not chain["ends_on_capture"], f"scan chain {index}: ends on {chain['last']}, no crossing capture")
    lengths = [chain["length"] for chain in chains[:mclk_chains]]
    check.item(lengths and max(lengths) - min(lengths) <= 1, f"scan: mclk chain lengths {lengths} balanced")
    check.item(sum(chain["length"] for chain in chains) == scan["flops"],
               f"scan: chains hold {sum(chain['length'] for chain in chains)} of {scan['flops']} flops")

    # the listing for the shift simulation must match the stitched chains
    if not chains_path.exists():
        check.item(False, f"scan: no chain listing {chains_path}")
        return
    listed = {}
    for line in chains_path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split(maxsplit=2)
        listed.setdefault(int(chain), []).append((int(position), name))
    for chain in chains:
        entries = sorted(listed.get(chain["index"], []))
        names = [name for _, name in entries]
        same = (len(names) == chain["length"] and names[:1] == [chain["first"]] and names[-1:] == [chain["last"]]
                and [position for position, _ in entries] == list(range(len(names))))
        check.item(same, f"scan chain {chain['index']}: listing in {chains_path.name} matches the netlist")

    gates = facts["clock_gates"]
    check.item(gates["count"] > 0 and not gates["bad_test_enable"],
               f"clock gates: {gates['count']}, {len(gates['bad_test_enable'])} without SE from {settings['clock_gate_test_port']}")


def load_json(check, path, what):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        check.item(False, f"{what}: cannot read {path} ({error})")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--facts", type=Path, default=PNR / "floorplan_facts.json")
    parser.add_argument("--sizing", type=Path, default=PNR / "floorplan_sizing.json")
    parser.add_argument("--chains", type=Path, default=PNR / "scan_chains.txt")
    parser.add_argument("--def", dest="def_file", type=Path, default=PNR / "3_3_place.def")
    parser.add_argument("--settings", type=Path, default=Path("flow/scripts/settings.tcl"))
    parser.add_argument("--tech-lef", type=Path, default=Path("build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--turn", action="append", default=[], metavar="MACRO=ORIENT")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"),
                        help="pending list whose rows turn a named miss into a listed one")
    args = parser.parse_args()

    check = Checker(read_pending(args.pending))
    print(f"check_floorplan: {args.facts}, {args.settings}")
    facts = load_json(check, args.facts, "facts")
    sizing = load_json(check, args.sizing, "sizing")
    try:
        settings = read_settings(args.settings)
        rules, tech_layers = read_layer_rules(args.tech_lef)
    except OSError as error:
        check.item(False, f"settings: cannot read ({error})")
        settings, rules, tech_layers = None, {}, []

    if facts is not None and settings is not None:
        for change in args.turn:
            name, _, orientation = change.partition("=")
            turned = [macro for macro in facts["macros"] if macro["name"].replace("\\", "") == name]
            check.item(bool(turned), f"turn: {name} found in the facts")
            for macro in turned:
                macro["orientation"] = orientation
        try:
            check_settings(check, settings)
            if args.def_file.exists():
                check_grid_tracks(check, facts, settings, rules, args.def_file)
            else:
                check.item(False, f"grid: no placed DEF {args.def_file}")
            check_outline(check, facts, sizing or {})
            check_macros(check, facts, settings)
            check_pins(check, facts, settings)
            if args.def_file.exists():
                check_pin_keepout(check, rules, args.def_file)
            else:
                check.item(False, f"pins: no placed DEF {args.def_file}")
            check_layers(check, facts, tech_layers)
            check_scan(check, facts, settings, args.chains)
        except (KeyError, TypeError, ValueError) as error:
            check.item(False, f"facts: missing or malformed entry ({error!r})")

    print(f"{check.passed} passed, {check.listed} listed misses, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
