#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_check.py  hand-off views against layout, netlist and kit
# ------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNER_VOLTAGES = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
CORNER_ORDER = ("SS", "TT", "FF")
ABOVE_M7 = ("V7", "M8", "V8", "M9", "V9", "Pad")
BLOCK_METALS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
PIN_LAYER = "M5"
SUPPLY_LAYER = "M7"
NORTH_PREFIXES = ("fetch_",)
MODE_PORT = "scan_en"
MODE_VALUES = {"func": "0", "shift": "1"}
MODEL_TOLERANCE = 0.05
SLACK_TOLERANCE = 0.001
TIMER_SECONDS = 900
ABOVE_M7_WORD = re.compile(r"(?<![\w$.\\])(" + "|".join(ABOVE_M7) + r")(?![\w$\[])")


class ReadError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, path, top):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        self.ports = {}
        self.widths = {}
        self.instances = []
        try:
            self.parse(tokens, top)
        except (IndexError, ValueError) as error:
            raise ReadError(f"{path}: unread netlist ({error})")

    def parse(self, tokens, top):
        position = 0
        while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
            position += 1
        if position >= len(tokens):
            raise ReadError(f"no module {top}")
        position = tokens.index(";", position) + 1
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "endmodule":
                return
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        raise ReadError(f"module {top} has no endmodule")

    def range_of(self, words):
        if words and words[0] == "[":
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                raise ReadError(f"unread range in '{' '.join(words)}'")
            return int(words[1]), int(words[3]), words[5:]
        return None, None, words

    def statement(self, words):
        if not words:
            return
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            msb, lsb, names = self.range_of(words[1:])
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                self.widths[name] = (msb, lsb)
                if kind != "wire":
                    for bit in bit_names(name, msb, lsb):
                        self.ports[bit] = kind
            return
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise ReadError(f"unread statement '{' '.join(words[:8])}'")
        master, name = words[0], words[1].lstrip("\\")
        pins = {}
        body = words[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise ReadError(f"unread connection in instance {name}")
            pin = body[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            pins[pin] = self.expression(body[position + 3:end - 1], name)
            position = end
        self.instances.append((master, name, pins))

    def expression(self, words, instance):
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                raise ReadError(f"unread concatenation in instance {instance}")
            nets = []
            part = []
            for word in words[1:-1] + [","]:
                if word == "," and part:
                    nets += self.expression(part, instance)
                    part = []
                elif word != ",":
                    part.append(word)
            return nets
        if re.match(r"\d+'", words[0]):
            return [None] * max(1, len(words))
        name = words[0].lstrip("\\")
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            return bit_names(name, int(words[2]), int(words[4]))
        if len(words) == 1:
            msb, lsb = self.widths.get(name, (None, None))
            return bit_names(name, msb, lsb)
        raise ReadError(f"unread net '{' '.join(words)}' in instance {instance}")


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lef_masters(paths):
    """Master name to its pin directions, clock pins and class."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"pins": {}, "clocks": set(), "block": False})
            elif words[0] == "CLASS" and master is not None and pin is None and words[1] == "BLOCK":
                master["block"] = True
            elif words[0] == "PIN" and master is not None:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[:2] == ["USE", "CLOCK"] and pin is not None:
                master["clocks"].add(pin)
            elif words[0] == "END" and len(words) > 1 and pin is not None and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                pin = None
    return masters


def read_abstract(path):
    """Size, pins with direction, use and shapes, and obstructed layers of a LEF abstract."""
    macro = None
    pins = {}
    obstructed = set()
    layers = set()
    size = None
    pin = None
    layer = None
    in_obs = False
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise ReadError(f"{path} holds more than one macro")
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
            layers.add(layer)
            if in_obs:
                obstructed.add(layer)
        elif words[0] == "RECT" and pin is not None:
            pin["shapes"].append((layer, *(float(value) for value in words[-4:])))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    if macro is None or size is None:
        raise ReadError(f"{path} has no macro with a size")
    return {"macro": macro, "size": size, "pins": pins, "obstructed": obstructed, "layers": layers}


def read_die(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text)
    if not units or not die:
        raise ReadError(f"{path} has no units or die area")
    x1, y1, x2, y2 = (float(value) / float(units.group(1)) for value in die.groups())
    return x2 - x1, y2 - y1


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    text = read_text(path)
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ReadError(f"{path}: unbalanced braces")
            position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}") and not (
                    end > position + 2 and end + 1 < len(tokens) and tokens[end + 1] in (":", "(")):
                end += 1
            stack[-1].attributes[token] = unquote(" ".join(tokens[position + 2:end]))
            position = end
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [unquote(word) for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
        else:
            raise ReadError(f"{path}: unread token '{token}' near token {position}")
    if len(stack) != 1:
        raise ReadError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ReadError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.name()] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.name()] = pin
    return pins


def table_values(group, kind):
    values = []
    for table in group.find(kind):
        for arguments in table.attributes.get("values", []):
            for row in arguments:
                values += [float(value) for value in row.split(",") if value.strip()]
    return values


def kit_conditions(path):
    """Name and voltage of the default operating conditions in a kit library's head."""
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt") as file:
            head = file.read(200000)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    default = re.search(r"default_operating_conditions\s*:\s*\"?([^\s;\"]+)", head)
    if not default:
        raise ReadError(f"{path} names no default operating conditions")
    group = re.search(r"operating_conditions\s*\(\s*\"?" + re.escape(default.group(1)) + r"\"?\s*\)\s*\{([^}]*)\}", head)
    voltage = re.search(r"voltage\s*:\s*([\d.]+)", group.group(1)) if group else None
    if not voltage:
        raise ReadError(f"{path} gives no voltage for {default.group(1)}")
    return default.group(1), float(voltage.group(1))


# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

def sdc_ports(path):
    text = read_text(path)
    clocks = set(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", text, re.M))
    held = set(re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?(\w+)\}?\]", text, re.M))
    if not clocks:
        raise ReadError(f"{path} creates no clock on a port")
    return clocks, held


# The commands of SDC 2.1 and the Tcl commands that it allows
SDC_COMMANDS = set("""
    all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock create_voltage_area
    current_design current_instance get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins
    get_ports group_path sdc_version set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
    set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_level_shifter_strategy
    set_level_shifter_threshold set_load set_logic_dc set_logic_one set_logic_zero set_max_area
    set_max_capacitance set_max_delay set_max_dynamic_power set_max_fanout set_max_leakage_power
    set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_porosity
    set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
    set_propagated_clock set_resistance set_sense set_timing_derate set_units set_voltage
    set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
    set list expr proc
""".split())

# Tcl's own commands, which every reader of SDC runs; file and process
# commands are left out, so that a file that reads others still fails
TCL_COMMANDS = set("""
    append apply array break catch concat continue dict error eval for foreach format global if incr info join
    lappend lassign lindex linsert llength lmap lrange lrepeat lreplace lreverse lsearch lset lsort namespace
    regexp regsub return scan split string subst switch unset uplevel upvar variable while
""".split())


class Word:
    def __init__(self, text, braced):
        self.text = text
        self.braced = braced
        self.commands = []
        self.variables = []


class TclReader:
    """Commands of a Tcl file as lists of words, with command substitutions and variables."""

    def __init__(self, text, where):
        self.text = text.replace("\\\n", " ")
        self.where = where
        self.position = 0

    def fail(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise ReadError(f"{self.where}, line {line}: {message}")

    def commands(self, closing=None):
        found = []
        words = []
        while True:
            self.skip(" \t\r")
            if self.position >= len(self.text):
                if closing:
                    self.fail(f"no closing '{closing}'")
                break
            character = self.text[self.position]
            if closing and character == closing:
                self.position += 1
                break
            if character in "\n;":
                self.position += 1
                if words:
                    found.append(words)
                    words = []
                continue
            if character == "#" and not words:
                while self.position < len(self.text) and self.text[self.position] != "\n":
                    self.position += 1
                continue
            words.append(self.word(closing))
        if words:
            found.append(words)
        return found

    def skip(self, characters):
        while self.position < len(self.text) and self.text[self.position] in characters:
            self.position += 1

    def word(self, closing):
        if self.text.startswith("{*}", self.position) and self.position + 3 < len(self.text) \
                and not self.text[self.position + 3].isspace():
            self.position += 3
        start = self.position
        if self.text[self.position] == "{":
            depth = 0
            while self.position < len(self.text):
                character = self.text[self.position]
                if character == "\\":
                    self.position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(character, 0)
                self.position += 1
                if depth == 0:
                    return Word(self.text[start + 1:self.position - 1], True)
            self.fail("no closing '}'")
        word = Word("", False)
        quoted = self.text[self.position] == '"'
        if quoted:
            self.position += 1
        while self.position < len(self.text):
            character = self.text[self.position]
            if quoted and character == '"':
                self.position += 1
                break
            if not quoted and (character in " \t\r\n;" or character == closing):
                break
            if character == "\\":
                self.position += 2
                continue
            if character == "[":
                self.position += 1
                word.commands += self.commands("]")
                continue
            if character == "$":
                name = re.match(r"\$(\{[^}]*\}|(?:::)?[A-Za-z_][\w:]*(?:\([^)]*\))?)", self.text[self.position:])
                if not name:
                    self.fail("unread variable")
                word.variables.append(re.sub(r"\(.*\)$", "", name.group(1).strip("{}")))
                self.position += len(name.group(0))
                continue
            self.position += 1
        word.text = self.text[start:self.position]
        return word


def read_sdc(path):
    return TclReader(read_text(path), path).commands()


def port_matches(pattern, ports):
    expression = re.compile("^" + re.escape(pattern).replace("\\*", ".*").replace("\\?", ".") + "$")
    return {port for port in ports if expression.match(port)}


def named_ports(words, ports, inputs, outputs):
    """Ports named by the get_ports, all_inputs and all_outputs calls among the words."""
    found = set()
    for word in words:
        for command in word.commands:
            name = command[0].text
            if name == "get_ports":
                for argument in command[1:]:
                    if not argument.text.startswith("-"):
                        for pattern in argument.text.split():
                            found |= port_matches(pattern, ports)
            elif name == "all_inputs":
                found |= inputs
            elif name == "all_outputs":
                found |= outputs
    return found


# ------------------------------------------------------------------
# Registered inputs
# ------------------------------------------------------------------

def registered_inputs(netlist, masters, clocks):
    """Input bits whose fan-out reaches a data pin of a register or macro through logic alone."""
    loads = {}
    outputs = []
    for index, (master_name, name, pins) in enumerate(netlist.instances):
        master = masters.get(master_name)
        if master is None:
            raise ReadError(f"instance {name} is a {master_name}, which no LEF defines")
        driven = []
        for pin, nets in pins.items():
            direction = master["pins"].get(pin)
            if direction is None:
                raise ReadError(f"instance {name}: {master_name} has no pin {pin}")
            for net in nets:
                if net is None:
                    continue
                if direction == "OUTPUT":
                    driven.append(net)
                else:
                    loads.setdefault(net, []).append((index, pin))
        outputs.append(driven)

    registered = set()
    for port, direction in netlist.ports.items():
        if direction != "input" or re.sub(r"\[\d+\]$", "", port) in clocks:
            continue
        seen = {port}
        frontier = [port]
        while frontier and port not in registered:
            net = frontier.pop()
            for index, pin in loads.get(net, []):
                master = masters[netlist.instances[index][0]]
                if master["block"] or master["clocks"]:
                    if pin not in master["clocks"]:
                        registered.add(port)
                        break
                    continue
                for driven in outputs[index]:
                    if driven not in seen:
                        seen.add(driven)
                        frontier.append(driven)
    return registered


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Findings:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, failure):
        if condition:
            self.passes += 1
        else:
            self.failures.append(failure)
            print(f"FAIL {failure}")
        return condition


def short_list(names, most=6):
    names = sorted(names)
    return ", ".join(names[:most]) + (f" and {len(names) - most} more" if len(names) > most else "")


def check_lef(findings, lef, die, ports, top):
    print(f"LEF: macro {lef['macro']}, {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, {len(lef['pins'])} pins")
    findings.check(lef["macro"] == top, f"LEF macro is {lef['macro']}, not {top}")
    width, height = lef["size"]
    findings.check(abs(width - die[0]) < 0.0005 and abs(height - die[1]) < 0.0005,
                   f"LEF size {width:.3f} x {height:.3f} um differs from the DEF die {die[0]:.3f} x {die[1]:.3f} um")

    above = sorted(set(ABOVE_M7) & lef["layers"])
    findings.check(not above, f"LEF names layers above M7: {', '.join(above)}")
    open_layers = [layer for layer in BLOCK_METALS if layer not in lef["obstructed"]]
    findings.check(not open_layers, f"LEF has no obstruction on {', '.join(open_layers)}")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    findings.check(not missing, f"LEF lacks the ports {short_list(missing)}")
    findings.check(not extra, f"LEF has pins that are no port: {short_list(extra)}")
    turned = [name for name in set(ports) & set(signals)
              if (signals[name]["direction"] or "").lower() != ports[name]]
    findings.check(not turned, f"LEF pins differ in direction from the netlist: {short_list(turned)}")

    off_layer = [name for name, pin in signals.items()
                 if not pin["shapes"] or any(shape[0] != PIN_LAYER for shape in pin["shapes"])]
    findings.check(not off_layer, f"LEF pins not on {PIN_LAYER} alone: {short_list(off_layer)}")
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            continue
        north = all(shape[4] >= height - 0.0005 for shape in pin["shapes"])
        south = all(shape[2] <= 0.0005 for shape in pin["shapes"])
        side = "north" if name.startswith(NORTH_PREFIXES) else "south"
        findings.check(north if side == "north" else south, f"LEF pin {name} is not on the {side} edge")

    findings.check(sorted(pin["use"] for pin in supplies.values()) == ["GROUND", "POWER"],
                   f"LEF supply pins are {short_list(supplies) or 'none'}, not one power and one ground")
    off_supply = [name for name, pin in supplies.items()
                  if not pin["shapes"] or any(shape[0] != SUPPLY_LAYER for shape in pin["shapes"])]
    findings.check(not off_supply, f"LEF supply pins not on {SUPPLY_LAYER} alone: {short_list(off_supply)}")


def check_liberty(findings, corner, library, kit, ports, registered, clocks, top):
    cells = library.find("cell")
    if not findings.check(len(cells) == 1 and cells[0].name() == top,
                          f"{corner} Liberty holds cells {short_list(cell.name() for cell in cells)}, not {top} alone"):
        return None
    cell = cells[0]
    kit_name, kit_voltage = kit
    expected = CORNER_VOLTAGES[corner]
    findings.check(abs(kit_voltage - expected) < 1e-6,
                   f"{corner} kit library {kit_name} is at {kit_voltage} V, not {expected} V")
    conditions = {group.name(): group for group in library.find("operating_conditions")}
    default = library.attributes.get("default_operating_conditions")
    print(f"{corner} Liberty: library {library.name()}, operating conditions {short_list(conditions) or 'none'}, "
          f"default {default}, {len(liberty_pins(cell))} pins")
    findings.check(default == kit_name and kit_name in conditions,
                   f"{corner} Liberty names operating conditions {default}, not the kit's {kit_name}")
    if kit_name in conditions:
        voltage = float(conditions[kit_name].attributes.get("voltage", "nan"))
        findings.check(abs(voltage - expected) < 1e-6, f"{corner} Liberty {kit_name} is at {voltage} V, not {expected} V")
    nominal = float(library.attributes.get("nom_voltage", "nan"))
    findings.check(abs(nominal - expected) < 1e-6, f"{corner} Liberty nom_voltage is {nominal} V, not {expected} V")

    pins = liberty_pins(cell)
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    findings.check(not missing, f"{corner} Liberty lacks the ports {short_list(missing)}")
    findings.check(not extra, f"{corner} Liberty has pins that are no port: {short_list(extra)}")
    turned = [name for name in set(ports) & set(pins) if pins[name].attributes.get("direction") != ports[name]]
    findings.check(not turned, f"{corner} Liberty pins differ in direction from the netlist: {short_list(turned)}")

    def arcs(name):
        return {(group.attributes.get("timing_type"), group.attributes.get("related_pin"))
                for group in pins[name].find("timing")} if name in pins else set()

    # Ports held by case analysis in one mode are timed in the other, so
    # every registered input needs its checks
    clock = sorted(clocks)[0]
    for kind in ("setup_rising", "hold_rising"):
        lacking = [port for port in sorted(registered) if (kind, clock) not in arcs(port)]
        findings.check(not lacking, f"{corner} Liberty has no {kind} arc to {clock} on registered inputs {short_list(lacking)}")
    outputs = [port for port, direction in ports.items() if direction == "output"]
    lacking = [port for port in outputs if ("rising_edge", clock) not in arcs(port)]
    findings.check(not lacking, f"{corner} Liberty has no clock-to-output arc on {short_list(lacking)}")

    insertion = [value for group in pins.get(clock, Group("", [])).find("timing")
                 if group.attributes.get("timing_type") == "max_clock_tree_path"
                 for value in table_values(group, "cell_rise")]
    to_output = [min(values) for port in outputs if port in pins
                 for group in pins[port].find("timing") if group.attributes.get("timing_type") == "rising_edge"
                 for values in [table_values(group, "cell_rise")] if values]
    findings.check(bool(insertion) and bool(to_output), f"{corner} Liberty has no clock insertion or clock-to-output table")
    return {"insertion": min(insertion) if insertion else None,
            "to_output": sum(to_output) / len(to_output) if to_output else None}


def script_words(words):
    """The braced words of a loop or branch that are scripts, not conditions or lists."""
    name = words[0].text
    if name in ("foreach", "lmap", "while", "for") and len(words) >= 3:
        return [words[-1]] if words[-1].braced else []
    if name != "if":
        return []
    bodies = []
    position = 2
    while position < len(words):
        if words[position].text == "then":
            position += 1
        if position < len(words) and words[position].braced:
            bodies.append(words[position])
        position += 1
        if position < len(words) and words[position].text == "elseif":
            position += 2
        elif position < len(words) and words[position].text == "else":
            position += 1
    return bodies


def check_sdc(findings, mode, corner, path, ports, clocks):
    commands = read_sdc(path)
    text = read_text(path)
    header = " ".join(line.lstrip("# ") for line in text.splitlines()[:12] if line.startswith("#"))
    title = f"{mode} {corner}"
    findings.check(re.search(r"Generated by \S+ from \S+ and the final database \S+", header),
                   f"{title} SDC is not labelled as generated, by which script and from which database")

    defined = set()
    assigned = set()
    called = []
    sourced = []
    used = []

    def walk(commands):
        for words in commands:
            name = words[0].text
            if name == "proc" and len(words) == 4:
                defined.add(words[1].text)
                assigned.update(argument.strip("{}").split()[0] for argument in words[2].text.split() if argument.strip("{}"))
                walk(TclReader(words[3].text, path).commands())
                continue
            if name == "set" and len(words) >= 2:
                assigned.add(words[1].text.lstrip(":"))
            if name in ("foreach", "lmap") and len(words) >= 4:
                for variables in words[1:-1:2]:
                    assigned.update(variables.text.split())
            for body in script_words(words):
                walk(TclReader(body.text, path).commands())
            if name == "source":
                sourced.append(" ".join(word.text for word in words[1:]))
            called.append(name)
            for word in words:
                used.extend(variable.lstrip(":") for variable in word.variables)
                walk(word.commands)

    walk(commands)
    unresolved = sorted({name for name in called
                         if name not in SDC_COMMANDS | TCL_COMMANDS and name not in defined} - {"source"})
    unset = sorted(set(used) - assigned)
    findings.check(not sourced, f"{title} SDC sources {', '.join(sourced)}")
    findings.check(not unresolved, f"{title} SDC calls commands it does not define: {short_list(unresolved)}")
    findings.check(not unset, f"{title} SDC uses variables it does not set: {short_list(unset)}")

    inputs = {port for port, direction in ports.items() if direction == "input"}
    outputs = {port for port, direction in ports.items() if direction == "output"}
    clock_ports = {port for port in inputs if re.sub(r"\[\d+\]$", "", port) in clocks}
    delays = {}
    created = set()
    held = {}
    derates = set()
    for words in commands:
        name = words[0].text
        flags = {word.text for word in words[1:] if word.text.startswith("-")}
        named = named_ports(words, ports, inputs, outputs)
        if name in ("set_input_delay", "set_output_delay"):
            for side in ("-max", "-min"):
                if side in flags or not flags & {"-max", "-min"}:
                    delays.setdefault((name, side), set()).update(named)
        elif name == "create_clock":
            created |= named
        elif name == "set_case_analysis" and len(words) >= 3:
            for port in named:
                held[port] = words[1].text
        elif name == "set_timing_derate" and not any(word.commands for word in words[1:]):
            for kind in ("-cell_delay", "-net_delay"):
                for side in ("-early", "-late"):
                    if kind in flags and side in flags:
                        derates.add((kind, side))

    findings.check(clock_ports <= created, f"{title} SDC creates no clock on {short_list(clock_ports - created)}")
    expected = MODE_VALUES.get(mode)
    findings.check(expected is not None and held.get(MODE_PORT) == expected,
                   f"{title} SDC does not hold {MODE_PORT} at {expected}")
    for kind in ("-cell_delay", "-net_delay"):
        for side in ("-early", "-late"):
            findings.check((kind, side) in derates, f"{title} SDC lacks the {side[1:]} derate on {kind[1:].replace('_', ' ')}s")
    for name, wanted, label in (("set_input_delay", inputs - clock_ports, "input"),
                                ("set_output_delay", outputs, "output")):
        for side in ("-max", "-min"):
            lacking = wanted - delays.get((name, side), set())
            findings.check(not lacking, f"{title} SDC has no {label} delay {side} on {short_list(lacking)}")
    print(f"{title} SDC: {len(commands)} commands, clocks on {', '.join(sorted(created)) or 'no port'}, "
          f"{MODE_PORT} held at {held.get(MODE_PORT, 'nothing')}")


def arc_tables(library):
    """Each timing group of the single cell, by pin, kind and related pin, with its table values."""
    cells = library.find("cell")
    arcs = {}
    for name, pin in liberty_pins(cells[0]).items() if len(cells) == 1 else ():
        for group in pin.find("timing"):
            key = (name, group.attributes.get("timing_type"), group.attributes.get("related_pin"),
                   group.attributes.get("sdf_cond"))
            tables = {table.kind: table_values(group, table.kind) for table in group.groups}
            arcs.setdefault(key, []).append(tables)
    return arcs


def check_mode_model(findings, corner, library, shift_library):
    handed = arc_tables(library)
    shift = arc_tables(shift_library)
    def label(key):
        return f"{key[0]} {key[1]}"

    lacking = {label(key) for key in shift if key not in handed}
    extra = {label(key) for key in handed if key not in shift}
    findings.check(bool(shift), f"{corner} model of the shift constraints has no arc")
    findings.check(not lacking, f"{corner} Liberty lacks arcs of the shift-constraint model: {short_list(lacking)}")
    findings.check(not extra, f"{corner} Liberty has arcs that the shift-constraint model lacks: {short_list(extra)}")
    largest, where = 0.0, None
    for key in sorted(set(handed) & set(shift), key=str):
        if len(handed[key]) != len(shift[key]):
            largest, where = float("inf"), key
            continue
        for ours, theirs in zip(handed[key], shift[key]):
            for kind in set(ours) | set(theirs):
                first, second = ours.get(kind, []), theirs.get(kind, [])
                if len(first) != len(second):
                    largest, where = float("inf"), key
                    continue
                for value, other in zip(first, second):
                    if abs(value - other) > largest:
                        largest, where = abs(value - other), key
    if largest == float("inf"):
        findings.check(False, f"{corner} Liberty differs from the shift-constraint model in the tables of {label(where)}")
        return
    print(f"{corner} Liberty against the shift-constraint model: {len(shift)} arcs, largest difference {largest:.2f} ps")
    findings.check(largest <= MODEL_TOLERANCE, f"{corner} Liberty differs from the shift-constraint model by "
                   f"{largest:.2f} ps at {label(where) if where else 'no arc'}")


def check_corner_order(findings, figures):
    for kind, label in (("insertion", "clock insertion"), ("to_output", "mean clock-to-output")):
        values = [(corner, figures[corner][kind]) for corner in CORNER_ORDER
                  if figures.get(corner) and figures[corner][kind] is not None]
        print(f"{label}: " + ", ".join(f"{corner} {value:.1f} ps" for corner, value in values))
        if len(values) != len(CORNER_ORDER):
            findings.check(False, f"{label} is missing at some corner")
            continue
        for (slower, slow), (faster, fast) in zip(values, values[1:]):
            findings.check(fast < slow, f"{label} at {faster} ({fast:.1f} ps) is not below {slower} ({slow:.1f} ps)")


def check_spef(findings, corner, path, ports, top):
    text = read_text(path)
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', text, re.M)
    findings.check(bool(design) and design.group(1) == top, f"{corner} SPEF is not of design {top}")
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    section = re.search(r"^\*PORTS\s*\n(.*?)(?=^\*[A-Z_]+\s*$|^\*D_NET)", text, re.M | re.S)
    listed = {line.split()[0] for line in section.group(1).splitlines() if line.strip()} if section else set()
    mapped = re.search(r"^\*NAME_MAP\s*\n(.*?)(?=^\*[A-Z])", text, re.M | re.S)
    mapping = dict(re.findall(r"^\*(\d+)\s+(\S+)", mapped.group(1), re.M)) if mapped else {}
    names = {mapping.get(name.lstrip("*"), name) for name in listed}
    findings.check(nets > 0, f"{corner} SPEF has no net")
    findings.check(names == set(ports), f"{corner} SPEF ports differ from the netlist's: "
                   f"{short_list((names - set(ports)) | (set(ports) - names))}")
    above = sorted({match.group(1) for match in ABOVE_M7_WORD.finditer(text)})
    findings.check(not above, f"{corner} SPEF names layers above M7: {', '.join(above)}")
    print(f"{corner} SPEF: {nets} nets, {len(names)} ports")


def read_port_slacks(path):
    """Database checksum and the slack of each (port, direction, check) in a file of port slacks."""
    text = read_text(path)
    database = re.search(r"^# Database sha256 (\S+)", text, re.M)
    if not database:
        raise ReadError(f"{path} names no database")
    slacks = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != 4 or words[1] not in ("input", "output") or words[2] not in ("setup", "hold"):
            raise ReadError(f"{path}, line {number}: unread line")
        try:
            slacks[tuple(words[:3])] = float(words[3])
        except ValueError:
            raise ReadError(f"{path}, line {number}: unread slack")
    if not slacks:
        raise ReadError(f"{path} holds no slack")
    return database.group(1), slacks


def time_sdc(timer, corner, path, work):
    """Port slacks of one constraint file at one corner, from the timer given to the check, or None."""
    work.mkdir(parents=True, exist_ok=True)
    figures = work / f"{path.stem}.tsv"
    log = work / f"{path.stem}.log"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_CORNER=corner, HANDOFF_SDC=str(path), HANDOFF_FIGURES=str(figures))
    try:
        with open(log, "w") as output:
            result = subprocess.run(timer, shell=True, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMER_SECONDS)
    except subprocess.TimeoutExpired:
        return None, log
    if result.returncode != 0 or not figures.is_file():
        return None, log
    return read_port_slacks(figures), log


def check_slacks(findings, mode, corner, path, committed, timed, log, guard):
    """The stand-alone file's port slacks against the committed constraints' less the guard at one corner."""
    title = f"{mode} {corner}"
    if not findings.check(timed is not None, f"{title} SDC could not be timed, see {log}"):
        return
    committed_database, reference = committed
    timed_database, slacks = timed
    header = re.search(r"^# Database sha256 (\S+)$", read_text(path), re.M)
    findings.check(header is not None and header.group(1) == committed_database == timed_database,
                   f"{title} SDC, its committed figures and its timing name different databases")
    unmatched = {" ".join(key) for key in set(reference) ^ set(slacks)}
    findings.check(not unmatched, f"{title} SDC and the committed constraints time different ports: "
                   f"{short_list(unmatched)}")
    for direction in ("input", "output"):
        for check in ("setup", "hold"):
            keys = [key for key in reference if key[1:] == (direction, check) and key in slacks]
            if not findings.check(bool(keys), f"{title} SDC times no {direction} for {check}"):
                continue
            kinder, port = max((slacks[key] - reference[key] + guard, key[0]) for key in keys)
            harsher = max(reference[key] - guard - slacks[key] for key in keys)
            print(f"{title} SDC {direction} {check}: worst slack {min(reference[key] for key in keys):.3f} committed, "
                  f"{min(slacks[key] for key in keys):.3f} stand-alone, {len(keys)} ports, against the committed "
                  f"less {guard:g} kinder by at most {max(kinder, 0.0):.3f}, harsher by at most {max(harsher, 0.0):.3f}")
            findings.check(kinder <= SLACK_TOLERANCE, f"{title} SDC reads {direction} {check} slack {kinder:.3f} ps "
                           f"kinder than the committed constraints less the {guard:g} ps guard, at {port}")


def check_views(views, arguments):
    findings = Findings()
    top = arguments.top
    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v"] + \
        [f"{top}_{corner}.{kind}" for corner in CORNER_ORDER for kind in ("lib", "spef")] + \
        [f"{top}_{mode}_{corner}.sdc" for mode in MODE_VALUES for corner in CORNER_ORDER]
    for name in expected:
        path = Path(views) / name
        findings.check(path.is_file() and path.stat().st_size > 0, f"{name} is missing or empty")
    if findings.failures:
        raise ReadError("views are missing")

    netlist = Netlist(Path(views) / f"{top}.v", top)
    ports = netlist.ports
    masters = read_lef_masters(arguments.lef)
    clocks, held = sdc_ports(arguments.sdc)
    registered = registered_inputs(netlist, masters, clocks)
    unregistered = [port for port, direction in ports.items()
                    if direction == "input" and port not in registered and re.sub(r"\[\d+\]$", "", port) not in clocks]
    print(f"netlist: {len(ports)} ports, {len(netlist.instances)} instances, {len(registered)} inputs reach a register, "
          f"clock {', '.join(sorted(clocks))}, held by case analysis {', '.join(sorted(held)) or 'none'}")
    findings.check(not unregistered, f"inputs that reach no register: {short_list(unregistered)}")

    check_lef(findings, read_abstract(Path(views) / f"{top}.lef"), read_die(arguments.def_file), ports, top)

    # Each stand-alone file is timed in a session of its own and held to the
    # committed constraints' port slacks at its corner
    for mode in MODE_VALUES:
        for corner in CORNER_ORDER:
            path = Path(views) / f"{top}_{mode}_{corner}.sdc"
            check_sdc(findings, mode, corner, path, ports, clocks)
            committed = read_port_slacks(Path(arguments.figures) / f"{top}_{mode}_{corner}.tsv")
            timed, log = time_sdc(arguments.timer, corner, path, Path(arguments.work) / "timing")
            check_slacks(findings, mode, corner, path, committed, timed, log, arguments.guard)

    kit = dict(item.split("=", 1) for item in arguments.kit_lib)
    shift = dict(item.split("=", 1) for item in arguments.shift_lib)
    figures = {}
    for corner in CORNER_ORDER:
        if corner not in kit or corner not in shift:
            raise ReadError(f"no kit library or shift-constraint model given for {corner}")
        library = read_liberty(Path(views) / f"{top}_{corner}.lib")
        figures[corner] = check_liberty(findings, corner, library, kit_conditions(kit[corner]), ports,
                                        registered, clocks, top)
        check_mode_model(findings, corner, library, read_liberty(shift[corner]))
        check_spef(findings, corner, Path(views) / f"{top}_{corner}.spef", ports, top)
    check_corner_order(findings, figures)
    return findings


# ------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------

def replace_once(text, pattern, replacement, what, count=1):
    changed, found = re.subn(pattern, replacement, text, count=count, flags=re.M | re.S)
    if not found:
        raise ReadError(f"cannot plant the fault '{what}': pattern not found")
    return changed


def pin_block(text, pin, edit, what):
    """The text with one pin group of a Liberty model changed by edit."""
    found = re.search(r'^\s*pin\("' + re.escape(pin) + r'"\).*?(?=^\s*(?:pin|bus)\()', text, re.M | re.S)
    if not found:
        raise ReadError(f"cannot plant the fault '{what}': pin {pin} not found")
    return text[:found.start()] + edit(found.group(0)) + text[found.end():]


def damage(views, work, top, shift, guard):
    """Copies of the views with known faults, the messages that must name them and the shift models to use."""
    work = Path(work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for path in Path(views).iterdir():
        if path.suffix != ".spef" and path.suffix != ".gds":
            shutil.copy(path, work / path.name)
        else:
            (work / path.name).symlink_to(path.resolve())

    lef = (work / f"{top}.lef").read_text()
    lef = replace_once(lef, r"^(\s*SIZE\s+)(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.27:.3f}",
                       "wider macro")
    lef = replace_once(lef, r"(PIN fetch_valid\b.*?LAYER )M5", r"\1M8", "fetch_valid on M8")
    lef = replace_once(lef, r"(PIN fetch_hit\b.*?RECT\s+\S+\s+)\S+(\s+\S+\s+)\S+", r"\g<1>0\g<2>0.084",
                       "fetch_hit moved to the south edge")
    lef = replace_once(lef, r"^\s*PIN rst_n\b.*?END rst_n\s*\n", "", "rst_n removed")
    lef = replace_once(lef, r"(PIN scan_en\b\s*DIRECTION )INPUT", r"\1OUTPUT", "scan_en turned")
    (work / f"{top}.lef").write_text(lef)

    liberty = (work / f"{top}_TT.lib").read_text()
    liberty = replace_once(liberty, r"PVT_0P7V_25C", "PVT_0P63V_100C", "TT named as SS", count=0)
    liberty = replace_once(liberty, r'^\s*pin\("update_valid"\).*?(?=^\s*(?:pin|bus)\()', "", "update_valid removed")
    liberty = replace_once(liberty, r'(pin\("redirect_valid"\).*?timing_type : )setup_rising', r"\1removal_rising",
                           "redirect_valid setup arc lost")
    (work / f"{top}_TT.lib").write_text(liberty)

    # A typical model that no longer matches the one of the shift constraints
    shifted = dict(shift)
    shifted["TT"] = str(work / f"{top}_shift_TT.lib")
    model = Path(shift["TT"]).read_text()
    model = pin_block(model, "scan_in[0]", lambda block: re.sub(r'values\("([\d.]+)',
                      lambda match: f'values("{float(match.group(1)) + 1:.2f}', block, count=1), "scan_in[0] moved")
    Path(shifted["TT"]).write_text(model)

    # The fast view built with the slow libraries loaded as well: slow arcs
    # under the fast corner's name
    slow = (work / f"{top}_SS.lib").read_text()
    fast = (work / f"{top}_FF.lib").read_text()
    head = re.search(r"^.*?(?=^\s*lu_table_template)", fast, re.M | re.S).group(0)
    body = re.search(r"^\s*lu_table_template.*", slow, re.M | re.S).group(0)
    (work / f"{top}_FF.lib").write_text(head + body)

    # The scan ports' arcs lost from the slow model
    liberty = (work / f"{top}_SS.lib").read_text()
    liberty = pin_block(liberty, "scan_en", lambda block: re.sub(r"^\s*timing\(\).*", "    }\n", block, flags=re.M | re.S),
                        "scan_en arcs removed")
    liberty = pin_block(liberty, "scan_in[3]", lambda block: block.replace("hold_rising", "removal_rising"),
                        "scan_in[3] hold arc lost")
    liberty = pin_block(liberty, "scan_out[5]", lambda block: block.replace("rising_edge", "falling_edge"),
                        "scan_out[5] clock-to-output lost")
    (work / f"{top}_SS.lib").write_text(liberty)

    spef = work / f"{top}_SS.spef"
    spef.unlink()
    with open(Path(views) / f"{top}_SS.spef") as source, open(spef, "w") as target:
        for line in source:
            target.write(line)
            if line.startswith("*DESIGN_FLOW"):
                target.write("// routed on M8\n")

    sdc = (work / f"{top}_func_SS.sdc").read_text()
    sdc = replace_once(sdc, r"^(current_design [^\n]*)$", r"\1\nsource /opt/signoff/sdc.tcl", "SDC procedures sourced")
    sdc = replace_once(sdc, r"Generated by", "Written by", "label lost")
    (work / f"{top}_func_SS.sdc").write_text(sdc)
    sdc = (work / f"{top}_shift_SS.sdc").read_text()
    sdc = replace_once(sdc, r"^set_case_analysis [^\n]*\n", "", "mode lost")
    sdc = replace_once(sdc, r"\brst_n\b ?", "", "rst_n unconstrained", count=0)
    sdc += "set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {scan_out[*]}]\n"
    (work / f"{top}_shift_SS.sdc").write_text(sdc)

    # A typical file whose north output max delay is 1 ps short of its guard
    sdc = (work / f"{top}_func_TT.sdc").read_text()
    sdc = replace_once(sdc, r"^(set_output_delay )(\S+)(?= -clock \S+ \S+ -max\b)",
                       lambda match: f"{match.group(1)}{float(match.group(2)) - 1:g}", "north output delay shortened")
    (work / f"{top}_func_TT.sdc").write_text(sdc)

    # A fast shift file written without the guard
    sdc = (work / f"{top}_shift_FF.sdc").read_text()
    unguarded = {"max": -guard, "min": guard}
    sdc = replace_once(sdc, r"^(set_(?:input|output)_delay )(\S+)(?=[^\n]* -(max|min)\b)",
                       lambda match: f"{match.group(1)}{float(match.group(2)) + unguarded[match.group(3)]:g}",
                       "guard left off", count=0)
    (work / f"{top}_shift_FF.sdc").write_text(sdc)

    faults = ["LEF size", "LEF names layers above M7: M8", "LEF pins not on M5 alone: fetch_valid",
              "LEF pin fetch_hit is not on the north edge", "LEF lacks the ports rst_n",
              "direction from the netlist: scan_en", "TT Liberty names operating conditions PVT_0P63V_100C",
              "TT Liberty lacks the ports update_valid", "no setup_rising arc to clk on registered inputs redirect_valid",
              "at FF", "SS SPEF names layers above M7: M8",
              "SS Liberty has no setup_rising arc to clk on registered inputs scan_en",
              "SS Liberty has no hold_rising arc to clk on registered inputs scan_en, scan_in[3]",
              "SS Liberty has no clock-to-output arc on scan_out[5]",
              "SS Liberty lacks arcs of the shift-constraint model: scan_en hold_rising, scan_en setup_rising",
              "TT Liberty differs from the shift-constraint model by 1.00 ps at scan_in[0]",
              "func SS SDC sources /opt/signoff/sdc.tcl", "func SS SDC is not labelled as generated",
              "shift SS SDC calls commands it does not define: at_mean_arrival",
              "shift SS SDC does not hold scan_en at 1", "shift SS SDC has no input delay -max on rst_n",
              "func TT SDC reads output setup slack 1.000 ps kinder than the committed constraints",
              f"shift FF SDC reads input setup slack {guard:.3f} ps kinder",
              f"shift FF SDC reads input hold slack {guard:.3f} ps kinder",
              f"shift FF SDC reads output setup slack {guard:.3f} ps kinder",
              f"shift FF SDC reads output hold slack {guard:.3f} ps kinder"]
    return work, faults, shifted


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--sdc", required=True, help="functional constraints, for clocks and held ports")
    parser.add_argument("--kit-lib", nargs="+", required=True, help="CORNER=PATH of a kit cell library per corner")
    parser.add_argument("--shift-lib", nargs="+", required=True,
                        help="CORNER=PATH of the model written from the shift constraints per corner")
    parser.add_argument("--figures", required=True,
                        help="folder of the committed constraints' port slacks, TOP_MODE_CORNER.tsv")
    parser.add_argument("--guard", type=float, required=True,
                        help="ps by which every port delay is moved to the harsh side, max later and min earlier")
    parser.add_argument("--timer", required=True,
                        help="command that writes the port slacks of HANDOFF_SDC at HANDOFF_CORNER to HANDOFF_FIGURES")
    parser.add_argument("--damaged", action="store_true", help="check damaged copies and expect every fault named")
    parser.add_argument("--work", required=True, help="folder for the timing runs and the damaged copies")
    arguments = parser.parse_args()

    try:
        if arguments.guard < 0:
            raise ReadError(f"a guard of {arguments.guard:g} ps would make the constraints kinder")
        if not arguments.damaged:
            findings = check_views(arguments.views, arguments)
        else:
            shift = dict(item.split("=", 1) for item in arguments.shift_lib)
            work, faults, shifted = damage(arguments.views, arguments.work, arguments.top, shift, arguments.guard)
            arguments.shift_lib = [f"{corner}={path}" for corner, path in shifted.items()]
            findings = check_views(work, arguments)
            missed = [fault for fault in faults if not any(fault in failure for failure in findings.failures)]
            for fault in missed:
                print(f"handoff_check: missed the planted fault '{fault}'")
            if not findings.failures or missed:
                print("handoff_check: FAIL, the check did not name every fault in the damaged views")
                return 1
            print(f"handoff_check: PASS, the damaged views failed with all {len(faults)} planted faults named")
            return 0
    except (ReadError, ValueError) as error:
        print(f"handoff_check: {error}")
        return 2

    print(f"handoff_check: {findings.passes} items passed, {len(findings.failures)} failed")
    if findings.failures:
        print("handoff_check: FAIL")
        return 1
    print("handoff_check: PASS")
    return 0


if __name__ == "__main__":
    status = main()
    print("1 passed, 0 failed" if status == 0 else "0 passed, 1 failed")
    sys.exit(status)
