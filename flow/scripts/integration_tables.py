# Integration tables of a final database
import argparse
import collections
import glob
import json
import os
import re
import sys
import textwrap

USAGE = """\
Writes the tables of the integration notes that change from build to build,
as one reStructuredText section, from the reports of a final database:

  python3 flow/scripts/integration_tables.py --pnr build/pnr --run r34 --commit abc1234
                                             [--signoff-report build/signoff/laager_bie/report.json]
                                             [--out build/pnr/integration_tables.rst] [--doc doc/integration.rst]

It reads, under --pnr: pin_table.rst (make pin-table), feed_points.txt,
floorplan_sizing.json, 6_final.rpt, views/laager_bie_{SS,FF}.lib, the
view-check reports views/view_check_{SS,FF}.rpt (model constraints, every
port, one file a corner or one a port group and corner, all of them given by
--view-check) and views/func_check_{SS,FF}.rpt (functional constraints, the
sample ports). The sign-off report gives the IR drop and the verdict; without it
those rows say that sign-off has not measured the run. With --doc, the
section replaces the text between the lines '.. integration tables start'
and '.. integration tables end' of that document.

A missing or unparsed input, a port group without a figure, or feed points
that disagree with the supply pins end the run with exit 1.
"""

START = ".. integration tables start"
END = ".. integration tables end"
DESIGN = "laager_bie"
CORNERS = ("SS", "FF")
INTERFACES = (("cxl", "mclk"), ("mc", "mclk"), ("acc", "mclk"), ("ahb", "fclk"), ("rr", "fclk"))
CLOCKS = ("mclk", "fclk")
WIRE_NOTE_FF = 5.0
WIDTH = 92

# pin groups of the notes, in the order of their edges
PIN_GROUPS = (
    ("``cxl_*``", "west", lambda name: name.startswith("cxl_")),
    ("``rr_in_*``", "west", lambda name: name.startswith("rr_in_")),
    ("``mc_*``", "east", lambda name: name.startswith("mc_")),
    ("``rr_out_*``", "east", lambda name: name.startswith("rr_out_")),
    ("``acc_*``", "north", lambda name: name.startswith("acc_")),
    ("``ahb_*``", "south", lambda name: name.startswith("ahb_")),
    ("``mclk``, ``fclk``", "south", lambda name: name in ("mclk", "fclk")),
    ("``scan_*``, ``test_mode``, ``mrst_n``, ``frst_n``", "south",
     lambda name: name.startswith("scan_") or name in ("test_mode", "mrst_n", "frst_n")),
)


class InputError(Exception):
    pass


def log(message):
    print(f"integration_tables: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def count(value):
    return f"{value:,d}"


def span(values, digits=1):
    return f"{min(values):.{digits}f} to {max(values):.{digits}f}"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}",
             ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    lines.append("")
    return lines


def paragraph(text):
    return textwrap.fill(text, WIDTH).splitlines() + [""]


def heading(text, mark="-"):
    return [text, mark * len(text), ""]


# report readers

def read_view_check(path):
    """Latency lines, worst slack and port lines of one view_check.tcl report"""
    report = {"latency": {}, "every": {}, "ports": {}, "no_arc": {}}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if line.startswith("corner "):
            report["corner"] = words[1]
        elif line.startswith("block worst slack"):
            match = re.match(r"block worst slack setup (\S+) hold (\S+) ps", line)
            report["slack"] = (float(match.group(1)), float(match.group(2)))
        elif re.match(r"latency \w+ all registers", line):
            match = re.match(r"latency (\w+) all registers (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+)", line)
            report["latency"][(match.group(1), "all")] = (int(match.group(2)),) + tuple(
                float(value) for value in match.groups()[2:])
        elif re.match(r"latency \w+ every port register", line):
            match = re.match(r"latency (\w+) every port register (\d+) min (\S+) max (\S+) skew (\S+)", line)
            report["every"][match.group(1)] = (int(match.group(2)),) + tuple(
                float(value) for value in match.groups()[2:])
        elif re.match(r"latency \w+ \w+ port registers", line):
            match = re.match(r"latency (\w+) (\w+) port registers (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+)", line)
            report["latency"][(match.group(2), match.group(1))] = (int(match.group(3)),) + tuple(
                float(value) for value in match.groups()[3:])
        elif re.match(r"latency \w+ no port register", line):
            raise InputError(f"{path}: {line}")
        elif line.startswith("port "):
            report_port(report, path, line)
        else:
            raise InputError(f"{path}: unparsed line '{line}'")
    if "slack" not in report:
        raise InputError(f"{path}: no worst slack line")
    return report


def merge_view_checks(reports, paths):
    """One report a corner from the sessions of its port groups, which must
    agree on everything but their ports"""
    merged = {}
    for report, path in zip(reports, paths):
        corner = report.get("corner")
        if corner not in CORNERS:
            raise InputError(f"{path}: corner {corner}")
        if corner not in merged:
            merged[corner] = report
            continue
        first = merged[corner]
        for key in ("slack", "latency", "every"):
            if report[key] != first[key]:
                raise InputError(f"{path}: {key} differs from the other {corner} sessions")
        for key in ("ports", "no_arc"):
            twice = set(report[key]) & set(first[key])
            if twice:
                raise InputError(f"{path}: {len(twice)} ports already reported at {corner}, such as {min(twice)}")
            first[key].update(report[key])
        log(f"{path}: {len(report['ports'])} ports merged at {corner}")
    for corner in CORNERS:
        if corner not in merged:
            raise InputError(f"no view-check report at {corner}")
    return merged


def port_names(signals):
    """Every signal port of the pin table, buses expanded"""
    names = set()
    for row in signals:
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", row["name"])
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names.update(f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step))
        else:
            names.add(row["name"])
    return names


def check_coverage(model, signals):
    """Every port of the checked interfaces must be in each corner's report"""
    interfaces = {interface for interface, _ in INTERFACES}
    expected = {name for name in port_names(signals) if group_of(name) in interfaces}
    for corner in CORNERS:
        found = set(model[corner]["ports"]) | set(model[corner]["no_arc"])
        if found != expected:
            missing = sorted(expected - found)
            extra = sorted(found - expected)
            raise InputError(f"view check at {corner}: {len(missing)} ports missing (such as "
                             f"{missing[:3]}), {len(extra)} not in the pin table (such as {extra[:3]})")
    log(f"view check covers all {len(expected)} ports of {', '.join(sorted(interfaces))} at both corners")


def optional(value):
    return None if value == "-" else float(value)


def report_port(report, path, line):
    match = re.match(r"port (\S+) (in|out) no arc in the model$", line)
    if match:
        report["no_arc"][match.group(1)] = match.group(2)
        return
    match = re.match(r"port (\S+) in setup model (\S+) block (\S+) gating (\S+) hold model (\S+) block (\S+) gating (\S+)$",
                     line)
    if match:
        setup_model, setup_register, setup_gating, hold_model, hold_register, hold_gating = (
            optional(value) for value in match.groups()[1:])
        # The larger requirement of a register and a clock-gate enable counts.
        setups = [value for value in (setup_register, setup_gating) if value is not None]
        holds = [value for value in (hold_register, hold_gating) if value is not None]
        report["ports"][match.group(1)] = {
            "direction": "in", "setup_model": setup_model, "hold_model": hold_model,
            "setup_block": max(setups) if setups else None, "hold_block": max(holds) if holds else None}
        return
    match = re.match(r"port (\S+) out clock_to_output model max (\S+) min (\S+) block max (\S+) min (\S+) "
                     r"wire (\S+) model_with_wire max (\S+)$", line)
    if match:
        late_model, early_model, late_block, early_block, wire, late_model_wire = (
            optional(value) for value in match.groups()[1:])
        report["ports"][match.group(1)] = {
            "direction": "out", "late_model": late_model, "early_model": early_model, "late_block": late_block,
            "early_block": early_block, "wire": wire, "late_model_wire": late_model_wire}
        return
    raise InputError(f"{path}: unparsed port line '{line}'")


def read_list_tables(text):
    """Every list-table of a reStructuredText text as (title, rows)"""
    tables = []
    for block in re.split(r"^\.\. list-table::", text, flags=re.M)[1:]:
        lines = block.splitlines()
        title = lines[0].strip()
        rows = []
        for line in lines[1:]:
            if line.startswith("   * -"):
                rows.append([line[6:].strip()])
            elif line.startswith("     -"):
                rows[-1].append(line[6:].strip())
            elif line.strip() and not line.startswith("   :") and not line.startswith(" "):
                break
        tables.append((title, rows[0], rows[1:]))
    return tables


def read_pin_table(path):
    text = read_text(path)
    if "pin table start" not in text or "pin table end" not in text:
        raise InputError(f"{path}: no pin table markers")
    match = re.search(r"whose\s+die\s+is\s+([\d.]+)\s+x\s+([\d.]+)\s+um", text)
    if not match:
        raise InputError(f"{path}: no die size")
    die = (float(match.group(1)), float(match.group(2)))
    signals = []
    supplies = []
    for title, header, rows in read_list_tables(text):
        if title.startswith("Supply feed points"):
            for edge, net, layer, pins, width, pitch, first, last in rows:
                supplies.append({"edge": edge, "net": net, "layer": layer, "pins": int(pins), "width": width,
                                 "pitch": pitch, "first": float(first), "last": float(last)})
            continue
        edge = title.split()[0].lower()
        for name, pins, layer, position, pitch in rows:
            places = [float(value) for value in position.split(" to ")]
            signals.append({"edge": edge, "name": name.strip("`"), "pins": int(pins), "layer": layer,
                            "first": places[0], "last": places[-1]})
    if not signals or not supplies:
        raise InputError(f"{path}: no signal or no supply table")
    return text, die, signals, supplies


def read_feed_points(path, die):
    counts = collections.Counter()
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            raise InputError(f"{path}: unparsed line '{line}'")
        net, layer, x, y = words[0], words[1], float(words[2]), float(words[3])
        distances = {"West": x, "East": die[0] - x, "South": y, "North": die[1] - y}
        counts[(min(distances, key=distances.get), net, layer)] += 1
    return counts


def read_stage_report(path):
    lines = {}
    for line in read_text(path).splitlines():
        match = re.match(r"clock (\w+) (\w+) sinks (\d+) min (\S+) max (\S+) mean (\S+) skew (\S+)$", line)
        if match:
            lines[(match.group(1), match.group(2))] = (int(match.group(3)),) + tuple(
                float(value) for value in match.groups()[3:])
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in lines:
                raise InputError(f"{path}: no clock line for {clock} at {corner}")
    return lines


def read_clock_tree_arcs(path):
    """min and max clock_tree_path arcs of the clock pins (cell_rise, ps)"""
    arcs = {}
    pin = None
    kind = None
    table = None
    for line in read_text(path).splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.search(r"timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
        if match:
            table = match.group(1)
            continue
        match = re.search(r'values\("([^"]+)"\)', line)
        if match and kind in ("min_clock_tree_path", "max_clock_tree_path") and table == "cell_rise":
            arcs[(pin, kind)] = float(match.group(1).split(",")[0])
    for clock in CLOCKS:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (clock, kind) not in arcs:
                raise InputError(f"{path}: no {kind} arc on {clock}")
    return arcs


def read_signoff(path):
    report = json.loads(read_text(path))
    checks = report.get("checks", {})
    result = {"verdict": report.get("verdict"), "failed": sorted(name for name, check in checks.items()
                                                                 if check.get("status") == "fail")}
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        if not match:
            continue
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item["text"])
        if not found:
            raise InputError(f"{path}: unparsed IR item '{item['text']}'")
        drops[match.group(1)] = {"percent": float(found.group(1)), "limit": float(found.group(2)),
                                 "millivolts": float(found.group(3)), "where": found.group(4),
                                 "status": item["status"]}
    if set(drops) != {"VDD", "VSS"}:
        raise InputError(f"{path}: IR drop of {sorted(drops)} only")
    result["drops"] = drops
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        raise InputError(f"{path}: no power_mw figure")
    result["power"] = power
    skews = {}
    for item in checks.get("clocks", {}).get("items", []):
        match = re.match(r"port_skew/func/(\w+)/(\w+)$", item["name"])
        if match:
            found = re.match(r"([\d.]+) ns \(at most ([\d.]+)\).*?(\d+) port registers over", item["text"])
            registers = re.search(r"of (\d+) port registers", item["text"])
            if not found or not registers:
                raise InputError(f"{path}: unparsed port skew item '{item['text']}'")
            skews[(match.group(2), match.group(1))] = (float(found.group(1)) * 1000, float(found.group(2)) * 1000,
                                                       int(registers.group(1)))
    result["port_skew"] = skews
    slack = {}
    for item in checks.get("slack", {}).get("items", []):
        match = re.match(r"(setup|hold)/func/(SS|FF)$", item["name"])
        if match:
            found = re.match(r"(-?[\d.]+) ns", item["text"])
            slack[(match.group(1), match.group(2))] = float(found.group(1)) * 1000
    result["slack"] = slack
    return result


# tables

def caption(text, source):
    return f"{text} ({source})"


def outline_tables(source, die, sizing, supplies, signals):
    core = (sizing["core_width_um"], sizing["core_height_um"])
    offset = ((die[0] - core[0]) / 2, (die[1] - core[1]) / 2)
    pins = collections.Counter()
    for row in supplies:
        pins[row["net"]] += row["pins"]
    rows = [
        ["Die (um)", f"{die[0]:.3f} x {die[1]:.3f}, aspect {die[1] / die[0]:.3f}"],
        ["Die area (um2)", count(round(die[0] * die[1]))],
        ["Core (um)", f"{core[0]:.3f} x {core[1]:.3f}"],
        ["Core offset from the die corner (um)", f"{offset[0]:.3f}, {offset[1]:.3f}"],
        ["Signal pins", count(sum(row["pins"] for row in signals))],
        ["Supply pins, VDD and VSS", f"{pins['VDD']} and {pins['VSS']}"],
    ]
    return list_table(caption("Outline", source), (40, 60), ["Figure", "Value"], rows)


def pin_group_table(source, die, signals):
    groups = collections.OrderedDict((label, []) for label, _, _ in PIN_GROUPS)
    for row in signals:
        matches = [label for label, edge, test in PIN_GROUPS if test(row["name"].split("[")[0])]
        if len(matches) != 1:
            raise InputError(f"pin {row['name']} belongs to no pin group of the notes")
        label = matches[0]
        edge = dict((group, edge) for group, edge, _ in PIN_GROUPS)[label]
        if row["edge"] != edge:
            raise InputError(f"pin {row['name']} is on the {row['edge']} edge, not the {edge} edge")
        groups[label].append(row)
    rows = []
    for label, edge, _ in PIN_GROUPS:
        members = groups[label]
        if not members:
            raise InputError(f"no pins in group {label}")
        pins = sum(row["pins"] for row in members)
        first = min(row["first"] for row in members)
        last = max(row["last"] for row in members)
        length = die[1] if edge in ("west", "east") else die[0]
        axis = "y" if edge in ("west", "east") else "x"
        pitch = f"{(last - first) / (pins - 1):.3f}" if pins > 1 else ""
        rows.append([label, edge, str(pins), f"{axis} {first:.1f} to {last:.1f}",
                     f"{first / length:.2f} to {last / length:.2f}", pitch])
    return list_table(caption("Pin groups", source), (34, 8, 8, 18, 16, 16),
                      ["Group", "Edge", "Pins", "First to last pin (um)", "Share of the edge", "Pitch (um)"], rows)


def feed_point_table(source, supplies, feed_counts):
    rows = []
    for row in supplies:
        listed = feed_counts.get((row["edge"], row["net"], row["layer"]), 0)
        if listed != row["pins"]:
            raise InputError(f"feed_points.txt lists {listed} {row['net']} points on the {row['edge'].lower()} edge, "
                             f"the database has {row['pins']} pins")
        rows.append([row["edge"], row["net"], row["layer"], str(row["pins"]), row["width"], row["pitch"],
                     f"{row['first']:.3f}", f"{row['last']:.3f}"])
    if sum(feed_counts.values()) != sum(row["pins"] for row in supplies):
        raise InputError("feed_points.txt lists points that are not supply pins of the database")
    return list_table(caption("Supply feed points", source), (10, 8, 8, 8, 10, 22, 12, 12),
                      ["Edge", "Net", "Layer", "Pins", "Width (um)", "Pitch (um)", "First (um)", "Last (um)"], rows)


def status_table(source, signoff, func):
    if signoff is None:
        rows = [["Sign-off verdict", "no sign-off report read"]]
    else:
        failed = ", ".join(signoff["failed"]) if signoff["failed"] else "none"
        rows = [["Sign-off verdict", f"SIGNOFF {signoff['verdict']}"], ["Failing checks", failed]]
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            value = signoff["slack"].get((kind, corner))
            rows.append([f"Sign-off worst {kind} slack, {corner} (ps)",
                         "not reported" if value is None else number(value)])
    rows.append(["Check sessions with the functional constraints, worst setup at SS and hold at FF (ps)",
                 f"{number(func['SS']['slack'][0])} and {number(func['FF']['slack'][1])}"])
    return list_table(caption("Status", source), (50, 50), ["Figure", "Value"], rows)


def ir_table(source, signoff):
    header = ["Rail", "Block", "Worst point", "Limit", "Left for the top level"]
    if signoff is None:
        rows = [[rail, "not measured (no sign-off report)", "", "3%", "not known"] for rail in ("VDD", "VSS")]
        return list_table(caption("Static IR drop", source), (10, 24, 30, 14, 22), header, rows)
    rows = []
    for rail in ("VDD", "VSS"):
        drop = signoff["drops"][rail]
        supply = drop["millivolts"] / drop["percent"] * 100
        limit_mv = drop["limit"] * supply / 100
        left = drop["limit"] - drop["percent"]
        if left > 0:
            rest = f"{left:.2f} points ({limit_mv - drop['millivolts']:.1f} mV)"
        else:
            rest = f"none, the block is {-left:.2f} points over"
        rows.append([rail, f"{drop['percent']:.2f}% ({drop['millivolts']:.1f} mV)", f"``{drop['where']}``",
                     f"{drop['limit']:g}% ({limit_mv:.0f} mV)", rest])
    title = caption(f"Static IR drop at {signoff['power']:.1f} mW", source + ", sign-off report")
    return list_table(title, (10, 24, 30, 14, 22), header, rows)


def latency_cells(entry):
    number_of, low, mean, high, skew = entry
    return f"{number(low)} / {number(mean)} / {number(high)}", number(skew)


def latency_table(source, func):
    rows = []
    for clock in CLOCKS:
        entries = {corner: func[corner]["latency"][(clock, "all")] for corner in CORNERS}
        row = [f"All {clock} registers", clock, count(entries["SS"][0])]
        for corner in CORNERS:
            row += latency_cells(entries[corner])
        rows.append(row)
        for interface, interface_clock in INTERFACES:
            if interface_clock != clock:
                continue
            entries = {corner: func[corner]["latency"].get((clock, interface)) for corner in CORNERS}
            if None in entries.values():
                raise InputError(f"no latency of the {interface} port registers")
            if entries["SS"][0] != entries["FF"][0]:
                log(f"{interface} port registers: {entries['SS'][0]} at SS, {entries['FF'][0]} at FF")
            row = [f"``{interface}_*`` port registers", clock, count(entries["SS"][0])]
            for corner in CORNERS:
                row += latency_cells(entries[corner])
            rows.append(row)
    return list_table(caption("Clock latency in ps, min / mean / max, and skew", source), (24, 8, 10, 22, 9, 22, 9),
                      ["Registers", "Clock", "Count", "SS", "SS skew", "FF", "FF skew"], rows)


def port_skew_table(source, func, signoff):
    rows = []
    for clock in CLOCKS:
        row = [clock, count(func["SS"]["every"][clock][0])]
        for corner in CORNERS:
            registers, low, high, skew = func[corner]["every"][clock]
            mean = func[corner]["latency"][(clock, "all")][2]
            row += [number(skew), number(max(high - mean, mean - low))]
        if signoff is not None:
            figures = [signoff["port_skew"].get((clock, corner)) for corner in CORNERS]
            if None in figures:
                row.append("not reported")
            else:
                row.append(f"{number(figures[0][0])} and {number(figures[1][0])} "
                           f"(at most {figures[0][1]:g}, {count(figures[0][2])} registers)")
        rows.append(row)
    header = ["Clock", "Port registers", "Skew SS", "From the mean SS", "Skew FF", "From the mean FF"]
    widths = (8, 12, 10, 14, 10, 14)
    if signoff is not None:
        header.append("Sign-off port skew, SS and FF")
        widths += (32,)
    return list_table(caption("Every port register of a clock, ps", source), widths, header, rows)


def insertion_table(source, func, model, stage, arcs):
    rows = []
    for clock in CLOCKS:
        driven = [func[corner]["latency"][(clock, "all")][2] for corner in CORNERS]
        ideal = [model[corner]["latency"][(clock, "all")][2] for corner in CORNERS]
        staged = [stage[(clock, corner)][3] for corner in CORNERS]
        tree = [f"{number(arcs[corner][(clock, 'min_clock_tree_path')])} to "
                f"{number(arcs[corner][(clock, 'max_clock_tree_path')])}" for corner in CORNERS]
        rows.append([clock, f"{number(driven[0])} and {number(driven[1])}",
                     f"{number(staged[0])} and {number(staged[1])}",
                     f"{number(ideal[0])} and {number(ideal[1])}",
                     f"{number(driven[0] - ideal[0])} and {number(driven[1] - ideal[1])}",
                     f"{tree[0]}, {tree[1]}"])
    return list_table(caption("Mean register clock arrival, SS and FF, ps", source), (8, 18, 18, 18, 16, 22),
                      ["Clock", "With the constraints' driver", "Final stage report", "Ideal edge (models)",
                       "Driver's share", "Models' clock tree path arcs (rise)"], rows)


def stage_clock_table(source, stage):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            sinks, low, high, mean, skew = stage[(clock, corner)]
            rows.append([clock, corner, count(sinks), number(low), number(mean), number(high), number(skew)])
    return list_table(caption("Clock lines of the final stage report, ps", source), (10, 10, 12, 17, 17, 17, 17),
                      ["Clock", "Corner", "Sinks", "Min", "Mean", "Max", "Skew"], rows)


def slack_table(source, model, func):
    rows = []
    for name, reports in (("Model constraints (ideal edges)", model), ("Functional constraints", func)):
        for corner in CORNERS:
            setup, hold = reports[corner]["slack"]
            rows.append([name, corner, number(setup), number(hold)])
    return list_table(caption("Worst slack in the check sessions, ps", source), (44, 12, 22, 22),
                      ["Constraints", "Corner", "Setup", "Hold"], rows)


def sample_rows(model, ports):
    rows = []
    for port in ports:
        entries = [model[corner]["ports"].get(port) for corner in CORNERS]
        if None in entries:
            raise InputError(f"port {port} is missing from a view-check report")
        if entries[0]["direction"] == "in":
            arcs = (("Setup", "setup_model", "setup_block"), ("Hold", "hold_model", "hold_block"))
        else:
            arcs = (("Clock to output, latest", "late_model", "late_block"),
                    ("Clock to output, earliest", "early_model", "early_block"))
        for index, (arc, model_key, block_key) in enumerate(arcs):
            cells = []
            for entry in entries:
                if entry[block_key] is None:
                    raise InputError(f"port {port} has no block figure for {arc.lower()}")
                cells += [number(entry[model_key]), number(entry[block_key])]
            rows.append([f"``{port}``" if index == 0 else "", arc] + cells)
    return rows


def sample_table(source, model, ports):
    return list_table(caption("Models against the block, sample ports, ps", source), (30, 22, 12, 12, 12, 12),
                      ["Port", "Arc", "SS model", "SS block", "FF model", "FF block"], sample_rows(model, ports))


def group_of(port):
    return "rr" if port.startswith("rr_") else port.split("_")[0]


def difference_table(source, model):
    rows = []
    for interface, _ in INTERFACES:
        cells = {}
        counts = {}
        for corner in CORNERS:
            ports = {name: entry for name, entry in model[corner]["ports"].items() if group_of(name) == interface}
            inputs = [entry for entry in ports.values() if entry["direction"] == "in"]
            outputs = [entry for entry in ports.values() if entry["direction"] == "out"]
            counts[corner] = (len(inputs), len(outputs))
            setup = [entry["setup_block"] - entry["setup_model"] for entry in inputs if entry["setup_block"] is not None]
            hold = [entry["hold_block"] - entry["hold_model"] for entry in inputs if entry["hold_block"] is not None]
            late = [entry["late_block"] - entry["late_model"] for entry in outputs if entry["late_block"] is not None]
            early = [entry["early_block"] - entry["early_model"] for entry in outputs
                     if entry["early_block"] is not None]
            for key, values, expected in (("setup", setup, inputs), ("hold", hold, inputs), ("late", late, outputs),
                                          ("early", early, outputs)):
                if len(values) != len(expected):
                    log(f"{interface} at {corner}: {len(expected) - len(values)} ports without a block figure "
                        f"for {key}")
                cells.setdefault(key, []).append(span(values) if values else "none")
        if counts["SS"] != counts["FF"]:
            raise InputError(f"{interface}: {counts['SS']} ports with an arc at SS, {counts['FF']} at FF")
        rows.append([f"``{interface}_*``", f"{counts['SS'][0]}, {counts['SS'][1]}"] +
                    [", ".join(cells[key]) for key in ("setup", "hold", "late", "early")])
    return list_table(caption("Block less model over all ports, ps, SS and FF", source), (12, 16, 18, 18, 18, 18),
                      ["Ports", "Inputs, outputs", "Setup", "Hold", "Clock to output, latest",
                       "Clock to output, earliest"], rows)


def wire_table(source, model):
    outputs = {name: entry for name, entry in model["SS"]["ports"].items() if entry["direction"] == "out"}
    heavy = sorted(outputs.items(), key=lambda item: -item[1]["wire"])
    over = [name for name, entry in heavy if entry["wire"] > WIRE_NOTE_FF]
    rows = [["Outputs with an arc", count(len(outputs))],
            [f"Outputs with more than {WIRE_NOTE_FF:g} fF of their own wire", count(len(over))]]
    for name, entry in heavy[:3]:
        rows.append([f"``{name}``, own wire {entry['wire']:.2f} fF",
                     f"model {number(entry['late_model'])} at 10 fF and {number(entry['late_model_wire'])} at "
                     f"{10 + entry['wire']:.2f} fF, block {number(entry['late_block'])}"])
    return list_table(caption("Own wire on the outputs at SS, latest clock to output in ps", source), (45, 55),
                      ["Figure", "Value"], rows)


def driver_table(source, model, func, ports):
    rows = []
    for port in ports:
        ideal = [model[corner]["ports"].get(port) for corner in CORNERS]
        driven = [func[corner]["ports"].get(port) for corner in CORNERS]
        if None in ideal or None in driven:
            raise InputError(f"port {port} is missing from a check report")
        key, arc = ("hold_block", "Hold") if ideal[0]["direction"] == "in" else ("late_block", "Clock to output, latest")
        cells = []
        for corner in range(len(CORNERS)):
            cells += [number(ideal[corner][key]), number(driven[corner][key])]
        rows.append([f"``{port}``", arc] + cells)
    return list_table(caption("Block figures with ideal edges and with the constraints' drivers, ps", source),
                      (30, 22, 12, 12, 12, 12), ["Port", "Arc", "SS ideal", "SS driven", "FF ideal", "FF driven"],
                      rows)


def bus_ranges(names):
    """Port names with consecutive bits of one bus collapsed, highest bit first"""
    buses = collections.OrderedDict()
    for name in sorted(names, key=lambda text: (re.sub(r"\[\d+\]$", "", text),
                                                int(re.search(r"\[(\d+)\]$", text).group(1))
                                                if re.search(r"\[(\d+)\]$", text) else -1)):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(f"``{base}``")
            continue
        bits = sorted(bits, reverse=True)
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] - 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for high, low in runs:
            parts.append(f"``{base}[{high}]``" if high == low else f"``{base}[{high}:{low}]``")
    return parts


def no_arc_table(source, model):
    names = {}
    for corner in CORNERS:
        for name, direction in model[corner]["no_arc"].items():
            names.setdefault(direction, {}).setdefault(name, set()).add(corner)
    rows = []
    for direction, label in (("in", "Inputs"), ("out", "Outputs")):
        members = names.get(direction, {})
        both = [name for name, corners in members.items() if len(corners) == 2]
        one = [f"{name} ({', '.join(sorted(corners))} only)" for name, corners in members.items() if len(corners) == 1]
        rows.append([label, ", ".join(bus_ranges(both) + one) if both or one else "none"])
    return list_table(caption("Ports without an arc in the models", source), (14, 86), ["Direction", "Ports"], rows)


def pin_order(text, source):
    end = text.find("\nThe supply pins are")
    body = text[text.index("\n.. list-table::") + 1:end if end >= 0 else text.index(".. pin table end")]
    body = re.sub(r"^(\.\. list-table:: )(.*) \((\w) in um\)$",
                  lambda match: f"{match.group(1)}{caption(match.group(2) + ', ' + match.group(3) + ' in um', source)}",
                  body, flags=re.M)
    return body.rstrip("\n").splitlines() + [""]


# main

def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--view-check", nargs="+", default=[])
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--ports", default="cxl_m2s_req_addr[20] cxl_s2m_ndr_ready cxl_s2m_ndr_valid[0] mc_hwr_ready "
                        "mc_hwr_data[5] acc_req_data[61] acc_rsp_ready acc_req_ready ahb_haddr[4] ahb_hreadyout "
                        "rr_in_data[135] rr_out_data[135]")
    parser.add_argument("--out", default="")
    parser.add_argument("--doc", default="")
    args = parser.parse_args()
    if not args.run.strip() or not args.commit.strip():
        log("give the run and the commit of the database (RUN= and COMMIT=)")
        sys.exit(1)
    pnr = args.pnr
    views = os.path.join(pnr, "views")
    source = f"run {args.run}, commit {args.commit}"
    out = args.out or os.path.join(pnr, "integration_tables.rst")
    ports = args.ports.split()

    # read the reports
    try:
        pin_text, die, signals, supplies = read_pin_table(os.path.join(pnr, "pin_table.rst"))
        log(f"pin table: die {die[0]:.3f} x {die[1]:.3f} um, {len(signals)} signal rows, {len(supplies)} supply rows")
        sizing = json.loads(read_text(os.path.join(pnr, "floorplan_sizing.json")))
        if abs(sizing["die_width_um"] - die[0]) > 0.001 or abs(sizing["die_height_um"] - die[1]) > 0.001:
            raise InputError(f"floorplan_sizing.json gives a die of {sizing['die_width_um']} x "
                             f"{sizing['die_height_um']} um, the database {die[0]:.3f} x {die[1]:.3f} um")
        feed_counts = read_feed_points(os.path.join(pnr, "feed_points.txt"), die)
        log(f"feed points: {sum(feed_counts.values())}")
        stage = read_stage_report(os.path.join(pnr, "6_final.rpt"))
        paths = args.view_check or sorted(glob.glob(os.path.join(views, "view_check_*.rpt")))
        model = merge_view_checks([read_view_check(path) for path in paths], paths)
        check_coverage(model, signals)
        func = {corner: read_view_check(os.path.join(views, f"func_check_{corner}.rpt")) for corner in CORNERS}
        for corner in CORNERS:
            log(f"view check {corner}: {len(model[corner]['ports'])} ports with an arc, "
                f"{len(model[corner]['no_arc'])} without; functional check {len(func[corner]['ports'])} ports")
        arcs = {corner: read_clock_tree_arcs(os.path.join(views, f"{DESIGN}_{corner}.lib")) for corner in CORNERS}
        signoff = None
        if args.signoff_report and os.path.isfile(args.signoff_report):
            signoff = read_signoff(args.signoff_report)
            log(f"sign-off report {args.signoff_report}: {signoff['verdict']}, "
                f"IR VDD {signoff['drops']['VDD']['percent']:.2f}% VSS {signoff['drops']['VSS']['percent']:.2f}% "
                f"at {signoff['power']:.1f} mW")
        else:
            log(f"no sign-off report{' at ' + args.signoff_report if args.signoff_report else ''}: "
                "IR drop and verdict are written as not measured")

        # write the section
        lines = [START, f".. Written by flow/scripts/integration_tables.py from the final database of run {args.run} "
                 f"(commit {args.commit}).", ".. Rerun make integration-tables instead of editing this section.", ""]
        lines += heading("Build figures", "=")
        if signoff is None:
            verdict = "No sign-off report of it was read, so its figures are not signed off and its IR drop is not given."
        elif signoff["verdict"] == "PASS":
            verdict = "Its sign-off ended SIGNOFF PASS."
        else:
            verdict = (f"Its sign-off ended SIGNOFF {signoff['verdict']}, failing the checks listed in the table Status, "
                       "so its figures are not signed off.")
        lines += paragraph(f"The tables in this section are written by ``flow/scripts/integration_tables.py`` "
                           f"(``make integration-tables``) from the reports of the final database of run {args.run}, "
                           f"built at commit {args.commit}. {verdict}")
        lines += status_table(source, signoff, func)
        lines += heading("Outline and pins")
        lines += outline_tables(source, die, sizing, supplies, signals)
        lines += pin_group_table(source, die, signals)
        lines += feed_point_table(source, supplies, feed_counts)
        lines += heading("IR drop")
        lines += ir_table(source, signoff)
        lines += heading("Clocks")
        lines += latency_table(source, func)
        lines += port_skew_table(source, func, signoff)
        lines += insertion_table(source, func, model, stage, arcs)
        lines += stage_clock_table(source, stage)
        lines += heading("Timing models")
        lines += slack_table(source, model, func)
        lines += sample_table(source, model, ports)
        lines += difference_table(source, model)
        lines += wire_table(source, model)
        lines += driver_table(source, model, func, ports)
        lines += no_arc_table(source, model)
        lines += heading("Pin order")
        lines += paragraph("Positions are pin centres in um from the south-west corner of the die. A bus whose bits "
                           "sit next to each other in sequence is one row, and its range gives the bits in the order "
                           "in which they are placed along the edge.")
        lines += pin_order(pin_text, source)
        lines.append(END)
    except (InputError, KeyError, ValueError) as error:
        log(f"failed: {error}")
        sys.exit(1)

    text = "\n".join(lines) + "\n"
    with open(out, "w") as handle:
        handle.write(text)
    log(f"wrote {out}")

    # splice into the document
    if args.doc:
        document = read_text(args.doc)
        if START not in document or END not in document:
            log(f"{args.doc} has no '{START}' and '{END}' lines")
            sys.exit(1)
        head = document[:document.index(START)]
        tail = document[document.index(END) + len(END) + 1:]
        with open(args.doc, "w") as handle:
            handle.write(head + text + tail)
        log(f"updated {args.doc}")


if __name__ == "__main__":
    main()
