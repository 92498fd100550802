#!/usr/bin/env python3
import argparse
import json
import os
import sys

REFERENCE = "in/ref.v"
NETLIST = "in/place.v"

# kinds of reference findings where an x of the RTL can reach a compare point
X_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def held(pairs):
    entries = []
    for pair in pairs:
        name, _, value = pair.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"constant {pair}: give NAME=0 or NAME=1")
        if any(mark in name for mark in "[]{}:,"):
            name = quoted(name)
        entries.append(f"{name}: {value}")
    return "{" + ", ".join(entries) + "}"


def main():
    parser = argparse.ArgumentParser(description="Writes the job file of an equivalence check.")
    parser.add_argument("--design", required=True, help="design description (designs/NAME.json)")
    parser.add_argument("--folder", required=True, help="folder of the check, with the inputs in in/")
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once a file")
    parser.add_argument("--constant", action="append", default=[], help="input held, NAME=0|1")
    parser.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="wall budget in seconds")
    parser.add_argument("--memory", type=int, required=True, help="memory budget in GB")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # the checker refuses paths through symbolic links and inputs in its own folder
    folder = os.path.realpath(args.folder)
    for name in (REFERENCE, NETLIST, REFERENCE + ".boxes"):
        if not os.path.isfile(os.path.join(folder, name)):
            sys.exit(f"{os.path.join(args.folder, name)} is missing")
    stages = os.path.realpath(args.stages)
    if not os.path.isfile(os.path.join(stages, "ladder.txt")):
        sys.exit(f"{args.stages} holds no synthesis stages")
    libs = [os.path.realpath(lib) for lib in args.lib]

    findings = os.path.join(folder, "in/ref.findings")
    if os.path.isfile(findings) and args.golden_x == "free":
        with open(findings) as source:
            open_x = [line.strip() for line in source if line.split(" ", 1)[0] in X_FINDINGS]
        for line in open_x:
            print(f"note: the reference holds '{line}'; the netlist must agree whatever it takes")

    lines = [
        "input_paths:",
        f"  - {listed([REFERENCE, REFERENCE + '.boxes'])}",
        f"  - {listed([NETLIST, REFERENCE + '.boxes'])}",
        f"verilog_design1_top: {quoted(top)}",
        f"verilog_design2_top: {quoted(top)}",
        f"liberty_files: {listed(libs)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {listed(clocks)}",
    ]

    # the control rule holds for one clock only, so glitches and crossings go unchecked beside several
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.constant:
        lines.append(f"constants: {held(args.constant)}")
    lines += [
        f"hints: {listed([stages])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: 'report.json'",
    ]

    # an unchanged job keeps its date, so that make runs the check again only for new inputs
    text = "\n".join(lines) + "\n"
    if os.path.isfile(args.output):
        with open(args.output) as job:
            if job.read() == text:
                return
    with open(args.output, "w") as job:
        job.write(text)


if __name__ == "__main__":
    main()
