import argparse
import csv
import json
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

parser = argparse.ArgumentParser(description="hand-off SDC read back against the working SDC")
parser.add_argument("--pair", nargs=4, action="append", required=True,
                    metavar=("HANDOFF_REPORT", "HANDOFF_LOG", "WORKING_REPORT", "LABEL"),
                    help="LABEL is MODE_CORNER")
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--signoff", action="append", default=[],
                    help="report.json of a sign-off run, or NAME=runs/signoff.csv")
arguments = parser.parse_args()


def read_report(path):
    slacks = {}
    ports = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 4 and words[0] == "slack":
                slacks[(words[1], words[2])] = float(words[3])
            elif len(words) == 4 and words[0] == "port":
                ports[(words[1], words[2])] = words[3]
    return slacks, ports


# sign-off's figures in ps, by (mode, corner, side); a run record holds only the worst of each check, which is
# shown against setup at SS and hold at FF in the main mode
signoff = []
for source in arguments.signoff:
    figures = {}
    if "=" in source:
        name, path = source.split("=", 1)
        if os.path.exists(path):
            with open(path) as table:
                for row in csv.DictReader(table):
                    if row["name"] == name and row["figure"] in ("setup_slack_ns", "hold_slack_ns"):
                        key = ("func", "SS", "max") if row["figure"].startswith("setup") else ("func", "FF", "min")
                        figures[key] = 1000 * float(row["value"])
    elif os.path.exists(source):
        with open(source) as report:
            data = json.load(report).get("figures", {})
        for key, value in data.items():
            match = re.match(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$", key)
            if match:
                side = "max" if match.group(1) == "setup" else "min"
                figures[(match.group(2), match.group(3), side)] = 1000 * value
    if not figures:
        print(f"note: no sign-off slack read from {source}; that column stays empty for it")
    signoff.append((source, figures))

failed = False
print(f"{'mode/corner':<14} {'check':<6} {'paths':<8} {'hand-off':>9} {'working':>9} {'diff':>7}   sign-off")
for handoff_report, handoff_log, working_report, label in arguments.pair:
    mode, corner = label.split("_", 1)

    # a warning or error anywhere in the hand-off session fails it
    if not os.path.exists(handoff_log):
        print(f"FAIL {label}: no log {handoff_log}")
        failed = True
        continue
    with open(handoff_log) as log:
        warnings = [line.rstrip() for line in log if re.match(r"^(\[(WARNING|ERROR)|Warning|Error)", line)]
    for line in warnings:
        print(f"FAIL {label}: {line}")
    failed |= bool(warnings)

    reports = []
    for path in (handoff_report, working_report):
        if not os.path.exists(path):
            print(f"FAIL {label}: no report {path}")
            failed = True
            reports.append(({}, {}))
        else:
            reports.append(read_report(path))
    (handoff, handoff_ports), (working, working_ports) = reports
    for key in sorted(set(handoff) | set(working), key=lambda key: (key[0] == "min", key[1])):
        side, group = key
        check = "setup" if side == "max" else "hold"
        if key not in handoff or key not in working:
            print(f"FAIL {label}: {check} {group} is missing from one report")
            failed = True
            continue
        difference = handoff[key] - working[key]
        known = []
        if group == "all":
            for source, figures in signoff:
                if (mode, CORNERS[corner], side) in figures:
                    known.append(f"{figures[(mode, CORNERS[corner], side)]:.1f} ({source})")
        status = "FAIL" if abs(difference) > arguments.tolerance else ""
        failed |= bool(status)
        print(f"{mode + '/' + corner:<14} {check:<6} {group:<8} {handoff[key]:9.2f} {working[key]:9.2f} "
              f"{difference:+7.2f}   {', '.join(known)} {status}".rstrip())

    # every data port on its own; an unconstrained one must stay so
    if handoff_ports.keys() != working_ports.keys() or not handoff_ports:
        print(f"FAIL {label}: the reports name different ports, or none")
        failed = True
    worst = (0.0, "")
    beyond = []
    for key in sorted(set(handoff_ports) & set(working_ports)):
        try:
            difference = float(handoff_ports[key]) - float(working_ports[key])
        except ValueError:
            difference = 0.0 if handoff_ports[key] == working_ports[key] else float("inf")
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{'setup' if key[0] == 'max' else 'hold'} {key[1]}")
        if abs(difference) > arguments.tolerance:
            beyond.append(key)
    if beyond:
        failed = True
        print(f"FAIL {label}: {len(beyond)} port slacks differ by more than the tolerance, the largest "
              f"{worst[0]:+.2f} at {worst[1]}")
    print(f"{mode + '/' + corner:<14} ports  {len(handoff_ports) // 2:>5} compared, largest difference "
          f"{worst[0]:+.2f} ({worst[1] or 'none'})")

print(f"slack in ps; tolerance {arguments.tolerance} ps between hand-off and working SDC")
print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
