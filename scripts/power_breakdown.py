#!/usr/bin/env python3
# usage: power_breakdown.py [--limits LIMITS_TOML] SIGNOFF_FOLDER LAYOUT_DEF
import collections
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
MACRO_TOLERANCE_UW = 0.1
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# cells that the layout added, by name, in the order tried
LAYOUT_CLASSES = [
    (r"clkbuf_|clkload", "clock tree buffers"),
    (r"scan_clock", "scan clock tree"),
    (r"scan_en_buf_|scan_select|scan_out_gate_", "scan enable and select"),
    (r"rebuffer\d", "repair buffers"),
    (r"remap\d", "timing repair remaps"),
    (r"hold\d", "hold buffers"),
    (r"(pointer|sync|scan_hop)_delay\d", "pointer, synchronizer and scan hop delays"),
    (r"(input|output|port_buffer)\d", "port buffers"),
    (r"load_slew\d", "slew repair buffers"),
    (r"spare_", "spares"),
]
PHYSICAL_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER_MASTERS = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
BUS_BIT = re.compile(r"\[\d+\]$")

# the enable that would gate each macro clock pin
CLOCK_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as source:
                return source.read()
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def mw(watts):
    return watts * 1e3


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def share(value):
    return f"{100 * value:.2f}%"


def table(headers, rows, title):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[index])] + [len(row[index]) for row in cells]) for index in range(len(headers))]

    def line(values):
        return "  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                         for index, (value, width) in enumerate(zip(values, widths))).rstrip()

    lines = [title, "", line(headers), line(["-" * width for width in widths])] + [line(row) for row in cells]
    return "\n".join(lines) + "\n"


# sign-off results
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: figure missing: {' '.join(missing)}")
    inputs = report.get("inputs") if isinstance(report.get("inputs"), dict) else {}
    return figures, inputs


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path).split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        fail(f"{path}: header is not {' '.join(TABLE_HEADER)}")
    instances = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{line_number}: {len(fields)} fields, not 6: {line[:120]}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{line_number}: unparsed number: {line[:120]}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{path}:{line_number}: total is not the sum of its parts: {line[:120]}")
        if fields[0] in instances:
            fail(f"{path}:{line_number}: instance {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for line_number, line in enumerate(read_text(path).split("\n"), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{line_number}: unparsed line: {line[:120]}")
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{line_number}: unparsed number: {line[:120]}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def liberty_paths(folder):
    path = os.path.join(folder, "power", "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    paths = re.findall(r'"([^"]+)"', match.group(1)) if match else []
    if not paths:
        fail(f"{path}: no library list")
    return paths


# Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False

    def direction(self, pin):
        return self.directions.get(BUS_BIT.sub("", pin))


# Only the pin directions and the kind of each cell are needed from the standard cells, so their libraries are
# scanned for a few keywords instead of parsed whole, which would take minutes.
def scan_cells(path, cells):
    token = re.compile(r'(?<![\w.])(cell|pin|bus|ff|latch)\s*\(([^)]*)\)'
                       r'|(?<![\w.])(direction|clock|clock_gating_integrated_cell)\s*:\s*"?(\w+)')
    cell = pin = None
    for match in token.finditer(read_text(path)):
        group, name, attribute, value = match.groups()
        name = (name or "").strip().strip('"')
        if group == "cell":
            cell = cells.setdefault(name, Cell(name))
            pin = None
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            pin = name
        elif group in ("ff", "latch"):
            cell.sequential = True
        elif attribute == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif pin is None:
            continue
        elif attribute == "direction":
            cell.directions[pin] = value
        elif attribute == "clock" and value == "true":
            cell.clock_pins.add(pin)
    if cell is None:
        fail(f"{path}: no cells")


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/|\\\n", " ", read_text(path), flags=re.S)
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|[-+]?\d[\w.+-]*|[(){}:;,]', text)
    position = 0

    def group():
        nonlocal position
        node = {"name": tokens[position], "args": [], "attributes": {}, "groups": []}
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                node["args"].append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
        if tokens[position] != "{":
            return node
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                node["attributes"][tokens[position]] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                node["groups"].append(group())
            else:
                fail(f"{path}: unparsed at {' '.join(tokens[position:position + 5])}")
        position += 1
        return node

    try:
        return group()
    except IndexError:
        fail(f"{path}: ends inside a group")


def when_probability(expression, duties):
    tokens = re.findall(r"[\w\[\]]+|[!()*&+|]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = disjunction()
            position += 1
            return value
        if token not in duties:
            fail(f"when condition {expression} names {token}, which has no activity")
        return duties[token]

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in "*&":
            position += 1
            value *= primary()
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            other = conjunction()
            value = value + other - value * other
        return value

    return disjunction()


class Macro:
    def __init__(self, path):
        library = parse_liberty(path)
        attributes = library["attributes"]
        capacitance = [node["args"] for node in library["groups"] if node["name"] == "capacitive_load_unit"]
        if (attributes.get("voltage_unit"), attributes.get("leakage_power_unit"), capacitance) != \
                ("1V", "1uW", [["1", "pf"]]):
            fail(f"{path}: units are not 1V, 1uW and 1pF, so energies are not in pJ")
        widths = {node["args"][0]: int(node["attributes"]["bit_width"])
                  for node in library["groups"] if node["name"] == "type"}
        cells = [node for node in library["groups"] if node["name"] == "cell"]
        if len(cells) != 1:
            fail(f"{path}: {len(cells)} cells, not 1")
        self.name = cells[0]["args"][0]
        self.leakage_w = float(cells[0]["attributes"]["cell_leakage_power"]) * 1e-6
        self.pins = {}
        for node in cells[0]["groups"]:
            if node["name"] not in ("pin", "bus"):
                continue
            name = node["args"][0]
            energies = []
            for power in (group for group in node["groups"] if group["name"] == "internal_power"):
                edges = []
                for edge in (group for group in power["groups"] if group["name"] in ("rise_power", "fall_power")):
                    values = [group["args"] for group in edge["groups"] if group["name"] == "values"]
                    if not values:
                        fail(f"{path}: {name} {edge['name']} without values")
                    numbers = [float(word) for text in values[0] for word in text.split(",")]
                    if max(numbers) - min(numbers) > 1e-9:
                        fail(f"{path}: {name} energy depends on the slew, which the breakdown does not know")
                    edges.append(numbers[0])
                if edges:
                    energies.append((sum(edges) / len(edges), power["attributes"].get("when")))
            width = None
            if node["name"] == "bus":
                width = widths.get(node["attributes"].get("bus_type"))
                if width is None:
                    fail(f"{path}: bus {name} has no width")
            self.pins[name] = {"width": width,
                               "direction": node["attributes"].get("direction"),
                               "clock": node["attributes"].get("clock") == "true", "energies": energies}

    def cell(self):
        cell = Cell(self.name)
        for pin, data in self.pins.items():
            cell.directions[pin] = data["direction"]
            if data["clock"]:
                cell.clock_pins.add(pin)
        return cell


# layout
def read_layout(path):
    components, ports, nets = {}, {}, {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    port = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*\+\s+DIRECTION\s+(\w+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = current = None
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        for line_number, line in enumerate(source, 1):
            if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = current = None
                continue
            stripped = line.lstrip()
            if section == "COMPONENTS" and stripped.startswith("-"):
                match = component.match(line)
                if not match:
                    fail(f"{path}:{line_number}: unparsed component: {line[:120]}")
                components[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "PINS" and stripped.startswith("-"):
                match = port.match(line)
                if not match:
                    fail(f"{path}:{line_number}: unparsed pin: {line[:120]}")
                ports[match.group(1).replace("\\", "")] = match.group(3)
            elif section == "NETS":
                if stripped.startswith("- "):
                    name, _, stripped = stripped[2:].partition(" ")
                    current = nets.setdefault(name.replace("\\", ""), [])
                elif current is None or not stripped.startswith("("):
                    current = None
                    continue
                for instance, pin in connection.findall(stripped.split("+", 1)[0]):
                    current.append((instance.replace("\\", ""), pin.replace("\\", "")))
                if "+" in stripped or stripped.rstrip().endswith(";"):
                    current = None
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return components, ports, nets


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Design:
    def __init__(self, folder, def_path, limits_path):
        self.folder, self.def_path = folder, def_path
        self.figures, inputs = read_report(folder)
        self.instances = read_instances(folder)
        self.activity = read_activity(folder)
        try:
            with open(limits_path, "rb") as source:
                self.estimates = tomllib.load(source)["power"]["macro_mw"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            fail(f"{limits_path}: no [power.macro_mw] table ({error})")
        self.limits_path = limits_path

        self.cells, self.macros = {}, {}
        for path in liberty_paths(folder):
            if os.path.basename(path).startswith("macro"):
                macro = Macro(path)
                self.macros[macro.name] = macro
                self.cells[macro.name] = macro.cell()
            else:
                scan_cells(path, self.cells)

        self.components, self.ports, self.nets = read_layout(def_path)
        self.digest = sha256(def_path)
        self.input_name = next((name for name, value in inputs.items() if value == self.digest), None)

        # the layout must be the one that the power check measured
        for name, (master, *_) in self.instances.items():
            if self.components.get(name) != master:
                fail(f"{def_path}: instance {name} is {self.components.get(name)}, the power table has {master}")
        if len(self.components) != len(self.instances):
            fail(f"{def_path}: {len(self.components)} components, the power table has {len(self.instances)}")
        unknown = sorted({master for master in self.components.values()
                          if master not in self.cells and not PHYSICAL_MASTERS.match(master)})
        if unknown:
            fail(f"no Liberty cell for {' '.join(unknown[:10])}")

        self.driver_of, self.loads_of, self.pin_net = {}, collections.defaultdict(list), collections.defaultdict(dict)
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver_of[net] = ("PIN", pin)
                    else:
                        self.loads_of[net].append(("PIN", pin))
                    continue
                master = self.components.get(instance)
                if master is None:
                    fail(f"{def_path}: net {net} names unknown instance {instance}")
                direction = self.cells[master].direction(pin)
                if direction is None:
                    fail(f"{def_path}: net {net} names pin {pin} that {master} does not have")
                self.pin_net[instance][pin] = net
                if direction == "output":
                    self.driver_of[net] = (instance, pin)
                else:
                    self.loads_of[net].append((instance, pin))

    def rate(self, instance, pin):
        found = self.activity.get(f"{instance}.{pin}")
        if found is None:
            if pin in self.pin_net.get(instance, {}):
                fail(f"no activity for {instance}/{pin}")
            return 0.0, 0.0
        return found

    def kind(self, instance):
        master = self.components[instance]
        if master in self.macros:
            return "macro"
        if master not in self.cells:
            return "physical"
        if self.cells[master].clock_gate:
            return "clock gate"
        if self.cells[master].sequential:
            return "sequential"
        return "combinational"

    def cell(self, instance):
        return self.cells[self.components[instance]]

    def output_nets(self, instance):
        cell = self.cell(instance)
        return [net for pin, net in self.pin_net[instance].items() if cell.direction(pin) == "output"]

    def power(self, instance):
        _, internal, switching, leakage = self.instances[instance]
        return internal + switching + leakage


# a. figures
def figures_section(design):
    figures, instances = design.figures, design.instances
    sums = [sum(value[index] for value in instances.values()) for index in (1, 2, 3)]
    counts = collections.Counter(master for master, *_ in instances.values() if master in design.macros)
    missing = sorted(set(counts) - set(design.estimates))
    if missing:
        fail(f"{design.limits_path}: no estimate for {' '.join(missing)}")
    locked = sum(counts[master] * float(design.estimates[master]) for master in counts)
    locked_text = " + ".join(f"{counts[master]} x {float(design.estimates[master]):g} ({master})"
                             for master in sorted(counts))
    source = f"the input {design.input_name} of the report" if design.input_name else "not an input of the report"
    text = [f"Power breakdown of {design.folder}\n",
            f"layout {design.def_path}, sha256 {design.digest[:12]}, {source}",
            f"workload {figures.get('workload_ns', 0) / 1e3:.3f} us\n"]
    rows = [[name, number(figures[name])] for name in FIGURES]
    rows += [[name, number(value)] for name, value in figures.items()
             if "power" in name and name not in FIGURES and isinstance(value, (int, float))]
    text.append(table(["figure", "mW"], rows, "Sign-off figures (report.json)"))
    text.append(f"{len(instances):,} instances: internal {number(mw(sums[0]))}, switching {number(mw(sums[1]))}, "
                f"leakage {number(mw(sums[2]))}, sum {number(mw(sum(sums)))} mW")
    text.append(f"locked macro estimates: {locked_text} = {number(locked)} mW\n")
    # how the figures are made up, shown and not judged
    parts = [
        ("instance table, internal", mw(sums[0]), figures["internal_power_mw"]),
        ("instance table, switching", mw(sums[1]), figures["switching_power_mw"]),
        ("instance table, leakage", mw(sums[2]), figures["leakage_power_mw"]),
        ("instance table + locked estimates", mw(sum(sums)) + locked, figures["power_mw"]),
        ("clock + sequential + combinational + macro", sum(figures[name] for name in FIGURES[4:]),
         figures["power_mw"]),
    ]
    rows = [[name, number(value), number(figure), f"{value - figure:+.3f}"] for name, value, figure in parts]
    text.append(table(["sum", "mW", "figure mW", "difference"], rows, "Figures and the instance table"))
    return "\n".join(text), []


# clock trees, traced from each clock port through buffers, inverters, muxes and ICGs to the clock pins
class ClockTrees:
    def __init__(self, design):
        path = os.path.join(design.folder, "activity", "run.log")
        self.roots = re.findall(r"^SIGNOFF clock (\S+) \S+ \d+$", read_text(path), re.M)
        if not self.roots:
            fail(f"{path}: the workload names no clock")
        missing = [port for port in self.roots if port not in design.ports]
        if missing:
            fail(f"{path}: clock {' '.join(missing)} is no port of the layout")
        self.domain_of = {}
        self.sinks = collections.defaultdict(list)
        self.stops = collections.defaultdict(set)
        self.others = collections.Counter()
        self.nets = set()
        for root in self.roots:
            if design.activity.get(root, (0.0, 0.0))[0] <= 0:
                fail(f"clock port {root} has no activity")
            stack = [(net, None) for net, connections in design.nets.items() if ("PIN", root) in connections]
            while stack:
                net, gate = stack.pop()
                if net in self.nets:
                    continue
                self.nets.add(net)
                for instance, pin in design.loads_of.get(net, []):
                    self.follow(design, root, instance, pin, gate, stack)

    def follow(self, design, root, instance, pin, gate, stack):
        if instance == "PIN":
            self.others[root] += 1
            return
        kind = design.kind(instance)
        cell = design.cell(instance)
        if kind in ("sequential", "macro"):
            if pin in cell.clock_pins:
                self.sinks[root].append((instance, pin, gate))
            else:
                self.others[root] += 1
            return
        if kind == "clock gate" and pin not in cell.clock_pins:
            self.others[root] += 1
            return
        if instance in self.domain_of:
            self.stops[root].add(instance)
            return

        # A mux passes on only the clock that its output toggles at, so the scan clock ends at the muxes in func mode.
        nets = design.output_nets(instance)
        if kind != "clock gate":
            entering = design.rate(instance, pin)[0]
            leaving = max((design.activity.get(f"{instance}.{name}", (0.0, 0.0))[0]
                           for name, net in design.pin_net[instance].items() if net in nets), default=0.0)
            if entering <= 0 or abs(leaving - entering) > 0.05 * entering:
                self.stops[root].add(instance)
                return
        self.domain_of[instance] = root
        for net in nets:
            stack.append((net, instance if kind == "clock gate" else gate))


# flop clock pins: the table gives a flop's internal power whole, so it is fitted for each master on the clock,
# output and D toggle rates, and the clock term is taken as the clock pin's share
class Flops:
    def __init__(self, design, trees):
        self.data = {}
        for root in trees.roots:
            for instance, pin, gate in trees.sinks[root]:
                if design.kind(instance) != "sequential":
                    continue
                cell = design.cell(instance)
                outputs = [name for name, direction in cell.directions.items() if direction == "output"]
                self.data[instance] = {
                    "root": root, "gate": gate, "clock": design.rate(instance, pin)[0],
                    "q": max((design.rate(instance, name)[0] for name in outputs), default=0.0),
                    "d": design.rate(instance, "D")[0] if "D" in cell.directions else 0.0,
                    "root_rate": design.activity[root][0]}
        by_master = collections.defaultdict(list)
        for instance, data in self.data.items():
            by_master[design.components[instance]].append(
                ((data["clock"], data["q"], data["d"]), design.instances[instance][1]))
        pooled = least_squares([row for rows in by_master.values() for row in rows])
        if pooled is None:
            fail("the flops' internal power cannot be fitted")
        fits = {}
        for master, rows in by_master.items():
            fit = least_squares(rows) if len(rows) >= 20 else None
            fits[master] = fit if fit and fit[0] > 0 else pooled
        residual = whole = 0.0
        for instance, data in self.data.items():
            coefficients = fits[design.components[instance]]
            data["clock_pin_w"] = coefficients[0] * data["clock"]
            residual += abs(sum(c * x for c, x in zip(coefficients, (data["clock"], data["q"], data["d"])))
                            - design.instances[instance][1])
            whole += design.instances[instance][1]
        self.residual = residual / whole
        self.summary = ", ".join(f"{master} {fits[master][0] * 1e15:.3f} fJ ({len(by_master[master]):,} flops)"
                                 for master in sorted(by_master, key=lambda master: -len(by_master[master]))[:4])


def least_squares(rows):
    size = len(rows[0][0]) if rows else 0
    matrix = [[sum(x[i] * x[j] for x, _ in rows) for j in range(size)] for i in range(size)]
    vector = [sum(x[i] * y for x, y in rows) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-30:
            return None
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[index] / matrix[index][index] for index in range(size)] if size else None


# b. units
def layout_class(name, master):
    if PHYSICAL_MASTERS.match(master):
        return "fillers and taps"
    if "." in name or SYNTHESIS_NAME.match(name):
        return None
    for pattern, label in LAYOUT_CLASSES:
        if re.match(pattern, name):
            return label
    return "other layout cells"


# Synthesis names the cells of the flat netlist by number. Each takes the unit that most of its loads belong to,
# working back from the registers, or failing that the unit of its drivers.
def assign_units(design, trees):
    unit_of = {name: name.split(".", 1)[0] for name in design.components if "." in name}
    pending = [name for name, master in design.components.items() if name not in unit_of
               and not PHYSICAL_MASTERS.match(master) and name not in trees.domain_of]
    pending_set = set(pending)
    fanout, waiting, users = {}, {}, collections.defaultdict(list)
    for name in pending:
        fanout[name] = [load for net in design.output_nets(name) if net not in trees.nets
                        for load, _ in design.loads_of.get(net, []) if load != "PIN"]
        waiting[name] = sum(1 for load in fanout[name] if load in pending_set)
        for load in fanout[name]:
            if load in pending_set:
                users[load].append(name)
    ready = [name for name in pending if waiting[name] == 0]
    while ready:
        name = ready.pop()
        votes = collections.Counter(unit_of[load] for load in fanout[name] if load in unit_of)
        if votes:
            unit_of[name] = max(votes, key=lambda unit: (votes[unit], unit))
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    changed = True
    while changed:
        changed = False
        for name in pending:
            if name in unit_of:
                continue
            votes = collections.Counter(unit_of[driver] for driver, _ in
                                        (design.driver_of.get(net, (None, None)) for net in
                                         design.pin_net[name].values() if net not in trees.nets)
                                        if driver in unit_of)
            if votes:
                unit_of[name] = max(votes, key=lambda unit: (votes[unit], unit))
                changed = True
    return unit_of


def units_section(design, unit_of):
    power = collections.defaultdict(collections.Counter)
    cells = collections.defaultdict(collections.Counter)
    other = collections.Counter()
    for name, (master, *_) in design.instances.items():
        label = layout_class(name, master)
        if label == "other layout cells":
            other[re.sub(r"\d+", "N", name)] += 1
        label = label or unit_of.get(name, "not assigned")
        power[label][design.kind(name)] += design.power(name)
        power[label]["total"] += design.power(name)
        cells[label]["cells"] += 1
        if SYNTHESIS_NAME.match(name):
            cells[label]["by net"] += 1
            power[label]["by net"] += design.power(name)
    layout_labels = {label for _, label in LAYOUT_CLASSES} | {"fillers and taps", "other layout cells"}
    rows = []
    for layout in (False, True):
        for label in sorted((label for label in power if (label in layout_labels) == layout),
                            key=lambda label: -power[label]["total"]):
            values = power[label]
            rows.append([label, f"{cells[label]['cells']:,}", f"{cells[label]['by net']:,}",
                         number(mw(values["by net"]))]
                        + [number(mw(values[kind])) for kind in ("sequential", "clock gate", "combinational", "macro")]
                        + [number(mw(values["total"]))])
    rows.append(["all instances", f"{len(design.instances):,}", "", "", "", "", "", "",
                 number(mw(sum(values["total"] for values in power.values())))])
    text = [table(["unit or class", "cells", "by net", "by net mW", "sequential", "ICGs", "combinational", "macros",
                   "total mW"], rows, "Power by unit and class of layout cells (mW, instance table)")]
    text.append("Cells named by number in synthesis ('by net') are counted in the unit that most of their loads "
                "belong to, or failing that in the unit of their drivers.")
    if other:
        text.append("other layout cells: " + ", ".join(f"{stem} ({count})" for stem, count in other.most_common()))
    return "\n".join(text) + "\n"


# c. macros
def macros_section(design, trees):
    rows, by_master, checks = [], collections.defaultdict(collections.Counter), []
    for name in sorted(name for name, value in design.instances.items() if value[0] in design.macros):
        master, internal, switching, leakage = design.instances[name]
        macro = design.macros[master]
        duties = {pin: design.rate(name, pin)[1] for pin, data in macro.pins.items() if data["width"] is None}
        powers = {}
        for pin, data in macro.pins.items():
            bits = [pin] if data["width"] is None else [f"{pin}[{bit}]" for bit in range(data["width"])]
            powers[pin] = sum(energy * 1e-12 * (when_probability(when, duties) if when else 1.0)
                              * design.rate(name, bit)[0] for bit in bits for energy, when in data["energies"])
        clocks = [pin for pin, data in macro.pins.items() if data["clock"]]
        scalars = [pin for pin, data in macro.pins.items() if not data["clock"] and data["width"] is None]
        buses = [pin for pin, data in macro.pins.items() if data["width"] is not None]
        for pin in macro.pins:
            by_master[master][pin] += powers[pin]
        for pin in clocks:
            if CLOCK_ENABLES.get(pin) not in duties:
                fail(f"{master}: no enable known for clock pin {pin}")
            by_master[master][pin + " duty"] += duties[CLOCK_ENABLES[pin]]
            by_master[master][pin + " gated"] += powers[pin] * duties[CLOCK_ENABLES[pin]]
        by_master[master]["leakage"] += leakage
        by_master[master]["output nets"] += switching
        by_master[master]["count"] += 1
        by_master[master]["table"] += internal + switching + leakage
        scalar_w = sum(powers[pin] for pin in scalars)
        bus_w = sum(powers[pin] for pin in buses)
        difference = sum(powers[pin] for pin in clocks) + scalar_w + macro.leakage_w - internal - leakage
        checks.append((name, difference, bus_w))
        rows.append([name, master] + [f"{pin} {number(mw(powers[pin]))}" for pin in clocks] + [""] * (2 - len(clocks))
                    + [number(mw(scalar_w) * 1e3, 2), number(mw(bus_w) * 1e3, 2), number(mw(leakage)),
                       number(mw(switching) * 1e3, 2), number(mw(internal + switching + leakage)),
                       f"{mw(difference) * 1e3:+.4f}"])
    text = [table(["macro", "master", "clock pin mW", "clock pin mW", "enables uW", "buses uW", "leakage mW",
                   "output nets uW", "table mW", "difference uW"], rows,
                  "Macros by pin (toggle rate of the pin times the Liberty energy of an edge)")]

    energies = [f"{master}/{pin} {', '.join(f'{energy:g}' for energy, _ in data['energies'])} pJ"
                for master, macro in sorted(design.macros.items()) for pin, data in macro.pins.items()
                if data["clock"]]
    core_rate = max(design.activity[root][0] for root in trees.roots)
    text.append("clock pin energy an edge in the views: " + ", ".join(energies))
    text.append(f"at the core clock's {core_rate:.5g} edges/s, 1.345 pJ an edge is "
                f"{number(mw(1.345e-12 * core_rate))} mW a pin\n")

    rows = []
    clock_total = gated_total = 0.0
    for master in sorted(by_master):
        values, macro = by_master[master], design.macros[master]
        count = values["count"]
        for pin, data in macro.pins.items():
            if not data["energies"]:
                continue
            row = [master, pin + (" (bus, not in the table)" if data["width"] else ""), count,
                   number(mw(values[pin]), 4), "", "", ""]
            if data["clock"]:
                row[4:] = [CLOCK_ENABLES[pin], share(values[pin + " duty"] / count),
                           number(mw(values[pin + " gated"]), 4)]
                clock_total += values[pin]
                gated_total += values[pin + " gated"]
            rows.append(row)
        for key in ("leakage", "output nets", "table"):
            rows.append([master, key, count, number(mw(values[key]), 4), "", "", ""])
    rows.append(["all macros", "clock pins", sum(values["count"] for values in by_master.values()),
                 number(mw(clock_total), 4), "", "", number(mw(gated_total), 4)])
    rows.append(["all macros", "table", "", number(mw(sum(values["table"] for values in by_master.values())), 4),
                 "", "", ""])
    text.append(table(["master", "pin", "macros", "mW", "enable", "high", "gated mW"], rows,
                      "Macros by master and pin ('gated': the clock pin's power times the share of time in which "
                      "its enable is high)"))
    worst = max(checks, key=lambda item: abs(item[1]))
    text.append(f"The clock pins, the single-bit inputs and the leakage in the views give each macro's internal and "
                f"leakage power in the table within {abs(mw(worst[1])) * 1e3:.4f} uW (largest at {worst[0]}). The "
                f"table leaves out the internal power that the views give the bus inputs (address and data bits), "
                f"{number(mw(sum(item[2] for item in checks)))} mW in all. A macro's switching power in the table is "
                "that of the output nets that it drives, because its output pins carry no internal power.")
    bad = []
    if abs(mw(worst[1])) * 1e3 > MACRO_TOLERANCE_UW:
        bad.append(f"macro pins against the table, {mw(worst[1]) * 1e3:+.4f} uW at {worst[0]}")
    return "\n".join(text) + "\n", bad


# d. clock trees
def clocks_section(design, trees, flops):
    groups = collections.defaultdict(collections.Counter)
    for instance, root in trees.domain_of.items():
        master, internal, switching, leakage = design.instances[instance]
        if design.kind(instance) == "clock gate":
            group = "ICGs"
        elif BUFFER_MASTERS.match(master):
            group = "buffers"
        else:
            group = "muxes"
        groups[root][group + " count"] += 1
        groups[root][group] += internal + leakage
        groups[root]["nets"] += switching
    rows, tree_total = [], 0.0
    for root in trees.roots:
        values = groups[root]
        tree = sum(values[key] for key in ("buffers", "muxes", "ICGs", "nets"))
        tree_total += tree
        root_flops = [data for data in flops.data.values() if data["root"] == root]
        flop_pins = sum(data["clock_pin_w"] for data in root_flops)
        macro_pins = [(instance, pin) for instance, pin, _ in trees.sinks[root] if design.kind(instance) == "macro"]
        macro_w = sum(design.rate(instance, pin)[0] * energy * 1e-12 for instance, pin in macro_pins
                      for energy, _ in design.macros[design.components[instance]].pins[pin]["energies"])
        rows.append([root] + [item for group in ("buffers", "muxes", "ICGs")
                              for item in (f"{values[group + ' count']:,}", number(mw(values[group])))]
                    + [number(mw(values["nets"])), number(mw(tree)),
                       f"{len(root_flops):,} ({sum(1 for data in root_flops if data['gate']):,})",
                       number(mw(flop_pins)), f"{len(macro_pins)}", number(mw(macro_w)),
                       number(mw(tree + flop_pins + macro_w))])
    text = [table(["clock", "buffers", "mW", "muxes", "mW", "ICGs", "mW", "nets mW", "tree mW", "flops (on ICG)",
                   "flop pins mW", "macro pins", "mW", "total mW"], rows,
                  "Clock trees in func mode (cells: internal and leakage power; nets: switching power of the nets "
                  "that the tree's cells drive)")]
    text.append(f"tree cells and nets of all clocks: {number(mw(tree_total))} mW, clock_power_mw "
                f"{number(design.figures['clock_power_mw'])} mW. The nets from the clock ports to the first cell "
                "have no driving instance in the table.")
    for root in trees.roots:
        if trees.stops[root]:
            text.append(f"{root} ends at {len(trees.stops[root])} cells that another clock drives or whose output "
                        f"toggles at another rate: {', '.join(sorted(trees.stops[root])[:6])}")
        if trees.others[root]:
            text.append(f"{root} reaches {trees.others[root]} pins that are neither clock pins nor tree cells")
    text.append(f"Flop clock pins are estimates. A flop's internal power in the table is fitted for each master as "
                f"a x clock pin rate + b x output rate + c x D rate, and a x clock pin rate is counted. The fit leaves "
                f"{share(flops.residual)} of the flops' internal power unexplained (sum of magnitudes). Energy an "
                f"edge at the clock pin: {flops.summary}.")
    return "\n".join(text) + "\n"


# e. registers by block, and whether they are clocked while idle
def block_of(name):
    parts = name.split(".")
    if len(parts) > 2 and re.match(r"[ug]_", parts[1]):
        return parts[0] + "." + BUS_BIT.sub("", parts[1])
    return parts[0]


def reaches_port(design, net, backward, depth=6):
    if net is None or depth == 0:
        return False
    if backward:
        driver = design.driver_of.get(net, (None, None))[0]
        if driver == "PIN":
            return True
        if driver is None or not BUFFER_MASTERS.match(design.components[driver]):
            return False
        return reaches_port(design, design.pin_net[driver].get("A"), True, depth - 1)
    loads = design.loads_of.get(net, [])
    return any(load == "PIN" for load, _ in loads) or any(
        reaches_port(design, design.pin_net[load].get("Y"), False, depth - 1) for load, _ in loads
        if load != "PIN" and BUFFER_MASTERS.match(design.components[load]))


def is_port_register(design, instance):
    cell = design.cell(instance)
    return any((pin == "D" and reaches_port(design, net, True))
               or (cell.direction(pin) == "output" and reaches_port(design, net, False))
               for pin, net in design.pin_net[instance].items())


def blocks_section(design, trees, flops):
    leaf = collections.Counter()
    for instance in trees.domain_of:
        if design.kind(instance) == "clock gate":
            continue
        loads = [load for net in design.output_nets(instance) for load, _ in design.loads_of.get(net, [])
                 if load in flops.data]
        for load in loads:
            leaf[load] += design.power(instance) / len(loads)
    blocks = collections.defaultdict(list)
    for instance in flops.data:
        if "." in instance:
            blocks[block_of(instance)].append(instance)
    gates = collections.defaultdict(list)
    for instance in trees.domain_of:
        gated = [flop for flop, data in flops.data.items() if data["gate"] == instance and "." in flop]
        if gated:
            owner = collections.Counter(block_of(flop) for flop in gated).most_common(1)[0][0]
            gates[owner].append(design.rate(instance, "GCLK")[0] / max(design.rate(instance, "CLK")[0], 1.0))

    def clock_w(members):
        return sum(flops.data[flop]["clock_pin_w"] + leaf[flop] for flop in members)

    def cycles(flop):
        return 2 * flops.data[flop]["q"] / flops.data[flop]["root_rate"]

    rows = []
    for name in sorted(blocks, key=lambda name: -clock_w(blocks[name])):
        members = blocks[name]
        ungated = [flop for flop in members if not flops.data[flop]["gate"]]
        port = [flop for flop in ungated if is_port_register(design, flop)]
        free = [flop for flop in ungated if flop not in port]
        busy = max(cycles(flop) for flop in members)
        clocked = sum(flops.data[flop]["clock"] / flops.data[flop]["root_rate"] for flop in members) / len(members)
        rows.append([name, flops.data[members[0]]["root"], f"{len(members):,}", f"{len(members) - len(ungated):,}",
                     f"{len(port):,}", share(clocked),
                     share(sum(gates[name]) / len(gates[name])) if gates[name] else "",
                     share(sum(cycles(flop) for flop in members) / len(members)), share(busy),
                     share(sum(cycles(flop) for flop in free) / len(free)) if free else "",
                     number(mw(clock_w(members))), number(mw(clock_w(free))),
                     number(mw(max(0.0, clock_w(free) * (1 - busy))))])
    text = [table(["block", "clock", "flops", "on ICG", "port regs", "clocked", "ICG open", "Q toggles",
                   "busiest flop", "free Q toggles", "clock mW", "free mW", "gating saves <= mW"], rows,
                  "Registers by block and how often they are clocked and toggle")]
    text.append("Shares are of the cycles of the block's clock. 'clocked' is the mean edge rate at the flops' clock "
                "pins, 'ICG open' the mean share of cycles that the block's ICGs pass, 'Q toggles' the mean output "
                "toggle rate and 'busiest flop' the largest. 'free' flops are on no ICG and are not port registers "
                "(D from an input or Q to an output through buffers alone). 'clock mW' is the flops' fitted clock "
                "pin power with their share of the tree cell that drives them. The bound on a saving takes the "
                "busiest flop's share as the least share of cycles in which the block works.")
    return "\n".join(text) + "\n"


def main():
    arguments = sys.argv[1:]
    limits_path = "signoff/sl_resync.limits.toml"
    if arguments[:1] == ["--limits"] and len(arguments) > 1:
        limits_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        fail("usage: power_breakdown.py [--limits LIMITS_TOML] SIGNOFF_FOLDER LAYOUT_DEF")
    design = Design(arguments[0], arguments[1], limits_path)

    figures_text, bad = figures_section(design)
    trees = ClockTrees(design)
    flops = Flops(design, trees)
    unit_of = assign_units(design, trees)
    macros_text, macro_bad = macros_section(design, trees)
    sections = [figures_text, units_section(design, unit_of), macros_text, clocks_section(design, trees, flops),
                blocks_section(design, trees, flops)]
    sys.stdout.write("\n\n".join(sections))
    if bad + macro_bad:
        fail("out of tolerance: " + "; ".join(bad + macro_bad))


if __name__ == "__main__":
    main()
