#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_layout as layout  # noqa: E402


class Lines:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.sections = {}
        for index, line in enumerate(self.lines):
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                self.sections[words[0]] = [index, None]
            elif len(words) == 2 and words[0] == "END" and words[1] in self.sections:
                self.sections[words[1]][1] = index

    def statement(self, section, name):
        start, end = self.sections[section]
        head = f"- {name} "
        for index in range(start + 1, end):
            if self.lines[index].lstrip().startswith(head):
                last = index
                while not self.lines[last].rstrip().endswith(";"):
                    last += 1
                return index, last
        raise KeyError(f"{name} not in {section}")

    def replace(self, section, name, old, new):
        first, last = self.statement(section, name)
        for index in range(first, last + 1):
            if old in self.lines[index]:
                self.lines[index] = self.lines[index].replace(old, new, 1)
                return
        raise KeyError(f"'{old}' not in {name}")

    def substitute(self, section, old, new):
        start, end = self.sections[section]
        for index in range(start + 1, end):
            if old in self.lines[index]:
                self.lines[index] = self.lines[index].replace(old, new)

    def append(self, section, text):
        end = self.sections[section][1]
        self.lines.insert(end, text)
        for other in self.sections.values():
            if other[0] > end:
                other[0] += 1
            if other[1] >= end:
                other[1] += 1

    def rename(self, old, new):
        pattern = re.compile(rf"(?<=\s){re.escape(old)}(?=\s)")
        for index, line in enumerate(self.lines):
            if old in line:
                self.lines[index] = pattern.sub(new, line)

    def write(self, path):
        Path(path).write_text("".join(self.lines))


def pin_move(lines, name, x=None, y=None, dx=0):
    first, last = lines.statement("PINS", name)
    for index in range(first, last + 1):
        match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines.lines[index])
        if match:
            new_x = int(match.group(2)) + dx if x is None else x
            new_y = int(match.group(3)) if y is None else y
            lines.lines[index] = lines.lines[index].replace(
                match.group(0), f"{match.group(1)} ( {new_x} {new_y} )")
            return int(match.group(2)), int(match.group(3))
    raise KeyError(f"{name} has no placement")


def component_move(lines, name, x, y, orient=None):
    first, _ = lines.statement("COMPONENTS", name)
    line = lines.lines[first]
    line = re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \) (\w+)",
                  lambda match: f"{match.group(1)} ( {x} {y} ) {orient or match.group(2)}", line)
    lines.lines[first] = line


def traced(design, library, index):
    netlist = layout.netlist_of(design)
    cells = layout.Cells(library, netlist)
    start = netlist.pin_net[("PIN", f"scan_in[{index}]")]
    flops, problem = layout.trace_chain(cells, start, f"scan_out[{index}]", set())
    if problem:
        raise SystemExit(f"the good DEF's chain {index} {problem}")
    return netlist, cells, flops


def slice_cases(source, out, library, design):
    cases = []

    def case(name, item, edit, script="check_layout.py"):
        lines = Lines(source)
        edit(lines)
        path = out / f"{name}.def"
        lines.write(path)
        cases.append(f"{script} port_slice {item} --def {path}")

    def oversize(lines):
        for small in ("INVx1", "INVx2", "INVx4", "BUFx3"):
            lines.substitute("COMPONENTS", f" {small}_ASAP7_75t_R ", " INVx13_ASAP7_75t_R ")
        lines.substitute("COMPONENTS", " SDFHx1_ASAP7_75t_R ", " SDFHx4_ASAP7_75t_R ")
    case("slice_utilization", "utilization", oversize)

    bank = design.components["u_mapper.g_bank\\[2\\].u_bank.u_macro"]
    victim = next(name for name, component in design.components.items()
                  if component.master.startswith("NAND2") and component.x is not None)
    case("slice_halo", "halo", lambda lines: component_move(lines, victim, bank.x - 540, bank.y + 2700))

    die_height = design.die[3]
    case("slice_pin_edge", "pins-rx", lambda lines: pin_move(lines, "rx_data[0]", y=die_height - 42))

    def swap(lines):
        x, _ = pin_move(lines, "rx_data[0]", x=0)
        other, _ = pin_move(lines, "rx_tag[0]", x=x)
        pin_move(lines, "rx_data[0]", x=other)
    case("slice_pin_order", "pins-rx", swap)

    case("slice_pin_spine", "pins-spine", lambda lines: pin_move(lines, "clk", x=2500))

    case("slice_bank_flipped", "banks", lambda lines: lines.replace(
        "COMPONENTS", "u_mapper.g_bank\\[1\\].u_bank.u_macro", ") FN ", ") N "))

    netlist, cells, chain = traced(design, library, 2)
    middle = chain[len(chain) // 2]
    net = netlist.pin_net[(middle, "SI")]
    case("slice_chain_broken", "scan-chains", lambda lines: lines.replace(
        "NETS", net, f"( {middle} SI ) ", ""))
    case("slice_chain_sync", "scan-synchronizers", lambda lines: lines.rename(
        chain[10], f"{chain[10]}_stage1_q"))

    signal = next(name for name, connections in design.nets.items()
                  if len(connections) == 2 and all(instance != "PIN" for instance, _ in connections))
    case("slice_wire_m7", "routing-wires", lambda lines: lines.replace(
        "NETS", signal, "+ USE SIGNAL", "+ USE SIGNAL + ROUTED M7 ( 10000 20000 ) ( 30000 20000 )"))

    outgoing = netlist.pin_net[("PIN", "sw_out_data[0]")]
    incoming = netlist.pin_net[("PIN", "sw_in_data[0]")]

    def feedthrough(lines):
        lines.replace("NETS", outgoing, "( PIN sw_out_data[0] ) ", "")
        lines.replace("NETS", incoming, "( PIN sw_in_data[0] ) ", "( PIN sw_in_data[0] ) ( PIN sw_out_data[0] ) ")
    case("slice_feedthrough", "switch-ports", feedthrough, script="check_targets.py")

    truncated = out / "slice_truncated.def"
    with open(source) as reader, open(truncated, "w") as writer:
        for line in reader:
            if line.startswith("NETS "):
                break
            writer.write(line)
        writer.write("END DESIGN\n")
    cases.append(f"check_layout.py port_slice scan-chains --def {truncated}")

    case("slice_unparsed", "utilization", lambda lines: lines.append("COMPONENTS", "    u_stray INVx1_ASAP7_75t_R ;\n"))
    return cases


def top_cases(source, out, library, design):
    cases = []

    def case(name, item, edit, script="check_layout.py"):
        lines = Lines(source)
        edit(lines)
        path = out / f"{name}.def"
        lines.write(path)
        cases.append(f"{script} rockwood {item} --def {path}")

    case("top_slice_flipped", "slices", lambda lines: lines.replace(
        "COMPONENTS", "u_slice_4", ") FS ", ") N "))

    def widen(lines):
        for port in (2, 5):
            component = design.components[f"u_slice_{port}"]
            component_move(lines, f"u_slice_{port}", component.x + 2160, component.y)
    case("top_channel", "channels", widen)

    buffers = layout.port_buffers(design, library, layout.FlowSettings(ROOT))
    stray = next(name for name, component in design.components.items()
                 if component.x is not None and name not in buffers
                 and layout.classify(library.macro(component.master)) == "logic")
    case("top_strip_cell", "eco-strips", lambda lines: component_move(
        lines, stray, design.die[2] - 40 * 54, design.die[3] - 20 * 270, "N"))

    # a hold buffer between a receive port's buffer and its slice pin, in the north strip
    def chained(lines):
        port_net = next(net for net, connections in design.nets.items()
                        if net.startswith("rx4_data") and ("PIN", net) in connections)
        (first,) = {instance for instance, _ in design.nets[port_net] if instance != "PIN"}
        inner = next(net for net, connections in design.nets.items()
                     if (first, "Y") in connections)
        sink = next((instance, pin) for instance, pin in design.nets[inner] if instance != first)
        component = design.components[first]
        lines.append("COMPONENTS", f"    - bad_hold_buffer BUFx2_ASAP7_75t_R + PLACED ( {component.x} {component.y} ) N ;\n")
        lines.replace("NETS", inner, f"( {sink[0]} {sink[1]} )", "( bad_hold_buffer A )")
        lines.append("NETS", f"    - bad_hold_net ( bad_hold_buffer Y ) ( {sink[0]} {sink[1]} ) + USE SIGNAL ;\n")
    case("top_strip_chain", "eco-strips", chained)

    case("top_pin_off_slice", "pins-north", lambda lines: pin_move(lines, "rx4_data[10]", dx=5000))
    case("top_pin_west", "pins-west", lambda lines: pin_move(lines, "reg_clk", x=design.die[2] // 2, y=12))

    netlist, cells, chain = traced(design, library, 25)
    moved = next(flop for flop in chain if netlist.pin_net.get((flop, "CLK")) == "reg_clk")

    def other_clock(lines):
        # a connection may end its line, without the space that follows the others
        lines.replace("NETS", "reg_clk", f"( {moved} CLK )", "")
        lines.replace("NETS", "clk", "( PIN clk ) ", f"( PIN clk ) ( {moved} CLK ) ")
    case("top_chain_domain", "scan-domains", other_clock)

    _, _, core = traced(design, library, 24)
    middle = core[len(core) // 3]
    case("top_chain_broken", "scan-chains", lambda lines: lines.replace(
        "NETS", netlist.pin_net[(middle, "SI")], f"( {middle} SI ) ", ""))

    sink = ("u_slice_1", "sw_in_data[0]")
    net = netlist.pin_net[sink]
    anchor = design.components["u_slice_1"]

    def extra_stage(lines):
        lines.replace("NETS", net, f"( {sink[0]} {sink[1]} ) ", "( extra_stage D ) ")
        lines.replace("NETS", "clk", "( PIN clk ) ", "( PIN clk ) ( extra_stage CLK ) ")
        lines.append("NETS", f"    - extra_stage_q ( extra_stage QN ) ( {sink[0]} {sink[1]} ) + USE SIGNAL ;\n")
        lines.append("COMPONENTS", f"    - extra_stage DFFHQNx1_ASAP7_75t_R + PLACED "
                     f"( {anchor.x + 5400} {design.die[3] // 2} ) N ;\n")
    case("top_extra_stage", "switch-latency", extra_stage, script="check_targets.py")
    return cases


def eco_cases(source, out, library, design):
    cases = []

    def case(name, item, edit):
        lines = Lines(source)
        edit(lines)
        path = out / f"{name}.def"
        lines.write(path)
        cases.append(f"check_layout.py rockwood {item} --revision eco --def {path}")

    def swap(lines):
        _, y = pin_move(lines, "rx5_data[0]", y=0)
        _, other = pin_move(lines, "rx5_data[1]", y=y)
        pin_move(lines, "rx5_data[0]", y=other)
    case("eco_pin_order", "pins-east", swap)

    case("eco_pin_low", "pins-east", lambda lines: pin_move(lines, "tx5_boundary", y=design.die[3] // 4))

    stray = next(name for name, component in design.components.items()
                 if component.x is not None and layout.classify(library.macro(component.master)) == "logic")
    case("eco_strip_cell", "eco-strips", lambda lines: component_move(
        lines, stray, design.die[2] - 40 * 54, design.die[3] // 2 + 40 * 270, "N"))
    return cases


def netlist_cases(source, out):
    path = out / "top_slvt.v"
    text = Path(source).read_text()
    path.write_text(re.sub(r"(_ASAP7_75t_)R\b", r"\1SL", text))
    return [f"check_targets.py rockwood slvt-share --netlist {path}"]


def settings_cases(out, slice_def):
    cases = []
    for name, item, file, old, new in (
            ("root_layers", "routing-settings", "flow/common.tcl", "set signal_layers M2-M6", "set signal_layers M2-M7"),
            ("root_margin", "utilization", "flow/port_slice/floorplan.tcl", "set margin 1.08\n", "\n")):
        root = out / name
        if root.exists():
            shutil.rmtree(root)
        shutil.copytree(ROOT / "flow", root / "flow")
        shutil.copytree(ROOT / "signoff", root / "signoff", ignore=shutil.ignore_patterns("pending"))
        target = root / file
        text = target.read_text()
        if old not in text:
            raise SystemExit(f"{file} no longer holds '{old.strip()}'")
        target.write_text(text.replace(old, new, 1))
        cases.append(f"check_layout.py port_slice {item} --root {root} --def {slice_def}")
    return cases


def main():
    parser = argparse.ArgumentParser(description="Bad copies of the good layouts, for the check scripts.")
    parser.add_argument("--slice-def", default="build/port_slice/place.def")
    parser.add_argument("--top-def", default="build/rockwood/place.def")
    parser.add_argument("--top-netlist", default="build/rockwood/synth.v")
    parser.add_argument("--out", default="build/checks/bad")
    parser.add_argument("--eco-def", help="routed DEF of the ECO revision; only its cases are then written")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    settings = layout.FlowSettings(ROOT)
    lefs = layout.kit_lefs(ROOT)

    if args.eco_def:
        design = layout.read_def(args.eco_def)
        library = layout.read_lefs(lefs + [layout.slice_view_lef(settings)], design.dbu)
        cases = eco_cases(args.eco_def, out, library, design)
        (out / "cases.txt").write_text("".join(f"{line}\n" for line in cases))
        print(f"{len(cases)} bad cases in {out}/cases.txt")
        return

    design = layout.read_def(args.slice_def)
    library = layout.read_lefs(lefs, design.dbu)
    cases = slice_cases(args.slice_def, out, library, design)

    design = layout.read_def(args.top_def)
    library = layout.read_lefs(lefs + [layout.slice_view_lef(settings)], design.dbu)
    cases += top_cases(args.top_def, out, library, design)
    cases += netlist_cases(args.top_netlist, out)
    cases += settings_cases(out, Path(args.slice_def))

    cases.append(f"check_layout.py rockwood slice-view --def {args.top_def} "
                 f"--slice-lef tests/cases/port_slice_stub.lef")
    # the base layout, whose port 5 is still on the north edge, taken for the ECO revision
    cases.append(f"check_layout.py rockwood pins-east --revision eco --def {args.top_def}")
    for name in ("switch_one_stage", "switch_extra_stage"):
        cases.append(f"check_targets.py rockwood switch-latency --netlist tests/cases/{name}.v "
                     f"--slice-lef tests/cases/port_slice_stub.lef")

    (out / "cases.txt").write_text("".join(f"{line}\n" for line in cases))
    print(f"{len(cases)} bad cases in {out}/cases.txt")


if __name__ == "__main__":
    main()
