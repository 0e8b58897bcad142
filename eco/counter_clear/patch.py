#!/usr/bin/env python3
"""Counter-clear patch from the synthesized patched RTL."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="netlist of the patched RTL")
parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
parser.add_argument("--top", default="mds_top")
parser.add_argument("--module", default="csr")
parser.add_argument("--instance", default="u_csr")
parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# Registers that the patch adds, and the kept nets that carry the new terms
NEW_REGISTERS = ["wdata_in[2]", "wdata_in[3]", "clear_next[*]", "clear_sent[*]", "clear_landing[*]", "holding_ack"]
KEPT_NETS = ["counter_clear[0]", "counter_clear[1]", "counter_clear[2]", "counter_clear[3]", "read_clear"]

# Joins: the old reset of the counters becomes the kept net of their slice (bits k*48 to k*48+47
# of the packed counters belong to slice k). The read data's reset shares its gates with other
# registers, so the low half of the read data is gated at its data input instead, which gives the
# same next state because the old reset already loads 0 and the high half of a counter reads 0.
JOINS = [(f"counter[{bit}]", "rst_core", f"counter_clear[{bit // 48}]") for bit in range(192)]
GATES = [(f"csr_rdata[{bit}]", "read_clear") for bit in range(16)]

new = netlist.read_modules(args.new, [args.module])[args.module]
old = netlist.read_modules(args.old, [args.module])[args.module]
top_connections = netlist.instance_connections(args.new, args.top, args.instance)


def outputs_of(module):
    return {(master, pin) for master, pins in module.cells.values() for pin in pins if pin in OUTPUT_PINS}


def register_name(cell_name):
    return cell_name.split("$")[0]


def is_register(master):
    return master.startswith("DFF")


new_drivers = new.drivers(outputs_of(new))
old_loads = old.loads(outputs_of(old))
registers = {register_name(name): name for name, (master, _) in new.cells.items() if is_register(master)}
old_registers = {register_name(name) for name, (master, _) in old.cells.items() if is_register(master)}


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", r"\d+"), name) is not None


added = [name for name in registers if any(matches(name, pattern) for pattern in NEW_REGISTERS)]
missing = [pattern for pattern in NEW_REGISTERS if not any(matches(name, pattern) for name in registers)]
if missing:
    sys.exit("patch: registers not in the patched netlist: " + " ".join(missing))
already = [name for name in added if name in old_registers]
if already:
    sys.exit("patch: registers already in the frozen netlist: " + " ".join(already))
for net in KEPT_NETS:
    if net not in new_drivers:
        sys.exit(f"patch: kept net {net} has no driver in the patched netlist")


# Reference to a signal at the cones' border, as the layout names it
def border(net):
    if net in new_drivers:
        cell_name, pin = new_drivers[net]
        master = new.cells[cell_name][0]
        if is_register(master):
            name = register_name(cell_name)
            if name in added:
                return ("net", net)
            if name not in old_registers:
                sys.exit(f"patch: register {name} is neither frozen nor added")
            return ("reg", name, pin)
        return None
    if net in new.ports and new.directions.get(net) == "input":
        outer = top_connections.get(net)
        if outer is None:
            sys.exit(f"patch: port {net} of {args.instance} is not connected")
        if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", outer) and outer in top_port_bits:
            return ("port", outer)
        # Take the signal from the pins of the frozen netlist that read the same port; the layout
        # keeps only some of them under their names
        anchors = old_loads.get(net, [])
        if not anchors:
            sys.exit(f"patch: no pin of the frozen netlist reads port {net}")
        return ("pin", anchors)
    sys.exit(f"patch: net {net} has no driver")


top_port_bits = set()
top_text = open(args.new).read()
top_start = top_text.index(f"\nmodule {args.top}(")
for direction, width, name in re.findall(r"\n  (input|output) (?:\[(\d+):0\] )?\\?(\S+?) ?;", top_text[top_start:]):
    if width:
        top_port_bits.update(f"{name}[{bit}]" for bit in range(int(width) + 1))
    else:
        top_port_bits.add(name)

# Collect the cones: new registers' data inputs and the kept nets' drivers, back to registers and ports
cells = []
seen = set()
borders = {}
queue = [net for net in KEPT_NETS]
for name in added:
    cell_name = registers[name]
    cells.append(cell_name)
    seen.add(cell_name)
    queue.append(new.cells[cell_name][1]["D"])
while queue:
    net = queue.pop()
    reference = border(net)
    if reference is not None:
        borders[net] = reference
        continue
    cell_name, _ = new_drivers[net]
    if cell_name in seen:
        continue
    seen.add(cell_name)
    cells.append(cell_name)
    master, pins = new.cells[cell_name]
    for pin, pin_net in pins.items():
        if pin not in OUTPUT_PINS:
            queue.append(pin_net)


def tcl_word(text):
    return "{" + text + "}"


def pin_reference(anchors):
    return "{pin {" + " ".join(f"{{{tcl_word(cell)} {pin}}}" for cell, pin in anchors) + "}}"


def reference(net):
    if net in borders:
        kind = borders[net]
        if kind[0] == "reg":
            return f"{{reg {tcl_word(kind[1])} {kind[2]}}}"
        if kind[0] == "pin":
            return pin_reference(kind[1])
        if kind[0] == "port":
            return f"{{port {tcl_word(kind[1])}}}"
        net = kind[1]
    return f"{{net {tcl_word(net)}}}"


# Write the patch for the layout script
comb = [name for name in cells if not is_register(new.cells[name][0])]
with open(args.output, "w") as out:
    out.write(f"# Counter-clear patch, generated by eco/counter_clear/patch.py from {os.path.basename(args.new)}\n")
    out.write(f"# {len(added)} registers and {len(comb)} gates; do not edit\n\n")
    out.write(f"set patch_instance {args.instance}\n")
    out.write(f"set patch_synthesized_cells {len(cells)}\n\n")
    out.write("set patch_registers {\n")
    for name in sorted(added):
        cell_name = registers[name]
        master, pins = new.cells[cell_name]
        clock = top_connections.get(pins["CLK"], pins["CLK"])
        out.write(f"    {{{tcl_word(cell_name)} {args.scan_flop} {clock} {reference(pins['D'])} "
                  f"{reference(pins['QN'])}}}\n")
    out.write("}\n\nset patch_gates {\n")
    for cell_name in comb:
        master, pins = new.cells[cell_name]
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
        out.write(f"    {{{tcl_word(cell_name)} {master} {{{connections}}}}}\n")
    out.write("}\n\nset patch_joins {\n")
    for register, port, net in JOINS:
        if register not in old_registers:
            sys.exit(f"patch: joined register {register} is not in the frozen netlist")
        anchors = old_loads.get(port, [])
        if not anchors:
            sys.exit(f"patch: no pin of the frozen netlist reads {port}")
        out.write(f"    {{{tcl_word(register)} {pin_reference(anchors)} {{net {tcl_word(net)}}}}}\n")
    out.write("}\n\nset patch_gated {\n")
    for register, net in GATES:
        if register not in old_registers:
            sys.exit(f"patch: gated register {register} is not in the frozen netlist")
        out.write(f"    {{{tcl_word(register)} {{net {tcl_word(net)}}}}}\n")
    out.write("}\n")

print(f"patch: {len(added)} registers, {len(comb)} gates, {len(borders)} border signals, "
      f"{len(JOINS)} joined and {len(GATES)} gated registers; written to {args.output}")
for net, kind in sorted(borders.items()):
    print(f"patch: border {net}: {kind[0]} {kind[1] if kind[0] != 'pin' else len(kind[1])}")
