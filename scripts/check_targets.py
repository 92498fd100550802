#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import check_layout as layout
from check_layout import Unevaluable, example, plural

SLVT_MAX_PCT = 35.0
TOP_SWITCH_STAGES = 2
SLVT_SUFFIX = "_SL"


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.connections = []
        self.aliases = []


def read_verilog(path, top):
    try:
        words = tokens_of(Path(path).read_text())
    except OSError as error:
        raise Unevaluable(f"cannot read {path}: {error}")
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module, position = read_module(words, position + 1)
        modules[module.name] = module
    if top not in modules:
        raise Unevaluable(f"{path} has no module {top}")
    return modules[top]


def expect(words, position, token):
    if position >= len(words) or words[position] != token:
        found = words[position] if position < len(words) else "the end"
        raise Unevaluable(f"netlist: '{token}' expected, found '{found}'")
    return position + 1


def read_range(words, position):
    if words[position] != "[":
        return None, position
    close = words.index("]", position)
    inner = words[position + 1:close]
    if len(inner) != 3 or inner[1] != ":":
        raise Unevaluable(f"netlist: range {' '.join(inner)} not understood")
    return (int(inner[0]), int(inner[2])), close + 1


def read_module(words, position):
    module = Module(plain(words[position]))
    position = words.index(";", position) + 1
    while words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            position += 1
            if words[position] in ("wire", "reg", "signed"):
                position += 1
            bits, position = read_range(words, position)
            while True:
                name = plain(words[position])
                if bits:
                    module.ranges[name] = bits
                if word in ("input", "output", "inout"):
                    module.directions[name] = {"input": "INPUT", "output": "OUTPUT"}.get(word, "INOUT")
                position += 1
                if words[position] == ",":
                    position += 1
                    continue
                position = expect(words, position, ";")
                break
        elif word == "assign":
            left, position = read_expression(words, position + 1)
            position = expect(words, position, "=")
            right, position = read_expression(words, position)
            position = expect(words, position, ";")
            module.aliases.append((left, right))
        else:
            position = read_instance(module, words, position)
    return module, position + 1


def read_expression(words, position):
    word = words[position]
    if word == "{":
        position += 1
        if re.fullmatch(r"\d+", words[position]) and words[position + 1] == "{":
            count = int(words[position])
            inner, position = read_expression(words, position + 1)
            position = expect(words, position, "}")
            return [("repeat", count, inner)], position
        parts = []
        while True:
            part, position = read_expression(words, position)
            parts.append(part)
            if words[position] == ",":
                position += 1
                continue
            position = expect(words, position, "}")
            return [("concat", parts)], position
    if "'" in word:
        width = int(word.split("'")[0])
        return [("constant", width)], position + 1
    name = plain(word)
    position += 1
    if position < len(words) and words[position] == "[":
        close = words.index("]", position)
        inner = words[position + 1:close]
        if len(inner) == 1:
            return [("bit", name, int(inner[0]))], close + 1
        if len(inner) == 3 and inner[1] == ":":
            return [("slice", name, int(inner[0]), int(inner[2]))], close + 1
        raise Unevaluable(f"netlist: select {' '.join(inner)} not understood")
    return [("name", name)], position


def bits_of(module, expression):
    bits = []
    for part in expression:
        kind = part[0]
        if kind == "concat":
            for inner in part[1]:
                bits += bits_of(module, inner)
        elif kind == "repeat":
            bits += bits_of(module, part[2]) * part[1]
        elif kind == "constant":
            bits += [None] * part[1]
        elif kind == "bit":
            bits.append(f"{part[1]}[{part[2]}]")
        elif kind == "slice":
            step = -1 if part[2] >= part[3] else 1
            bits += [f"{part[1]}[{index}]" for index in range(part[2], part[3] + step, step)]
        else:
            name = part[1]
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(name)
    return bits


def read_instance(module, words, position):
    master = plain(words[position])
    position += 1
    if words[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(words[position], 0)
            position += 1
            if depth == 0:
                break
    name = plain(words[position])
    position = expect(words, position + 1, "(")
    module.instances[name] = master
    while words[position] != ")":
        if words[position] == ",":
            position += 1
            continue
        if words[position] != ".":
            raise Unevaluable(f"netlist: {name} connects by position, which is not read")
        pin = plain(words[position + 1])
        position = expect(words, position + 2, "(")
        if words[position] == ")":
            position += 1
            continue
        expression, position = read_expression(words, position)
        position = expect(words, position, ")")
        module.connections.append((name, pin, expression))
    return expect(words, position + 1, ";")


def netlist_from_verilog(module, library):
    parent = {}

    def find(name):
        root = name
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(name, name) != root:
            parent[name], name = root, parent[name]
        return root

    for left, right in module.aliases:
        left_bits = bits_of(module, left)
        right_bits = bits_of(module, right)
        if len(left_bits) != len(right_bits):
            raise Unevaluable("netlist: an assign joins buses of different widths")
        for a, b in zip(left_bits, right_bits):
            if a and b:
                parent[find(a)] = find(b)

    nets = defaultdict(list)
    directions = {}
    for port, direction in module.directions.items():
        for bit in bits_of(module, [("name", port)]):
            directions[bit] = direction
            nets[find(bit)].append(("PIN", bit))
    for instance, pin, expression in module.connections:
        bits = bits_of(module, expression)
        master = library.macro(module.instances[instance])
        if len(bits) == 1 and pin in master.pins:
            names = [pin]
        else:
            names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            missing = [name for name in names if name not in master.pins]
            if missing:
                raise Unevaluable(f"netlist: {master.name} has no pin {missing[0]} (instance {instance})")
        for name, bit in zip(names, bits):
            if bit is not None:
                nets[find(bit)].append((instance, name))
    return layout.Netlist(dict(module.instances), dict(nets), directions)


# figures

def cell_census(cells, netlist):
    kinds = Counter()
    slvt = 0
    for instance, master in netlist.instances.items():
        kind = cells.kind(instance)
        kinds[kind] += 1
        if kind not in ("physical", "block") and master.endswith(SLVT_SUFFIX):
            slvt += 1
    counted = sum(number for kind, number in kinds.items() if kind not in ("physical", "block"))
    return kinds, counted, slvt


def check_cells(cells, netlist, level):
    kinds, counted, slvt = cell_census(cells, netlist)
    if counted == 0:
        return [("cells", False, "no standard cell in the netlist")]
    flops = kinds["flop"] + kinds["scan_flop"]
    blocks = "macros" if level == "port_slice" else "slices"
    figure = (f"{counted:,} cells: {flops:,} flops ({kinds['scan_flop']:,} scan), {kinds['clock_gate']:,} clock "
              f"gates, {kinds['buffer']:,} buffers and inverters, {kinds['logic'] + kinds['tie']:,} other; "
              f"{kinds['block']} {blocks}, {kinds['physical']:,} taps and fill left out")
    return [("cells", True, figure)]


def check_slvt(cells, netlist):
    kinds, counted, slvt = cell_census(cells, netlist)
    if counted == 0:
        raise Unevaluable("no standard cell in the netlist")
    share = 100.0 * slvt / counted
    return [("slvt-share", share <= SLVT_MAX_PCT,
             f"{share:.1f}% SLVT ({slvt:,} of {counted:,} cells), bound {SLVT_MAX_PCT:.0f}%")]


def forward(cells, net, memo):
    # registers, block pins and output ports that a net reaches through logic alone
    if net in memo:
        return memo[net]
    flops, block_pins, ports = set(), set(), set()
    stack = [net]
    seen = {net}
    while stack:
        current = stack.pop()
        for instance, pin in cells.netlist.nets.get(current, []):
            if instance == "PIN":
                if cells.netlist.port_directions.get(pin) == "OUTPUT":
                    ports.add(pin)
                continue
            if cells.direction(instance, pin) == "OUTPUT":
                continue
            kind = cells.kind(instance)
            if kind == "block":
                block_pins.add((instance, pin))
            elif kind in ("flop", "scan_flop"):
                if pin == "D":
                    flops.add(instance)
            elif kind in ("logic", "buffer"):
                for following in cells.output_nets(instance):
                    if following not in seen:
                        seen.add(following)
                        stack.append(following)
    memo[net] = (flops, block_pins, ports)
    return memo[net]


def block_pins_named(cells, netlist, prefix):
    found = []
    for instance in sorted(netlist.instances):
        if cells.kind(instance) != "block":
            continue
        master = cells.master(instance)
        found += [(instance, pin) for pin in master.pins if pin.startswith(prefix)]
    return found


def check_switch_latency(cells, netlist):
    sources = block_pins_named(cells, netlist, "sw_out_data[")
    sinks = set(block_pins_named(cells, netlist, "sw_in_data["))
    if not sources or not sinks:
        raise Unevaluable("no slice switch pins in the netlist")
    memo = {}

    # registers reached from the slice outputs, and the register graph among them
    first = set()
    stages = defaultdict(set)
    for source in sources:
        net = netlist.pin_net.get(source)
        if net is None:
            continue
        flops, pins, _ = forward(cells, net, memo)
        first |= flops
        for pin in pins & sinks:
            stages[pin].add(0)
    successors = {}
    reached = {}
    stack = list(first)
    while stack:
        flop = stack.pop()
        if flop in successors:
            continue
        following, pins = set(), set()
        for net in cells.output_nets(flop):
            flops, block_pins, _ = forward(cells, net, memo)
            following |= flops
            pins |= block_pins & sinks
        following.discard(flop)
        successors[flop] = following
        reached[flop] = pins
        stack += [other for other in following if other not in successors]

    # stage counts along the register graph; an enable loop on one register is no extra stage
    order = []
    state = {}
    for root in first:
        if state.get(root):
            continue
        walk = [(root, iter(sorted(successors[root])))]
        state[root] = 1
        while walk:
            flop, children = walk[-1]
            child = next(children, None)
            if child is None:
                state[flop] = 2
                order.append(flop)
                walk.pop()
            elif state.get(child) == 1:
                raise Unevaluable(f"registers {flop} and {child} form a loop on the switch path")
            elif not state.get(child):
                state[child] = 1
                walk.append((child, iter(sorted(successors[child]))))
    depth_low = {flop: 1 for flop in first}
    depth_high = {flop: 1 for flop in first}
    for flop in reversed(order):
        for child in successors[flop]:
            depth_low[child] = min(depth_low.get(child, 99), depth_low[flop] + 1)
            depth_high[child] = max(depth_high.get(child, 0), depth_high[flop] + 1)
    for flop, pins in reached.items():
        for pin in pins:
            stages[pin].update({depth_low[flop], depth_high[flop]})

    unreached = sorted(f"{instance}/{pin}" for instance, pin in sinks - set(stages))
    wrong = sorted(f"{instance}/{pin} ({', '.join(map(str, sorted(found)))})"
                   for (instance, pin), found in stages.items() if found != {TOP_SWITCH_STAGES})
    seen = sorted({number for found in stages.values() for number in found})
    figure = (f"{len(stages):,} of {len(sinks):,} slice switch inputs reached through "
              f"{', '.join(map(str, seen))} top register stages, {len(first):,} first-stage registers")
    problems = []
    if unreached:
        problems.append(f"{plural(len(unreached), 'switch input')} fed by no slice output ({example(unreached)})")
    if wrong:
        problems.append(f"{plural(len(wrong), 'switch input')} not {TOP_SWITCH_STAGES} stages behind the source "
                        f"({example(wrong, 2)})")
    if problems:
        return [("switch-latency", False, "; ".join(problems + [figure]))]
    return [("switch-latency", True, f"{figure}; {TOP_SWITCH_STAGES + 1} with the destination slice's "
             f"input register")]


def backward_sources(cells, net):
    # kinds of driver behind a net through logic alone
    found = set()
    stack = [net]
    seen = {net}
    while stack:
        driver = cells.driver(stack.pop())
        if driver is None:
            found.add("undriven")
            continue
        instance, pin = driver
        if instance == "PIN":
            found.add(f"port {pin}")
            continue
        kind = cells.kind(instance)
        if kind in ("flop", "scan_flop", "block"):
            found.add("register")
        elif kind == "tie":
            found.add("constant")
        elif kind in ("logic", "buffer"):
            for input_pin in cells.master(instance).signal_pins("INPUT"):
                net = cells.input_net(instance, input_pin)
                if net is not None and net not in seen:
                    seen.add(net)
                    stack.append(net)
        else:
            found.add(f"{kind} {instance}")
    return found


def check_switch_ports(cells, netlist):
    incoming = sorted(port for port in netlist.port_directions if port.startswith("sw_in_data["))
    outgoing = sorted(port for port in netlist.port_directions if port.startswith("sw_out_data["))
    if not incoming or not outgoing:
        raise Unevaluable("no sw_in_data or sw_out_data ports in the netlist")
    memo = {}
    problems = []
    unregistered = []
    for port in incoming:
        net = netlist.pin_net.get(("PIN", port))
        flops, pins, ports = forward(cells, net, memo) if net else (set(), set(), set())
        if not flops or pins or ports:
            unregistered.append(port)
    if unregistered:
        problems.append(f"{plural(len(unregistered), 'sw_in_data bit')} reaching no register, or a macro or an output "
                        f"before one ({example(unregistered)})")
    combinational = []
    for port in outgoing:
        net = netlist.pin_net.get(("PIN", port))
        found = backward_sources(cells, net) if net else {"undriven"}
        if found - {"register", "constant"}:
            combinational.append(f"{port} from {example(found - {'register', 'constant'}, 1)}")
    if combinational:
        problems.append(f"{plural(len(combinational), 'sw_out_data bit')} not launched from registers "
                        f"({example(combinational, 2)})")
    figure = (f"{len(incoming)} sw_in_data bits captured in input registers, "
              f"{len(outgoing)} sw_out_data bits launched from registers")
    return [("switch-ports", not problems, "; ".join(problems) if problems else figure)]


def main():
    parser = argparse.ArgumentParser(description="SLVT share, cell counts and switch latency of a netlist.")
    parser.add_argument("--level", choices=("port_slice", "rockwood"), required=True)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_file", help="placed DEF (default: build/LEVEL/place.def)")
    source.add_argument("--netlist", help="structural Verilog, such as build/LEVEL/synth.v")
    parser.add_argument("--top", help="module of the netlist (default: the level)")
    parser.add_argument("--lef", nargs="+", help="LEF files, technology first (default: the flow's kit LEFs)")
    parser.add_argument("--slice-lef", help="slice abstract for the top (default: the one the top flow reads)")
    parser.add_argument("--root", default=str(layout.ROOT), help="project root whose flow settings are read")
    args = parser.parse_args()

    settings = layout.FlowSettings(args.root)
    report = layout.Report()
    try:
        if args.netlist:
            module = read_verilog(args.netlist, args.top or args.level)
            library = layout.read_lefs(layout.lef_list(args, settings), 1000)
            netlist = netlist_from_verilog(module, library)
        else:
            def_file = args.def_file or str(Path(args.root) / "build" / args.level / "place.def")
            design = layout.read_def(def_file)
            if design.name != (args.top or args.level):
                raise Unevaluable(f"{def_file} holds design {design.name}, not {args.top or args.level}")
            library = layout.read_lefs(layout.lef_list(args, settings), design.dbu)
            netlist = layout.netlist_of(design)
    except Unevaluable as error:
        print(f"FAIL inputs: {error}")
        return 1
    cells = layout.Cells(library, netlist)

    report.run("cells", check_cells, cells, netlist, args.level)
    report.run("slvt-share", check_slvt, cells, netlist)
    if args.level == "rockwood":
        report.run("switch-latency", check_switch_latency, cells, netlist)
    else:
        report.run("switch-ports", check_switch_ports, cells, netlist)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
