import re

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*);\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()])*?)\s*\)")

# Inputs that a high scan enable deselects: a scan flop's data and a clock gate's enable
UNUSED_IN_SHIFT = {"sg13g2_sdfrbpq_1": "D", "sg13g2_sdfrbpq_2": "D", "sg13g2_sdfrbp_1": "D",
                   "sg13g2_sdfrbp_2": "D", "sg13g2_slgcp_1": "GATE"}


class Module:
    """One module of a netlist written by OpenROAD, split into statements."""

    def __init__(self, text):
        self.statements = []
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.name = None

        statement = []
        for line in text.splitlines(keepends=True):
            statement.append(line)
            stripped = line.strip()
            if stripped.endswith(";") or stripped == "endmodule" or not stripped:
                self.statements.append("".join(statement))
                statement = []
        if statement:
            self.statements.append("".join(statement))

        for number, statement in enumerate(self.statements):
            stripped = statement.strip()
            if stripped.startswith("module "):
                self.name = stripped.split()[1].rstrip("(")
            elif match := DECLARATION.match(statement):
                kind, msb, lsb, names = match.groups()
                for name in self.split_names(names):
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        self.ports[name] = kind
            elif match := ASSIGN.match(statement):
                self.assigns.append((number, match.group(1), match.group(2)))
            elif stripped.startswith(("module", "endmodule", "//", "(*")) or not stripped:
                continue
            elif match := INSTANCE.match(statement):
                cell, name, body = match.groups()
                pins = {pin: expression for pin, expression in PIN.findall(body)}
                self.instances[plain(name)] = (number, cell, pins)
            else:
                raise RuntimeError(f"unparsed netlist statement: {stripped[:120]}")
        if self.name is None:
            raise RuntimeError("no module found in the netlist")

    @staticmethod
    def split_names(names):
        return [plain(name) for name in re.findall(r"\\\S+|[\w$]+", names)]

    def bits(self, expression):
        """Net bits of a connection: a net, a bit, a slice, a concatenation or a constant."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", expression[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+", expression):
            return []
        if expression.startswith("\\"):
            name = plain(expression)
            return self.expand(name, None)
        match = re.fullmatch(r"([\w$]+)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not match:
            raise RuntimeError(f"unparsed connection {expression}")
        name, high, low = match.groups()
        if high is None:
            return self.expand(name, None)
        if low is None:
            return [f"{name}[{high}]"]
        return self.expand(name, (int(high), int(low)))

    def expand(self, name, selected):
        bounds = selected or self.widths.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def plain(name):
    return name.strip().lstrip("\\")


def reduce_module(module, directions, keep_inputs=None):
    """Keep every scan flop and the fan-in cones of its scan, clock, enable and reset pins
    and of scan_out. Inputs of other instances are followed only where keep_inputs names
    them."""
    drivers = {}
    for name, (_, cell, pins) in module.instances.items():
        cell_pins = directions.get(cell)
        if cell_pins is None:
            raise RuntimeError(f"no model of cell {cell}")
        for pin, expression in pins.items():
            if cell_pins.get(pin) == "output":
                for bit in module.bits(expression):
                    drivers[bit] = ("instance", name)
    for number, left, right in module.assigns:
        for bit in module.bits(left):
            drivers[bit] = ("assign", number, right)

    kept_instances = set()
    pending = [bit for bit in module.bits("scan_out")]
    for name, (_, cell, pins) in module.instances.items():
        if cell.startswith("sg13g2_sdf"):
            kept_instances.add(name)
            pending += [bit for pin, expression in pins.items()
                        if directions[cell].get(pin) == "input" and pin != UNUSED_IN_SHIFT.get(cell)
                        for bit in module.bits(expression)]
    kept_assigns = set()
    used_inputs = set()
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            base = bit.split("[")[0]
            if module.ports.get(base) == "input" or module.ports.get(bit) == "input":
                used_inputs.add(base)
            continue
        if driver[0] == "assign":
            kept_assigns.add(driver[1])
            pending += module.bits(driver[2])
            continue
        name = driver[1]
        if name in kept_instances:
            continue
        kept_instances.add(name)
        _, cell, pins = module.instances[name]
        for pin, expression in pins.items():
            if directions[cell].get(pin) != "input":
                continue
            if pin == UNUSED_IN_SHIFT.get(cell):
                continue
            if keep_inputs is not None and cell in keep_inputs and pin not in keep_inputs[cell]:
                continue
            pending += module.bits(expression)

    # Statements are written back as they were, with the deselected inputs tied low
    lines = []
    kept_numbers = {module.instances[name][0]: name for name in kept_instances}
    dropped = {number for number, _, _ in module.assigns} - kept_assigns
    dropped |= {number for number, _, _ in module.instances.values()} - set(kept_numbers)
    for number, statement in enumerate(module.statements):
        if number in dropped:
            continue
        if number in kept_numbers:
            unused = UNUSED_IN_SHIFT.get(module.instances[kept_numbers[number]][1])
            if unused:
                statement = re.sub(rf"\.{unused}\(\s*((?:\\\S+\s|[^()])*?)\s*\)",
                                   f".{unused}(1'b0)", statement)
        lines.append(statement)
    return "".join(lines), len(kept_instances), len(module.instances), used_inputs


def cell_directions(text):
    """Pin directions of every module in a Verilog model file."""
    directions = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule",
                             text, flags=re.M | re.S):
        pins = {}
        for kind, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*);",
                                      match.group(3)):
            for name in re.findall(r"\w+", names):
                pins[name] = kind
        for kind, name in re.findall(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)",
                                     match.group(2)):
            pins[name] = kind
        directions[match.group(1)] = pins
    return directions
