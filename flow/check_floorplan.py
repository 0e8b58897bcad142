#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from geometry import env_list, flat_masters, lef_sizes, read_modules, read_settings, tcl_list  # noqa: E402

# Targets of the specification
SLICE_UTILISATION = (0.47, 0.49)
SLICE_ASPECT = (1.35, 1.45)
COLUMN_TOP_GAP = (10.0, 14.0)
SLICE_CHANNEL = 12.0
PLL_SIZE = 40.0
SUPPLY_LAYERS = {"mds_slice": ("M6",), "mds_top": ("M8", "M9")}
SLICE_SIDES = {
    "north": ["wr_*", "rd_*", "rsp_*", "clk_core"],
    "south": ["cmd_*", "wpull_*", "wdata_*", "rdata_*"],
}
SLICE_HALVES = {"west": ["wr_*", "wpull_*", "wdata_*"], "east": ["rsp_*", "rdata_*"]}
TOP_SIDES = {
    "north": ["host_*", "clk_core"],
    "south": ["mem*"],
    "west": ["csr_*", "clk_csr", "scan_*", "test_mode", "rst_*"],
}
SLVT_SHARE = 0.35
TOLERANCE = 0.01

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def um(value):
    return value / 1000.0


def box_um(box):
    return [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def pin_side(box, die):
    x1, y1, x2, y2 = box
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(distances, key=distances.get)


def load(level, level_dir):
    """Read the kit, the blocks and the level's placed DEF."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.environ["TECH_LEF"])
    for lef in env_list("CELL_LEFS") + env_list("MACRO_LEFS") + env_list("BLOCK_LEFS"):
        odb.read_lef(db, lef)
    def_file = os.environ.get("CHECK_DEF") or str(level_dir / "3_place.def")
    print(f"checking {def_file}")
    odb.read_def(db.getTech(), def_file)
    return db.getChip().getBlock()


def is_fill(master):
    """Filler and decap cells, which the final layout adds to every empty site"""
    return master.isFiller() or master.getName().startswith(("FILLER", "DECAP"))


def check_outline(level, level_dir, block, settings):
    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    sizes = lef_sizes(env_list("CELL_LEFS") + env_list("MACRO_LEFS") + env_list("BLOCK_LEFS"))
    masters, _ = flat_masters(read_modules(level_dir / "1_synth.v"), level)
    synthesized = sum(sizes[name][0] * sizes[name][1] * count for name, count in masters.items())
    placed = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in block.getInsts()
                 if inst.getMaster().getType() != "CORE_WELLTAP" and not is_fill(inst.getMaster()))
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {width:.3f} x {height:.3f} um")
    if level == "mds_slice":
        outline = synthesized / (width * height)
        low, high = SLICE_UTILISATION
        check("utilisation", low <= outline <= high,
              f"synthesized cells and macros over the core {outline:.1%} (target {low:.0%} to {high:.0%});"
              f" placed {placed / (width * height):.1%}")
        check("aspect", SLICE_ASPECT[0] <= height / width <= SLICE_ASPECT[1],
              f"core {height / width:.3f} tall to wide (target {SLICE_ASPECT[0]} to {SLICE_ASPECT[1]})")
    else:
        blocks = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in block.getInsts()
                     if inst.getMaster().isBlock())
        free = width * height - blocks - PLL_SIZE * PLL_SIZE
        density = float(settings["place_density"])
        check("utilisation", (placed - blocks) / free <= density,
              f"placed cells over the core that slices, SRAMs and keep-out leave {(placed - blocks) / free:.1%}"
              f" (at most the placement density {density:.0%}); cells and blocks over the core {placed / (width * height):.1%}")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")
    return die, core


def check_layers(level, block, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    tech = block.getDataBase().getTech()
    level_of = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
    check("signal layers", settings["max_routing_layer"] == top_layer,
          f"the flow routes up to {settings['max_routing_layer']}, the specification allows {top_layer}")
    high_pins = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer() and level_of[box.getTechLayer().getName()] > level_of[top_layer]
                 and bterm.getSigType() not in ("POWER", "GROUND")]
    check("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer} {high_pins[:3]}")
    supply = {}
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer() if not box.isVia() else None
                    if layer:
                        supply.setdefault(net.getName(), set()).add(layer.getName())
    above = {net: sorted(name for name in layers if level_of[name] > level_of[supply_layer])
             for net, layers in supply.items()}
    above = {net: layers for net, layers in above.items() if layers}
    check("supply layers", supply and not above,
          f"supply nets {sorted(supply)} on {sorted(set().union(*supply.values())) if supply else 'nothing'};"
          f" above {supply_layer}: {above or 'none'}")
    supply_pins = {bterm.getName(): {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
                   for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
    wanted = SUPPLY_LAYERS[level]
    check("supply pins", supply_pins and all(layers and layers <= set(wanted) for layers in supply_pins.values()),
          f"{ {name: sorted(layers) for name, layers in supply_pins.items()} } (wanted on {', '.join(wanted)})")


def macros(block, master, pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and re.search(pattern, inst.getName().replace("\\", ""))]
    return sorted(found, key=lambda inst: inst.getName())


def check_slice_macros(block, core, settings):
    groups = {}
    for group, edge, orientation in (("write_column", 0, "MY"), ("read_column", 2, "R0")):
        master, pattern = tcl_list(settings[group])
        found = macros(block, master, pattern)
        groups[group] = found
        check(f"{group} count", len(found) == 2, f"{len(found)} of {master} match {pattern}")
        for inst in found:
            box = box_um(inst.getBBox())
            gap = core[3] - box[3]
            at_edge = abs(box[edge] - core[edge]) < TOLERANCE
            check(f"{group} {inst.getName()}", at_edge and inst.getOrient() == orientation,
                  f"{inst.getOrient()} with its {'west' if edge == 0 else 'east'} side {box[edge] - core[edge]:+.3f} um"
                  f" from the core edge (wanted {orientation}, pins facing {'east' if edge == 0 else 'west'})")
        if found:
            top = max(box_um(inst.getBBox())[3] for inst in found)
            check(f"{group} top", COLUMN_TOP_GAP[0] <= core[3] - top <= COLUMN_TOP_GAP[1],
                  f"column top {core[3] - top:.2f} um below the core's north edge")
    for group, column in (("write_tag", "write_column"), ("read_status", "read_column")):
        master, pattern = tcl_list(settings[group])
        found = macros(block, master, pattern)
        lowest = min((box_um(inst.getBBox())[1] for inst in groups[column]), default=0)
        for inst in found:
            box = box_um(inst.getBBox())
            column_box = box_um(groups[column][0].getBBox()) if groups[column] else box
            under = box[3] <= lowest and box[0] < column_box[2] and box[2] > column_box[0]
            check(f"{group} {inst.getName()}", under and box[1] - core[1] < 2.0,
                  f"{inst.getOrient()} at the foot of its column: {box[1] - core[1]:.2f} um above the core's south edge")
        check(f"{group} count", len(found) == 1, f"{len(found)} of {master} match {pattern}")


def check_top_macros(block, core, settings):
    master, pattern = tcl_list(settings["slices"])
    slices = macros(block, master, pattern)
    check("slices", len(slices) == 4 and all(inst.getOrient() == "R0" for inst in slices),
          f"{len(slices)} slices, orientations {[inst.getOrient() for inst in slices]}")
    boxes = sorted(box_um(inst.getBBox()) for inst in slices)
    if len(boxes) == 4:
        rows = {round(box[1], 3) for box in boxes}
        channels = [round(boxes[i + 1][0] - boxes[i][2], 3) for i in range(3)]
        check("slice row", len(rows) == 1 and all(0 <= gap <= SLICE_CHANNEL + TOLERANCE for gap in channels),
              f"bottoms at {sorted(rows)}, channels {channels} um (at most {SLICE_CHANNEL})")
    north = max(box[3] for box in boxes) if boxes else core[3]
    banks = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("fakeram")]
    below = [inst.getName() for inst in banks if box_um(inst.getBBox())[1] < north]
    check("banks", len(banks) == 12 and not below,
          f"{len(banks)} response buffer SRAMs, {len(below)} of them below the north band")
    width = float(settings["csr_width"])
    groups = {group.getName(): group for group in block.getGroups()}
    members = groups["csr"].getInsts() if "csr" in groups else []
    bounds = [box_um(box) for box in groups["csr"].getRegion().getBoundaries()] if members else []
    at_west = bool(bounds) and all(box[2] <= core[0] + width + TOLERANCE and box[1] >= north - TOLERANCE
                                   for box in bounds)
    outside = [inst.getName() for inst in members
               if not any(all((b[0] >= r[0] - TOLERANCE, b[1] >= r[1] - TOLERANCE, b[2] <= r[2] + TOLERANCE,
                               b[3] <= r[3] + TOLERANCE)) for r in bounds for b in [box_um(inst.getBBox())])]
    check("register block", at_west and len(members) > 0 and not outside,
          f"{len(members)} cells in its region {bounds}, {len(outside)} of them outside {outside[:3]}")
    return boxes


def check_keep_out(block, die):
    box = [die[2] - PLL_SIZE, die[1], die[2], die[1] + PLL_SIZE]
    covered = any(all(abs(a - b) < TOLERANCE or (i < 2 and a <= b) or (i >= 2 and a >= b)
                      for i, (a, b) in enumerate(zip(box_um(blockage.getBBox()), box)))
                  for blockage in block.getBlockages())
    check("keep-out cells", covered, f"placement blockage over {box}")
    tech = block.getDataBase().getTech()
    lowest_supply = tech.findLayer("M8").getRoutingLevel()
    wanted = {layer.getName() for layer in tech.getLayers() if 0 < layer.getRoutingLevel() < lowest_supply}
    blocked = set()
    for obstruction in block.getObstructions():
        shape = box_um(obstruction.getBBox())
        if shape[0] <= box[0] + TOLERANCE and shape[1] <= box[1] + TOLERANCE and shape[2] >= box[2] - TOLERANCE \
                and shape[3] >= box[3] - TOLERANCE:
            blocked.add(obstruction.getBBox().getTechLayer().getName())
    check("keep-out wires", wanted <= blocked, f"routing blocked on {sorted(blocked)} (wanted {sorted(wanted)})")
    inside = [inst.getName() for inst in block.getInsts()
              if (lambda b: b[0] < box[2] and b[2] > box[0] and b[1] < box[3] and b[3] > box[1])(box_um(inst.getBBox()))]
    check("keep-out empty", not inside, f"{len(inside)} instances inside {inside[:3]}")


def check_pins(level, block, die, settings, slices):
    sides = SLICE_SIDES if level == "mds_slice" else TOP_SIDES
    wrong, outside, counted = [], [], 0
    width = die[2] - die[0]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box_um(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(boxes[0], die)
        centre = (boxes[0][0] + boxes[0][2]) / 2
        counted += 1
        for wanted, patterns in sides.items():
            if matches(name, patterns) and side != wanted:
                wrong.append(f"{name} {side}")
        if level == "mds_slice":
            for half, patterns in SLICE_HALVES.items():
                if matches(name, patterns) and (centre < width / 2) != (half == "west"):
                    outside.append(f"{name} not over the {half} half")
        elif name.startswith("mem") and slices:
            box = slices[int(name[3])]
            if not box[0] <= centre <= box[2]:
                outside.append(f"{name} not under slice {name[3]}")
    check("pin sides", not wrong, f"{counted} pins, {len(wrong)} on the wrong side {wrong[:4]}")
    check("pin spans", not outside, f"{len(outside)} outside their stretch {outside[:4]}")


def check_scan(block, settings):
    exempt = tcl_list(settings["scan_exempt"])
    scan, plain, kept = 0, [], 0
    enable = settings["scan_enable_net"]
    unbound = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan += 1
            if not reaches_port(inst.findITerm("SE").getNet(), enable):
                unbound.append(inst.getName())
        elif master.startswith("DFF"):
            if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in exempt):
                kept += 1
            else:
                plain.append(f"{inst.getName()} ({master})")
    check("scan flops", scan > 0 and not plain,
          f"{scan} scan flops, {kept} kept off the chains by name, {len(plain)} other flops {plain[:3]}")
    check("scan enable", scan > 0 and not unbound,
          f"{scan - len(unbound)} scan enables reach port {enable} through buffers and inverter pairs, {len(unbound)} do not {unbound[:3]}")


def check_threshold_share(block):
    flavours = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP" or is_fill(master):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if match:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    share = flavours["SL"] / cells if cells else 1.0
    check("SLVT share", cells > 0 and share <= SLVT_SHARE,
          f"{flavours['SL']} of {cells} cells SLVT ({100 * share:.1f}%, at most {100 * SLVT_SHARE:.0f}%)")


def reaches_port(net, port, depth=0, inverted=False):
    """True where the net is the port's, or is driven from it through buffers and pairs of inverters."""
    if net is None or depth > 60:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return not inverted
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("BUF", "HB", "INV", "CKINV")):
                source = iterm.getInst().findITerm("A").getNet()
                return reaches_port(source, port, depth + 1, inverted ^ master.startswith(("INV", "CKINV")))
    return False


def main():
    level = os.environ["LEVEL"]
    level_dir = Path(os.environ["LEVEL_DIR"])
    settings = read_settings(os.environ["SETTINGS"])
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    block = load(level, level_dir)

    die, core = check_outline(level, level_dir, block, settings)
    check_layers(level, block, settings, limits)
    slices = []
    if level == "mds_slice":
        check_slice_macros(block, core, settings)
    else:
        slices = check_top_macros(block, core, settings)
        check_keep_out(block, die)
    check_pins(level, block, die, settings, slices)
    check_scan(block, settings)
    check_threshold_share(block)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
