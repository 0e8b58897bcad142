#!/usr/bin/env python3
"""Netlist simulations: scan shift, isolation and reset"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "netlist_checks"

MACRO_MODELS = ["fakeram7_64x256", "fakeram7_64x21", "fakeram7_64x28"]
CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
THRESHOLDS = ["L", "SL"]
FLOP_CELLS = re.compile(r"^(SDF|DFF)")
CLOCK_GATE_CELLS = re.compile(r"^ICG")
CONTROL_PORTS = re.compile(r"(_valid|_ready|^csr_ack)$")
SLICE_CONTROL_PORTS = re.compile(r"(_valid|_ready|^idle|^ev_\w+)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"netlist: {text}", flush=True)


# Netlist reading

class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"no netlist at {path}")
        text = self.path.read_text()
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        self.module = modules[0]
        self.ports = []
        for direction, msb, lsb, name in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            width = int(msb) - int(lsb) + 1 if msb else 1
            self.ports.append((direction, name, width))
        self.instances = []
        self.connections = {}
        for match in re.finditer(r"^ (\w+) +(\\\S+|[A-Za-z_][\w$]*) +\((.*?)\);[ \t]*$", text, re.M | re.S):
            cell, name, body = match.groups()
            name = name.lstrip("\\")
            self.instances.append((cell, name))
            self.connections[name] = body
        self.aliases = {net_name(left): net_name(right)
                        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
        say(f"read {path}: module {self.module}, {len(self.ports)} ports, {len(self.instances)} instances")

    def cells(self):
        return {cell for cell, _ in self.instances}

    def named(self, pattern):
        return [name for cell, name in self.instances if pattern.match(cell)]

    def of_cell(self, cell_name):
        return [name for cell, name in self.instances if cell == cell_name]

    def outputs(self):
        return [(name, width) for direction, name, width in self.ports if direction == "output"]

    def pins(self, name):
        return {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", self.connections[name])}

    def clock_sources(self):
        """The input port that clocks each flop, through buffers, inverters and clock gates"""
        drivers = {}
        for cell, name in self.instances:
            if re.match(r"^(BUF|INV|CKINV|HB)", cell):
                pins = self.pins(name)
                drivers[pins.get("Y")] = pins.get("A")
            elif CLOCK_GATE_CELLS.match(cell):
                pins = self.pins(name)
                drivers[pins.get("GCLK")] = pins.get("CLK")
        inputs = {name for direction, name, width in self.ports if direction == "input"}
        sources = {}
        for name in self.named(FLOP_CELLS):
            net = self.pins(name).get("CLK")
            for _ in range(64):
                net = self.aliases.get(net, net)
                if net in inputs or net not in drivers:
                    break
                net = drivers[net]
            sources[name] = net if net in inputs else None
        return sources


def net_name(text):
    return text.strip().lstrip("\\").strip()


def ident(name):
    """Verilog form of an instance or net name"""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def net_reference(scope, term):
    """Hierarchical form of one net term of a port connection"""
    term = term.strip()
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", term)
    if not match:
        raise CheckError(f"unreadable connection term '{term}'")
    name = match.group(1)
    if name.startswith("\\"):
        name = name + " "
    return f"{scope}.{name}{match.group(2) or ''}"


def port_terms(body, port):
    match = re.search(r"\.%s\((\{.*?\}|[^()]*?)\)(,|\s*$)" % re.escape(port), body, re.S)
    if not match:
        return None
    expression = match.group(1).strip()
    if expression.startswith("{"):
        return [term for term in expression[1:-1].split(",")]
    return [expression] if expression else None


# Cell models

def cell_library():
    platform = os.environ.get("PLATFORM_DIR") or (
        os.environ.get("FLOW_HOME", "") and os.environ["FLOW_HOME"] + "/platforms/asap7")
    if not platform:
        raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set, so the cell models are missing")
    model_dir = Path(platform) / "verilog" / "stdcell"
    text = ""
    for name in CELL_FILES:
        path = model_dir / name
        if not path.is_file():
            raise CheckError(f"cell model {path} is missing")
        text += path.read_text() + "\n"

    # Give the low and super-low threshold cells the regular cells' function. The primitives
    # are guarded by the kit's own defines, so the copies only add modules.
    copies = [text] + [text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix) for suffix in THRESHOLDS]
    BUILD.mkdir(parents=True, exist_ok=True)
    library = BUILD / "asap7_cells.v"
    content = "\n".join(copies)
    if not library.exists() or library.read_text() != content:
        library.write_text(content)
    defined = set(re.findall(r"^module\s+(\w+)", content, re.M))
    return library, defined


def check_models(netlists, defined):
    known = defined | set(MACRO_MODELS) | {netlist.module for netlist in netlists}
    for netlist in netlists:
        missing = sorted(netlist.cells() - known)
        if missing:
            raise CheckError(f"{netlist.path}: no model for {' '.join(missing)}")


def macro_files():
    files = [ROOT / "sim" / f"{name}.sv" for name in MACRO_MODELS]
    for path in files:
        if not path.is_file():
            raise CheckError(f"SRAM model {path} is missing")
    return files


# Scan chains

def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no chain file at {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line.strip())
        if header and not line[0].isspace():
            index, clock, port_in, port_out, length = header.groups()
            chains.append({"index": int(index), "clock": clock, "in": int(port_in),
                           "out": int(port_out), "length": int(length), "flops": []})
        elif line[0].isspace() and len(line.split()) == 1 and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops "
                             f"for a length of {chain['length']}")
    return chains


def scan_view(level, chains, top, slice_netlist, work):
    """Chain table and flop order probes for the scan bench"""
    slices = top.of_cell("mds_slice") if level == "mds_top" else []
    flops = {"": set(top.named(FLOP_CELLS))}
    if slice_netlist:
        inner = set(slice_netlist.named(FLOP_CELLS))
        for instance in slices:
            flops[instance] = inner
    sources = {"": top.clock_sources()}
    if slice_netlist:
        inner_sources = slice_netlist.clock_sources()
        for instance in slices:
            sources[instance] = inner_sources
    scan_flops = {"": set(name for cell, name in top.instances if cell.startswith("SDF"))}
    if slice_netlist:
        inner_scan = set(name for cell, name in slice_netlist.instances if cell.startswith("SDF"))
        for instance in slices:
            scan_flops[instance] = inner_scan

    widths = [width for direction, name, width in top.ports if direction == "input" and name == "scan_in"]
    if not widths:
        raise CheckError(f"{top.path}: no scan_in port")
    ports = widths[0]
    clocks = {name for direction, name, width in top.ports if direction == "input" and name.startswith("clk_")}
    seen = {}
    lines = []
    for chain in chains:
        if chain["clock"] not in clocks:
            raise CheckError(f"chain {chain['index']}: {chain['clock']} is no clock port of {level}")
        if chain["in"] >= ports or chain["out"] >= ports:
            raise CheckError(f"chain {chain['index']}: port bit beyond scan_in[{ports - 1}:0]")
        terms = []
        for position, flop in enumerate(chain["flops"]):
            scope, name = "", flop
            for instance in slices:
                if flop.startswith(instance + "/"):
                    scope, name = instance, flop[len(instance) + 1:]
            if name not in flops[scope]:
                raise CheckError(f"chain {chain['index']}: {flop} is no flop of the netlist")
            if flop in seen:
                raise CheckError(f"{flop} is on chains {seen[flop]} and {chain['index']}")
            if sources[scope][name] != chain["clock"]:
                raise CheckError(f"chain {chain['index']} on {chain['clock']}: {flop} is clocked from "
                                 f"{sources[scope][name] or 'no input port'}")
            seen[flop] = chain["index"]
            path = "tb.dut." + (ident(scope) + "." if scope else "") + ident(name) + ".QN"
            terms.append(path)
        lines.append(f"  wire [{len(terms) - 1}:0] chain_{chain['index']} = {{")
        lines.append(",\n".join("    " + term for term in reversed(terms)))
        lines.append("  };")

    missing = []
    for scope, names in scan_flops.items():
        for name in names:
            if (scope + "/" + name if scope else name) not in seen:
                missing.append(scope + "/" + name if scope else name)
    if missing:
        raise CheckError(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    say(f"{len(chains)} chains, {len(seen)} flops, every scan flop on one chain and on that chain's clock")

    count = len(chains)
    table = lambda key: ", ".join(str(chain[key]) for chain in chains)
    view = [
        "// Generated by tests/netlist/run.py from the chain file and the netlist",
        "",
        "package scan_setup;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int PORTS = {ports};",
        f"  localparam int LONGEST = {max(chain['length'] for chain in chains)};",
        f"  localparam int INDEX [{count}] = '{{{table('index')}}};",
        f"  localparam int LENGTH [{count}] = '{{{table('length')}}};",
        f"  localparam int IN_BIT [{count}] = '{{{table('in')}}};",
        f"  localparam int OUT_BIT [{count}] = '{{{table('out')}}};",
        "endpackage",
        "",
        "module scan_view;",
    ] + lines + [
        "",
        "  function automatic logic flop(int chain, int position);",
        "    case (chain)",
    ] + [f"      {index}: return chain_{chain['index']}[position];" for index, chain in enumerate(chains)] + [
        "      default: return 1'bz;",
        "    endcase",
        "  endfunction",
        "endmodule",
        "",
    ]
    if level == "mds_top":
        view.insert(0, "`define SCAN_TOP")
    path = work / "scan_view.sv"
    path.write_text("\n".join(view))
    return path


# Top state, ports and slice outputs

def state_view(level, top, slice_netlist, work, defines):
    """Probes of the level's own state, its outputs and the forcing of slice outputs"""
    flops = top.named(FLOP_CELLS)
    gates = top.named(CLOCK_GATE_CELLS)
    macros = [name for cell, name in top.instances if cell in MACRO_MODELS]
    outputs = top.outputs()
    control = [(name, width) for name, width in outputs
               if (CONTROL_PORTS if level == "mds_top" else SLICE_CONTROL_PORTS).search(name)]
    say(f"{level}: {len(flops)} flops, {len(gates)} clock gates, {len(macros)} SRAM macros, "
        f"{len(outputs)} output ports ({sum(width for _, width in outputs)} bits), "
        f"{len(control)} control outputs")

    def vector(name, terms):
        body = ",\n".join("    " + term for term in reversed(terms))
        return [f"  wire [{len(terms) - 1}:0] {name} = {{", body, "  };"]

    def names(name, items):
        body = ",\n".join(f'    "{item}"' for item in items)
        return [f"  string {name} [{len(items)}] = '{{", body, "  };"]

    view = ["// Generated by tests/netlist/run.py from the netlist", "", "module state_view;",
            f"  localparam int MACROS = {len(macros)};"]
    view += vector("flop_q", [f"tb.dut.{ident(name)}.QN" for name in flops])
    view += names("flop_name", flops)
    if gates:
        view += vector("gate_q", [f"tb.dut.{ident(name)}.GCLK" for name in gates])
        view += names("gate_name", gates)
    else:
        view += ["  wire [0:0] gate_q = 1'b0;", "  string gate_name [1] = '{\"none\"};"]

    # Output bits, named one by one for the report
    output_terms, output_names = [], []
    for name, width in outputs:
        for bit in range(width):
            output_terms.append(f"tb.dut.{name}" + (f"[{bit}]" if width > 1 else ""))
            output_names.append(name + (f"[{bit}]" if width > 1 else ""))
    view += vector("output_q", output_terms)
    view += names("output_name", output_names)
    control_terms, control_names = [], []
    for name, width in control:
        for bit in range(width):
            control_terms.append(f"tb.dut.{name}" + (f"[{bit}]" if width > 1 else ""))
            control_names.append(name + (f"[{bit}]" if width > 1 else ""))
    view += vector("control_q", control_terms)
    view += names("control_name", control_names)

    # SRAM macro pins: enables always known, address and data known while they are used
    if macros:
        view += ["", "  function automatic int macro_faults();", "    int faults = 0;"]
        for name in macros:
            scope = f"tb.dut.{ident(name)}"
            view += [
                f"    if ($isunknown({scope}.ce_in) || $isunknown({scope}.we_in)) faults++;",
                f"    else if ({scope}.ce_in && ($isunknown({scope}.addr_in)",
                f"             || ({scope}.we_in && $isunknown({scope}.wd_in)))) faults++;",
            ]
        view += ["    return faults;", "  endfunction"]
        view += names("macro_name", macros)
    else:
        view += ["  function automatic int macro_faults();", "    return 0;", "  endfunction"]

    # Slice outputs: four-state noise forced on each port and the top's side of each port read back
    slices = top.of_cell("mds_slice")
    slice_outputs = slice_netlist.outputs() if slice_netlist else []
    force_lines, release_lines, stir_lines, seen_terms = {}, {}, {}, {}
    for index, instance in enumerate(slices):
        force_lines[index], release_lines[index], stir_lines[index], seen_terms[index] = [], [], [], []
        body = top.connections[instance]
        for port, width in slice_outputs:
            noise = f"noise_{index}_{port}"
            view.append(f"  logic [{width - 1}:0] {noise};")
            force_lines[index].append(f"      force tb.dut.{instance}.{port} = {noise};")
            release_lines[index].append(f"      release tb.dut.{instance}.{port};")
            stir_lines[index].append(f"      {noise} = tb.four_state_noise({width}, level);")
            terms = port_terms(body, port)
            if terms is None:
                continue
            if len(terms) != width:
                raise CheckError(f"{instance}.{port}: {len(terms)} nets for {width} bits")
            seen_terms[index] += [net_reference("tb.dut", term) for term in terms]
    if slices:
        say(f"{len(slices)} slice instances, {len(slice_outputs)} output ports each "
            f"({sum(width for _, width in slice_outputs)} bits)")
    for task, table in (("force_slice", force_lines), ("release_slice", release_lines)):
        view += ["", f"  task automatic {task}(int index);", "    case (index)"]
        for index, lines in table.items():
            view += [f"    {index}: begin"] + lines + ["    end"]
        view += ["    default: ;", "    endcase", "  endtask"]
    view += ["", "  task automatic stir_slice(int index, int level);", "    case (index)"]
    for index, lines in stir_lines.items():
        view += [f"    {index}: begin"] + lines + ["    end"]
    view += ["    default: ;", "    endcase", "  endtask"]
    for index, terms in seen_terms.items():
        view += vector(f"seen_{index}", terms)
    view += ["", "  function automatic int seen_width(int index);", "    case (index)"]
    view += [f"    {index}: return $bits(seen_{index});" for index in seen_terms]
    view += ["    default: return 0;", "    endcase", "  endfunction"]
    view += ["", "  function automatic int seen_unknown(int index);", "    int count = 0;", "    case (index)"]
    for index in seen_terms:
        view += [f"    {index}: for (int bit_index = 0; bit_index < $bits(seen_{index}); bit_index++)",
                 f"         if ($isunknown(seen_{index}[bit_index])) count++;"]
    view += ["    default: ;", "    endcase", "    return count;", "  endfunction"]
    view += ["", "endmodule", ""]
    defines.update({"FLOP_BITS": len(flops), "GATE_BITS": max(len(gates), 1), "OUTPUT_BITS": len(output_terms)})
    for name, value in reversed(list(defines.items())):
        view.insert(0, f"`define {name} {value}")
    path = work / "state_view.sv"
    path.write_text("\n".join(view))
    return path


# Simulation

def simulate(check, work, sources, top_module, seed, timeout):
    """Run one bench and judge it by the simulator's exit and the bench's own verdict line"""
    template = os.environ.get("SIMULATE")
    if not template:
        raise CheckError("SIMULATE is not set; it names the simulator command, with {files}, {top} and {seed}")
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    command = shlex.split(template.format(files=file_list, top=top_module, seed=seed))
    log = work / "sim.log"
    say(f"{check}: simulating in {work}, log {log}")
    start = time.time()
    verdicts = []
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                output.write(line)
                if re.match(r"(PASS|FAIL) ", line):
                    verdicts.append(line.strip())
                if re.match(r"(PASS|FAIL|scan|isolation|reset)\b", line):
                    print("  " + line.rstrip(), flush=True)
        finally:
            status = process.wait()
            watchdog.cancel()
    seconds = time.time() - start
    if seconds >= timeout:
        raise CheckError(f"{check}: stopped after {timeout} s without a verdict, see {log}")
    if status != 0 and not verdicts:
        for line in log.read_text().splitlines()[-15:]:
            print("  | " + line)
    if status != 0:
        raise CheckError(f"{check}: the simulator exited with {status} after {seconds:.0f} s, see {log}")
    if len(verdicts) != 1 or not verdicts[0].startswith("PASS"):
        raise CheckError(f"{check}: the bench gave {verdicts or 'no verdict'}, see {log}")
    say(f"{check}: {verdicts[0]} ({seconds:.0f} s)")


def work_folder(name):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    return work


def default_path(variable, level, name):
    return os.environ.get(variable) or str(ROOT / "build" / level / name)


def run_scan(arguments):
    level = arguments.level
    netlist = Netlist(arguments.netlist or default_path(
        "TOP_NETLIST" if level == "mds_top" else "SLICE_NETLIST", level, "6_final.v"))
    slice_netlist = None
    if level == "mds_top":
        slice_netlist = Netlist(arguments.slice_netlist or default_path("SLICE_NETLIST", "mds_slice", "6_final.v"))
    chains = read_chains(arguments.chains or default_path(
        "TOP_CHAINS" if level == "mds_top" else "SLICE_CHAINS", level, "scan_chains.txt"))
    library, defined = cell_library()
    netlists = [netlist] + ([slice_netlist] if slice_netlist else [])
    check_models(netlists, defined)
    work = work_folder(f"scan_{level}")
    view = scan_view(level, chains, netlist, slice_netlist, work)
    sources = [library] + macro_files() + [n.path.resolve() for n in reversed(netlists)] + [view, HERE / "tb_scan.sv"]
    simulate(f"scan {level}", work, sources, "tb", arguments.seed, arguments.timeout)


def run_state(arguments, check, case):
    level = arguments.level if check == "reset" else "mds_top"
    netlist = Netlist(arguments.netlist or default_path(
        "TOP_NETLIST" if level == "mds_top" else "SLICE_NETLIST", level, "6_final.v"))
    slice_netlist = None
    if level == "mds_top":
        slice_netlist = Netlist(arguments.slice_netlist or default_path("SLICE_NETLIST", "mds_slice", "6_final.v"))
    library, defined = cell_library()
    netlists = [netlist] + ([slice_netlist] if slice_netlist else [])
    check_models(netlists, defined)
    name = f"{check}_{level}" + (f"_{case}" if case else "")
    work = work_folder(name)
    defines = {"CHECK_" + check.upper(): 1, "CHECK_NAME": f'"{check}"'}
    if case:
        defines["ISOLATED_SLICES"] = {"all": "4'b1111", "one": "4'b0001"}[case]
    view = state_view(level, netlist, slice_netlist, work, defines)
    bench = HERE / ("tb_top.sv" if level == "mds_top" else "tb_slice.sv")
    support = [HERE / "memory_side.sv"] if level == "mds_top" else []
    sources = [library] + macro_files() + [n.path.resolve() for n in reversed(netlists)] + support + [view, bench]
    simulate(name.replace("_", " "), work, sources, "tb", arguments.seed, arguments.timeout)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "isolation", "reset"])
    parser.add_argument("--level", choices=["mds_slice", "mds_top"], default="mds_top")
    parser.add_argument("--netlist", help="the level's netlist (TOP_NETLIST or SLICE_NETLIST)")
    parser.add_argument("--slice-netlist", help="the slice netlist for the top's instances (SLICE_NETLIST)")
    parser.add_argument("--chains", help="the level's chain file (TOP_CHAINS or SLICE_CHAINS)")
    parser.add_argument("--case", choices=["all", "one", "both"], default="both",
                        help="isolation: every slice isolated, slice 0 isolated while the others run, or both")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()
    try:
        if arguments.check == "scan":
            run_scan(arguments)
        elif arguments.check == "isolation":
            for case in (["all", "one"] if arguments.case == "both" else [arguments.case]):
                run_state(arguments, "isolation", case)
        else:
            run_state(arguments, "reset", None)
    except CheckError as error:
        say(f"FAIL {error}")
        print(f"FAIL {arguments.check}")
        return 1
    print(f"PASS {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
