#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SLICE_UTILIZATION_TARGET = 56.0
SLICE_UTILIZATION_MAX = 70.0
CHANNEL_MAX_UM = 10.0
DIE_RATIO_TARGET = 1.6
DIE_RATIO_TOLERANCE = 0.10
SLICES = 6
LANES = 4
# the ECO revision moves this port's buses to the upper half of the east edge
ECO_PORT = 5

PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ANTENNACELL"}


class Unevaluable(Exception):
    pass


# settings of the flow

class FlowSettings:
    def __init__(self, root):
        self.root = Path(root)
        self.texts = {}

    def text(self, relative):
        if relative not in self.texts:
            path = self.root / relative
            if not path.is_file():
                raise Unevaluable(f"{relative} is missing")
            self.texts[relative] = path.read_text().replace("\\\n", " ")
        return self.texts[relative]

    def search(self, relative, pattern, what):
        match = re.search(pattern, self.text(relative), re.M)
        if not match:
            raise Unevaluable(f"no {what} in {relative}")
        return match.groups()

    def tcl(self, relative, name):
        return self.search(relative, rf"^\s*set\s+{name}\s+([^\s\[\]{{}}$]+)\s*$", f"'set {name}'")[0]

    def tcl_number(self, relative, name):
        value = self.tcl(relative, name)
        try:
            return float(value)
        except ValueError:
            raise Unevaluable(f"{name} in {relative} is not a number: {value}")

    def make(self, relative, name):
        return self.search(relative, rf"^\s*{name}\s*[?:]?=\s*(\S.*?)\s*$", f"'{name} ='")[0]

    def make_number(self, relative, name):
        value = self.make(relative, name)
        try:
            return float(value)
        except ValueError:
            raise Unevaluable(f"{name} in {relative} is not a number: {value}")

    def limits(self, level):
        path = self.root / "signoff" / f"{level}.limits.toml"
        if not path.is_file():
            raise Unevaluable(f"signoff/{level}.limits.toml is missing")
        with open(path, "rb") as source:
            return tomllib.load(source)


def kit_lefs(root):
    try:
        result = subprocess.run(["tclsh", "flow/common.tcl", "lef"], cwd=root, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unevaluable(f"cannot list the kit's LEFs: {error}")
    if result.returncode != 0 or not result.stdout.split():
        raise Unevaluable(f"tclsh flow/common.tcl lef failed: {result.stderr.strip()[:200]}")
    return result.stdout.split()


def lef_list(args, settings):
    lefs = list(args.lef or kit_lefs(settings.root))
    if args.level == "rockwood":
        lefs.append(args.slice_lef or slice_view_lef(settings))
    return lefs


def slice_view_lef(settings):
    views = settings.make("flow/rockwood.mk", "TOP_SLICE_VIEWS")
    build = settings.make("flow/port_slice.mk", "SLICE_BUILD")
    return str(settings.root / views.replace("$(SLICE_BUILD)", build) / "port_slice.lef")


# lef

class LefPin:
    def __init__(self, direction, use, rects):
        self.direction = direction
        self.use = use
        self.rects = rects


class LefMacro:
    def __init__(self, name, kind, subclass, width, height, pins):
        self.name = name
        self.kind = kind
        self.subclass = subclass
        self.width = width
        self.height = height
        self.pins = pins

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin.direction == direction and pin.use not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.layers = []
        self.via_layers = {}
        self.macros = {}
        self.sites = {}

    def layer_rank(self, name):
        if name not in self.layers:
            raise Unevaluable(f"layer {name} is not a routing layer of the technology LEF")
        return self.layers.index(name)

    def macro(self, name):
        if name not in self.macros:
            raise Unevaluable(f"master {name} is in no LEF given")
        return self.macros[name]


def read_lefs(paths, dbu):
    library = Library()
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unevaluable(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M):
                if match.group(1) not in library.layers:
                    library.layers.append(match.group(1))
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            library.via_layers[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                library.sites[match.group(1)] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            library.macros[match.group(1)] = parse_macro(match.group(1), match.group(2), dbu)
    if not library.macros:
        raise Unevaluable("no MACRO in the LEFs given")
    return library


def parse_macro(name, body, dbu):
    kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not kind or not size:
        raise Unevaluable(f"LEF macro {name} has no CLASS or SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", match.group(2), re.M)
        use = re.search(r"^\s*USE\s+(\w+)", match.group(2), re.M)
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[-4:])
                rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[match.group(1)] = LefPin(direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL", rects)
    return LefMacro(name, kind.group(1), kind.group(2) or "", round(float(size.group(1)) * dbu),
                    round(float(size.group(2)) * dbu), pins)


# def

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Port:
    __slots__ = ("name", "net", "direction", "use", "rects", "placed")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rects = []
        self.placed = False


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.sections = set()
        self.problems = defaultdict(list)
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_use = {}
        self.net_layers = {}
        self.blockages = []
        self.via_layers = {}
        self.rows = []

    def need(self, *sections):
        for section in sections:
            if section not in self.sections:
                raise Unevaluable(f"the DEF has no {section} section")
            if self.problems[section]:
                raise Unevaluable(f"{len(self.problems[section])} unparsed {section} statements, "
                                  f"first: {self.problems[section][0][:80]}")


ORIENT_POINT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def transform_rect(rect, orient, width, height, x, y):
    # lef rectangle of a master into the design, with the placed bounding box at (x, y)
    turn = ORIENT_POINT[orient]
    corners = [turn(width, 0), turn(0, height), turn(width, height), turn(0, 0)]
    shift_x = x - min(point[0] for point in corners)
    shift_y = y - min(point[1] for point in corners)
    a = turn(rect[0], rect[1])
    b = turn(rect[2], rect[3])
    return (min(a[0], b[0]) + shift_x, min(a[1], b[1]) + shift_y,
            max(a[0], b[0]) + shift_x, max(a[1], b[1]) + shift_y)


def statements(lines):
    words = []
    for line in lines:
        if ";" not in line:
            words.extend(line.split())
            continue
        for word in line.split():
            words.append(word)
            if word == ";":
                yield words
                words = []
    if words:
        yield words


def read_def(path):
    design = Design()
    try:
        source = open(path)
    except OSError as error:
        raise Unevaluable(f"cannot read DEF {path}: {error}")
    with source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) > 1:
                design.name = words[1]
            elif keyword == "ROW":
                try:
                    x, y, columns, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design.rows.append((words[2], x, y, x + columns * step))
                except (IndexError, ValueError):
                    design.problems["ROW"].append(line.strip())
                design.sections.add("ROW")
            elif keyword == "UNITS":
                design.dbu = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    design.problems["DIEAREA"].append(line.strip())
                else:
                    design.die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                design.sections.add("DIEAREA")
            elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                design.sections.add(keyword)
                body = section_lines(lines, keyword)
                reader = {"COMPONENTS": read_component, "PINS": read_port, "NETS": read_net,
                          "SPECIALNETS": read_special_net, "BLOCKAGES": read_blockage,
                          "VIAS": read_via}[keyword]
                for statement in statements(body):
                    if statement[0] != "-":
                        design.problems[keyword].append(" ".join(statement))
                        continue
                    try:
                        reader(design, statement)
                    except (IndexError, ValueError, KeyError):
                        design.problems[keyword].append(" ".join(statement))
    if design.dbu is None or design.die is None:
        raise Unevaluable(f"{path} has no UNITS or DIEAREA")
    return design


def section_lines(lines, keyword):
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END ") and stripped.split()[1] == keyword:
            return
        yield line


def read_component(design, words):
    name, master = words[1], words[2]
    status = None
    x = y = None
    orient = "N"
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER"):
            status = word
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
            index += 6
            continue
        if word == "UNPLACED":
            status = word
        index += 1
    if orient not in ORIENT_POINT:
        raise ValueError(orient)
    design.components[name] = Component(name, master, status, x, y, orient)


def read_port(design, words):
    port = Port(words[1])
    rects = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            port.net = words[index + 1]
        elif word == "DIRECTION":
            port.direction = words[index + 1]
        elif word == "USE":
            port.use = words[index + 1]
        elif word == "PORT":
            rects = []
        elif word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            numbers = [int(value) for value in words[start:start + 8] if value not in "()"]
            rects.append((layer, *numbers))
            index = start + 8
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            turn = ORIENT_POINT[words[index + 5]]
            for layer, x0, y0, x1, y1 in rects:
                a = turn(x0, y0)
                b = turn(x1, y1)
                port.rects.append((layer, min(a[0], b[0]) + x, min(a[1], b[1]) + y,
                                   max(a[0], b[0]) + x, max(a[1], b[1]) + y))
            port.placed = True
            index += 6
            continue
        index += 1
    design.ports[port.name] = port


def routed_layers(design, words, start):
    layers = set()
    after = False
    for word in words[start:]:
        if after:
            layers.add(word)
            after = False
        elif word in ("ROUTED", "FIXED", "COVER", "NEW"):
            after = True
        elif word in design.via_layers:
            layers.update(design.via_layers[word])
    return layers


def read_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index = words.index(")", index) + 1
    use = "SIGNAL"
    if "USE" in words[index:]:
        use = words[words.index("USE", index) + 1]
    design.nets[name] = connections
    design.net_use[name] = use
    layers = routed_layers(design, words, index)
    if layers:
        design.net_layers[name] = layers


def read_special_net(design, words):
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    if use in ("POWER", "GROUND"):
        return
    design.net_use[name] = use
    layers = routed_layers(design, words, 2)
    if layers:
        design.net_layers.setdefault(name, set()).update(layers)


def read_blockage(design, words):
    design.blockages.append(words[1:])


def read_via(design, words):
    layers = set()
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.update(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON"):
            layers.add(words[index + 1])
    design.via_layers[words[1]] = layers


# connectivity

class Netlist:
    def __init__(self, instances, nets, port_directions):
        self.instances = instances
        self.nets = nets
        self.port_directions = port_directions
        self.pin_net = {}
        for net, connections in nets.items():
            for connection in connections:
                self.pin_net[connection] = net


def netlist_of(design):
    design.need("COMPONENTS", "NETS")
    instances = {name: component.master for name, component in design.components.items()}
    directions = {name: port.direction for name, port in design.ports.items()}
    return Netlist(instances, design.nets, directions)


class Cells:
    def __init__(self, library, netlist):
        self.library = library
        self.netlist = netlist
        self.kinds = {}

    def master(self, instance):
        return self.library.macro(self.netlist.instances[instance])

    def direction(self, instance, pin):
        master = self.master(instance)
        if pin not in master.pins:
            raise Unevaluable(f"{master.name} has no pin {pin} (instance {instance})")
        return master.pins[pin].direction

    def kind(self, instance):
        name = self.netlist.instances[instance]
        if name not in self.kinds:
            self.kinds[name] = classify(self.library.macro(name))
        return self.kinds[name]

    def output_nets(self, instance, pins=None):
        master = self.master(instance)
        nets = []
        for pin in master.signal_pins("OUTPUT"):
            if pins and pin not in pins:
                continue
            net = self.netlist.pin_net.get((instance, pin))
            if net is not None:
                nets.append(net)
        return nets

    def input_net(self, instance, pin):
        return self.netlist.pin_net.get((instance, pin))

    def driver(self, net):
        for instance, pin in self.netlist.nets.get(net, []):
            if instance == "PIN":
                if self.netlist.port_directions.get(pin, "INPUT") != "OUTPUT":
                    return instance, pin
            elif self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None


def classify(master):
    if master.kind == "BLOCK":
        return "block"
    if master.kind == "ENDCAP" or master.subclass in PHYSICAL_CLASSES:
        return "physical"
    inputs = master.signal_pins("INPUT")
    outputs = master.signal_pins("OUTPUT")
    if "SI" in inputs and "SE" in inputs:
        return "scan_flop"
    if {"CLK", "ENA"} <= set(inputs) and "GCLK" in outputs:
        return "clock_gate"
    if "CLK" in inputs or "CLKN" in inputs:
        return "flop"
    if re.match(r"(DHL|DLL)", master.name):
        return "flop"
    if len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    if not inputs:
        return "tie"
    return "logic"


def fanout(cells, net):
    # loads of a net, seen through buffers and inverters
    loads = []
    ports = []
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        for instance, pin in cells.netlist.nets.get(current, []):
            if instance == "PIN":
                if cells.netlist.port_directions.get(pin) == "OUTPUT":
                    ports.append(pin)
                continue
            if cells.direction(instance, pin) == "OUTPUT":
                continue
            if cells.kind(instance) == "buffer":
                for following in cells.output_nets(instance):
                    if following not in seen:
                        seen.add(following)
                        stack.append(following)
            else:
                loads.append((instance, pin))
    return loads, ports


def clock_root(cells, net, memo):
    path = []
    root = None
    while net is not None:
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        if len(path) > 200:
            root = "a loop"
            break
        driver = cells.driver(net)
        if driver is None:
            root = "no driver"
            break
        instance, pin = driver
        if instance == "PIN":
            root = pin
            break
        kind = cells.kind(instance)
        if kind == "buffer":
            inputs = cells.master(instance).signal_pins("INPUT")
            net = cells.input_net(instance, inputs[0])
        elif kind == "clock_gate":
            net = cells.input_net(instance, "CLK")
        else:
            root = f"cell {instance}"
            break
    if root is None:
        root = "no driver"
    for seen in path:
        memo[seen] = root
    return root


# results

class Report:
    def __init__(self):
        self.failed = 0

    def run(self, items, check, *args):
        try:
            results = check(*args)
        except Unevaluable as error:
            results = [(item, False, f"cannot be evaluated, {error}") for item in items.split()]
        except Exception as error:
            results = [(item, False, f"cannot be evaluated, internal error {type(error).__name__}: {error}")
                       for item in items.split()]
        for name, passed, text in results:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)
            if not passed:
                self.failed += 1


def um(value, dbu):
    return value / dbu


def box_of(library, component):
    master = library.macro(component.master)
    if component.x is None:
        return None
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def plural(number, noun):
    return f"{number:,} {noun}" if number == 1 else f"{number:,} {noun}s"


def example(names, limit=3):
    shown = ", ".join(sorted(names)[:limit])
    return shown + (", ..." if len(names) > limit else "")


# utilization

def check_utilization(design, library, settings, args):
    design.need("COMPONENTS")
    width = settings.make_number("flow/port_slice.mk", "SLICE_CORE_WIDTH")
    height = settings.make_number("flow/port_slice.mk", "SLICE_CORE_HEIGHT")
    margin = settings.tcl_number("flow/port_slice/floorplan.tcl", "margin")
    dbu = design.dbu
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    if abs(die_width - round((width + 2 * margin) * dbu)) > 1 or abs(die_height - round((height + 2 * margin) * dbu)) > 1:
        return [("utilization", False,
                 f"die {um(die_width, dbu):.3f} x {um(die_height, dbu):.3f} um is not the flow's core "
                 f"{width} x {height} um with {margin} um margins")]

    cell_area = 0
    bank_area = 0
    banks = 0
    unplaced = []
    for component in design.components.values():
        master = library.macro(component.master)
        kind = classify(master)
        if component.status not in ("PLACED", "FIXED", "COVER"):
            unplaced.append(component.name)
        if kind == "physical":
            continue
        if kind == "block":
            bank_area += master.width * master.height
            banks += 1
        else:
            cell_area += master.width * master.height
    cell_area /= dbu * dbu
    bank_area /= dbu * dbu
    core = width * height
    share = 100.0 * (cell_area + bank_area) / core
    figure = (f"{share:.1f}% placed ({cell_area:,.0f} um2 of cells + {bank_area:,.0f} um2 of {banks} banks "
              f"over {core:,.0f} um2 of core), outline drawn for {SLICE_UTILIZATION_TARGET:.0f}%, "
              f"bound {args.max_utilization:.0f}%")
    if unplaced:
        return [("utilization", False, f"{plural(len(unplaced), 'cell')} unplaced ({example(unplaced)}); {figure}")]
    return [("utilization", share <= args.max_utilization, figure)]


# keep-outs

def halo_setting(settings, script):
    return [float(value) for value in settings.search(
        script, r"tapcell\b[^\n]*-halo_width_x\s+([\d.]+)\s+-halo_width_y\s+([\d.]+)", "tapcell halo")]


def check_halos(design, library, settings, script):
    design.need("COMPONENTS")
    halo_x, halo_y = halo_setting(settings, script)
    dbu = design.dbu
    grow_x = round(halo_x * dbu)
    grow_y = round(halo_y * dbu)
    keepouts = []
    cells = []
    for component in design.components.values():
        box = box_of(library, component)
        if box is None:
            continue
        if classify(library.macro(component.master)) == "block":
            keepouts.append((component.name, (box[0] - grow_x, box[1] - grow_y, box[2] + grow_x, box[3] + grow_y)))
        else:
            cells.append((component.name, box))
    if not keepouts:
        raise Unevaluable("no macro placed in the DEF")
    intruders = []
    for name, box in cells:
        for block, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{name} in {block}")
                break
    figure = f"{len(keepouts)} macros with {halo_x:g} x {halo_y:g} um halos, {len(cells):,} cells checked"
    if intruders:
        return [("halo", False, f"{plural(len(intruders), 'cell')} inside a halo ({example(intruders, 2)}); {figure}")]
    return [("halo", True, f"no cell inside a halo; {figure}")]


def port_buffers(design, library, settings):
    # a port buffer is the one buffer at a port: the only cell on the port's net, whatever its name, since
    # repair may resize or replace it; a second buffer between it and its load is not one
    if not re.search(r"^\s*buffer_ports\b", settings.text("flow/rockwood/place.tcl"), re.M):
        return set()
    port_nets = {port.net for port in design.ports.values()}
    found = set()
    for net, connections in design.nets.items():
        if net not in port_nets and not any(instance == "PIN" for instance, _ in connections):
            continue
        cells = {instance for instance, _ in connections if instance != "PIN"}
        if len(cells) != 1:
            continue
        (name,) = cells
        component = design.components.get(name)
        if component is not None and classify(library.macro(component.master)) == "buffer":
            found.add(name)
    return found


def port_chains(design, library, port):
    # buffers between a port's pins and its slice's pins, as the ECO revision strings them
    cell_nets = defaultdict(list)
    for net, connections in design.nets.items():
        for instance, _ in connections:
            cell_nets[instance].append(net)
    found = set()
    stack = [design.ports[name].net for name in design.ports
             if re.match(rf"(rx|tx){port}_", name) and design.ports[name].net]
    seen = set(stack)
    while stack:
        net = stack.pop()
        for instance, _ in design.nets.get(net, []):
            component = design.components.get(instance)
            if component is None or instance in found:
                continue
            if classify(library.macro(component.master)) != "buffer":
                continue
            found.add(instance)
            for following in cell_nets[instance]:
                if following not in seen:
                    seen.add(following)
                    stack.append(following)
    return found


def check_strips(design, library, settings, revision="base"):
    design.need("COMPONENTS", "NETS", "PINS")
    script = "flow/rockwood/floorplan.tcl"
    north = settings.tcl_number(script, "north_strip")
    east = settings.tcl_number(script, "east_strip")
    dbu = design.dbu
    north_edge = design.die[3] - round(north * dbu)
    east_edge = design.die[2] - round(east * dbu)
    buffers = port_buffers(design, library, settings)
    chains = port_chains(design, library, ECO_PORT) if revision == "eco" else set()
    strays = []
    kept = 0
    repeaters = 0
    for component in design.components.values():
        box = box_of(library, component)
        if box is None:
            continue
        kind = classify(library.macro(component.master))
        if kind in ("block", "physical"):
            continue
        if box[3] <= north_edge and box[2] <= east_edge:
            continue
        if component.name in buffers:
            kept += 1
            continue
        if component.name in chains:
            repeaters += 1
            continue
        strays.append(component.name)
    figure = f"north {north:g} um and east {east:g} um strips hold {kept:,} port buffers"
    if revision == "eco":
        figure += f" and {repeaters:,} other buffers on port {ECO_PORT}'s paths"
    if strays:
        return [("eco-strips", False, f"{plural(len(strays), 'other cell')} in the strips ({example(strays)}); {figure}")]
    return [("eco-strips", True, f"{figure} and no other cell")]


# pins

def lane_major(prefix, data, tag, valid):
    names = []
    for lane in range(LANES):
        names += [f"{prefix}_{data}[{66 * lane + bit}]" for bit in range(66)]
        if tag:
            names += [f"{prefix}_{tag}[{3 * lane + bit}]" for bit in range(3)]
        if valid:
            names.append(f"{prefix}_{valid}[{lane}]")
    return names


def bus_lane(name):
    match = re.search(r"_(data|tag|sel|valid)\[(\d+)\]$", name)
    if not match:
        return None
    bit = int(match.group(2))
    return {"data": bit // 66, "tag": bit // 3, "sel": bit // 3, "valid": bit}[match.group(1)]


class PinPlace:
    def __init__(self, name, edges, x0, y0, x1, y1, layers):
        self.name = name
        self.edges = edges
        self.x = (x0 + x1) / 2
        self.y = (y0 + y1) / 2
        self.layers = layers


def pin_places(design):
    design.need("PINS")
    places = {}
    unplaced = []
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        if not port.placed or not port.rects:
            unplaced.append(port.name)
            continue
        x0 = min(rect[1] for rect in port.rects)
        y0 = min(rect[2] for rect in port.rects)
        x1 = max(rect[3] for rect in port.rects)
        y1 = max(rect[4] for rect in port.rects)
        edges = set()
        if y0 <= design.die[1]:
            edges.add("south")
        if y1 >= design.die[3]:
            edges.add("north")
        if x0 <= design.die[0]:
            edges.add("west")
        if x1 >= design.die[2]:
            edges.add("east")
        places[port.name] = PinPlace(port.name, edges, x0, y0, x1, y1, {rect[0] for rect in port.rects})
    return places, unplaced


def edge_problems(places, names, edge):
    missing = [name for name in names if name not in places]
    astray = [name for name in names if name in places and places[name].edges != {edge}]
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing ({example(missing)})")
    if astray:
        problems.append(f"{len(astray)} off the {edge} edge ({example(astray)})")
    return problems


def order_problem(places, names, axis="x"):
    present = [name for name in names if name in places]
    ranked = sorted(present, key=lambda name: getattr(places[name], axis))
    for index, (want, have) in enumerate(zip(present, ranked)):
        if want != have:
            return f"order breaks at position {index}: {have} where {want} belongs"
    positions = [getattr(places[name], axis) for name in present]
    if len(set(positions)) != len(positions):
        return "two pins share a position"
    return None


def span(places, names, dbu):
    values = [places[name].x for name in names if name in places]
    return f"x {um(min(values), dbu):.2f} to {um(max(values), dbu):.2f} um" if values else "none placed"


def check_slice_pins(design, library, settings):
    places, unplaced = pin_places(design)
    dbu = design.dbu
    middle = (design.die[0] + design.die[2]) / 2
    results = []

    for item, prefix, west in (("pins-rx", "rx", True), ("pins-tx", "tx", False)):
        names = lane_major(prefix, "data", "tag", "valid") + [f"{prefix}_boundary"]
        problems = edge_problems(places, names, "south")
        wrong_half = [name for name in names if name in places
                      and (places[name].x < middle) != west]
        if wrong_half:
            problems.append(f"{len(wrong_half)} in the {'east' if west else 'west'} half ({example(wrong_half)})")
        order = order_problem(places, names)
        if order:
            problems.append(order)
        figure = f"{len(names)} pins on the south edge, {'west' if west else 'east'} half, {span(places, names, dbu)}"
        results.append((item, not problems, "; ".join(problems + [figure]) if problems else f"{figure}, lane-major"))

    outgoing = lane_major("sw_out", "data", "sel", "")
    incoming = lane_major("sw_in", "data", "", "")
    grouped = set(outgoing) | set(incoming) | set(lane_major("rx", "data", "tag", "valid")) \
        | set(lane_major("tx", "data", "tag", "valid")) | {"rx_boundary", "tx_boundary"}
    control = sorted(name for name in places if re.match(r"(clk|rst|cal_|cfg_|scan_)", name))
    stray = sorted(name for name in places if name not in grouped and name not in control)
    problems = edge_problems(places, outgoing + incoming + control, "north")
    for label, names in (("sw_out", outgoing), ("sw_in", incoming)):
        lanes = [bus_lane(name) for name in sorted((n for n in names if n in places), key=lambda n: places[n].x)]
        if lanes != sorted(lanes):
            problems.append(f"{label} lanes out of order from west to east")
    if stray:
        problems.append(f"{plural(len(stray), 'pin')} of no group ({example(stray)})")
    if unplaced:
        problems.append(f"{plural(len(unplaced), 'pin')} unplaced ({example(unplaced)})")
    if control and all(name in places for name in outgoing + incoming):
        west_end = max(places[name].x for name in outgoing)
        east_end = min(places[name].x for name in incoming)
        control_x = [places[name].x for name in control]
        if min(control_x) <= west_end or max(control_x) >= east_end:
            problems.append("control pins mix with the switch pins")
        if not min(control_x) <= middle <= max(control_x):
            problems.append("control pins do not straddle the middle of the edge")
        figure = (f"sw_out {span(places, outgoing, dbu)}, {len(control)} control pins "
                  f"{span(places, control, dbu)} about the middle {um(middle, dbu):.2f} um, "
                  f"sw_in {span(places, incoming, dbu)}")
    else:
        figure = f"{len(control)} control pins"
        if not control:
            problems.append("no clk, rst, cal_, cfg_ or scan pins")
    results.append(("pins-spine", not problems, "; ".join(problems + [figure]) if problems else figure))
    return results


def slice_pin_span(design, library, component, pin):
    master = library.macro(component.master)
    if pin not in master.pins or not master.pins[pin].rects:
        return None
    boxes = [transform_rect(rect[1:], component.orient, master.width, master.height, component.x, component.y)
             for rect in master.pins[pin].rects]
    return min(box[0] for box in boxes), max(box[2] for box in boxes)


def port_names(port):
    names = []
    for prefix in ("rx", "tx"):
        local = lane_major(prefix, "data", "tag", "valid") + [f"{prefix}_boundary"]
        names += [name.replace(prefix, f"{prefix}{port}", 1) for name in local]
    return names


def check_east_pins(design, places):
    # the moved port keeps its lane-major order round the north-east corner: from north to south
    dbu = design.dbu
    names = port_names(ECO_PORT)
    problems = [f"port {ECO_PORT}: {text}" for text in edge_problems(places, names, "east")]
    middle = (design.die[1] + design.die[3]) / 2
    low = [name for name in names if name in places and places[name].y < middle]
    if low:
        problems.append(f"{plural(len(low), 'pin')} in the lower half ({example(low)})")
    order = order_problem(places, list(reversed(names)), "y")
    if order:
        problems.append(f"port {ECO_PORT}: {order}")
    ys = [places[name].y for name in names if name in places]
    figure = (f"{len(names)} pins of port {ECO_PORT}, y {um(max(ys), dbu):.2f} down to {um(min(ys), dbu):.2f} um"
              if ys else f"no pins of port {ECO_PORT}")
    if not problems:
        figure += ", on the east edge, lane-major from north to south"
    return ("pins-east", not problems, "; ".join(problems + [figure]) if problems else figure), set(names)


def check_top_pins(design, library, settings, revision="base"):
    design.need("COMPONENTS")
    places, unplaced = pin_places(design)
    dbu = design.dbu
    results = []
    phy = set()
    north = range(3, 6) if revision == "base" else range(3, ECO_PORT)
    for item, edge, ports in (("pins-south", "south", range(0, 3)), ("pins-north", "north", north)):
        problems = []
        off_slice = []
        count = 0
        for port in ports:
            slice_component = design.components.get(f"u_slice_{port}")
            if slice_component is None or slice_component.x is None:
                problems.append(f"u_slice_{port} is not placed")
                continue
            names = []
            for prefix in ("rx", "tx"):
                local = lane_major(prefix, "data", "tag", "valid") + [f"{prefix}_boundary"]
                names += [name.replace(prefix, f"{prefix}{port}", 1) for name in local]
            phy.update(names)
            count += len(names)
            problems += [f"port {port}: {text}" for text in edge_problems(places, names, edge)]
            order = order_problem(places, names)
            if order:
                problems.append(f"port {port}: {order}")
            for name in names:
                if name not in places:
                    continue
                local = re.sub(r"^(rx|tx)\d", r"\1", name)
                extent = slice_pin_span(design, library, slice_component, local)
                if extent is None or not extent[0] <= places[name].x <= extent[1]:
                    off_slice.append(name)
        if off_slice:
            problems.append(f"{plural(len(off_slice), 'pin')} not over the matching slice pin ({example(off_slice)})")
        figure = f"{count} pins of ports {ports[0]} to {ports[-1]} on the {edge} edge, each over its slice pin"
        results.append((item, not problems, "; ".join(problems) if problems else figure))
    if revision == "eco":
        result, names = check_east_pins(design, places)
        results.append(result)
        phy.update(names)

    west = [name for name in places if name not in phy]
    expected = [name for name in west if re.match(r"(reg_|clk$|rst_n$|test_mode$|scan_)", name)]
    stray = [name for name in west if name not in expected]
    problems = edge_problems(places, expected, "west")
    if stray:
        problems.append(f"{plural(len(stray), 'pin')} of no group ({example(stray)})")
    if unplaced:
        problems.append(f"{plural(len(unplaced), 'pin')} unplaced ({example(unplaced)})")
    for needed in ("clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode", "scan_en"):
        if needed not in places:
            problems.append(f"{needed} missing")
    ys = [places[name].y for name in expected if name in places]
    figure = (f"{len(expected)} register, clock, reset and test pins on the west edge, "
              f"y {um(min(ys), dbu):.2f} to {um(max(ys), dbu):.2f} um" if ys else "no west pins")
    results.append(("pins-west", not problems, "; ".join(problems + [figure]) if problems else figure))
    return results


# macros

def bank_pin_side(library, component):
    master = library.macro(component.master)
    xs = []
    for name in master.signal_pins("INPUT") + master.signal_pins("OUTPUT"):
        for rect in master.pins[name].rects:
            box = transform_rect(rect[1:], component.orient, master.width, master.height, component.x, component.y)
            xs.append((box[0] + box[2]) / 2)
    if not xs:
        return None
    centre = component.x + master.width / 2
    west = sum(1 for x in xs if x < centre)
    if west == len(xs):
        return "west"
    if west == 0:
        return "east"
    return "both"


def check_banks(design, library, settings):
    design.need("COMPONENTS")
    middle = (design.die[0] + design.die[2]) / 2
    blocks = [component for component in design.components.values()
              if classify(library.macro(component.master)) == "block"]
    problems = []
    pairs = 0
    figures = []
    for prefix, west in (("u_mapper", True), ("u_retimer", False)):
        banks = sorted((c for c in blocks if c.name.startswith(prefix)), key=lambda c: c.name)
        if len(banks) != 4:
            problems.append(f"{len(banks)} {prefix} banks where 4 belong")
            continue
        for bank in banks:
            box = box_of(library, bank)
            if box is None:
                problems.append(f"{bank.name} unplaced")
                continue
            if (box[2] <= middle) != west or (box[0] >= middle) == west:
                problems.append(f"{bank.name} outside the {'west' if west else 'east'} half")
        if any(bank.x is None for bank in banks):
            continue
        lefts = []
        for left, right in (banks[0:2], banks[2:4]):
            width = library.macro(left.master).width
            if left.orient != "N" or right.orient != "FN":
                problems.append(f"{left.name} {left.orient} and {right.name} {right.orient}, not N (R0) and FN (MY)")
            if right.x != left.x + width or right.y != left.y:
                problems.append(f"{left.name} and {right.name} do not stand back to back")
            if bank_pin_side(library, left) != "west" or bank_pin_side(library, right) != "east":
                problems.append(f"pins of {left.name} or {right.name} face the pair, not the logic")
            lefts.append(left.x)
            pairs += 1
        if lefts != sorted(lefts):
            problems.append(f"{prefix} pairs out of lane order")
        figures.append(f"{prefix} x {um(banks[0].x, design.dbu):.2f} to "
                       f"{um(box_of(library, banks[-1])[2], design.dbu):.2f} um")
    stray = [c.name for c in blocks if not c.name.startswith(("u_mapper", "u_retimer"))]
    if stray:
        problems.append(f"macros of no bank group ({example(stray)})")
    figure = f"{pairs} back-to-back pairs, R0 west and MY east with pins facing the logic; " + ", ".join(figures)
    return [("banks", not problems, "; ".join(problems) if problems else figure)]


def check_slice_view(design, library, settings):
    # the rows were cut around the slice footprint of the abstract that the floorplan read; a
    # different footprint in the LEF now means the top was placed from an older abstract
    design.need("COMPONENTS", "ROW")
    halo_x, halo_y = (round(value * design.dbu) for value in halo_setting(settings, "flow/rockwood/floorplan.tcl"))
    dbu = design.dbu
    rows = []
    for name, x0, y0, x1 in design.rows:
        if name not in library.sites:
            raise Unevaluable(f"site {name} is in no LEF given")
        site_width, row_height = library.sites[name]
        rows.append((x0, y0, x1, y0 + row_height))
    if not rows:
        raise Unevaluable("the DEF has no rows")
    problems = []
    used = set()
    for port in range(SLICES):
        component = design.components.get(f"u_slice_{port}")
        if component is None or component.x is None:
            raise Unevaluable(f"u_slice_{port} missing or unplaced")
        master = library.macro(component.master)
        probe_y = component.y + 2 * row_height
        east = [x0 for x0, y0, x1, y1 in rows if y0 <= probe_y < y1 and x0 > component.x]
        probe_x = component.x + site_width
        north = [y0 for x0, y0, x1, y1 in rows if x0 <= probe_x < x1 and y0 > component.y]
        if not east or not north:
            raise Unevaluable(f"no rows east of or above u_slice_{port}")
        width = min(east) - halo_x - component.x
        height = min(north) - halo_y - component.y
        used.add((width, height))
        if not (0 <= width - master.width < site_width and 0 <= height - master.height < row_height):
            problems.append(f"u_slice_{port}")
    footprint = ", ".join(f"{um(w, dbu):.3f} x {um(h, dbu):.3f}" for w, h in sorted(used))
    lef = f"{um(master.width, dbu):.3f} x {um(master.height, dbu):.3f} um"
    if problems:
        return [("slice-view", False, f"rows cut for a {footprint} um slice, the LEF's is {lef} "
                 f"({example(problems)}); the top needs a new floorplan from the current abstract")]
    return [("slice-view", True, f"rows cut around the LEF's {lef} slice")]


def check_slices(design, library, settings):
    design.need("COMPONENTS")
    dbu = design.dbu
    slices = []
    problems = []
    for port in range(SLICES):
        component = design.components.get(f"u_slice_{port}")
        if component is None or component.x is None:
            problems.append(f"u_slice_{port} missing or unplaced")
        slices.append(component)
    if problems:
        return [("slices", False, "; ".join(problems))]

    height = library.macro(slices[0].master).height
    width = library.macro(slices[0].master).width
    for port, component in enumerate(slices):
        want = "N" if port < 3 else "FS"
        if component.orient != want:
            problems.append(f"u_slice_{port} is {component.orient}, not {want} ({'R0' if port < 3 else 'MX'})")
    south = {slices[port].y for port in range(3)}
    north = {slices[port].y for port in range(3, 6)}
    if len(south) != 1 or len(north) != 1:
        problems.append("the slices of a row do not share a row")
    elif min(north) < max(south) + height:
        problems.append("the north row is not above the south row")
    for port in range(3):
        if slices[port].x != slices[port + 3].x:
            problems.append(f"u_slice_{port} and u_slice_{port + 3} are not in one column")
    results = [("slices", not problems, "; ".join(problems) if problems else
                "slices 0 to 2 R0 in the south row, 3 to 5 MX in the north row, columns aligned")]

    gaps = []
    channel_problems = []
    for row in ((0, 1, 2), (3, 4, 5)):
        for west, east in zip(row, row[1:]):
            gap = um(slices[east].x - slices[west].x - width, dbu)
            gaps.append(gap)
            if gap < 0:
                channel_problems.append(f"u_slice_{west} and u_slice_{east} overlap")
            elif gap > CHANNEL_MAX_UM:
                channel_problems.append(f"{gap:.3f} um between u_slice_{west} and u_slice_{east}")
    figure = f"channels {min(gaps):.3f} to {max(gaps):.3f} um, bound {CHANNEL_MAX_UM:g} um"
    results.append(("channels", not channel_problems, "; ".join(channel_problems + [figure])
                    if channel_problems else figure))

    die_width = um(design.die[2] - design.die[0], dbu)
    die_height = um(design.die[3] - design.die[1], dbu)
    ratio = die_width / die_height
    low = DIE_RATIO_TARGET * (1 - DIE_RATIO_TOLERANCE)
    high = DIE_RATIO_TARGET * (1 + DIE_RATIO_TOLERANCE)
    figure = (f"die {die_width:.3f} x {die_height:.3f} um, {ratio:.2f}:1 against {DIE_RATIO_TARGET}:1 "
              f"(bound {low:.2f} to {high:.2f})")
    results.append(("die-ratio", low <= ratio <= high, figure))
    return results


# scan

def sync_pattern(settings, level):
    return settings.search(f"flow/{level}/scan.tcl", r"string match (\S+)", "synchronizer pattern")[0]


def trace_chain(cells, start_net, out_port, taken):
    flops = []
    net = start_net
    while True:
        loads, ports = fanout(cells, net)
        shifted = [instance for instance, pin in loads if pin == "SI" and cells.kind(instance) == "scan_flop"]
        if len(shifted) > 1:
            return flops, f"forks after {len(flops)} flops into {example(shifted, 2)}"
        if shifted and out_port in ports:
            return flops, f"reaches {out_port} early, after {len(flops)} flops"
        if not shifted:
            if out_port in ports:
                return flops, None
            return flops, f"ends after {len(flops)} flops away from {out_port}"
        flop = shifted[0]
        if flop in taken:
            return flops, f"meets {flop} a second time after {len(flops)} flops"
        taken.add(flop)
        flops.append(flop)
        outputs = cells.output_nets(flop)
        if not outputs:
            return flops, f"stops at {flop}, whose output is open"
        net = outputs[0]


def chain_through_slice(cells, netlist, chain):
    port, local = divmod(chain, 4)
    instance = f"u_slice_{port}"
    start = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
    if start is None:
        return f"scan_in[{chain}] has no net"
    loads, _ = fanout(cells, start)
    if (instance, f"scan_in[{local}]") not in loads:
        return f"scan_in[{chain}] does not reach {instance}/scan_in[{local}]"
    net = netlist.pin_net.get((instance, f"scan_out[{local}]"))
    if net is None:
        return f"{instance}/scan_out[{local}] is open"
    _, ports = fanout(cells, net)
    if f"scan_out[{chain}]" not in ports:
        return f"{instance}/scan_out[{local}] does not reach scan_out[{chain}]"
    return None


def check_scan(design, library, settings, level):
    netlist = netlist_of(design)
    cells = Cells(library, netlist)
    if level == "port_slice":
        count = int(settings.search("flow/port_slice/global_place.tcl", r"\$chain\s*<\s*(\d+)", "chain count")[0])
        chains = {index: None for index in range(count)}
    else:
        pairs = settings.search("flow/rockwood/global_place.tcl", r"^\s*set\s+domains\s+\{([^}]*)\}", "domains")[0].split()
        chains = {int(index): clock for clock, index in zip(pairs[0::2], pairs[1::2])}
    pattern = sync_pattern(settings, level)

    taken = set()
    traced = {}
    problems = []
    for index, clock in chains.items():
        start = netlist.pin_net.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            problems.append(f"scan_in[{index}] has no net")
            traced[index] = []
            continue
        flops, problem = trace_chain(cells, start, f"scan_out[{index}]", taken)
        traced[index] = flops
        if problem:
            problems.append(f"chain {index} {problem}")
    lengths = ", ".join(f"{index}: {len(flops):,}" for index, flops in traced.items())
    figure = f"flops per chain {lengths}"
    if level == "rockwood":
        through = [chain_through_slice(cells, netlist, chain) for chain in range(4 * SLICES)]
        broken = [text for text in through if text]
        problems += broken
        figure += f"; chains 0 to {4 * SLICES - 1} pass through their slices" if not broken else ""
    results = [("scan-chains", not problems, "; ".join(problems + [figure]) if problems else figure)]

    scan_flops = [name for name in netlist.instances if cells.kind(name) == "scan_flop"]
    left = [name for name in scan_flops if name not in taken]
    figure = f"{len(scan_flops):,} scan flops, {len(taken):,} on chains"
    results.append(("scan-coverage", not left and scan_flops != [],
                    f"{plural(len(left), 'scan flop')} on no chain ({example(left)}); {figure}" if left
                    else figure if scan_flops else "no scan flop in the DEF"))

    memo = {}
    problems = []
    domains = []
    for index, flops in traced.items():
        roots = defaultdict(int)
        for flop in flops:
            roots[clock_root(cells, cells.input_net(flop, "CLK"), memo)] += 1
        if len(roots) > 1:
            problems.append(f"chain {index} mixes {', '.join(f'{root} ({n})' for root, n in sorted(roots.items()))}")
        elif roots:
            root = next(iter(roots))
            if chains[index] and root != chains[index]:
                problems.append(f"chain {index} runs on {root}, not {chains[index]}")
            domains.append(f"{index} on {root}")
        else:
            problems.append(f"chain {index} holds no flop")
    results.append(("scan-domains", not problems, "; ".join(problems) if problems else
                    "chain " + ", ".join(domains)))

    first_stages = [name for name in netlist.instances if fnmatch.fnmatchcase(name, pattern)
                    and cells.kind(name) in ("flop", "scan_flop")]
    on_chain = [name for name in first_stages if name in taken]
    scanned = [name for name in first_stages if cells.kind(name) == "scan_flop"]
    problems = []
    if on_chain:
        problems.append(f"{len(on_chain)} on a chain ({example(on_chain)})")
    if scanned:
        problems.append(f"{len(scanned)} swapped to a scan flop ({example(scanned)})")
    figure = f"{len(first_stages)} synchronizer first stages ({pattern})"
    results.append(("scan-synchronizers", not problems, "; ".join(problems + [figure]) if problems
                    else f"{figure}, none on a chain"))
    return results


# routing layers

def layer_range(library, text):
    parts = text.split("-")
    return [library.layer_rank(part) for part in parts]


def routing_bound(settings, library, level):
    try:
        bound = settings.limits(level)["routing"]["top_layer"]
    except KeyError:
        raise Unevaluable(f"signoff/{level}.limits.toml has no routing.top_layer")
    return bound, library.layer_rank(bound)


def check_routing_settings(library, settings, level):
    bound, top = routing_bound(settings, library, level)
    if level == "port_slice":
        source = "flow/common.tcl"
        names = ("signal_layers", "clock_layers", "pin_layer_horizontal", "pin_layer_vertical")
        scripts = sorted((settings.root / "flow/port_slice").glob("*.tcl"))
        allowed = {"$signal_layers", "$clock_layers"}
    else:
        source = "flow/rockwood/views.tcl"
        names = ("top_signal_layers", "top_clock_layers")
        scripts = sorted((settings.root / "flow/rockwood").glob("*.tcl"))
        allowed = {"$top_signal_layers", "$top_clock_layers"}
    values = {}
    problems = []
    for name in names:
        script = "flow/common.tcl" if name.startswith("pin_") else source
        values[name] = settings.tcl(script, name)
        if max(layer_range(library, values[name])) > top:
            problems.append(f"{name} {values[name]} reaches above {bound}")
    for script in scripts:
        text = script.read_text().replace("\\\n", " ")
        for match in re.finditer(r"set_routing_layers\s+([^\n]*)", text):
            words = match.group(1).split()
            for flag, value in zip(words, words[1:]):
                if flag in ("-signal", "-clock") and value not in allowed:
                    if value.startswith("$") or max(layer_range(library, value)) > top:
                        problems.append(f"{script.name} routes {flag[1:]} on {value}")
    figure = ", ".join(f"{name} {value}" for name, value in values.items()) + f", bound {bound}"
    return [("routing-settings", not problems, "; ".join(problems + [figure]) if problems else figure)]


def check_routing_wires(design, library, settings, level):
    bound, top = routing_bound(settings, library, level)
    design.need("PINS", "NETS")
    high_pins = [port.name for port in design.ports.values() if port.use not in ("POWER", "GROUND")
                 and any(library.layer_rank(rect[0]) > top for rect in port.rects)]
    high_nets = []
    routed = 0
    for net, layers in design.net_layers.items():
        if design.net_use.get(net) in ("POWER", "GROUND"):
            continue
        routed += 1
        metals = [layer for layer in layers if layer in library.layers]
        if any(library.layer_rank(layer) > top for layer in metals):
            high_nets.append(net)
    problems = []
    if high_pins:
        problems.append(f"{plural(len(high_pins), 'pin')} above {bound} ({example(high_pins)})")
    if high_nets:
        problems.append(f"{plural(len(high_nets), 'signal net')} wired above {bound} ({example(high_nets)})")
    figure = (f"{routed:,} routed signal nets, none above {bound}" if routed
              else f"not routed yet; pins within {bound}")
    return [("routing-wires", not problems, "; ".join(problems) if problems else figure)]


def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin, scan and layer checks of a placed DEF.")
    parser.add_argument("--level", choices=("port_slice", "rockwood"), required=True)
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: build/LEVEL/place.def)")
    parser.add_argument("--lef", nargs="+", help="LEF files, technology first (default: the flow's kit LEFs)")
    parser.add_argument("--slice-lef", help="slice abstract for the top (default: the one the top flow reads)")
    parser.add_argument("--root", default=str(ROOT), help="project root whose flow settings are read")
    parser.add_argument("--max-utilization", type=float, default=SLICE_UTILIZATION_MAX)
    parser.add_argument("--revision", choices=("base", "eco"), default="base",
                        help="pin sides and strip contents of the base or of the ECO revision (top only)")
    args = parser.parse_args()

    settings = FlowSettings(args.root)
    report = Report()
    def_file = args.def_file or str(Path(args.root) / "build" / args.level / "place.def")
    try:
        design = read_def(def_file)
        library = read_lefs(lef_list(args, settings), design.dbu)
    except Unevaluable as error:
        print(f"FAIL inputs: {error}")
        return 1
    if design.name != args.level:
        print(f"FAIL inputs: {def_file} holds design {design.name}, not {args.level}")
        return 1

    if args.level == "port_slice":
        report.run("utilization", check_utilization, design, library, settings, args)
        report.run("halo", check_halos, design, library, settings, "flow/port_slice/floorplan.tcl")
        report.run("pins-rx pins-tx pins-spine", check_slice_pins, design, library, settings)
        report.run("banks", check_banks, design, library, settings)
    else:
        report.run("slice-view", check_slice_view, design, library, settings)
        report.run("halo", check_halos, design, library, settings, "flow/rockwood/floorplan.tcl")
        report.run("eco-strips", check_strips, design, library, settings, args.revision)
        pin_items = "pins-south pins-north pins-west" + (" pins-east" if args.revision == "eco" else "")
        report.run(pin_items, check_top_pins, design, library, settings, args.revision)
        report.run("slices channels die-ratio", check_slices, design, library, settings)
    report.run("scan-chains scan-coverage scan-domains scan-synchronizers", check_scan, design, library,
               settings, args.level)
    report.run("routing-settings", check_routing_settings, library, settings, args.level)
    report.run("routing-wires", check_routing_wires, design, library, settings, args.level)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
