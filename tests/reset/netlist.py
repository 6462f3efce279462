# ============================================================================
# netlist.py
# Flat gate netlist reader, editor and constant propagation
# ============================================================================

import re

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

PRIMITIVES = {"and", "or", "not", "buf", "nand", "nor", "xor", "xnor"}
MACRO_PINS = {"rd_out": "output", "addr_in": "input", "we_in": "input",
              "wd_in": "input", "clk": "input", "ce_in": "input"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.gates = []
        self.sequential = False

    def evaluate(self, values):
        """Outputs from input values (0, 1 or None for unknown)."""
        nets = dict(values)
        nets["1'b0"] = 0
        nets["1'b1"] = 1
        for _ in range(len(self.gates) + 1):
            changed = False
            for kind, out, ins in self.gates:
                result = gate(kind, [nets.get(i) for i in ins])
                if nets.get(out, "unset") != result:
                    nets[out] = result
                    changed = True
            if not changed:
                break
        return {pin: nets.get(pin) for pin in self.outputs}


def gate(kind, ins):
    if kind in ("buf", "not"):
        value = ins[0]
        if value is None:
            return None
        return value if kind == "buf" else 1 - value
    if kind in ("and", "nand"):
        if 0 in ins:
            value = 0
        elif None in ins:
            return None
        else:
            value = 1
        return value if kind == "and" else 1 - value
    if kind in ("or", "nor"):
        if 1 in ins:
            value = 1
        elif None in ins:
            return None
        else:
            value = 0
        return value if kind == "or" else 1 - value
    if None in ins:
        return None
    value = sum(ins) % 2
    return value if kind == "xor" else 1 - value


def read_cells(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
        cell = Cell(match.group(1))
        body = match.group(3)
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for pin in names.split(","):
                pin = pin.strip()
                (cell.inputs if direction == "input" else cell.outputs).append(pin)
        function = body.split("specify")[0]
        for kind, args in re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", function, re.M):
            args = [a.strip() for a in args.split(",")]
            if kind in PRIMITIVES:
                cell.gates.append((kind, args[0], args[1:]))
            elif kind.startswith("altos_"):
                cell.sequential = True
        cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"


def clean(name):
    """Name without the escape backslash and trailing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) or re.fullmatch(r"\d+'[bh]\w+", name):
        return name
    return "\\" + name + " "


class Instance:
    def __init__(self, kind, name, pins, span):
        self.kind = kind
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.text = open(path).read()
        self.instances = {}
        self.aliases = {}
        self.edits = {}
        self.removed = set()
        self.added = []
        self.new_nets = set()
        self.declared = set()
        self.spelling = {}
        self.parse()

    def parse(self):
        module = re.search(r"^module\s+\w+.*?;", self.text, re.S | re.M)
        end = self.text.rindex("endmodule")
        position = module.end()
        body = self.text[position:end]
        statement = re.compile(r"((?:\\\S+\s|[^;\\])*);", re.S)
        for match in statement.finditer(body):
            text = re.sub(r"\(\*.*?\*\)", "", match.group(1)).strip()
            start = position + match.start(1)
            stop = position + match.end(1) + 1
            head = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", text, re.S)
            declaration = re.match(r"(wire|input|output|inout)\s*(\[\d+:\d+\])?\s*(.*)$", text, re.S)
            if declaration:
                self.declared.update(self.remember(n) for n in re.findall(IDENTIFIER, declaration.group(3)))
                continue
            if not head or head.group(1) in ("reg", "assign", "supply0", "supply1"):
                alias = re.match(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$", text, re.S)
                if alias:
                    self.aliases[self.remember(alias.group(1))] = self.remember(alias.group(2))
                elif text:
                    raise ValueError(f"{self.path}: cannot read the statement '{text[:80]}'")
                continue
            pins = {}
            for pin, bus, net in re.findall(r"\.(\w+)\s*\(\s*(?:\{([^}]*)\}|(" + IDENTIFIER + r"))?\s*\)",
                                            head.group(3)):
                if bus:
                    pins[pin] = [self.remember(n) for n in re.findall(IDENTIFIER, bus)]
                else:
                    pins[pin] = self.remember(net) if net else None
            if len(pins) != len(re.findall(r"\.\w+\s*\(", head.group(3))):
                raise ValueError(f"{self.path}: cannot read the connections of '{text[:80]}'")
            name = self.remember(head.group(2))
            self.instances[name] = Instance(head.group(1), name, pins, (start, stop))
        self.index()

    def remember(self, token):
        """Name of a token, keeping its spelling for writing."""
        name = clean(token)
        if token.startswith("\\"):
            self.spelling[name] = "\\" + name + " "
        return name

    def spell(self, name):
        return self.spelling.get(name) or escaped(name)

    def index(self):
        self.drivers = {}
        self.sinks = {}
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                output = self.direction(instance.kind, pin) == "output"
                for net in (nets if isinstance(nets, list) else [nets]):
                    if net is None:
                        continue
                    if output:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.sinks.setdefault(net, []).append((instance, pin))
        for target, source in self.aliases.items():
            self.sinks.setdefault(source, []).append((None, target))

    def direction(self, kind, pin):
        cell = self.cells.get(kind)
        if cell is not None:
            return "output" if pin in cell.outputs else "input"
        if kind.startswith("fakeram"):
            return MACRO_PINS.get(pin, "input")
        raise KeyError(f"no model of cell {kind}")

    def find(self, pattern):
        """Instances whose name matches a regular expression, sorted by name."""
        regex = re.compile(pattern)
        return sorted((i for n, i in self.instances.items() if regex.search(n)), key=lambda i: i.name)

    def is_flop(self, instance):
        cell = self.cells.get(instance.kind)
        return instance.kind.startswith("fakeram") or (cell is not None and cell.sequential)

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------

    def connect(self, instance, pin, net):
        instance.pins[pin] = net
        for item in (net if isinstance(net, list) else [net]):
            self.declare(item)
        if instance.span is not None:
            self.edits[instance.name] = instance

    def remove(self, instance):
        self.removed.add(instance.name)
        self.edits[instance.name] = instance

    def declare(self, net):
        bus = re.fullmatch(r"(\w+)\[\d+\]", net or "")
        if (net and net not in self.drivers and net not in self.sinks and not net[0].isdigit()
                and net not in self.declared and not (bus and bus.group(1) in self.declared)):
            self.new_nets.add(net)

    def add(self, kind, name, pins):
        for net in pins.values():
            self.declare(net)
        instance = Instance(kind, name, dict(pins), None)
        self.instances[name] = instance
        self.added.append(instance)
        return instance

    def instance_text(self, instance):
        def connection(nets):
            if isinstance(nets, list):
                return "{" + ", ".join(self.spell(n) for n in nets) + "}"
            return self.spell(nets) if nets else ""
        pins = ", ".join(f".{p}({connection(n)})" for p, n in instance.pins.items())
        return f"{instance.kind} {self.spell(instance.name)} ({pins});"

    def write(self, path, header):
        pieces = []
        position = 0
        for instance in sorted(self.edits.values(), key=lambda i: i.span[0]):
            start, stop = instance.span
            pieces.append(self.text[position:start])
            if instance.name not in self.removed:
                pieces.append("\n  " + self.instance_text(instance))
            position = stop
        pieces.append(self.text[position:])
        text = "".join(pieces)

        # New nets are declared ahead of their first use, new cells at the end
        ports = re.search(r"^module\s+\w+.*?;", text, re.S | re.M).end()
        wires = "".join(f"\n  wire {self.spell(n)};" for n in sorted(self.new_nets))
        text = text[:ports] + wires + text[ports:]
        end = text.rindex("endmodule")
        text = text[:end] + "".join(f"  {self.instance_text(i)}\n" for i in self.added) + text[end:]
        with open(path, "w") as out:
            out.write("".join(f"// {line}\n" for line in header))
            out.write(text)

    # ------------------------------------------------------------------------
    # Constant propagation
    # ------------------------------------------------------------------------

    def propagate(self, fixed):
        """Net values (0, 1 or None) with the given nets fixed and every
        flop output unknown."""
        values = dict(fixed)
        values["1'b0"] = 0
        values["1'b1"] = 1
        pending = set()
        for net in list(values):
            pending.update(i.name for i, _ in self.sinks.get(net, []) if i is not None)
        for instance in self.instances.values():
            if not self.is_flop(instance) and not any(
                    self.direction(instance.kind, p) == "input" for p in instance.pins):
                pending.add(instance.name)
        while pending:
            name = pending.pop()
            instance = self.instances[name]
            if self.is_flop(instance):
                continue
            cell = self.cells[instance.kind]
            inputs = {p: values.get(n) for p, n in instance.pins.items() if p in cell.inputs}
            for pin, value in cell.evaluate(inputs).items():
                net = instance.pins.get(pin)
                if net is None or net in fixed or values.get(net) == value:
                    continue
                values[net] = value
                for sink, target in self.sinks.get(net, []):
                    if sink is None:
                        values[target] = value
                    else:
                        pending.add(sink.name)
        return values
