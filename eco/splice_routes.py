#!/usr/bin/env python3
"""Splice of routed nets into a patched DEF."""
import argparse
import os
import sys

WIRING = (b"+ ROUTED", b"+ FIXED", b"+ COVER", b"+ NOSHIELD")


def fail(message):
    sys.exit("splice_routes: " + message)


def section(lines, name, path, optional=False):
    """First and last line index of a section, both exclusive of the section's own lines."""
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [name] and line[:1] != b" ":
            start = index
        elif start is not None and words[:2] == [b"END", name]:
            return start + 1, index
    if optional and start is None:
        return 0, 0
    fail(f"no {name.decode()} section in {path}")


def statements(lines, first, last, path):
    """Statements of a section as (name, first line, line after the last), in file order."""
    found = []
    index = first
    while index < last:
        words = lines[index].split()
        if words[:1] != [b"-"] or len(words) < 2:
            fail(f"{path}, line {index + 1}: expected a statement, found {lines[index][:60]!r}")
        begin = index
        while not lines[index].rstrip().endswith(b";"):
            index += 1
            if index >= last:
                fail(f"{path}: statement {words[1].decode()} has no end")
        index += 1
        found.append((words[1], begin, index))
    return found


def wiring_start(lines, begin, end):
    for index in range(begin + 1, end):
        if lines[index].lstrip().startswith(WIRING):
            return index
    return None


def read(path):
    with open(path, "rb") as handle:
        return handle.read().splitlines(keepends=True)


parser = argparse.ArgumentParser(description="Take the wiring of the listed nets from the routed DEF "
                                 "and everything else from the patched DEF, unchanged.")
parser.add_argument("--patched", required=True, help="patched DEF, the listed nets without wiring")
parser.add_argument("--routed", required=True, help="DEF with the listed nets routed")
parser.add_argument("--nets", required=True, help="file of the listed nets, one name a line")
parser.add_argument("-o", "--output", required=True, help="spliced DEF")
args = parser.parse_args()

with open(args.nets, "rb") as handle:
    listed = [line.strip() for line in handle if line.strip()]
if not listed:
    fail(f"no nets listed in {args.nets}")
if len(set(listed)) != len(listed):
    fail(f"nets listed twice in {args.nets}")
print(f"splice_routes: {len(listed)} nets listed")

patched = read(args.patched)
routed = read(args.routed)

# Check that both files hold the same placement and ports
for name in (b"COMPONENTS", b"PINS"):
    first, last = section(patched, name, args.patched)
    other_first, other_last = section(routed, name, args.routed)
    if patched[first - 1:last] != routed[other_first - 1:other_last]:
        fail(f"the {name.decode()} sections of {args.patched} and {args.routed} differ")

# Find the vias that the routed file defines and the patched one lacks
first, last = section(patched, b"VIAS", args.patched, optional=True)
patched_vias = {line.split()[1] for line in patched[first:last] if line.split()[:1] == [b"-"]}
first, last = section(routed, b"VIAS", args.routed, optional=True)
new_vias = {line.split()[1] for line in routed[first:last] if line.split()[:1] == [b"-"]} - patched_vias

# Index the nets of both files
first, last = section(patched, b"NETS", args.patched)
patched_nets = statements(patched, first, last, args.patched)
first, last = section(routed, b"NETS", args.routed)
routed_nets = {name: (begin, end) for name, begin, end in statements(routed, first, last, args.routed)}
patched_names = {name for name, begin, end in patched_nets}
for name in listed:
    if name not in patched_names:
        fail(f"net {name.decode()} is not among the nets of {args.patched}")
    if name not in routed_nets:
        fail(f"net {name.decode()} is not among the nets of {args.routed}")

# Take each listed net's statement from the routed file. Its part ahead of the wiring must match
# the patched statement, so only wiring is taken over.
replacement = {}
for name in listed:
    begin, end = routed_nets[name]
    start = wiring_start(routed, begin, end)
    if start is None:
        fail(f"net {name.decode()} has no wiring in {args.routed}")
    for index in range(start, end):
        line = routed[index]
        if index > start and line.lstrip().startswith(b"+"):
            fail(f"net {name.decode()} has {line.split()[1].decode()} after its wiring in {args.routed}")
        if new_vias & set(line.split()):
            fail(f"net {name.decode()} uses vias that {args.patched} does not define: "
                 + " ".join(sorted(via.decode() for via in new_vias & set(line.split()))))
    replacement[name] = (start, routed[begin:end])

output = []
position = 0
changed = 0
for name, begin, end in patched_nets:
    if name not in replacement:
        continue
    start, lines = replacement[name]
    head = lines[:start - routed_nets[name][0]]
    original = patched[begin:end]
    original_start = wiring_start(patched, begin, end)
    if original_start is None:
        text = b"".join(original).rstrip()
        same = text.endswith(b";") and text[:-1].rstrip() == b"".join(head).rstrip()
    else:
        same = original[:original_start - begin] == head
    if not same:
        fail(f"net {name.decode()} differs ahead of its wiring between {args.patched} and {args.routed}")
    output.extend(patched[position:begin])
    output.extend(lines)
    position = end
output.extend(patched[position:])

# Count the nets whose statement changed, as a check of the splice
first, last = section(output, b"NETS", args.output)
for (name, begin, end), (other_name, other_begin, other_end) in zip(
        patched_nets, statements(output, first, last, args.output)):
    if name != other_name:
        fail(f"net order differs after the splice at {name.decode()}")
    if patched[begin:end] != output[other_begin:other_end]:
        changed += 1
if changed > len(listed):
    fail(f"{changed} nets changed, against {len(listed)} listed")
if changed < len(listed):
    print(f"splice_routes: {len(listed) - changed} listed nets kept the wiring that they had")

temporary = args.output + ".partial"
with open(temporary, "wb") as handle:
    handle.writelines(output)
os.replace(temporary, args.output)
print(f"splice_routes: {changed} nets with wiring that differs from {args.patched}")
print(f"splice_routes: wrote {args.output}")
