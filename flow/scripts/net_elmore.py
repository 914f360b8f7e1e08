#!/usr/bin/env python3
"""Wire-only Elmore delay of one net in two SPEF files.

Reads the named net's RC tree from each file (an estimate and an
extraction, say), walks it from the driver and prints the Elmore delay of
the wire alone (the SPEF's capacitances, no pin loads) to each sink, worst
first, with each file's total wire capacitance and resistance. Names may be
mapped (*NAME_MAP) or plain in either file; units come from each file's
*R_UNIT and *C_UNIT lines. Exits non-zero if the net is missing, has no
driver, or a sink is not reached.
"""

import argparse
import collections
import sys

UNIT = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e-12, "FF": 1e-15}


def read_net(file_name, net):
    names = {}
    r_unit = c_unit = None
    lines = None
    with open(file_name) as spef:
        section = None
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*R_UNIT":
                r_unit = float(words[1]) * UNIT[words[2].upper()]
            elif words[0] == "*C_UNIT":
                c_unit = float(words[1]) * UNIT[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                section = "nets"
                name = names.get(words[1], words[1])
                if name == net:
                    lines = []
            elif lines is not None:
                if words[0] == "*END":
                    break
                lines.append(words)
    if lines is None:
        sys.exit(f"net_elmore: {net} is not in {file_name}")
    if r_unit is None or c_unit is None:
        sys.exit(f"net_elmore: {file_name} has no R or C unit")

    def node(word):
        if ":" in word:
            head, tail = word.rsplit(":", 1)
            return names.get(head, head) + ":" + tail
        return names.get(word, word)

    section = None
    driver = None
    sinks = []
    caps = collections.defaultdict(float)
    edges = collections.defaultdict(list)
    resistance = 0.0
    for words in lines:
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif section == "*CONN" and words[0] in ("*I", "*P"):
            if words[2] == "O":
                driver = node(words[1])
            else:
                sinks.append(node(words[1]))
        elif section == "*CAP":
            if len(words) == 3:
                caps[node(words[1])] += float(words[2]) * c_unit
            elif len(words) == 4:
                # a coupling capacitance counts as grounded
                caps[node(words[1])] += float(words[3]) * c_unit
            else:
                sys.exit(f"net_elmore: unparsed capacitance line {' '.join(words)} in {file_name}")
        elif section == "*RES":
            if len(words) != 4:
                sys.exit(f"net_elmore: unparsed resistance line {' '.join(words)} in {file_name}")
            value = float(words[3]) * r_unit
            resistance += value
            edges[node(words[1])].append((node(words[2]), value))
            edges[node(words[2])].append((node(words[1]), value))
    if driver is None:
        sys.exit(f"net_elmore: {net} has no driver in {file_name}")
    parent = {driver: (None, 0.0)}
    order = [driver]
    stack = [driver]
    while stack:
        here = stack.pop()
        for there, value in edges[here]:
            if there not in parent:
                parent[there] = (here, value)
                order.append(there)
                stack.append(there)
    below = {name: caps[name] for name in order}
    for name in reversed(order):
        up = parent[name][0]
        if up is not None:
            below[up] += below[name]
    delay = {driver: 0.0}
    for name in order[1:]:
        up, value = parent[name]
        delay[name] = delay[up] + value * below[name]
    missing = [sink for sink in sinks if sink not in delay]
    if missing:
        sys.exit(f"net_elmore: {len(missing)} sinks of {net} not reached in {file_name}, first {missing[0]}")
    return {sink: delay[sink] for sink in sinks}, sum(caps.values()), resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--net", required=True)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("spefs", nargs=2, metavar="NAME=FILE")
    args = parser.parse_args()
    results = []
    for item in args.spefs:
        label, file_name = item.split("=", 1)
        results.append((label, *read_net(file_name, args.net)))
    (label_a, delay_a, cap_a, res_a), (label_b, delay_b, cap_b, res_b) = results
    print(f"net {args.net}: {len(delay_a)} sinks")
    print(f"{label_a}: wire capacitance {cap_a * 1e15:.1f} fF, resistance {res_a:.0f} ohm")
    print(f"{label_b}: wire capacitance {cap_b * 1e15:.1f} fF, resistance {res_b:.0f} ohm")
    common = [sink for sink in delay_b if sink in delay_a]
    if not common:
        sys.exit("net_elmore: the two files share no sink")
    common.sort(key=lambda sink: -delay_b[sink])
    print(f"sink\t{label_a} ps\t{label_b} ps\t(wire-only Elmore delay)")
    for sink in common[:args.top]:
        print(f"{sink}\t{delay_a[sink] * 1e12:.1f}\t{delay_b[sink] * 1e12:.1f}")


if __name__ == "__main__":
    main()
