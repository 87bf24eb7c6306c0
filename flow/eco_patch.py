# ------------------------------------------------------------------
# eco_patch.py  functional patch from the resynthesised netlist
# ------------------------------------------------------------------

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

# ------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self.assigns = []


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise SystemExit(f"{path}: expected {expected!r}, read {token!r} at token {position}")
        return token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = bit_name(token)
        if tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [bit_name(name, bit) for bit in range(high, low + step, step)]
        msb, lsb = netlist.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, bit) for bit in range(msb, lsb + step, step)]

    while take() != "module":
        pass
    take()
    while take() != ";":
        pass
    while position < len(tokens):
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if tokens[position] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
            while True:
                name = bit_name(take())
                netlist.widths[name] = (msb, lsb)
                if token != "wire":
                    netlist.ports[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            netlist.assigns += list(zip(left, right))
        else:
            cell = token
            name = bit_name(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if tokens[position] != ")" else []
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.insts[name] = (cell, pins)
    return netlist


def port_bits(netlist, direction):
    bits = []
    for name, kind in netlist.ports.items():
        if kind != direction:
            continue
        msb, lsb = netlist.widths[name]
        if msb is None:
            bits.append(name)
        else:
            step = -1 if msb >= lsb else 1
            bits += [bit_name(name, bit) for bit in range(msb, lsb + step, step)]
    return bits


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"


BRACE = re.compile(r"[{}]")


def liberty_groups(text, start, end):
    """Index of the brace that closes the group opened at start"""
    depth = 0
    for match in BRACE.finditer(text, start, end):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    return end


def parse_liberty(paths, cells):
    header = re.compile(r"\b(cell|pin|bus|ff|latch|statetable|clock_gating_integrated_cell)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^)\"]+)\"?\s*\)\s*\{", text):
            end = liberty_groups(text, match.end() - 1, len(text))
            body = text[match.end():end]
            cell = Cell(match.group(1))
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell.kind = "state"
            for group in header.finditer(body):
                if group.group(1) not in ("pin", "bus"):
                    continue
                group_end = liberty_groups(body, group.end() - 1, len(body))
                group_body = body[group.end():group_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group_body)
                pin = group.group(2).strip()
                if direction and direction.group(1) == "output":
                    cell.outputs[pin] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell.inputs.append(pin)
            cells[cell.name] = cell
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            value = expression()
            position += 1
        elif token in ("0", "1"):
            value = "ZERO" if token == "0" else "ONE"
        else:
            value = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(~{value})"
        return value

    def product():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", tokens[position])):
            if tokens[position] in ("*", "&"):
                position += 1
            value = f"({value} & {primary()})"
        return value

    def chain(operand, symbols, operator):
        nonlocal position
        value = operand()
        while position < len(tokens) and tokens[position] in symbols:
            position += 1
            value = f"({value} {operator} {operand()})"
        return value

    def xor():
        return chain(product, ("^",), "^")

    def expression():
        return chain(xor, ("+", "|"), "|")

    source = expression()
    return eval(f"lambda v, ZERO, ONE: {source}")


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

class Design:
    """Bit-level view: drivers, loads, leaves and their values"""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf = {}
        self.state = {}
        for name, (cell_name, pins) in netlist.insts.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise SystemExit(f"{label}: no Liberty cell {cell_name}")
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if pin not in cell.outputs:
                        self.loads[net].append((name, pin_bit))
                        continue
                    self.driver[net] = (name, pin_bit)
                    if cell_name.startswith("ICG"):
                        self.leaf[net] = (("clock", name), False)
                    elif cell.kind == "state":
                        self.state[name] = cell_name
                        self.leaf[net] = (("reg", name), pin == "QN")
                    elif cell.outputs[pin] is None:
                        self.leaf[net] = (("macro", name, pin_bit), False)
        for net in port_bits(netlist, "input"):
            self.leaf[net] = (("port", net), False)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

    def simulate(self, cells, values, words, leaf_bits):
        """Values of every net, and its support as a mask of leaf bits"""
        zero = np.zeros(words, dtype=np.uint64)
        one = ~zero
        self.value = {"1'b0": zero, "1'b1": one}
        self.support = {"1'b0": 0, "1'b1": 0}
        for net, (key, inverted) in self.leaf.items():
            value = values(key)
            self.value[net] = ~value if inverted else value
            self.support[net] = 1 << leaf_bits.setdefault(key, len(leaf_bits))
        order = self.topological(cells)
        for name in order:
            if name[0] == "assign":
                self.value[name[1]] = self.value.get(name[2], zero)
                self.support[name[1]] = self.support.get(name[2], 0)
                continue
            cell_name, pins = self.netlist.insts[name]
            cell = cells[cell_name]
            inputs = {pin: self.value.get(pins[pin][0], zero) if pins.get(pin) else zero for pin in cell.inputs}
            mask = 0
            for pin in cell.inputs:
                if pins.get(pin):
                    mask |= self.support.get(pins[pin][0], 0)
            for pin, function in cell.outputs.items():
                if pins.get(pin):
                    self.value[pins[pin][0]] = cell.compiled[pin](inputs, zero, one)
                    self.support[pins[pin][0]] = mask

    def topological(self, cells):
        logic = [name for name, (cell_name, _) in self.netlist.insts.items() if cells[cell_name].kind == "logic"
                 and all(function is not None for function in cells[cell_name].outputs.values())]
        nodes = logic + [("assign", left, right) for left, right in self.netlist.assigns]
        producer = {}
        for node in nodes:
            for net in self.outputs_of(node, cells):
                producer[net] = node
        pending = {}
        users = defaultdict(list)
        for node in nodes:
            sources = [producer[net] for net in self.inputs_of(node, cells) if net in producer]
            pending[node] = len(sources)
            for source in sources:
                users[source].append(node)
        ready = [node for node in nodes if pending[node] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for user in users[node]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(nodes):
            raise SystemExit(f"{self.label}: combinational loop through {len(nodes) - len(order)} cells")
        return order

    def inputs_of(self, node, cells):
        if node[0] == "assign":
            return [node[2]]
        cell_name, pins = self.netlist.insts[node]
        return [pins[pin][0] for pin in cells[cell_name].inputs if pins.get(pin)]

    def outputs_of(self, node, cells):
        if node[0] == "assign":
            return [node[1]]
        cell_name, pins = self.netlist.insts[node]
        return [pins[pin][0] for pin in cells[cell_name].outputs if pins.get(pin)]


def leaf_values(words, seed):
    """The same random word for a leaf key in both designs, at a spread of densities"""
    densities = np.array([1 / 64, 1 / 16, 1 / 4, 1 / 2, 3 / 4, 15 / 16, 63 / 64, 1 / 2])
    column = densities[np.arange(words) % len(densities)]
    cache = {}

    def values(key):
        if key == ("port", "scan_en"):
            return np.zeros(words, dtype=np.uint64)
        if key not in cache:
            digest = hashlib.sha256(repr((seed, key)).encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            draws = generator.random((words, 64)) < column[:, None]
            cache[key] = np.packbits(draws, axis=1, bitorder="little").view(np.uint64).reshape(words)
        return cache[key]

    return values


def mutated_values(base, seeds, words, seed):
    """Copies of the seed patterns with a few leaf bits flipped, so that rare
    conditions (a hit on a taken slot) are seen often enough to tell nets apart"""
    cache = {}

    def values(key):
        if key == ("port", "scan_en"):
            return np.zeros(words, dtype=np.uint64)
        if key not in cache:
            bits = np.unpackbits(base(key).view(np.uint8), bitorder="little")[seeds]
            digest = hashlib.sha256(repr((seed, key)).encode()).digest()
            generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
            tiled = np.resize(bits, words * 64).astype(bool) ^ (generator.random(words * 64) < 1 / 128)
            cache[key] = np.packbits(tiled, bitorder="little").view(np.uint64)
        return cache[key]

    return values


def joined_values(first, second):
    def values(key):
        return np.concatenate([first(key), second(key)])
    return values


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def endpoint_pins(design, cells):
    """Every input of a register, clock gate or macro, and every output port bit"""
    pins = {}
    for name, (cell_name, connections) in design.netlist.insts.items():
        cell = cells[cell_name]
        if cell.kind != "state" and all(function is not None for function in cell.outputs.values()):
            continue
        for pin, bits in connections.items():
            if pin in cell.outputs:
                continue
            for offset, net in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                pins[(name, pin_bit)] = net
    for net in port_bits(design.netlist, "output"):
        pins[("port", net)] = net
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="released DEF, for cell places")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--words", type=int, default=512, help="64-bit words of random leaf values")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--inserted-ports", default="scan_out", help="outputs rewired by scan, not compared")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = parse_liberty(args.lib, {})
    for cell in cells.values():
        cell.compiled = {pin: compile_function(function) for pin, function in cell.outputs.items() if function}
    old = Design(parse_netlist(args.old), cells, "released netlist")
    new = Design(parse_netlist(args.new), cells, "new netlist")
    random_values = leaf_values(args.words, 1)
    leaf_bits = {}
    old.simulate(cells, random_values, args.words, leaf_bits)
    new.simulate(cells, random_values, args.words, leaf_bits)
    old_pins = endpoint_pins(old, cells)
    new_pins = endpoint_pins(new, cells)

    # Second round around the patterns where an endpoint that may have
    # changed takes its rarer value
    new_registers = 0
    for name in new.state:
        if name not in old.netlist.insts:
            new_registers |= 1 << leaf_bits[("reg", name)]
    seeds = set()
    for key, net in new_pins.items():
        if key not in old_pins or net.startswith("1'b") or old_pins[key].startswith("1'b"):
            continue
        new_value = new.value[net]
        old_value = old.value[old_pins[key]]
        if np.array_equal(new_value, old_value) and not new.support.get(net, 0) & new_registers:
            continue
        for value in (new_value, old_value):
            bits = np.unpackbits(value.view(np.uint8), bitorder="little")
            rare = np.flatnonzero(bits == (1 if bits.mean() < 0.5 else 0))
            seeds.update(rare[:64].tolist())
    seeds = sorted(seeds) or [0]
    values = joined_values(random_values, mutated_values(random_values, seeds, args.words, 2))
    words = 2 * args.words
    old.simulate(cells, values, words, leaf_bits)
    new.simulate(cells, values, words, leaf_bits)

    places = {}
    with open(args.def_file) as stream:
        for line in stream:
            match = re.match(r"\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    # Old nets by value, for reuse
    by_value = defaultdict(list)
    for net, value in old.value.items():
        if net.startswith("1'b"):
            continue
        by_value[value.tobytes()].append(net)

    # Endpoints whose input function changed, and registers that are new
    changed = []
    added = []
    for key, net in sorted(new_pins.items()):
        owner, pin = key
        if owner == "port" and re.match(rf"({args.inserted_ports})\[", pin):
            continue
        if owner != "port" and owner not in old.netlist.insts:
            if owner not in added:
                added.append(owner)
            continue
        if owner != "port" and new.netlist.insts[owner][0].startswith("DFF") and pin not in ("D", "CLK"):
            continue
        old_key = key
        if old_key not in old_pins:
            raise SystemExit(f"endpoint {owner}/{pin} of the new netlist has no match in the released one")
        if pin == "CLK" or pin == "clk" or pin.startswith("CLK"):
            continue
        if not np.array_equal(new.value[net], old.value[old_pins[old_key]]):
            changed.append((key, net))
    # An endpoint that reads a new register has changed even where the
    # random runs never showed a difference
    new_leaves = 0
    for name in added:
        new_leaves |= 1 << leaf_bits[("reg", name)]
    changed_keys = {key for key, _ in changed}
    for key, net in sorted(new_pins.items()):
        if key[0] in added or key in changed_keys or not new.support.get(net, 0) & new_leaves:
            continue
        if key[0] == "port" and re.match(rf"({args.inserted_ports})\[", key[1]):
            continue
        changed.append((key, net))
    support_only = [key for key, net in changed if np.array_equal(new.value[net], old.value[old_pins[key]])]
    removed = [name for name in old.state if name not in new.netlist.insts and old.netlist.insts[name][0].startswith("SDF")]
    if removed:
        raise SystemExit(f"registers removed by the change are not handled: {removed[:5]}")

    # Place of an endpoint, so that the nearest equal net is reused
    def place_of(owner):
        return places.get(owner, (0, 0))

    patch_cells = []
    patch_nets = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"eco_{kind}_{counter[0]}"

    def driver_place(net):
        driver = old.driver.get(net)
        if driver and driver[0] != "assign":
            return places.get(driver[0])
        return None

    def nearest(candidates, target):
        def distance(net):
            place = driver_place(net)
            if place is None:
                return 10 ** 12
            return abs(place[0] - target[0]) + abs(place[1] - target[1])
        return min(candidates, key=lambda net: (distance(net), net))

    def resolve(net, target):
        """An old net, or a patch net, carrying the new netlist's net"""
        if net in patch_nets:
            return patch_nets[net]
        if net.startswith("1'b"):
            return net
        leaf = new.leaf.get(net)
        if leaf and leaf[0][0] == "reg" and leaf[0][1] in added:
            patch_nets[net] = f"eco_q_{added.index(leaf[0][1])}"
            return patch_nets[net]
        # A net that never toggled in the random runs is not matched, since
        # any other such net would look equal
        value = new.value[net]
        toggled = value.any() and (~value).any()
        support = new.support.get(net, 0)
        if support & new_leaves:
            toggled = False
        same = by_value.get(value.tobytes()) if toggled else None
        if same:
            same = [candidate for candidate in same if old.support.get(candidate) == support]
        if same:
            patch_nets[net] = nearest(same, target)
            return patch_nets[net]
        inverse = by_value.get((~value).tobytes()) if toggled else None
        if inverse:
            inverse = [candidate for candidate in inverse if old.support.get(candidate) == support]
        if inverse:
            source = nearest(inverse, target)
            name = new_name("inv")
            output = f"{name}_y"
            patch_cells.append((name, "INVx1_ASAP7_75t_L", {"A": source, "Y": output}))
            patch_nets[net] = output
            return output
        driver = new.driver.get(net)
        if driver is None or driver[0] == "assign":
            raise SystemExit(f"net {net} of the new netlist has no driver to copy")
        cell_name, pins = new.netlist.insts[driver[0]]
        name = new_name("cell")
        output = f"{name}_y"
        patch_nets[net] = output
        connections = {}
        for pin in cells[cell_name].inputs:
            if pins.get(pin):
                connections[pin] = resolve(pins[pin][0], target)
        for pin in cells[cell_name].outputs:
            if pins.get(pin):
                if pins[pin][0] == net:
                    connections[pin] = output
        patch_cells.append((name, cell_name, connections))
        return output

    rewires = []
    for (owner, pin), net in changed:
        target = place_of(owner if owner != "port" else "")
        rewires.append((owner, pin, resolve(net, target)))

    flops = []
    for index, name in enumerate(added):
        cell_name, pins = new.netlist.insts[name]
        if not cell_name.startswith("DFF"):
            raise SystemExit(f"new sequential cell {name} ({cell_name}) is not a plain flop")
        clock = pins["CLK"][0]
        # The sibling is the old register of the same clock whose data
        # depends on the most of the same leaves, and lends its clock leaf
        # net, scan enable and place
        sibling = None
        best = -1
        new_support = support(new, pins["D"][0], cells)
        for other, (other_cell, other_pins) in new.netlist.insts.items():
            if other in added or not other_cell.startswith("DFF") or other_pins["CLK"][0] != clock:
                continue
            if other.split(".")[0] != name.split(".")[0]:
                continue
            if other not in old.netlist.insts:
                continue
            shared = len(new_support & support(new, other_pins["D"][0], cells))
            if shared > best:
                sibling, best = other, shared
        data = resolve(pins["D"][0], place_of(sibling))
        flops.append((name, args.scan_cell, data, f"eco_q_{index}", sibling))

    # Old cells left without a load are swept
    reused = {net for _, _, connections in patch_cells for net in connections.values()}
    reused |= {data for _, _, data, _, _ in flops}
    sweep = sweep_cells(old, cells, [(owner, pin) for owner, pin, _ in rewires], old_pins, reused)

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_patch.py from the released and the resynthesised netlist\n")
        out.write("set patch_cells {\n")
        for name, cell_name, connections in patch_cells:
            out.write(f"    {{{name} {cell_name} {{{' '.join(f'{pin} {{{tcl_name(net)}}}' for pin, net in connections.items())}}}}}\n")
        out.write("}\nset patch_rewires {\n")
        for owner, pin, net in rewires:
            out.write(f"    {{{{{tcl_name(owner)}}} {pin} {{{tcl_name(net)}}}}}\n")
        out.write("}\nset patch_flops {\n")
        for name, cell_name, data, output, sibling in flops:
            out.write(f"    {{{{{tcl_name(name)}}} {cell_name} {{{tcl_name(data)}}} {output} {{{tcl_name(sibling)}}}}}\n")
        out.write("}\nset patch_sweep {\n")
        for name in sweep:
            out.write(f"    {{{tcl_name(name)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"random patterns     {args.words * 64}, then {args.words * 64} around {len(seeds)} seeds\n")
        report.write(f"released netlist    {len(old.netlist.insts)} cells\n")
        report.write(f"new netlist         {len(new.netlist.insts)} cells\n")
        report.write(f"changed endpoints   {len(changed)} ({len(support_only)} seen by support only)\n")
        for (owner, pin), net in changed:
            report.write(f"    {owner}/{pin}\n")
        report.write(f"new registers       {len(added)}\n")
        for name, _, _, _, sibling in flops:
            report.write(f"    {name} (clock, scan enable and place of {sibling})\n")
        report.write(f"cells added         {len(patch_cells)}\n")
        for name, cell_name, connections in patch_cells:
            report.write(f"    {name} {cell_name} {' '.join(f'{pin}={net}' for pin, net in connections.items())}\n")
        report.write(f"cells swept         {len(sweep)}\n")
        for name in sweep:
            report.write(f"    {name}\n")
    print(open(args.report).read(), end="")


def tcl_name(name):
    return name


def support(design, net, cells, limit=3000):
    seen = set()
    leaves = set()
    stack = [net]
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.leaf:
            leaves.add(design.leaf[net][0])
            continue
        driver = design.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "assign":
            stack.append(driver[1])
            continue
        cell_name, pins = design.netlist.insts[driver[0]]
        stack += [pins[pin][0] for pin in cells[cell_name].inputs if pins.get(pin)]
    return leaves


def sweep_cells(design, cells, rewired, pins, reused):
    """Logic cells whose every load is a rewired pin or a swept cell, and
    whose outputs the patch does not read"""
    dropped_loads = set(rewired)
    outputs_of_block = set(port_bits(design.netlist, "output"))
    swept = []
    stack = [pins[key] for key in rewired]
    while stack:
        net = stack.pop()
        if any(load not in dropped_loads for load in design.loads.get(net, [])):
            continue
        if net in outputs_of_block or net in reused:
            continue
        driver = design.driver.get(net)
        if driver is None or driver[0] == "assign":
            continue
        name = driver[0]
        cell_name, connections = design.netlist.insts[name]
        cell = cells[cell_name]
        if cell.kind != "logic" or name in swept or name.startswith("clk"):
            continue
        outputs = [connections[pin][0] for pin in cell.outputs if connections.get(pin)]
        if any(output in reused or any(load not in dropped_loads for load in design.loads.get(output, []))
               for output in outputs):
            continue
        swept.append(name)
        for pin in cell.inputs:
            if connections.get(pin):
                dropped_loads.add((name, pin))
                stack.append(connections[pin][0])
    return swept


if __name__ == "__main__":
    sys.exit(main())
