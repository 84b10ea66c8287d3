# -----------------------------------------------------------------------------
# eco_cones.py : register fan-in cones for a functional ECO
# -----------------------------------------------------------------------------

import argparse
import re
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|s?dfb|s?lgcp|dlh|dll)")
TIE = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
DIODE = re.compile(r"sg13g2_antenna")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# -----------------------------------------------------------------------------
# Library pins
# -----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Direction and bus width of every pin, by master."""
    directions = defaultdict(dict)
    widths = defaultdict(lambda: defaultdict(int))
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                base, index = split_bit(pin)
                if index is not None:
                    widths[macro][base] = max(widths[macro][base], index + 1)
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions, widths


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, module, widths):
        self.ports = {}                      # port bit -> direction
        self.vectors = {}                    # vector name -> (msb, lsb)
        self.cells = {}                      # instance -> (master, {pin bit: net})
        self.drivers = {}                    # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)       # net -> [(instance, pin)] and ("port", name)
        self.widths = widths
        self._parse(path, module)

    def _parse(self, path, module):
        tokens = TOKEN.findall(open(path).read())
        position = tokens.index(module, tokens.index("module"))
        while tokens[position] != ";":
            position += 1
        statement = []
        for token in tokens[position + 1:]:
            if token == "endmodule":
                break
            statement.append(token)
            if token == ";":
                self._statement(statement)
                statement = []

    def _statement(self, words):
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            msb = lsb = None
            names = words[1:-1]
            if names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                names = names[5:]
            for name in (word for word in names if word != ","):
                name = plain(name)
                if msb is not None:
                    self.vectors[name] = (msb, lsb)
                if kind != "wire":
                    for bit in self._bits(name):
                        self.ports[bit] = kind
                        if kind == "input":
                            self.drivers[bit] = ("port", bit)
                        else:
                            self.loads[bit].append(("port", bit))
            return
        master, instance = words[0], plain(words[1])
        pins = {}
        index = 3
        while words[index] == ".":
            pin = words[index + 1]
            depth, end = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
            nets = self._expression(words[index + 3:end])
            width = self.widths.get(master, {}).get(pin)
            if width:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{width - 1 - offset}]"] = net
            elif nets:
                pins[pin] = nets[0]
            index = end + 1
            if words[index] == ",":
                index += 1
        self.cells[instance] = (master, pins)

    def _expression(self, words):
        words = [word for word in words if word not in ("{", "}", ",")]
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if "'" in word:
                width, value = word.split("'")
                bits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                nets += ["1'b" + bit for bit in bits.zfill(int(width))[-int(width):]]
                index += 1
            elif index + 1 < len(words) and words[index + 1] == "[":
                name = plain(word)
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    nets.append(f"{name}[{words[index + 2]}]")
                    index += 4
            else:
                nets += self._bits(plain(word))
                index += 1
        return nets

    def _bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def connect(self, directions):
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_boundary(self, instance):
        master = self.cells[instance][0]
        return not master.startswith("sg13g2_") or bool(SEQUENTIAL.match(master))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

def data_pins(master):
    return ["GATE"] if "lgcp" in master else ["D"]


def fan_in(netlist, pins):
    """Combinational cells behind the pins, up to registers, macros and ports."""
    cells = set()
    stack = [netlist.cells[instance][1].get(pin) for instance, pin in pins]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or netlist.is_boundary(driver[0]):
            continue
        cells.add(driver[0])
        for pin, input_net in netlist.cells[driver[0]][1].items():
            if pin != driver[1]:
                stack.append(input_net)
    return cells


# Logic that the database already has is reused: nets get the same number when
# the same cells, up to drive strength, input order of like pins, buffers and
# inverter pairs, join the same registers and ports.
SYMMETRIC = re.compile(r"sg13g2_(n?and|n?or|xn?or)\d$")
PASSING = re.compile(r"sg13g2_(buf|dlygate)")


class Structure:
    def __init__(self):
        self.numbers = {}
        self.keys = []

    def number(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.keys)
            self.keys.append(key)
        return self.numbers[key]


def structure_numbers(netlist, structure):
    numbers = {}

    def visit(net):
        if net in numbers:
            return numbers[net]
        driver = netlist.drivers.get(net)
        if net.startswith("1'b"):
            key = ("const", net[-1])
        elif driver is None:
            key = ("open", net)
        elif driver[0] == "port":
            key = ("port", driver[1])
        elif netlist.is_boundary(driver[0]):
            key = ("register", driver[0], driver[1])
        else:
            master, pins = netlist.cells[driver[0]]
            base = re.sub(r"_\d+$", "", master)
            inputs = sorted((pin, input_net) for pin, input_net in pins.items() if pin != driver[1])
            if master in TIE:
                key = ("const", "1" if master == "sg13g2_tiehi" else "0")
            elif PASSING.match(base) and len(inputs) == 1:
                numbers[net] = visit(inputs[0][1])
                return numbers[net]
            elif base == "sg13g2_inv" and len(inputs) == 1:
                below = visit(inputs[0][1])
                below_key = structure.keys[below]
                if below_key[0] == "sg13g2_inv":
                    numbers[net] = below_key[1][0][1]
                    return numbers[net]
                key = (base, (("A", below),))
            else:
                groups = [(re.sub(r"\d+$", "", pin) if not SYMMETRIC.match(base) else "", visit(input_net))
                          for pin, input_net in inputs]
                key = (base, tuple(sorted(groups)))
        numbers[net] = structure.number(key)
        return numbers[net]

    for net in list(netlist.drivers):
        visit(net)
    return numbers


def dead_cells(netlist, cone, targets, kept):
    """Cells of the old cone that feed nothing but the cone and the changed pins."""
    dead = set(cone) - kept
    changed = True
    while changed:
        changed = False
        for instance in list(dead):
            master, pins = netlist.cells[instance]
            for pin, net in pins.items():
                if netlist.drivers.get(net) != (instance, pin):
                    continue
                for load in netlist.loads[net]:
                    if load[0] == "port" or (load not in targets and load[0] not in dead
                                             and not DIODE.match(netlist.cells[load[0]][0])):
                        dead.discard(instance)
                        changed = True
                        break
                if instance not in dead:
                    break
    # Diodes on dead nets go with them
    for instance, (master, pins) in netlist.cells.items():
        if DIODE.match(master):
            net = next(iter(pins.values()), None)
            driver = netlist.drivers.get(net)
            if driver and driver[0] in dead:
                dead.add(instance)
    return dead


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the signed-off database")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--cones", required=True, help="changed registers, without the synthesis suffix")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="Tcl list of edits")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions, widths = read_lef_pins(options.lef)
    old = Netlist(options.netlist, options.level, widths)
    new = Netlist(options.patched, options.level, widths)
    old.connect(directions)
    new.connect(directions)

    # Registers and clock gates
    # Spare flops of the base are not logic and stay as they are
    old_registers = {name for name in old.cells
                     if old.is_boundary(name) and not plain(name).startswith("spare_")}
    new_registers = {name for name in new.cells if new.is_boundary(name)}
    added = sorted(new_registers - old_registers)
    lost = sorted(old_registers - new_registers)
    if lost:
        sys.exit(f"eco_cones: {len(lost)} registers of the database are not in the patched netlist, "
                 f"first {lost[0]}")

    patterns = [line.split("#")[0].strip() for line in open(options.cones)]
    patterns = [pattern for pattern in patterns if pattern]
    changed = []
    for pattern in patterns:
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        matches = sorted(name for name in new_registers & old_registers
                         if expression.fullmatch(name.split("$")[0]))
        if not matches:
            sys.exit(f"eco_cones: {pattern} matches no register of both netlists")
        changed += [name for name in matches if name not in changed]

    # New cone, from the patched netlist
    new_targets = [(name, pin) for name in changed + added
                   for pin in data_pins(new.cells[name][0]) if pin in new.cells[name][1]]
    new_cone = fan_in(new, new_targets)
    added_set = set(added)
    # Shared gates of the new cone are copied; the new registers feed the cones alone
    for cell in added:
        for pin, net in new.cells[cell][1].items():
            if new.drivers.get(net) != (cell, pin):
                continue
            for load in new.loads[net]:
                if load[0] == "port":
                    sys.exit(f"eco_cones: {cell} drives port {load[1]}, which no listed register covers")
                if load[0] not in new_cone and load not in new_targets and load[0] not in added_set:
                    sys.exit(f"eco_cones: {cell}/{pin} reaches {load[0]}/{load[1]} outside the listed cones; "
                             f"list the register behind it")

    # Reuse of the database's logic
    structure = Structure()
    old_numbers = structure_numbers(old, structure)
    new_numbers = structure_numbers(new, structure)
    in_database = {}
    for net, number in old_numbers.items():
        driver = old.drivers.get(net)
        if driver and driver[0] != "port" and number not in in_database:
            in_database[number] = driver

    built = set()
    stack = [new.cells[name][1][pin] for name, pin in new_targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.drivers.get(net)
        if driver is None or driver[0] not in new_cone or new_numbers[net] in in_database:
            continue
        built.add(driver[0])
        stack += [input_net for pin, input_net in new.cells[driver[0]][1].items() if pin != driver[1]]

    # Old cone, from the database; registers whose next state keeps its net stay as they are
    old_targets = [(name, pin) for name in changed for pin in data_pins(old.cells[name][0])
                   if old_numbers.get(old.cells[name][1][pin]) != new_numbers.get(new.cells[name][1][pin])]
    old_cone = fan_in(old, old_targets)
    reused = {in_database[new_numbers[net]][0] for net in seen
              if new.drivers.get(net) and new.drivers[net][0] not in built and new_numbers.get(net) in in_database}
    removed = dead_cells(old, old_cone, set(old_targets), reused)

    # Nets: inside the new cone, or joined to the database by name
    new_nets = {}
    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"eco_net_{len(new_nets)}"
        return new_nets[net]

    def reference(net, instance, pin):
        if net.startswith("1'b"):
            return ["tie", net[-1]]
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_cones: {net} at {instance}/{pin} has no driver in the patched netlist")
        if driver[0] == "port":
            return ["port", driver[1]]
        if driver[0] in built or driver[0] in added_set:
            return ["new", new_net(net)]
        if driver[0] in old.cells and new.is_boundary(driver[0]):
            return ["pin", odb_name(driver[0]), driver[1]]
        if new_numbers.get(net) in in_database:
            instance, pin = in_database[new_numbers[net]]
            return ["pin", odb_name(instance), pin]
        # Outside logic, such as a reset mux: the same pin of an unchanged register
        siblings = [load for load in new.loads[net]
                    if load[0] != "port" and load[0] in old.cells and load[0] not in changed
                    and new.is_boundary(load[0]) and old.cells[load[0]][1].get(load[1]) is not None]
        if not siblings:
            sys.exit(f"eco_cones: {net} at {instance}/{pin} joins no register of the database")
        return ["near"] + [f"{odb_name(name)} {pin_name}" for name, pin_name in siblings[:400]]

    edits = []
    for cell in sorted(built) + added:
        master, pins = new.cells[cell]
        name = odb_name(cell) if cell in added_set else f"eco_{len(edits)}"
        connections = []
        for pin, net in sorted(pins.items()):
            direction = directions[master][pin]
            if direction == "OUTPUT":
                connections.append([pin, "new", new_net(net)])
            elif pin == "CLK":
                connections.append([pin, "clock"] + reference(net, cell, pin))
            else:
                connections.append([pin] + reference(net, cell, pin))
        edits.append((name, master, connections))

    rewires = []
    for name, pin in old_targets:
        net = new.cells[name][1][pin]
        rewires.append((odb_name(name), pin, reference(net, name, pin)))

    with open(options.output, "w") as out:
        out.write("# Generated by flow/eco_cones.py from the patched synthesis and the database netlist\n")
        out.write("set eco_removed {\n")
        for cell in sorted(removed):
            out.write(f"  {tcl_word(odb_name(cell))}\n")
        out.write("}\nset eco_cells {\n")
        for name, master, connections in edits:
            out.write(f"  {{{tcl_word(name)} {master} {{")
            out.write(" ".join("{" + " ".join(tcl_word(word) for word in connection) + "}"
                               for connection in connections))
            out.write("}}\n")
        out.write("}\nset eco_rewired {\n")
        for name, pin, ref in rewires:
            out.write(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(word) for word in ref)}}}}}\n")
        out.write("}\nset eco_registers_added {\n")
        for name in added:
            out.write(f"  {tcl_word(odb_name(name))}\n")
        out.write("}\n")

    with open(options.report, "w") as report:
        report.write(f"eco_cones {options.level}\n\n")
        report.write(f"{'registers_changed':<22}{len(changed)}\n")
        report.write(f"{'registers_added':<22}{len(added)}\n")
        report.write(f"{'cone_cells_removed':<22}{len(removed)}\n")
        report.write(f"{'cone_cells_added':<22}{len(built)}\n")
        report.write(f"{'cone_cells_reused':<22}{len(new_cone - built)}\n")
        report.write(f"{'registers_rewired':<22}{len(old_targets)}\n")
        report.write(f"{'old_cone_shared':<22}{len(old_cone - removed)}\n")
        report.write("\nAdded registers:\n")
        for name in added:
            report.write(f"  {name} {new.cells[name][0]}\n")
    print(f"eco_cones {options.level}: {len(changed)} registers changed, {len(added)} added, "
          f"{len(removed)} cells removed, {len(built)} added, {len(old_targets)} registers rewired")


if __name__ == "__main__":
    main()
