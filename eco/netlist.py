"""Reader for the structural netlists that synthesis writes."""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|\d+|[(){}.,;:\[\]]")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.cells = {}

    def drivers(self, outputs):
        """Map each net to the (cell, pin) that drives it."""
        table = {}
        for cell_name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if (master, pin) in outputs:
                    table[net] = (cell_name, pin)
        return table

    def loads(self, outputs):
        table = {}
        for cell_name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if (master, pin) not in outputs:
                    table.setdefault(net, []).append((cell_name, pin))
        return table


def read_modules(path, wanted):
    """Read the named modules of a netlist: their ports and their cells with one net a pin."""
    modules = {}
    text = open(path).read()
    for name in wanted:
        start = re.search(r"^module " + re.escape(name) + r"\(", text, re.M)
        if not start:
            raise SystemExit(f"netlist: no module {name} in {path}")
        end = text.index("\nendmodule", start.start())
        modules[name] = parse_module(name, text[start.start():end])
    return modules


def parse_module(name, body):
    module = Module(name)
    statements = body.split(";")
    header = statements[0]
    module.ports = [unescape(port) for port in TOKEN.findall(header[header.index("(") + 1:])
                    if port not in "(),"]
    for statement in statements[1:]:
        words = TOKEN.findall(statement)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            # Vectors declare one name for every bit
            if len(words) > 1 and words[1] == "[":
                high, low = int(words[2]), int(words[4])
                base = unescape(words[6])
                for bit in range(min(high, low), max(high, low) + 1):
                    module.directions[f"{base}[{bit}]"] = words[0]
            else:
                module.directions[unescape(words[1])] = words[0]
            continue
        if words[0] in ("wire", "reg", "assign"):
            if words[0] == "assign":
                raise SystemExit(f"netlist: assign statements are not read ({name})")
            continue
        # Cell instance: MASTER NAME ( .PIN(NET), ... )
        master, cell_name = words[0], unescape(words[1])
        pins = {}
        position = 2
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                if words[position + 2] != "(":
                    raise SystemExit(f"netlist: unread connection of {cell_name}")
                if words[position + 3] == ")":
                    position += 4
                    continue
                if words[position + 3] == "{" or words[position + 4] != ")":
                    raise SystemExit(f"netlist: bus connection on a cell pin of {cell_name}")
                pins[pin] = unescape(words[position + 3])
                position += 5
            else:
                position += 1
        module.cells[cell_name] = (master, pins)
    return module


def instance_connections(path, module_name, instance):
    """Connections of one instance in a module, bit by bit: {port bit: net}."""
    text = open(path).read()
    start = re.search(r"^module " + re.escape(module_name) + r"\(", text, re.M)
    end = text.index("\nendmodule", start.start())
    body = text[start.start():end]
    match = re.search(r"\n  \S+ " + re.escape(instance) + r" \((.*?)\n  \);", body, re.S)
    if not match:
        raise SystemExit(f"netlist: no instance {instance} in {module_name}")
    connections = {}
    for port, value in re.findall(r"\.(\\\S+ |\w+)\(([^()]*)\)", match.group(1)):
        port = unescape(port.strip())
        value = value.strip()
        if value.startswith("{"):
            bits = [unescape(bit.strip()) for bit in value[1:-1].split(",")]
            for index, bit in enumerate(reversed(bits)):
                connections[f"{port}[{index}]"] = bit
        else:
            connections[port] = unescape(value)
    return connections
