#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import trace_chains as chains  # noqa: E402


def token(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def statement(text, instance):
    match = re.search(r"^\s*\S+\s+" + re.escape(token(instance)) + r"\s*\(", text, re.M)
    if not match:
        raise KeyError(f"instance {instance} not in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def pin_span(text, instance, pin):
    start, end = statement(text, instance)
    match = re.compile(r"\." + re.escape(pin) + r"\s*\(\s*(.*?)\s*\)\s*[,)]", re.S).search(text, start, end)
    if not match:
        raise KeyError(f"{instance} has no pin {pin}")
    return match.start(1), match.end(1)


def apply(text, edits):
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def flops_of(module, chain):
    return chains.trace(module, chain, {})["steps"]


def swap_links(text, first, second):
    # each flop takes the other's scan input, so both chains change tails and lengths
    one = pin_span(text, first, "SI")
    two = pin_span(text, second, "SI")
    return apply(text, [(one[0], one[1], text[two[0]:two[1]]), (two[0], two[1], text[one[0]:one[1]])])


def cut_link(text, flop, tie=None):
    start, end = pin_span(text, flop, "SI")
    return apply(text, [(start, end, tie or "")])


def swap_slice_inputs(text, instance, first, second):
    # the concatenation on a bus pin lists its bits from the highest down
    start, end = pin_span(text, instance, "scan_in")
    bits = [bit.strip() for bit in text[start:end].strip("{} \n").split(",")]
    width = len(bits)
    bits[width - 1 - first], bits[width - 1 - second] = bits[width - 1 - second], bits[width - 1 - first]
    return apply(text, [(start, end, "{" + ",\n    ".join(bits) + "}")])


def main():
    parser = argparse.ArgumentParser(description="Netlists with broken scan chains, derived from the routed ones.")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True, help="folder of the bad netlists and their list, cases.txt")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    slice_text = Path(args.slice_netlist).read_text()
    top_text = Path(args.top_netlist).read_text()
    module = chains.read_netlist(args.slice_netlist)["port_slice"]

    chain_1 = flops_of(module, 1)
    chain_2 = flops_of(module, 2)
    chain_3 = flops_of(module, 3)
    chain_0 = flops_of(module, 0)
    cases = [
        ("slice_swap", "port_slice", swap_links(slice_text, chain_1[1000], chain_2[3000]),
         f"scan inputs of {chain_1[1000]} (chain 1, flop 1001) and {chain_2[3000]} (chain 2, flop 3001) swapped"),
        ("slice_cut", "port_slice", cut_link(slice_text, chain_3[3000]),
         f"scan input of {chain_3[3000]} (chain 3, flop 3001) left open"),
        ("slice_stuck", "port_slice", cut_link(slice_text, chain_0[2000], "1'b0"),
         f"scan input of {chain_0[2000]} (chain 0, flop 2001) tied low"),
        ("top_swap", "rockwood", swap_slice_inputs(top_text, "u_slice_2", 0, 1),
         "u_slice_2 scan_in[0] and scan_in[1] swapped, so top chains 8 and 9 exchange their slice chains"),
    ]

    lines = []
    for name, level, text, description in cases:
        path = out / f"{name}.v"
        path.write_text(text)
        lines.append(f"{name} {level} {path}\n")
        print(f"{name}: {description}")
    (out / "cases.txt").write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
