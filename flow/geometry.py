"""Layout geometry shared by the floorplan scripts"""

import math
import os
import re
from collections import Counter
from pathlib import Path

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054

# Track grids of the kit's make_tracks: (offset, pitch) across the layer's direction
TRACKS = {
    "M2": (0.045, 0.036),
    "M3": (0.009, 0.036),
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}

PIN_WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def snap(value, pitch, offset=0.0, mode="near"):
    """Snap value onto offset + k * pitch, to the nearest point or down or up."""
    steps = (value - offset) / pitch
    rounding = {"near": round, "down": math.floor, "up": math.ceil}[mode]
    return round(offset + rounding(steps + (1e-9 if mode == "down" else -1e-9 if mode == "up" else 0)) * pitch, 4)


def read_settings(paths):
    """Read 'set name value' lines of settings files, given as one space-separated string, into a dict."""
    text = "\n".join(Path(path).read_text() for path in paths.split())
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            return settings
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            settings[match.group(1)] = text[start:end].strip()
            position = end


def tcl_list(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def lef_sizes(paths):
    """Size (width, height) in um of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def lef_pins(path, macro):
    """Pins of one macro in a LEF file: name -> (direction, use)."""
    pins, current, inside = {}, None, False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            current = words[1]
            pins[current] = ["INOUT", "SIGNAL"]
        elif inside and current and words[:1] == ["DIRECTION"]:
            pins[current][0] = words[1]
        elif inside and current and words[:1] == ["USE"]:
            pins[current][1] = words[1]
    return {name: tuple(value) for name, value in pins.items()}


def read_modules(netlist):
    """Modules of a structural netlist: name -> (ports, instance masters)."""
    text = Path(netlist).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = []
        for decl in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            width = abs(int(decl.group(3)) - int(decl.group(4))) + 1 if decl.group(2) else 1
            for port in decl.group(5).split(","):
                ports.append((port.strip(), decl.group(1), width))
        masters = Counter()
        for inst in re.finditer(r"^\s*(\\?\S+)\s+(\\\S+|\S+)\s*\(\s*$", body, re.M):
            if inst.group(1) not in ("input", "output", "inout", "wire", "assign"):
                masters[inst.group(1)] += 1
        modules[name] = (ports, masters)
    return modules


def flat_masters(modules, top):
    """Leaf cell counts of top, with kept modules expanded, and the counts of each kept unit."""
    units = {}

    def expand(name):
        total = Counter()
        for master, count in modules[name][1].items():
            if master in modules:
                for leaf, inner in expand(master).items():
                    total[leaf] += inner * count
            else:
                total[master] += count
        return total

    for master in modules[top][1]:
        if master in modules:
            units[master] = expand(master)
    return expand(top), units


def vt_of(master):
    """Threshold flavour of an ASAP7 cell name, or None for other masters."""
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def env_list(name):
    return os.environ.get(name, "").split()
