#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SLICES = 6
SLICE_CHAINS = 4
TOP_DOMAINS = {24: "clk", 25: "reg_clk"}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S", re.S)


class Failure(Exception):
    pass


# structural verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Tokens:
    def __init__(self, text):
        self.items = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise Failure("netlist ends early")
        if expected is not None and token != expected:
            raise Failure(f"netlist: '{expected}' expected, '{token}' found near token {self.position}")
        self.position += 1
        return token

    def until(self, stop):
        words = []
        while self.peek() != stop:
            words.append(self.take())
        self.take(stop)
        return words


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if set(digits) - set("0123456789abcdef"):
            raise Failure(f"netlist: constant {token} is not supported")
        digits = bin(int(digits, {"h": 16, "o": 8, "d": 10}[base]))[2:]
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def expression(tokens, module):
    token = tokens.take()
    if token == "{":
        bits = []
        while True:
            bits += expression(tokens, module)
            if tokens.take() == "}":
                return bits
    if "'" in token:
        return constant_bits(token)
    if token == ")":
        tokens.position -= 1
        return []
    name = net_name(token)
    if tokens.peek() == "[":
        tokens.take("[")
        first = int(tokens.take())
        if tokens.peek() == ":":
            tokens.take(":")
            last = int(tokens.take())
            tokens.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        tokens.take("]")
        return [f"{name}[{first}]"]
    return module.bits(name)


def read_netlist(path, modules=None):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read netlist {path}: {error}")
    modules = {} if modules is None else modules
    tokens = Tokens(text)
    while tokens.peek() is not None:
        if tokens.take() != "module":
            continue
        module = Module(net_name(tokens.take()))
        if tokens.peek() == "(":
            tokens.take("(")
            module.ports = [net_name(word) for word in tokens.until(")") if word != ","]
        tokens.take(";")
        read_body(tokens, module, modules)
        modules[module.name] = module
    return modules


def read_body(tokens, module, modules):
    while True:
        keyword = tokens.take()
        if keyword == "endmodule":
            return
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            words = tokens.until(";")
            span = None
            if words and words[0] == "[":
                span = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word != ",":
                    name = net_name(word)
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
            continue
        if keyword == "assign":
            target = expression(tokens, module)
            tokens.take("=")
            source = expression(tokens, module)
            tokens.take(";")
            if len(target) != len(source):
                raise Failure(f"netlist: assign of {len(source)} bits to {len(target)}")
            for to, start in zip(target, source):
                name = f"assign:{to}"
                module.instances[name] = "assign"
                module.pins[name] = {"A": start, "Y": to}
                module.loads[start].append((name, "A"))
                module.drivers[to] = (name, "Y")
            continue
        master = net_name(keyword)
        name = net_name(tokens.take())
        tokens.take("(")
        pins = {}
        while tokens.peek() != ")":
            tokens.take(".")
            pin = net_name(tokens.take())
            tokens.take("(")
            bits = expression(tokens, module)
            tokens.take(")")
            if tokens.peek() == ",":
                tokens.take(",")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        tokens.take(")")
        tokens.take(";")
        module.instances[name] = master
        module.pins[name] = pins
        inner = modules.get(master)
        for pin, net in pins.items():
            if inner is not None:
                output = inner.directions.get(pin.split("[")[0]) == "output"
            else:
                output = pin in OUTPUT_PINS
            if output:
                module.drivers[net] = (name, pin)
            else:
                module.loads[net].append((name, pin))


# chain tracing

def kind(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith(("BUF", "HB")) or master == "assign":
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("ICG"):
        return "clock_gate"
    return "other"


class Segment:
    def __init__(self, name, length, inversions, buffers):
        self.name = name
        self.length = length
        self.inversions = inversions
        self.buffers = buffers


def reach(module, net):
    # scan inputs fed by a net, seen through buffers and inverters, with the inversions on the way
    found = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, inversions, buffers = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and module.directions.get("scan_out") == "output":
            found.append(("port", current, None, inversions, buffers))
        for instance, pin in module.loads.get(current, []):
            role = kind(module.instances[instance])
            if role == "flop" and pin == "SI":
                found.append(("flop", instance, None, inversions, buffers))
            elif role in ("buffer", "inverter") and pin == "A":
                output = module.pins[instance].get("Y")
                if output is not None:
                    stack.append((output, inversions + (role == "inverter"), buffers + 1))
            elif module.instances[instance] == "port_slice" and pin.startswith("scan_in["):
                found.append(("slice", instance, int(pin[8:-1]), inversions, buffers))
    return found


def trace(module, chain, segments):
    start = f"scan_in[{chain}]"
    out_port = f"scan_out[{chain}]"
    steps = []
    inversions = 0
    buffers = 0
    length = 0
    net = start
    visited = set()
    while True:
        found = reach(module, net)
        forward = [item for item in found if item[0] != "port"]
        ports = [item for item in found if item[0] == "port"]
        if len(forward) > 1:
            names = ", ".join(f"{item[1]}" for item in forward[:3])
            raise Failure(f"chain {chain} forks after {length} flops into {names}")
        if not forward:
            if len(ports) != 1 or ports[0][1] != out_port:
                where = ports[0][1] if ports else "no scan output"
                raise Failure(f"chain {chain} ends after {length} flops at {where}, not {out_port}")
            inversions += ports[0][3]
            buffers += ports[0][4]
            break
        if ports:
            raise Failure(f"chain {chain} reaches {ports[0][1]} early, after {length} flops")
        role, instance, index, link_inversions, link_buffers = forward[0]
        inversions += link_inversions
        buffers += link_buffers
        key = (instance, index)
        if key in visited:
            raise Failure(f"chain {chain} meets {instance} a second time after {length} flops")
        visited.add(key)
        if role == "flop":
            steps.append(instance)
            length += 1
            inversions += 1
            net = module.pins[instance].get("QN")
            if net is None:
                raise Failure(f"chain {chain} stops at {instance}, whose QN is open")
        else:
            segment = segments.get(index)
            if segment is None:
                raise Failure(f"chain {chain} enters {instance}/scan_in[{index}], which has no traced chain")
            steps.append(f"{instance}/{segment.name}")
            length += segment.length
            inversions += segment.inversions
            buffers += segment.buffers
            net = module.pins[instance].get(f"scan_out[{index}]")
            if net is None:
                raise Failure(f"chain {chain} stops at {instance}/scan_out[{index}], which is open")
    return {"chain": chain, "length": length, "inversions": inversions, "buffers": buffers,
            "polarity": inversions % 2, "steps": steps}


def clock_root(module, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        if module.directions.get(net.split("[")[0]) == "input":
            memo[net] = net
            break
        driver = module.drivers.get(net)
        if driver is None:
            memo[net] = None
            break
        instance, _ = driver
        role = kind(module.instances[instance])
        pins = module.pins[instance]
        upstream = pins.get("CLK") if role == "clock_gate" else pins.get("A") if role in ("buffer", "inverter") else None
        if upstream is None:
            memo[net] = f"{instance}/{driver[1]}"
            break
        net = upstream
    root = memo[net]
    for step in path:
        memo[step] = root
    return root


def chain_domain(module, steps, memo):
    roots = defaultdict(int)
    for step in steps:
        instance = step.split("/")[0]
        clock = module.pins[instance].get("CLK") if "/" not in step else module.pins[instance].get("clk")
        roots[clock_root(module, clock, memo) if clock else None] += 1
    return roots


def trace_level(module, chains, segments, domains):
    results = []
    memo = {}
    taken = set()
    for chain in chains:
        result = trace(module, chain, segments)
        roots = chain_domain(module, result["steps"], memo)
        if len(roots) != 1:
            mixed = ", ".join(f"{root} ({count})" for root, count in sorted(roots.items(), key=str))
            raise Failure(f"chain {chain} mixes clock domains: {mixed}")
        result["domain"] = next(iter(roots))
        expected = domains.get(chain)
        if expected and result["domain"] != expected:
            raise Failure(f"chain {chain} runs on {result['domain']}, not {expected}")
        taken.update(step for step in result["steps"] if "/" not in step)
        results.append(result)

    flops = [name for name, master in module.instances.items() if kind(master) == "flop"]
    left = [name for name in flops if name not in taken]
    if left:
        raise Failure(f"{len(left)} scan flops on no chain, such as {', '.join(left[:3])}")
    used = {step.split("/")[0] for result in results for step in result["steps"] if "/" in step}
    slices = [name for name, master in module.instances.items() if master == "port_slice"]
    for name in slices:
        count = sum(1 for result in results for step in result["steps"] if step.startswith(f"{name}/"))
        if count != SLICE_CHAINS:
            raise Failure(f"{name} carries {count} chains, not {SLICE_CHAINS}")
    return results, len(flops), len(used)


def through_slices(results):
    for result in results:
        chain = result["chain"]
        if chain >= SLICES * SLICE_CHAINS:
            continue
        expected = f"u_slice_{chain // SLICE_CHAINS}/chain {chain % SLICE_CHAINS}"
        if expected not in result["steps"]:
            raise Failure(f"chain {chain} does not pass {expected}")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a routed netlist, traced from scan_in to scan_out.")
    parser.add_argument("--slice-netlist", required=True, help="routed port_slice netlist")
    parser.add_argument("--top-netlist", help="routed rockwood netlist, which instantiates port_slice")
    parser.add_argument("--out", required=True, help="JSON file of the traced chains")
    parser.add_argument("--plusargs", help="argument file with the shift length for the testbench")
    parser.add_argument("--margin", type=int, default=64, help="flush cycles beyond the longest chain")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.slice_netlist)
        if "port_slice" not in modules:
            raise Failure(f"{args.slice_netlist} holds no module port_slice")
        slice_module = modules["port_slice"]
        slice_results, slice_flops, _ = trace_level(slice_module, range(SLICE_CHAINS), {}, {})
        segments = {result["chain"]: Segment(f"chain {result['chain']}", result["length"], result["inversions"],
                                             result["buffers"]) for result in slice_results}
        levels = {"port_slice": {"netlist": args.slice_netlist, "scan_flops": slice_flops,
                                 "chains": slice_results}}
        if args.top_netlist:
            read_netlist(args.top_netlist, modules)
            if "rockwood" not in modules:
                raise Failure(f"{args.top_netlist} holds no module rockwood")
            top = modules["rockwood"]
            chains = range(SLICES * SLICE_CHAINS + len(TOP_DOMAINS))
            top_results, top_flops, used = trace_level(top, chains, segments, TOP_DOMAINS)
            through_slices(top_results)
            levels["rockwood"] = {"netlist": args.top_netlist, "scan_flops": top_flops + used * slice_flops,
                                  "chains": top_results}
    except Failure as error:
        print(f"FAIL trace: {error}")
        return 1

    for level, data in levels.items():
        total = sum(result["length"] for result in data["chains"])
        if total != data["scan_flops"]:
            print(f"FAIL trace: {level} chains hold {total} flops of {data['scan_flops']}")
            return 1
        for result in data["chains"]:
            sense = "inverting" if result["polarity"] else "true"
            print(f"{level} chain {result['chain']}: {result['length']} flops, {result['inversions']} inversions "
                  f"({sense}), {result['buffers']} buffers, {result['domain']}")
        print(f"{level}: {len(data['chains'])} chains, {total} scan flops")

    Path(args.out).write_text(json.dumps(levels, indent=1) + "\n")
    if args.plusargs:
        longest = max(result["length"] for data in levels.values() for result in data["chains"])
        Path(args.plusargs).write_text(f"+scan_flush={longest + args.margin}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
