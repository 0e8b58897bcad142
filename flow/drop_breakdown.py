#!/usr/bin/env python3
"""Static drop broken down by part of the grid"""

import argparse
import csv
import heapq
import re
import sys

NODE = re.compile(r"(ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$")
PARTS = (
    ("bump feed and M9", {"M9", "V8"}),
    ("M8", {"M8"}),
    ("M5 to M8 stack", {"V5", "M6", "V6", "M7", "V7"}),
    ("M5 straps", {"M5"}),
    ("M4 bars and M4 to M5 cuts", {"M4", "V4"}),
    ("M2 to M4 stack", {"V2", "M3", "V3"}),
    ("M1 and M2 rails", {"M1", "M2", "V1", "pin"}),
)
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def node_key(name):
    match = NODE.match(name)
    if not match:
        sys.exit(f"drop breakdown: node name {name} not understood")
    iterm, layer, x, y = match.groups()
    return (iterm or "", layer, int(x), int(y))


def edge_part(a, b):
    if a[0] or b[0]:
        return "pin"
    if a[1] == b[1]:
        return a[1]
    low = min(LAYER_ORDER.index(a[1]), LAYER_ORDER.index(b[1]))
    return f"V{low + 1}"


def read_network(spice):
    # Resistors, parallel ones merged, keyed by their nodes' layers and places
    print(f"drop breakdown: reading {spice}")
    conductance = {}
    for line in open(spice):
        if not line.startswith("R"):
            continue
        fields = line.split()
        ohms = float(fields[3].split("=")[1])
        a = node_key(fields[1])
        b = node_key(fields[2])
        key = (a, b) if a <= b else (b, a)
        conductance[key] = conductance.get(key, 0.0) + 1.0 / max(ohms, 1e-9)
    print(f"drop breakdown: {len(conductance)} resistors")
    return conductance


def read_currents(path):
    # Segment currents of the sign-off's analysis, by the places of their two nodes
    print(f"drop breakdown: reading {path}")
    currents = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            a = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
            b = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
            key = (a, b) if a <= b else (b, a)
            currents[key] = currents.get(key, 0.0) + float(row[6])
    print(f"drop breakdown: {len(currents)} segment currents")
    return currents


def read_pin_voltages(path):
    voltages = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            voltages.append((row["Instance"], row["Layer"], round(float(row["X location"]) * 1000),
                             round(float(row["Y location"]) * 1000), float(row["Voltage"])))
    return voltages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spice", required=True)
    parser.add_argument("--currents", required=True)
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--at", action="append", default=[], help="instance name pattern to break down")
    parser.add_argument("--region", help="xmin,ymin,xmax,ymax in um for the worst cell pin")
    parser.add_argument("--path", action="store_true", help="print each step of the walk")
    args = parser.parse_args()

    conductance = read_network(args.spice)
    currents = read_currents(args.currents)

    # Weight each resistor by its drop, current times resistance
    graph = {}
    missing = 0
    for (a, b), siemens in conductance.items():
        part = edge_part(a, b)
        if part == "pin":
            drop = 0.0
        else:
            key = ((a[1], a[2], a[3]), (b[1], b[2], b[3]))
            key = key if key[0] <= key[1] else (key[1], key[0])
            if key not in currents:
                missing += 1
                continue
            drop = currents[key] / siemens
        graph.setdefault(a, []).append((b, drop, part, siemens))
        graph.setdefault(b, []).append((a, drop, part, siemens))
    if missing > len(conductance) // 100:
        sys.exit(f"drop breakdown: {missing} resistors have no current in {args.currents}")
    print(f"drop breakdown: {missing} resistors without a current, left out")

    # The drop at each node is its shortest distance from a feed point, counted in drop: a path
    # that follows the current downhill adds exactly the drop, and any other path adds more
    distance = {}
    heap = []
    for node in graph:
        if node[0] == "BPin":
            distance[node] = 0.0
            heap.append((0.0, node))
    if not heap:
        sys.exit("drop breakdown: the network has no feed point")
    heapq.heapify(heap)
    previous = {}
    while heap:
        drop, node = heapq.heappop(heap)
        if drop > distance.get(node, float("inf")):
            continue
        for other, weight, part, siemens in graph[node]:
            total = drop + weight
            if total < distance.get(other, float("inf")) - 1e-15:
                distance[other] = total
                previous[other] = (node, weight, part)
                heapq.heappush(heap, (total, other))
    print(f"drop breakdown: {len(heap)} left, {len(distance)} of {len(graph)} nodes reached")

    # Compare with the sign-off's pin voltages
    pins = read_pin_voltages(args.voltages)
    worst_error = 0.0
    pin_nodes = {}
    for instance, layer, x, y, volts in pins:
        node = ("ITerm", layer, x, y)
        if node not in distance:
            continue
        own = distance[node]
        signoff = volts if args.ground else args.supply - volts
        worst_error = max(worst_error, abs(own - signoff))
        pin_nodes[instance] = (node, signoff)
    print(f"drop breakdown: {len(pin_nodes)} pins, largest difference from the sign-off's drop "
          f"{worst_error * 1000:.4f} mV")
    if worst_error > 1e-4:
        sys.exit("drop breakdown: the drops do not match the sign-off's pin voltages")

    # Pick the pins to break down: named instances, and the worst cell pin in the region
    targets = []
    for pattern in args.at:
        for instance, (node, drop) in pin_nodes.items():
            if re.search(pattern, instance):
                targets.append((instance, node, drop))
    if args.region:
        x0, y0, x1, y1 = (float(value) * 1000 for value in args.region.split(","))
        cells = [(drop, instance, node) for instance, (node, drop) in pin_nodes.items()
                 if x0 <= node[2] <= x1 and y0 <= node[3] <= y1 and not re.search(r"u_macro|u_slice", instance)]
        drop, instance, node = max(cells)
        targets.append((instance, node, drop))

    # Walk up from each pin along the largest current that keeps the drop exact to within the
    # rounding of the listed currents, else along the shortest path, and sum by part
    for instance, node, drop in targets:
        parts = {}
        here = node
        visited = {here}
        while distance[here] > 1e-12:
            best = None
            for other, weight, part, siemens in graph[here]:
                if other in visited or other not in distance:
                    continue
                if abs(distance[other] + weight - distance[here]) < 1e-6:
                    current = weight * siemens
                    if best is None or current > best[0]:
                        best = (current, other, weight, part)
            if best is None:
                other, weight, part = previous[here]
                best = (0.0, other, weight, part)
            parts[best[3]] = parts.get(best[3], 0.0) + best[2]
            if args.path:
                print(f"  {here[1]} ({here[2] / 1000:.3f}, {here[3] / 1000:.3f}) {best[3]} {best[2] * 1000:.3f} mV "
                      f"{best[0] * 1000:.3f} mA")
            here = best[1]
            visited.add(here)
        print(f"\n{instance} at ({node[2] / 1000:.2f}, {node[3] / 1000:.2f}): {drop * 1000:.2f} mV "
              f"({drop / args.supply * 100:.3f}%)")
        for name, layers in PARTS:
            share = sum(parts.get(layer, 0.0) for layer in layers)
            print(f"  {name:28s} {share * 1000:7.2f} mV")


if __name__ == "__main__":
    main()
