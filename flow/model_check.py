#!/usr/bin/env python3
"""Slice timing model against the flat slice"""

import argparse
import bisect
import re
import sys

# A difference counts when it is over both bounds
LIMIT_PS = 5.0
LIMIT_SHARE = 0.02

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyError(Exception):
    pass


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group()
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append((token.strip('"') if token.startswith('"') else token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse(text):
    tokens = tokenize(text)
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f"end of file inside {stack[-1].kind} from line {stack[-1].line}")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise LibertyError(f"line {line}: expected {expected!r}, found {token!r}")
        index += 1
        return token, line

    while index < len(tokens):
        name, line = take()
        if name == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {line}: unmatched '}}'")
            stack.pop()
            continue
        separator, _ = take()
        if separator == ":":
            value, _ = take()
            take(";")
            stack[-1].attributes[name] = value
        elif separator == "(":
            args = []
            while True:
                token, token_line = take()
                if token == ")":
                    break
                if token != ",":
                    args.append(token)
            token, token_line = take()
            if token == "{":
                group = Group(name, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            elif token == ";":
                stack[-1].attributes[name] = args
            else:
                raise LibertyError(f"line {token_line}: expected '{{' or ';' after {name}(...)")
        else:
            raise LibertyError(f"line {line}: cannot read {name!r} {separator!r}")
    if len(stack) != 1:
        raise LibertyError(f"end of file inside {stack[-1].kind} from line {stack[-1].line}")
    return root


def numbers(strings, line):
    try:
        return [[float(value) for value in string.split(",")] for string in strings]
    except ValueError:
        raise LibertyError(f"line {line}: a table holds something other than numbers") from None


class Table:
    def __init__(self, group, templates):
        self.line = group.line
        if group.args[0] == "scalar":
            self.variables = []
            self.indices = []
        else:
            if group.args[0] not in templates:
                raise LibertyError(f"line {group.line}: no template {group.args[0]}")
            template = templates[group.args[0]]
            self.variables = [template.attributes[f"variable_{axis}"]
                              for axis in (1, 2) if f"variable_{axis}" in template.attributes]
            self.indices = []
            for axis in range(1, len(self.variables) + 1):
                source = group if f"index_{axis}" in group.attributes else template
                self.indices.append(numbers(source.attributes[f"index_{axis}"], group.line)[0])
        self.values = numbers(group.attributes.get("values", []), group.line)
        rows = len(self.indices[0]) if len(self.indices) == 2 else 1
        columns = len(self.indices[-1]) if self.indices else 1
        if len(self.values) != rows or any(len(row) != columns for row in self.values):
            raise LibertyError(f"line {group.line}: table size differs from its template")

    def at(self, point):
        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise LibertyError(f"line {self.line}: no figure for the table's {missing}") from None
        if not coordinates:
            return self.values[0][0]
        if len(coordinates) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    lower = upper - 1
    share = (x - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


# Liberty arcs by class: the timing type, whether the group is the early one, and its tables
ARC_CLASSES = {
    "setup": ("setup_rising", None, ("rise_constraint", "fall_constraint")),
    "hold": ("hold_rising", None, ("rise_constraint", "fall_constraint")),
    "late": ("rising_edge", False, ("cell_rise", "cell_fall")),
    "early": ("rising_edge", True, ("cell_rise", "cell_fall")),
    "tree_late": ("max_clock_tree_path", None, ("cell_rise", "cell_fall")),
    "tree_early": ("min_clock_tree_path", None, ("cell_rise", "cell_fall")),
}


def read_model(path, corner):
    with open(path) as stream:
        root = parse(stream.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} libraries, expected one")
    library = libraries[0]
    if not library.args or not library.args[0].endswith(f"_{corner}"):
        raise LibertyError(f"library {library.args} is not for corner {corner}")
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ps", ["1", "fF"]):
        raise LibertyError(f"units {units}, expected ps and fF as in the constraints")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, expected one")

    pins = {}
    stack = list(cells[0].groups)
    while stack:
        group = stack.pop()
        if group.kind == "bus":
            stack.extend(group.groups)
        if group.kind != "pin":
            continue
        arcs = {}
        for timing in group.find("timing"):
            # The early groups of the model carry an sdf_cond, as its header says
            timing_type = timing.attributes.get("timing_type")
            early = "sdf_cond" in timing.attributes
            for name, (kind, early_group, table_names) in ARC_CLASSES.items():
                if kind != timing_type or early_group not in (None, early):
                    continue
                if name in arcs:
                    raise LibertyError(f"line {timing.line}: second {name} arc of {group.args[0]}")
                tables = {}
                for table in timing.groups:
                    if table.kind in table_names:
                        tables[table.kind] = Table(table, templates)
                if len(tables) != 2:
                    raise LibertyError(f"line {timing.line}: {name} arc without both edges")
                arcs[name] = [tables[table_name] for table_name in table_names]
        # A timing tool adds the pin's own capacitance, the slice's wire to its port buffer, to
        # the load that it looks the output tables up at
        caps = {}
        for edge in ("rise", "fall"):
            value = group.attributes.get(f"{edge}_capacitance", group.attributes.get("capacitance", "0"))
            try:
                caps[edge] = float(value)
            except (TypeError, ValueError):
                raise LibertyError(f"line {group.line}: {edge} capacitance {value!r} of "
                                   f"{group.args[0]} is not a number") from None
        pins[group.args[0]] = (group.attributes.get("direction"), arcs, caps)
    return pins


def read_flat(path, corner):
    figures = {}
    settings = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if "end" in settings:
                raise LibertyError(f"{path} line {number}: text after the end")
            if fields == ["end"]:
                settings["end"] = True
                continue
            if len(fields) == 2:
                settings[fields[0]] = fields[1]
                continue
            if len(fields) not in (5, 7) or fields[0] not in ("setup", "hold", "late", "early", "tree"):
                raise LibertyError(f"{path} line {number}: cannot read {line.strip()!r}")
            kind, port, slew = fields[0], fields[1], float(fields[2])
            values = [None if value == "-" else float(value) for value in fields[3:]]
            if kind == "tree":
                figures[("tree_late", port, slew)] = values[0:2]
                figures[("tree_early", port, slew)] = values[2:4]
            else:
                figures[(kind, port, slew)] = values
    if "end" not in settings:
        raise LibertyError(f"{path} stops short of its end")
    if settings.get("corner") != corner:
        raise LibertyError(f"{path} is for corner {settings.get('corner')}, not {corner}")
    for name in ("period", "load"):
        if name not in settings:
            raise LibertyError(f"{path} has no {name}")
    return figures, float(settings["load"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    print(f"model check: reading {options.liberty}")
    try:
        pins = read_model(options.liberty, options.corner)
        figures, load = read_flat(options.flat, options.corner)
    except (OSError, LibertyError) as error:
        print(f"MODEL CHECK FAILED at {options.corner}: {error}")
        return 1

    # Compare each port's arcs, and note any port or arc that only one side has
    rows = []
    missing = []
    for (kind, port, slew), flat_values in sorted(figures.items()):
        if port not in pins:
            missing.append(f"{port}: not in the Liberty file")
            continue
        direction, arcs, caps = pins[port]
        for edge, flat in zip(("rise", "fall"), flat_values):
            output_load = load + (caps[edge] if direction == "output" else 0.0)
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                     "input_net_transition": slew, "total_output_net_capacitance": output_load}
            model = arcs[kind][("rise", "fall").index(edge)].at(point) if kind in arcs else None
            if model is None and flat is None:
                continue
            if model is None or flat is None:
                missing.append(f"{port}: {kind} {edge} at {slew:g} ps only in the "
                               f"{'flat timing' if model is None else 'Liberty file'}")
                continue
            difference = model - flat
            over = abs(difference) > max(LIMIT_PS, LIMIT_SHARE * abs(flat))
            rows.append((kind, port, slew, edge, model, flat, difference, over))
    flat_ports = {port for (_, port, _) in figures}
    for port in sorted(set(pins) - flat_ports):
        missing.append(f"{port}: in the Liberty file only")

    # Write every difference, and the largest of each class
    with open(options.report, "w") as report:
        report.write(f"corner {options.corner}, liberty {options.liberty}, load {load:g} fF "
                     f"outside each output, looked up with the output pin's own capacitance\n")
        report.write(f"limit: over {LIMIT_PS:g} ps and over {LIMIT_SHARE:.0%} of the flat figure\n\n")
        report.write(f"{'class':<11}{'slew':>6}  {'arcs':>5}  {'over':>5}  {'largest':>9}  "
                     f"{'liberty':>9}  {'flat':>9}  port\n")
        for kind in ARC_CLASSES:
            for slew in sorted({row[2] for row in rows}):
                chosen = [row for row in rows if row[0] == kind and row[2] == slew]
                if not chosen:
                    continue
                worst = max(chosen, key=lambda row: abs(row[6]))
                summary = (f"{kind:<11}{slew:>6g}  {len(chosen):>5}  {sum(row[7] for row in chosen):>5}  "
                           f"{worst[6]:>+9.2f}  {worst[4]:>9.2f}  {worst[5]:>9.2f}  {worst[1]} {worst[3]}")
                report.write(summary + "\n")
                print(f"model check: {summary}")
        report.write("\n")
        for line in missing:
            report.write(f"missing {line}\n")
        report.write(f"\n{'class':<11}{'port':<22}{'slew':>6} {'edge':<5}{'liberty':>10}{'flat':>10}"
                     f"{'difference':>12}\n")
        for kind, port, slew, edge, model, flat, difference, over in rows:
            report.write(f"{kind:<11}{port:<22}{slew:>6g} {edge:<5}{model:>10.2f}{flat:>10.2f}"
                         f"{difference:>+12.2f}{'  over' if over else ''}\n")

    over = sorted((row for row in rows if row[7]), key=lambda row: -abs(row[6]))
    for kind, port, slew, edge, model, flat, difference, _ in over[:20]:
        print(f"model check: over: {kind} {port} {edge} at {slew:g} ps, liberty {model:.2f}, "
              f"flat {flat:.2f}, {difference:+.2f} ps")
    for line in missing[:20]:
        print(f"model check: missing {line}")
    if over or missing or not rows:
        print(f"MODEL CHECK FAILED at {options.corner}: {len(over)} of {len(rows)} arcs over the limit, "
              f"{len(missing)} missing; see {options.report}")
        return 1
    print(f"MODEL CHECK PASSED at {options.corner}: {len(rows)} arcs within the limit; see {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
