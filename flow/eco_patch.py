#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py    functional patch from the ECO netlist to the database
# ----------------------------------------------------------------------------

"""Plans the edits that turn the routed database into the ECO netlist.

  eco_patch.py plan   --database DB.tsv --eco ECO.json --base-reference B.json
                      --eco-reference R.json --liberty LIB... --out PATCH.tcl --work DIR
  eco_patch.py verify --database DB.tsv --eco ECO.json --liberty LIB... --work DIR

Every netlist is cut at its registers, macros and clock gates, which pair
with the database's by name, or by next state where synthesis merged or
renamed them. ABC's SAT sweeping then proves which nets of the netlists are
equal or complementary.

The two references are the frozen and the patched RTL synthesized with every
wire of the patched modules kept. A kept wire whose function differs between
them is where the change enters. Each database net that carries such a
wire's base function has its loads moved to a copy of the wire's ECO
function, built from the ECO reference out of nets that the database already
has. Any register, macro input, port or clock gate enable that still differs
from the ECO netlist is then driven anew from the ECO netlist's cone in the
same way. Registers that the ECO netlist lacks leave their scan chains and
the database, gates left without loads are swept, and ABC's cec proves the
result equal to the ECO netlist at every sink.
"""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys

WIDTH = 2048
ROUNDS = 12
HOLD_LOW = ("scan_en", "test_mode")
SCAN_PORTS = ("scan_in", "scan_out")
INVERTER = "INVx2_ASAP7_75t_L"
TIE = {"const0": ("TIELOx1_ASAP7_75t_L", "L"), "const1": ("TIEHIx1_ASAP7_75t_L", "H")}


def fail(message):
    print(f"eco patch: ERROR {message}")
    sys.exit(1)


def plain(name):
    """Database names escape brackets; Yosys names do not."""
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def is_register(master):
    return master.startswith("DFFHQN") or master.startswith("SDFH")


def is_clock_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return master.startswith("BUF") or master.startswith("HB")


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

TOKENS = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

LIBERTY_ITEMS = re.compile(
    r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|(?<![\w])direction\s*:\s*"?(\w+)"?'
    r'|(?<![\w])function\s*:\s*"([^"]*)"'
)


def compile_function(text):
    """Liberty function as Python source over the pin dict v and the mask M."""
    tokens = []
    for name, constant, symbol in TOKENS.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        kind, value = peek()
        if (kind, value) == ("op", "!"):
            take()
            return f"(M ^ {unary()})"
        if (kind, value) == ("op", "("):
            take()
            inner = disjunction()
            if take() != ("op", ")"):
                raise ValueError(text)
            result = f"({inner})"
        elif kind == "name":
            take()
            result = f"v[{value!r}]"
        elif kind == "const":
            take()
            result = "M" if value == "1" else "0"
        else:
            raise ValueError(text)
        while peek() == ("op", "'"):
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = unary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                result = f"({result} & {unary()})"
            elif kind in ("name", "const") or (kind == "op" and value in "(!"):
                result = f"({result} & {unary()})"
            else:
                return result

    def exclusive():
        result = conjunction()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = f"({result} | {exclusive()})"
        return result

    source = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return source


class Library:
    """Output functions and truth tables of the combinational cells."""

    def __init__(self, paths):
        cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            cell = pin = None
            for match in LIBERTY_ITEMS.finditer(text):
                cell_name, pin_name, direction, function = match.groups()
                if cell_name:
                    cell = cells.setdefault(cell_name, {"functions": {}, "pins": {}})
                    pin = None
                elif pin_name and cell is not None:
                    pin = pin_name
                elif direction and pin and pin not in cell["pins"]:
                    cell["pins"][pin] = direction
                elif function is not None and pin and pin not in cell["functions"]:
                    if cell["pins"].get(pin) == "output":
                        cell["functions"][pin] = function
        self.functions = {}
        self.inputs = {}
        for name, cell in cells.items():
            if not cell["functions"] or is_register(name) or is_clock_gate(name):
                continue
            try:
                self.functions[name] = {pin: eval("lambda v, M: " + compile_function(text))
                                        for pin, text in cell["functions"].items()}
            except (ValueError, SyntaxError):
                continue
            self.inputs[name] = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        self.tables = {}

    def table(self, master, pin):
        """On-set rows of one output, over the cell's sorted inputs."""
        key = (master, pin)
        if key not in self.tables:
            inputs = self.inputs[master]
            size = 1 << len(inputs)
            mask = (1 << size) - 1
            words = {name: sum(1 << row for row in range(size) if (row >> index) & 1)
                     for index, name in enumerate(inputs)}
            truth = self.functions[master][pin](words, mask) & mask
            self.tables[key] = ["".join(str((row >> index) & 1) for index in range(len(inputs)))
                                for row in range(size) if (truth >> row) & 1]
        return self.tables[key]


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Cell:
    __slots__ = ("name", "master", "pins", "dirs")

    def __init__(self, name, master, pins=None, dirs=None):
        self.name = name
        self.master = master
        self.pins = dict(pins or {})
        self.dirs = dict(dirs or {})


class Netlist:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.ports = {}
        self.wires = {}
        self.driver = {}
        self.loads = {}
        self.by_plain = {}

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if net is None:
                    continue
                if cell.dirs[pin] == "output":
                    if net in self.driver and not net.startswith("const"):
                        fail(f"{self.label}: net {net} has two drivers")
                    self.driver[net] = ("cell", cell.name, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", cell.name, pin))
        self.by_plain = {plain(name): cell for name, cell in self.cells.items()}

    def copy(self, label):
        other = Netlist(label)
        other.ports = dict(self.ports)
        for name, cell in self.cells.items():
            other.cells[name] = Cell(cell.name, cell.master, cell.pins, cell.dirs)
        other.index()
        return other


def read_json(path, label):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [name for name, body in modules.items() if body.get("attributes", {}).get("top")]
    top = modules[tops[0]] if tops else modules[next(iter(modules))]
    netlist = Netlist(label)

    def net_of(bit):
        if bit in ("0", "x", "z"):
            return "const0"
        if bit == "1":
            return "const1"
        return f"n{bit}"

    for name, port in top["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            netlist.ports[name if len(bits) == 1 else f"{name}[{index}]"] = (port["direction"], net_of(bit))
    for name, body in top["cells"].items():
        cell = Cell(name, body["type"])
        for pin, bits in body["connections"].items():
            direction = body["port_directions"][pin]
            for index, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                cell.pins[pin_name] = net_of(bit)
                cell.dirs[pin_name] = direction
        netlist.cells[name] = cell
    for name, body in top["netnames"].items():
        bits = body["bits"]
        # RTL wires only; Yosys numbers its own nets in each netlist anew
        if not body.get("hide_name") and "hdlname" in body.get("attributes", {}):
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    netlist.wires[name if len(bits) == 1 else f"{name}[{index}]"] = net_of(bit)
    netlist.index()
    return netlist


def read_database(path):
    netlist = Netlist("database")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "P":
                _, name, direction, net = fields
                netlist.ports[name] = (direction, None if net == "-" else net)
            elif fields[0] == "I":
                cell = Cell(fields[1], fields[2])
                for index in range(3, len(fields), 3):
                    pin, direction, net = fields[index:index + 3]
                    cell.pins[pin] = None if net == "-" else net
                    cell.dirs[pin] = direction
                netlist.cells[cell.name] = cell
    netlist.index()
    return netlist


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Words:
    """One random word for each cut point key."""

    def __init__(self, seed):
        self.seed = seed

    def word(self, key):
        return random.Random(f"{self.seed}/{key}").getrandbits(WIDTH)


class Simulator:
    """Cut points, gate order and clock nets of a netlist, and its simulation."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.registers = {}
        self.gates = []
        self.boxes = []
        self.clock_gates = []
        for cell in netlist.cells.values():
            master = cell.master
            if is_register(master):
                self.registers[cell.name] = cell
            elif is_clock_gate(master):
                self.clock_gates.append(cell)
            elif master in library.functions:
                self.gates.append(cell)
            elif master[:3] in ("DFF", "SDF", "DHL", "DLL"):
                fail(f"{netlist.label}: {cell.name} ({master}) is neither a scan flop nor a plain flop")
            else:
                self.boxes.append(cell)
        self.order = self.topological()
        self.clock_nets = self.trace_clocks()

    def topological(self):
        produced = {}
        for cell in self.gates:
            for pin, direction in cell.dirs.items():
                if direction == "output" and cell.pins[pin] is not None:
                    produced[cell.pins[pin]] = cell.name
        waiting = {}
        users = {}
        ready = []
        for cell in self.gates:
            inputs = {cell.pins[pin] for pin, direction in cell.dirs.items()
                      if direction != "output" and cell.pins[pin] in produced}
            waiting[cell.name] = len(inputs)
            for net in inputs:
                users.setdefault(net, []).append(cell.name)
            if not inputs:
                ready.append(cell.name)
        order = []
        while ready:
            cell = self.netlist.cells[ready.pop()]
            order.append(cell)
            for pin, direction in cell.dirs.items():
                net = cell.pins[pin]
                if direction == "output" and net is not None:
                    for user in users.get(net, ()):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if len(order) != len(self.gates):
            fail(f"{self.netlist.label}: {len(self.gates) - len(order)} gates sit in combinational loops")
        return order

    def trace_clocks(self):
        """Nets from the clock pins of registers, clock gates and macros back to the ports."""
        clock_nets = set()
        pending = [cell.pins[pin] for cell in self.netlist.cells.values()
                   for pin in ("CLK", "clk") if cell.pins.get(pin) is not None]
        while pending:
            net = pending.pop()
            if net is None or net in clock_nets:
                continue
            clock_nets.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] != "cell":
                continue
            cell = self.netlist.cells[driver[1]]
            if is_clock_gate(cell.master):
                pending.append(cell.pins.get("CLK"))
            elif cell.master in self.library.functions and len(self.library.inputs[cell.master]) == 1:
                pending.append(cell.pins.get(self.library.inputs[cell.master][0]))
        return clock_nets

    def cut_keys(self, register_key):
        """Key of each source net: ports, register outputs, macro and clock gate outputs."""
        keys = {}
        for name, (direction, net) in self.netlist.ports.items():
            if direction == "input" and net is not None:
                keys[net] = None if name.split("[")[0] in HOLD_LOW else "port/" + name
        for name, cell in self.registers.items():
            if cell.pins.get("QN") is not None:
                keys[cell.pins["QN"]] = register_key[name]
        for cell in self.boxes + self.clock_gates:
            for pin, direction in cell.dirs.items():
                if direction == "output" and cell.pins[pin] is not None:
                    keys[cell.pins[pin]] = f"box/{plain(cell.name)}/{pin}"
        return keys

    def run(self, words, register_key):
        mask = (1 << WIDTH) - 1
        values = {"const0": 0, "const1": mask}
        for net, key in self.cut_keys(register_key).items():
            if key is None:
                values[net] = 0
            else:
                # Register outputs are QN
                word = words.word(key)
                values[net] = (mask ^ word) if key.startswith("reg/") or key.startswith("new/") else word
        functions = self.library.functions
        for cell in self.order:
            inputs = {pin: values.get(net, 0) for pin, net in cell.pins.items() if cell.dirs[pin] != "output"}
            for pin, function in functions[cell.master].items():
                if cell.pins.get(pin) is not None:
                    values[cell.pins[pin]] = function(inputs, mask) & mask
        return values


# ----------------------------------------------------------------------------
# Register pairing
# ----------------------------------------------------------------------------

def pair_registers(other_sim, db_sim, seed):
    """Pairs each register of another netlist with one of the database.

    Names pair first. The rest are split into classes by their next state,
    round by round, until the classes hold; registers of one class pair, and
    several of one netlist may pair with one of the other where synthesis
    merged equal registers in one of them. Returns the pairing and the
    registers of either side that have no partner.
    """
    other_by_plain = {plain(name): name for name in other_sim.registers}
    db_by_plain = {plain(name): name for name in db_sim.registers}
    other_rest = sorted(set(other_by_plain) - set(db_by_plain))
    db_rest = sorted(set(db_by_plain) - set(other_by_plain))
    other_class = {name: "reg/" + plain(name) for name in other_sim.registers}
    db_class = {name: "reg/" + plain(name) for name in db_sim.registers}
    for name in other_rest:
        other_class[other_by_plain[name]] = "reg/rest"
    for name in db_rest:
        db_class[db_by_plain[name]] = "reg/rest"

    count = None
    for round_number in range(ROUNDS):
        if not other_rest or not db_rest:
            break
        words = Words(f"{seed}/pairing/{round_number}")
        other_values = other_sim.run(words, other_class)
        db_values = db_sim.run(words, db_class)
        for classes, simulator, values, rest, by_plain in (
                (other_class, other_sim, other_values, other_rest, other_by_plain),
                (db_class, db_sim, db_values, db_rest, db_by_plain)):
            for name in rest:
                register = by_plain[name]
                next_state = values.get(simulator.registers[register].pins.get("D"), 0)
                classes[register] = f"{classes[register]}/{hash(next_state) & 0xffffffff:08x}"
        now = len({other_class[other_by_plain[name]] for name in other_rest} |
                  {db_class[db_by_plain[name]] for name in db_rest})
        if now == count:
            break
        count = now

    members = {}
    for name in other_rest:
        members.setdefault(other_class[other_by_plain[name]], ([], []))[0].append(other_by_plain[name])
    for name in db_rest:
        members.setdefault(db_class[db_by_plain[name]], ([], []))[1].append(db_by_plain[name])
    pairs = {other_by_plain[name]: db_by_plain[name] for name in set(other_by_plain) & set(db_by_plain)}
    other_only = []
    db_only = []
    for other_members, db_members in members.values():
        other_members.sort()
        db_members.sort()
        if not db_members:
            other_only += other_members
        elif not other_members:
            db_only += db_members
        else:
            for index, name in enumerate(other_members):
                pairs[name] = db_members[index % len(db_members)]

    # Twins: a register left over whose next state equals that of a paired
    # register, where one synthesis merged two equal registers and the other
    # kept both
    aliases = {}
    for round_number in range(4):
        if not other_only and not db_only:
            break
        db_key, other_key = register_keys(db_sim, pairs, other_only, aliases)
        words = Words(f"{seed}/twins/{round_number}")
        other_values = other_sim.run(words, other_key)
        db_values = db_sim.run(words, db_key)
        mask = (1 << WIDTH) - 1
        by_state = {}
        for name, partner in pairs.items():
            word = other_values.get(other_sim.registers[name].pins.get("D"), 0)
            if 64 <= bin(word).count("1") <= WIDTH - 64:
                by_state.setdefault(word, partner)
        for name in db_sim.registers:
            if name in db_only:
                continue
            word = db_values.get(db_sim.registers[name].pins.get("D"), 0)
            if 64 <= bin(word).count("1") <= WIDTH - 64:
                by_state.setdefault(word, aliases.get(name, name))
        found = False
        for name in list(other_only):
            partner = by_state.get(other_values.get(other_sim.registers[name].pins.get("D"), 0))
            if partner is not None:
                pairs[name] = partner
                other_only.remove(name)
                found = True
        for name in list(db_only):
            partner = by_state.get(db_values.get(db_sim.registers[name].pins.get("D"), 0))
            if partner is not None and partner != name:
                aliases[name] = partner
                db_only.remove(name)
                found = True
        if not found:
            break
        del mask
    return pairs, sorted(other_only), sorted(db_only), aliases


def register_keys(db_sim, pairs, other_only, aliases=None):
    """Cut keys: a database register's name, which its partners and twins share; a new register's own name."""
    aliases = aliases or {}
    db_key = {name: "reg/" + plain(aliases.get(name, name)) for name in db_sim.registers}
    other_key = {name: db_key[db_name] for name, db_name in pairs.items()}
    for name in other_only:
        other_key[name] = "new/" + plain(name)
    return db_key, other_key


# ----------------------------------------------------------------------------
# Sinks and proofs
# ----------------------------------------------------------------------------

def sinks(netlist, simulator, register_key):
    """Sink key -> (cell name or None for a port, pin, net)."""
    result = {}
    for name, cell in simulator.registers.items():
        result[("reg", register_key[name])] = (name, "D", cell.pins.get("D"))
    for cell in simulator.boxes:
        for pin, direction in cell.dirs.items():
            if direction != "output" and pin != "clk":
                result[("pin", plain(cell.name), pin)] = (cell.name, pin, cell.pins[pin])
    for cell in simulator.clock_gates:
        for pin in ("ENA", "SE"):
            result[("gate", plain(cell.name), pin)] = (cell.name, pin, cell.pins.get(pin))
    for name, (direction, net) in netlist.ports.items():
        if direction == "output" and name.split("[")[0] not in SCAN_PORTS:
            result[("port", name)] = (None, name, net)
    return result


def gate_lines(simulator, net_name, cone=None):
    library = simulator.library
    lines = []
    produced = set()
    used = set()
    for cell in simulator.gates:
        if cone is not None and not any(cell.pins.get(pin) in cone for pin in library.functions[cell.master]):
            continue
        pins = library.inputs[cell.master]
        used.update(cell.pins.get(pin) for pin in pins)
        for output in library.functions[cell.master]:
            if cell.pins.get(output) is None:
                continue
            produced.add(cell.pins[output])
            lines.append(".names " + " ".join(net_name(cell.pins.get(pin)) for pin in pins)
                         + " " + net_name(cell.pins[output]))
            lines.extend(row + " 1" for row in library.table(cell.master, output))
    return lines, produced, used


def cut_lines(simulator, register_key, net_name, names, inputs):
    lines = []
    produced = set()
    for net, key in simulator.cut_keys(register_key).items():
        produced.add(net)
        if key is None:
            lines.append(f".names {net_name(net)}")
            continue
        if key not in names:
            names[key] = f"i{len(names)}"
        inputs.add(names[key])
        lines.append(f".names {names[key]} {net_name(net)}")
        lines.append("0 1" if key.startswith("reg/") or key.startswith("new/") else "1 1")
    return lines, produced


def equivalences(work, views, conflicts=200):
    """Equal and complementary nets across netlists, proved by ABC's SAT sweeping.

    views: (prefix, simulator, register key) for each netlist; they share the
    cut point inputs. Returns {(prefix, net): literal}. Equal literals are
    proved equal nets, and literals that differ in the lowest bit only are
    proved complements.
    """
    names = {}
    inputs = set()
    lines = []
    outputs = []
    for prefix, simulator, register_key in views:
        def net_name(net, prefix=prefix):
            if net is None or net == "const0":
                return f"{prefix}:c0"
            if net == "const1":
                return f"{prefix}:c1"
            return f"{prefix}:{net}"

        lines += [f".names {prefix}:c0", f".names {prefix}:c1", "1"]
        cuts, cut_nets = cut_lines(simulator, register_key, net_name, names, inputs)
        gates, gate_nets, used = gate_lines(simulator, net_name)
        lines += cuts + gates
        produced = cut_nets | gate_nets | {"const0", "const1"}
        for net in used:
            if net is not None and net not in produced:
                lines.append(f".names {net_name(net)}")
        for net in sorted(cut_nets | gate_nets):
            if net not in simulator.clock_nets:
                outputs.append((prefix, net))
    path = os.path.join(work, "nets.blif")
    with open(path, "w") as handle:
        handle.write(f".model nets\n.inputs {' '.join(sorted(inputs))}\n")
        handle.write(".outputs " + " ".join(f"o{index}" for index in range(len(outputs))) + "\n")
        handle.write("\n".join(lines) + "\n")
        for index, (prefix, net) in enumerate(outputs):
            handle.write(f".names {prefix}:{net} o{index}\n1 1\n")
        handle.write(".end\n")
    aig = os.path.join(work, "nets.aig")
    if os.path.exists(aig):
        os.remove(aig)
    command = f"read {path}; strash; &get -n; &fraig -C {conflicts}; &w {aig}"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    with open(os.path.join(work, "nets.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(aig):
        fail(f"ABC's SAT sweeping failed, see {work}/nets.log")
    with open(aig, "rb") as handle:
        header = handle.readline().split()
        latches, count = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(count)]
    return dict(zip(outputs, literals))


def prove(work, eco_view, design_view, subset=None, quiet=False):
    """ABC's cec of two netlists at every sink they share, clock gate clones aside, or at
    the subset given, in the fan-in cones of that subset alone."""
    names = {}
    inputs = set()
    files = []
    keys = None
    all_sinks = []
    for netlist, simulator, register_key in (eco_view, design_view):
        all_sinks.append(sinks(netlist, simulator, register_key))
    keys = sorted(key for key in all_sinks[0] if key in all_sinks[1])
    missing = [key for key in sorted(set(all_sinks[0]) ^ set(all_sinks[1])) if key[0] != "gate"]
    if subset is not None:
        keys = sorted(key for key in keys if key in subset)
        missing = []
    if missing:
        return f"{len(missing)} sinks are not in both netlists, the first {missing[0]}"
    bodies = []
    for (netlist, simulator, register_key), netlist_sinks in zip((eco_view, design_view), all_sinks):
        nets = {}

        def net_name(net, nets=nets):
            net = "const0" if net is None else net
            if net not in nets:
                nets[net] = f"w{len(nets)}"
            return nets[net]

        lines = [f".names {net_name('const0')}", f".names {net_name('const1')}", "1"]
        cuts, cut_nets = cut_lines(simulator, register_key, net_name, names, inputs)
        cone = None
        if subset is not None:
            cone = fanin(netlist, simulator.library, [netlist_sinks[key][2] for key in keys])
        gates, gate_nets, used = gate_lines(simulator, net_name, cone)
        lines += cuts + gates
        produced = cut_nets | gate_nets | {"const0", "const1"}
        outputs = []
        for key in keys:
            if key not in names:
                names[key] = f"o{len(names)}"
            outputs.append(names[key])
            lines += [f".names {net_name(netlist_sinks[key][2])} {names[key]}", "1 1"]
        for net in list(nets):
            if net not in produced:
                lines.append(f".names {nets[net]}")
        bodies.append((outputs, lines))
    for label, (outputs, lines) in zip(("eco", "patched"), bodies):
        path = os.path.join(work, f"{label}.blif")
        files.append(path)
        with open(path, "w") as handle:
            handle.write(f".model {label}\n.inputs {' '.join(sorted(inputs))}\n.outputs {' '.join(outputs)}\n")
            handle.write("\n".join(lines) + "\n.end\n")
    command = ["yosys-abc", "-c", f"cec -T 7200 -C 1000000 {files[0]} {files[1]}"]
    output = subprocess.run(command, capture_output=True, text=True).stdout
    with open(os.path.join(work, "cec.log"), "w") as handle:
        handle.write(output)
    if "Networks are equivalent" in output:
        if not quiet:
            print(f"eco patch: ABC's cec proves the two netlists equal at {len(keys)} sinks")
        return None
    reverse = {name: key for key, name in names.items()}
    failing = re.search(r"Verification failed for at least \d+ outputs?:\s*(\S+)", output)
    if failing:
        return f"sink {reverse.get(failing.group(1), failing.group(1))} differs, see {work}/cec.log"
    if "NOT EQUIVALENT" in output:
        return f"the netlists differ, see {work}/cec.log"
    return f"ABC's cec gave no verdict, see {work}/cec.log"


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

class Design:
    """The database netlist under edit."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.new_nets = []
        self.new_cells = set()
        self.new_flops = {}
        self.touched = set()
        self.rewired = set()
        self.cell_count = 0

    def new_net(self):
        name = f"eco_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, pins, dirs, name=None):
        if name is None:
            self.cell_count += 1
            name = f"eco_cell_{self.cell_count}"
        netlist = self.netlist
        cell = Cell(name, master, pins, dirs)
        netlist.cells[name] = cell
        netlist.by_plain[plain(name)] = cell
        for pin, net in cell.pins.items():
            if net is None:
                continue
            if cell.dirs[pin] == "output":
                netlist.driver[net] = ("cell", name, pin)
            else:
                netlist.loads.setdefault(net, []).append(("cell", name, pin))
        self.new_cells.add(name)
        return name

    def move_loads(self, old, entries, net):
        """Moves some loads of one net to another."""
        netlist = self.netlist
        moving = {entry[1:] for entry in entries}
        netlist.loads[old] = [entry for entry in netlist.loads.get(old, []) if entry[1:] not in moving]
        self.touched.add(old)
        for _, owner, pin in entries:
            self.rewired.add(owner)
            netlist.cells[owner].pins[pin] = net
            netlist.loads.setdefault(net, []).append(("cell", owner, pin))

    def move(self, owner, pin, net):
        """Connects a pin to another net, keeping the driver and load maps."""
        netlist = self.netlist
        cell = netlist.cells[owner]
        old = cell.pins.get(pin)
        self.touched.add(old)
        self.rewired.add(owner)
        output = cell.dirs[pin] == "output"
        if old is not None:
            if output:
                netlist.driver.pop(old, None)
            else:
                netlist.loads[old] = [entry for entry in netlist.loads.get(old, []) if entry[1:] != (owner, pin)]
        cell.pins[pin] = net
        if net is not None:
            if output:
                netlist.driver[net] = ("cell", owner, pin)
            else:
                netlist.loads.setdefault(net, []).append(("cell", owner, pin))


class Builder:
    """Copies cones of a source netlist into the design, reusing proved nets."""

    def __init__(self, design, source, source_sim, source_prefix, source_key, literals, design_prefix, register_map):
        self.design = design
        self.source = source
        self.source_sim = source_sim
        self.prefix = source_prefix
        self.source_key = source_key
        self.literals = literals
        self.register_map = register_map
        self.excluded = set()
        self.memo = {}
        self.cost_memo = {}
        netlist = design.netlist
        self.by_literal = {}
        ranked = {}
        for (prefix, net), literal in literals.items():
            if prefix != design_prefix or literal < 2:
                continue
            driver = netlist.driver.get(net)
            if driver is None or (driver[0] == "cell" and is_clock_gate(netlist.cells[driver[1]].master)):
                continue
            ranked.setdefault(literal, []).append((self.buffer_depth(net), net))
        for literal, candidates in ranked.items():
            self.by_literal[literal] = [net for _, net in sorted(candidates)]

    def buffer_depth(self, net):
        netlist = self.design.netlist
        steps = 0
        while steps < 64:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] != "cell" or not is_buffer(netlist.cells[driver[1]].master):
                break
            net = netlist.cells[driver[1]].pins.get("A")
            steps += 1
        return steps

    def lookup(self, literal):
        for net in self.by_literal.get(literal, ()):
            if net not in self.excluded:
                return net
        return None

    def literal(self, net):
        return self.literals.get((self.prefix, net), -2)

    def direct(self, net):
        """A design net that carries the source net without new gates, or None."""
        if net in TIE:
            return None
        driver = self.source.driver.get(net)
        if driver is None:
            fail(f"{self.source.label} net {net} has no driver")
        netlist = self.design.netlist
        if driver[0] == "port":
            design_net = netlist.ports.get(driver[1], (None, None))[1]
            if design_net is None:
                fail(f"input port {driver[1]} has no net in the database")
            return design_net
        cell = self.source.cells[driver[1]]
        if is_register(cell.master):
            return self.register_output(cell)
        if cell.master not in self.source_sim.library.functions:
            design_cell = netlist.by_plain.get(plain(cell.name))
            if design_cell is None or design_cell.pins.get(driver[2]) is None:
                fail(f"{cell.name}/{driver[2]} has no net in the database")
            return design_cell.pins[driver[2]]
        return self.lookup(self.literal(net))

    def register_output(self, cell):
        """The QN net of the register's partner, which is created for a new register."""
        design = self.design
        netlist = design.netlist
        if cell.name in self.register_map:
            partner = netlist.cells[self.register_map[cell.name]]
        else:
            name = escaped(cell.name)
            if name not in netlist.cells:
                design.add_cell(cell.master, {"D": None, "QN": None}, {"D": "input", "QN": "output"}, name)
                design.new_flops[name] = cell.name
            partner = netlist.cells[name]
            self.register_map[cell.name] = name
        if partner.pins.get("QN") is None:
            design.move(partner.name, "QN", design.new_net())
        return partner.pins["QN"]

    def cost(self, net):
        if net not in self.cost_memo:
            self.cost_memo[net] = 0
            total = 0
            if self.direct(net) is None:
                total = 1
                driver = self.source.driver.get(net)
                if driver and driver[0] == "cell":
                    cell = self.source.cells[driver[1]]
                    for pin, direction in cell.dirs.items():
                        if direction != "output":
                            total += self.cost(cell.pins[pin])
            self.cost_memo[net] = total
        return self.cost_memo[net]

    def inverted(self, net):
        output = self.design.new_net()
        self.design.add_cell(INVERTER, {"A": net, "Y": output}, {"A": "input", "Y": "output"})
        return output

    def need(self, net):
        """A design net, existing or new, that carries the source net."""
        if net in self.memo:
            return self.memo[net]
        found = self.direct(net)
        if found is not None:
            self.memo[net] = found
            return found
        design = self.design
        if net in TIE:
            output = design.new_net()
            master, pin = TIE[net]
            design.add_cell(master, {pin: output}, {pin: "output"})
            self.memo[net] = output
            return output

        # An inverter on an existing net, where the cone would cost more
        complement = self.lookup(self.literal(net) ^ 1)
        if complement is not None and self.cost(net) > 1:
            output = self.inverted(complement)
            self.memo[net] = output
            return output

        # A copy of the source gate
        cell = self.source.cells[self.source.driver[net][1]]
        output = design.new_net()
        self.memo[net] = output
        pins = {}
        for pin, direction in cell.dirs.items():
            if direction == "output":
                pins[pin] = output if cell.pins[pin] == net else None
        for pin, direction in cell.dirs.items():
            if direction != "output":
                pins[pin] = self.need(cell.pins[pin])
        design.add_cell(cell.master, pins, dict(cell.dirs))
        return output


def fanout(netlist, nets):
    """Nets reached from the given ones through gates, up to registers, macros and ports."""
    reached = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        for entry in netlist.loads.get(net, ()):
            if entry[0] != "cell":
                continue
            cell = netlist.cells[entry[1]]
            if is_register(cell.master) or is_clock_gate(cell.master) or cell.master.startswith("fakeram"):
                continue
            pending.extend(cell.pins[pin] for pin, direction in cell.dirs.items() if direction == "output")
    return reached


def fanin(netlist, library, nets):
    """Nets that reach the given ones through gates."""
    reached = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "cell":
            continue
        cell = netlist.cells[driver[1]]
        if cell.master in library.functions:
            pending.extend(cell.pins.get(pin) for pin in library.inputs[cell.master])
    return reached


def depth_order(simulator):
    depth = {}
    for net in simulator.cut_keys({name: "" for name in simulator.registers}):
        depth[net] = 0
    for cell in simulator.order:
        level = 1 + max((depth.get(cell.pins.get(pin), 0) for pin, direction in cell.dirs.items()
                         if direction != "output"), default=0)
        for pin, direction in cell.dirs.items():
            if direction == "output" and cell.pins[pin] is not None:
                depth[cell.pins[pin]] = level
    return depth


def rectify(design, db_sim, base, base_sim, reference, reference_sim, library, work, seed):
    """Moves the loads of database nets with a changed wire's base function to its ECO function.

    Wires are taken level by level from the registers. A net in the fanout
    of loads already moved takes its new function from them and is left.
    """
    netlist = design.netlist
    base_pairs, _, _, base_aliases = pair_registers(base_sim, db_sim, seed)
    reference_pairs, reference_only, _, aliases = pair_registers(reference_sim, db_sim, seed)
    aliases.update(base_aliases)
    db_key, base_key = register_keys(db_sim, base_pairs, [], aliases)
    _, reference_key = register_keys(db_sim, reference_pairs, reference_only, aliases)
    for name in base_sim.registers:
        base_key.setdefault(name, "reg/base/" + plain(name))
    literals = equivalences(work, [("d", db_sim, db_key), ("b", base_sim, base_key), ("r", reference_sim, reference_key)])

    # Kept wires whose function the ECO changes, by level
    depth = depth_order(reference_sim)
    changed = []
    for name in sorted(set(base.wires) & set(reference.wires)):
        base_literal = literals.get(("b", base.wires[name]))
        reference_literal = literals.get(("r", reference.wires[name]))
        if base_literal is not None and reference_literal is not None and base_literal != reference_literal:
            changed.append((depth.get(reference.wires[name], 0), name, base_literal))
    changed.sort()
    by_literal = {}
    for (prefix, net), literal in literals.items():
        if prefix == "d" and net not in db_sim.clock_nets:
            by_literal.setdefault(literal, []).append(net)
    print(f"eco patch: {len(changed)} kept wires change")

    builder = Builder(design, reference, reference_sim, "r", reference_key, literals, "d", dict(reference_pairs))
    affected = set()
    moved = []
    inverses = {}
    for _, name, base_literal in changed:
        targets = [(net, complement) for complement in (False, True)
                   for net in by_literal.get(base_literal ^ complement, ()) if net not in affected]

        # Nets behind a buffer or inverter of another target follow it
        target_nets = {net for net, _ in targets}
        plans = []
        for net, complement in targets:
            driver = netlist.driver.get(net)
            if driver and driver[0] == "cell":
                cell = netlist.cells[driver[1]]
                inputs = [cell.pins.get(pin) for pin in library.inputs.get(cell.master, [])]
                if len(inputs) == 1 and inputs[0] in target_nets:
                    continue
            entries = [entry for entry in netlist.loads.get(net, ())
                       if entry[0] == "cell" and entry[1] not in design.new_cells]
            if entries:
                plans.append((net, complement, entries))
        if not plans:
            continue

        # The new function is built from nets outside the fanout of the loads that move
        for net, _, entries in plans:
            affected.add(net)
            for entry in entries:
                cell = netlist.cells[entry[1]]
                affected |= fanout(netlist, [cell.pins[pin] for pin, direction in cell.dirs.items()
                                             if direction == "output"])
        builder.excluded = affected
        source = builder.need(reference.wires[name])
        for net, complement, entries in plans:
            target = source
            if complement:
                if source not in inverses:
                    inverses[source] = builder.inverted(source)
                target = inverses[source]
            design.move_loads(net, entries, target)
            moved.append((name, net, complement, len(entries)))
    for name, net, complement, count in moved:
        print(f"eco patch: {'inverse of ' if complement else ''}{name} replaces {net} at {count} loads")
    print(f"eco patch: {len(moved)} database nets take the ECO function of "
          f"{len({name for name, _, _, _ in moved})} changed wires")


def scan_path(netlist, entry):
    """Whether a load leads, through buffers alone, to an SI pin or a scan output."""
    _, owner, pin = entry
    for _ in range(64):
        cell = netlist.cells[owner]
        if pin == "SI" and is_register(cell.master):
            return True
        if not is_buffer(cell.master):
            return False
        following = netlist.loads.get(cell.pins.get("Y"), [])
        if any(item[0] == "port" and item[1].startswith("scan_out") for item in following):
            return True
        cells = [item for item in following if item[0] == "cell"]
        if len(cells) != 1:
            return False
        _, owner, pin = cells[0]
    return False


def remove_registers(design, names):
    """Takes registers out of their scan chains and out of the design."""
    netlist = design.netlist
    for name in names:
        netlist.index()
        cell = netlist.cells[name]
        for entry in list(netlist.loads.get(cell.pins.get("QN"), ())):
            if entry[0] == "cell" and scan_path(netlist, entry):
                design.move(entry[1], entry[2], cell.pins.get("SI"))
        design.touched.update(net for pin, net in cell.pins.items() if cell.dirs[pin] != "output")
        del netlist.cells[name]
    netlist.index()


def sweep(design, library, clock_nets):
    """Removes gates whose outputs lost every load."""
    netlist = design.netlist
    netlist.index()
    removed = []
    pending = [net for net in design.touched if net is not None]
    while pending:
        net = pending.pop()
        if netlist.loads.get(net) or net in clock_nets:
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "cell" or driver[1] not in netlist.cells:
            continue
        cell = netlist.cells[driver[1]]
        if cell.master not in library.functions:
            continue
        outputs = [cell.pins[pin] for pin, direction in cell.dirs.items() if direction == "output"]
        if any(netlist.loads.get(output) for output in outputs if output is not None):
            continue
        removed.append(cell.name)
        del netlist.cells[cell.name]
        for pin, direction in cell.dirs.items():
            net = cell.pins[pin]
            if direction != "output" and net is not None:
                netlist.loads[net] = [entry for entry in netlist.loads.get(net, []) if entry[1] != cell.name]
                pending.append(net)
    netlist.index()
    return removed


def complete(design, db_sim, eco, eco_sim, library, work, seed):
    """Drives every sink that still differs from the ECO netlist anew."""
    netlist = design.netlist
    netlist.index()
    design_sim = Simulator(netlist, library)
    pairs, eco_only, db_only, aliases = pair_registers(eco_sim, design_sim, seed)

    # Registers that only the ECO netlist has, still without their inputs
    for name in eco_only:
        design.add_cell(eco.cells[name].master, {"D": None, "QN": design.new_net()},
                        {"D": "input", "QN": "output"}, escaped(name))
        design.new_flops[escaped(name)] = name
        pairs[name] = escaped(name)
    netlist.index()
    design_sim = Simulator(netlist, library)
    db_key, eco_key = register_keys(design_sim, pairs, [], aliases)
    literals = equivalences(work, [("d", design_sim, db_key), ("e", eco_sim, eco_key)])
    builder = Builder(design, eco, eco_sim, "e", eco_key, literals, "d", dict(pairs))
    eco_sinks = sinks(eco, eco_sim, eco_key)
    design_sinks = sinks(netlist, design_sim, db_key)

    # Sinks that SAT sweeping left unproved are proved one failure at a time
    # with cec, since its conflict limit also leaves equal ones open. Only
    # sinks in the fanout of the edits so far can differ from the database;
    # the others keep the database's cone, and the proof of the whole patch
    # at the end covers them.
    edited = set()
    for name in design.rewired | design.new_cells:
        cell = netlist.cells.get(name)
        if cell is not None:
            edited.update(net for pin, net in cell.pins.items() if cell.dirs[pin] == "output")
    reach = fanout(netlist, edited)
    open_keys = {key for key, (owner, pin, net) in design_sinks.items()
                 if key in eco_sinks and net is not None
                 and literals.get(("d", net), -1) != literals.get(("e", eco_sinks[key][2]), -2)}
    differing = {key for key, (owner, pin, net) in design_sinks.items() if key in eco_sinks and net is None}
    outside = {key for key in open_keys if design_sinks[key][2] not in reach}
    open_keys -= outside
    print(f"eco patch: {len(open_keys) + len(outside)} sinks not proved equal by SAT sweeping, "
          f"{len(outside)} of them outside the fanout of the edits")
    proved = 0
    for key in sorted(open_keys, key=str):
        if prove(work, (eco, eco_sim, eco_key), (netlist, design_sim, db_key), {key}, quiet=True) is None:
            proved += 1
        else:
            differing.add(key)
    print(f"eco patch: ABC's cec proves {proved} of them equal, one at a time")
    changed = 0
    for key, (owner, pin, net) in sorted(design_sinks.items(), key=lambda item: str(item[0])):
        if key not in differing:
            continue
        eco_net = eco_sinks[key][2]
        if key[0] == "gate":
            fail(f"clock gate enable {owner}/{pin} differs; clock gate enables are frozen with the tree")
        if owner is None:
            fail(f"output port {pin} differs; ports are not patched")
        source = builder.need(eco_net)
        if source == net:
            continue
        # A changed sink moves back through its own buffers, which then carry the new value
        while net is not None:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] != "cell" or driver[1] in design.new_cells:
                break
            buffer = netlist.cells[driver[1]]
            if not is_buffer(buffer.master) or len(netlist.loads.get(net, [])) != 1:
                break
            owner, pin, net = buffer.name, "A", buffer.pins.get("A")
        design.move(owner, pin, source)
        changed += 1
    print(f"eco patch: {changed} sinks driven anew from the ECO netlist; "
          f"{len(db_only)} registers that the ECO netlist lacks are removed")
    remove_registers(design, db_only)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_./:-]+", text):
        return text
    return "{" + text + "}"


def write_patch(path, db, design, removed_gates, eco):
    """Edits as the difference between the database and the design."""
    netlist = design.netlist
    removed = sorted(name for name in db.cells if name not in netlist.cells)
    added = []
    flops = []

    # Clock siblings: the database's registers that share a new register's
    # clock net in the ECO netlist, behind the same port or clock gate
    by_clock = {}
    for cell in eco.cells.values():
        if is_register(cell.master) and cell.pins.get("CLK") is not None:
            by_clock.setdefault(cell.pins["CLK"], []).append(plain(cell.name))
    db_registers = {plain(name): name for name, cell in db.cells.items() if is_register(cell.master)}
    groups = {}
    for name in sorted(set(netlist.cells) - set(db.cells)):
        cell = netlist.cells[name]
        connections = []
        for pin, net in sorted(cell.pins.items()):
            if net is not None:
                connections += [pin, net]
        if name in design.new_flops:
            source = eco.cells.get(plain(name))
            clock = source.pins.get("CLK") if source is not None else None
            if clock not in groups:
                groups[clock] = [db_registers[other] for other in sorted(by_clock.get(clock, []))
                                 if other in db_registers]
            flops.append([name, cell.master, connections, list(groups).index(clock)])
        else:
            added.append([name, cell.master, connections])
    moved = []
    for name, cell in db.cells.items():
        if name not in netlist.cells:
            continue
        for pin, net in netlist.cells[name].pins.items():
            if net != cell.pins.get(pin):
                moved.append([name, pin, net if net is not None else "-"])
    used = {net for cell in netlist.cells.values() for net in cell.pins.values()}
    lines = [
        "# Edits of the functional ECO, written by flow/eco_patch.py",
        "set eco_new_nets " + tcl([net for net in design.new_nets if net in used]),
        "set eco_new_flops " + tcl(flops),
        "set eco_clock_groups " + tcl(list(groups.values())),
        "set eco_new_cells " + tcl(added),
        "set eco_moved_pins " + tcl(moved),
        "set eco_removed " + tcl(removed),
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    registers = sum(1 for name in removed if is_register(db.cells[name].master))
    print(f"eco patch: {len(flops)} flops and {len(added)} gates added, {len(removed)} cells removed "
          f"({registers} registers, {len(removed_gates)} gates left without loads), {len(moved)} pins moved")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="functional patch from the ECO netlist to the database")
    parser.add_argument("mode", choices=("plan", "verify"))
    parser.add_argument("--database", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--base-reference")
    parser.add_argument("--eco-reference")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--work", default=".")
    parser.add_argument("--seed", default="hibiscus")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    library = Library(arguments.liberty)
    db = read_database(arguments.database)
    eco = read_json(arguments.eco, "eco")
    db_sim = Simulator(db, library)
    eco_sim = Simulator(eco, library)
    print(f"eco patch: ECO netlist {len(eco.cells)} cells, {len(eco_sim.registers)} registers; "
          f"database {len(db.cells)} cells, {len(db_sim.registers)} registers")

    if arguments.mode == "verify":
        pairs, eco_only, db_only, aliases = pair_registers(eco_sim, db_sim, arguments.seed)
        renamed = sum(1 for name, partner in pairs.items() if plain(name) != plain(partner))
        print(f"eco patch: {len(pairs)} registers paired ({renamed} by next state), "
              f"{len(eco_only)} only in the ECO netlist, {len(db_only)} only in the database")
        problem = "registers without a partner" if eco_only or db_only else None
        if problem is None:
            db_key, eco_key = register_keys(db_sim, pairs, eco_only, aliases)
            problem = prove(arguments.work, (eco, eco_sim, eco_key), (db, db_sim, db_key))
        if problem:
            print(f"eco patch: {problem}")
            print("eco patch: VERIFY FAIL")
            sys.exit(1)
        print("eco patch: VERIFY PASS")
        return

    design = Design(db.copy("design"))
    if arguments.base_reference and arguments.eco_reference:
        base = read_json(arguments.base_reference, "base reference")
        reference = read_json(arguments.eco_reference, "eco reference")
        rectify(design, db_sim, base, Simulator(base, library), reference, Simulator(reference, library),
                library, arguments.work, arguments.seed)
    complete(design, db_sim, eco, eco_sim, library, arguments.work, arguments.seed)
    removed_gates = sweep(design, library, db_sim.clock_nets)

    design_sim = Simulator(design.netlist, library)
    pairs, eco_only, db_only, aliases = pair_registers(eco_sim, design_sim, arguments.seed)
    if eco_only or db_only:
        fail(f"after the edits {len(eco_only)} ECO registers and {len(db_only)} database registers have no partner")
    design_key, eco_key = register_keys(design_sim, pairs, eco_only, aliases)
    problem = prove(arguments.work, (eco, eco_sim, eco_key), (design.netlist, design_sim, design_key))
    if problem:
        fail(f"the planned edits do not give the ECO netlist: {problem}")
    write_patch(arguments.out, db, design, removed_gates, eco)


if __name__ == "__main__":
    main()
