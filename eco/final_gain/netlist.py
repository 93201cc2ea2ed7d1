"""Gate netlist of a routed layout with its cells' Liberty functions, for finding nets by the function they
carry and for tracing cones between registers."""

import random
import re

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Library:
    """Pin directions and output functions of the standard cells from one Liberty file."""

    def __init__(self, path):
        self.cells = {}
        cell = None
        pin = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = {"inputs": [], "outputs": {}, "sequential": False}
                    self.cells[match.group(1)] = cell
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell["sequential"] = True
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and pin:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"(.*)\"", text)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
        del depth

    def is_sequential(self, master):
        return self.cells[master]["sequential"]


def python_function(text, inputs):
    """A Liberty function as a Python expression on words of patterns."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v['{pin}']", expression)
    return expression.strip()


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "assign")):
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, pins = match.groups()
            if master not in library.cells:
                cell_pins = {}
            name = clean(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", pins):
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            self.instances[name] = (master, connections)
        for name, (master, connections) in self.instances.items():
            cell = library.cells.get(master)
            for pin, net in connections.items():
                if cell and pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def is_combinational(self, name):
        cell = self.library.cells.get(self.master(name))
        return cell is not None and not cell["sequential"] and all(cell["outputs"].values())

    def output_net(self, name, pin=None):
        master, connections = self.instances[name]
        cell = self.library.cells[master]
        for output in cell["outputs"]:
            if (pin is None or output == pin) and output in connections:
                return connections[output]
        return None

    def register(self, pattern):
        """Instances whose name matches a regular expression, sorted by name."""
        compiled = re.compile(pattern)
        return sorted(name for name in self.instances if compiled.fullmatch(name))

    def simulate(self, width=256, seed=1, fixed=None):
        """Random words on every register output, SRAM output and input port, then every combinational cell
        in order. Returns the value of each net."""
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = dict(fixed or {})
        for net in set(self.loads) | set(self.drivers):
            if net in values:
                continue
            driver = self.drivers.get(net)
            if driver is None or not self.is_combinational(driver[0]):
                values[net] = generator.getrandbits(width)
        compiled = {}
        pending = [name for name in self.instances if self.is_combinational(name)]
        order = self._order(pending)
        for name in order:
            master, connections = self.instances[name]
            cell = self.library.cells[master]
            inputs = {pin: values.get(net, 0) for pin, net in connections.items() if pin in cell["inputs"]}
            for output, function in cell["outputs"].items():
                net = connections.get(output)
                if net is None or net in (fixed or {}):
                    continue
                key = (master, output)
                if function.strip() in ("0", "1"):
                    values[net] = mask if function.strip() == "1" else 0
                    continue
                if key not in compiled:
                    compiled[key] = compile(python_function(function, cell["inputs"]), master, "eval")
                values[net] = eval(compiled[key], {}, {"v": inputs}) & mask
        return values

    def _order(self, names):
        depth = {}
        driven_by = {}
        for name in names:
            for pin, net in self.instances[name][1].items():
                if pin in self.library.cells[self.master(name)]["outputs"]:
                    driven_by[net] = name
        order = []
        state = {}
        for start in names:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    continue
                state[name] = 1
                stack.append((name, True))
                master, connections = self.instances[name]
                for pin, net in connections.items():
                    if pin in self.library.cells[master]["inputs"] and net in driven_by:
                        previous = driven_by[net]
                        if state.get(previous) is None:
                            stack.append((previous, False))
        del depth
        return order

    def fanout_endpoints(self, net, stop=None):
        """Pins where the combinational fan-out of a net ends: register and macro inputs and output ports."""
        endpoints = set()
        seen = set()
        work = [net]
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if self.is_combinational(name) and not (stop and name in stop):
                    for output in self.library.cells[self.master(name)]["outputs"]:
                        out = self.instances[name][1].get(output)
                        if out:
                            work.append(out)
                else:
                    endpoints.add((name, pin))
        return endpoints
