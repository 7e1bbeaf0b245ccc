# ==========================================================================
# netlist.py
# Reader and scan tracer for flat gate-level netlists
# ==========================================================================

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    """Name without the escapes of Verilog or of the layout database."""
    return name.replace("\\", "").strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, width)
        self.port_order = []
        self.cells = {}          # instance -> (master, {pin: net})
        self.sinks = {}          # net -> [(instance, pin)]


def _bits(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item.strip() for item in expression[1:-1].split(",")]
        return list(reversed(items))
    if width == 1:
        return [expression]
    return [f"{expression}[{bit}]" for bit in range(width)]


def read(path, bus_widths=None):
    """Reads every module of a netlist written by the layout tool. Bus pins
    of other modules are split into bits with the widths given."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        module = Module(plain(re.match(r"\s*(" + IDENTIFIER + ")", header).group(1)))
        for statement in rest.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")\s*$", statement)
            if declaration:
                direction, _, high, low, name = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                module.ports[plain(name)] = (direction, width)
                module.port_order.append(plain(name))
                continue
            cell = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
            if not cell or cell.group(1) in ("wire", "assign", "supply0", "supply1"):
                continue
            master, instance = plain(cell.group(1)), plain(cell.group(2))
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", cell.group(3)):
                if not expression.strip():
                    continue
                width = (bus_widths or {}).get(master, {}).get(pin, 1)
                bits = _bits(expression, width)
                if len(bits) == 1:
                    pins[pin] = plain(bits[0])
                else:
                    for bit, net in enumerate(bits):
                        pins[f"{pin}[{bit}]"] = plain(net)
            module.cells[instance] = (master, pins)
        for instance, (master, pins) in module.cells.items():
            for pin, net in pins.items():
                module.sinks.setdefault(net, []).append((instance, pin))
        modules[module.name] = module
    return modules


def bus_widths(module):
    widths = {}
    for name, (direction, width) in module.ports.items():
        if width > 1:
            widths[name] = width
    return widths


def chain_successors(module, net, block_inputs):
    """What a scan net feeds through buffers and inverters: scan flop SI
    pins, D pins of plain flops (scan input stages), scan inputs of blocks
    and scan_out ports, each with the number of inversions on the way."""
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net) and module.ports.get(net.split("[")[0], ("",))[0] == "output":
            found.append(("port", net, inversions))
        for instance, pin in module.sinks.get(net, []):
            master, pins = module.cells[instance]
            if re.match(r"SDF[HL]x", master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif re.match(r"DFF[HL]QNx", master) and pin == "D":
                found.append(("stage", instance, inversions))
            elif master in block_inputs and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("block", (instance, pin), inversions))
            elif re.match(r"(BUF|HB)", master) and pin == "A" and "Y" in pins:
                waiting.append((pins["Y"], inversions))
            elif re.match(r"(INV|CKINV)", master) and pin == "A" and "Y" in pins:
                waiting.append((pins["Y"], inversions + 1))
    return found


def trace_chain(module, index, block_chains):
    """Follows scan_in[index] to its scan_out port. Returns the list of
    elements (a scan flop's name, a block instance and its chain index, or
    ("stage", name) for a plain flop that may only start the chain), the
    length in flops, the inversions and the end port, or raises ValueError."""
    net = f"scan_in[{index}]"
    elements = []
    length = 0
    inversions = 0
    while True:
        successors = chain_successors(module, net, block_chains)
        if len(successors) != 1:
            raise ValueError(f"chain {index} has {len(successors)} successors after {length} flops")
        kind, item, wire_inversions = successors[0]
        inversions += wire_inversions
        if kind == "port":
            return elements, length, inversions, item
        if kind in ("flop", "stage"):
            if item in elements or ("stage", item) in elements:
                raise ValueError(f"chain {index} meets {item} twice")
            if kind == "stage" and length > 0:
                raise ValueError(f"chain {index} meets the plain flop {item} after {length} flops")
            elements.append(item if kind == "flop" else ("stage", item))
            length += 1
            inversions += 1
            net = module.cells[item][1].get("QN")
        else:
            instance, pin = item
            master = module.cells[instance][0]
            chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            chain_length, chain_inversions = block_chains[master][chain]
            elements.append((instance, chain))
            length += chain_length
            inversions += chain_inversions
            net = module.cells[instance][1].get(f"scan_out[{chain}]")
        if net is None:
            raise ValueError(f"chain {index} stops after {length} flops")


def clock_driver(module, instance):
    """The cell that drives an instance's CLK pin, seen through buffers and
    inverters."""
    if not hasattr(module, "drivers"):
        module.drivers = {}
        for name, (master, pins) in module.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    module.drivers[net] = name
    drivers = module.drivers
    net = module.cells[instance][1].get("CLK")
    seen = set()
    while net is not None and net in drivers and net not in seen:
        seen.add(net)
        driver = drivers[net]
        master, pins = module.cells[driver]
        if not re.match(r"(BUF|HB|INV|CKINV)", master):
            return driver
        net = pins.get("A")
    return None
