#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^SCAN SHIFT chain (\d+) length (-?\d+) polarity ([01xz]) compared (\d+) "
                        r"mismatches (\d+) unknown (\d+) first_mismatch (-?\d+)\s*$")
DONE_LINE = re.compile(r"^SCAN SHIFT DONE chains (\d+) cycles (\d+) flush (\d+) failing (\d+)\s*$")


def read_log(path):
    chains = {}
    done = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            chain, length, polarity, compared, mismatches, unknown, first = match.groups()
            chains[int(chain)] = {"length": int(length), "polarity": polarity, "compared": int(compared),
                                  "mismatches": int(mismatches), "unknown": int(unknown), "first": int(first)}
            continue
        match = DONE_LINE.match(line)
        if match:
            done = dict(zip(("chains", "cycles", "flush", "failing"), map(int, match.groups())))
    return chains, done


def main():
    parser = argparse.ArgumentParser(description="Shift results of a simulation against the traced chains.")
    parser.add_argument("--chains", required=True, help="traced chains (JSON of trace_chains.py)")
    parser.add_argument("--level", choices=("port_slice", "rockwood"), required=True)
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        traced = json.loads(Path(args.chains).read_text())[args.level]["chains"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL log: no traced chains for {args.level} in {args.chains}: {error}")
        return 1
    try:
        measured, done = read_log(args.log)
    except OSError as error:
        print(f"FAIL log: cannot read {args.log}: {error}")
        return 1

    failures = []
    if done is None:
        failures.append(("log", f"{args.log} has no SCAN SHIFT DONE line"))
    elif done["chains"] != len(traced):
        failures.append(("log", f"the simulation shifted {done['chains']} chains, {len(traced)} are traced"))

    print(f"{'chain':>5} {'traced':>7} {'shifted':>7} {'polarity':>9} {'compared':>8} {'mismatches':>10} "
          f"{'unknown':>7}  result")
    for expected in traced:
        chain = expected["chain"]
        polarity = str(expected["polarity"])
        result = measured.get(chain)
        if result is None:
            failures.append(("log", f"chain {chain} has no result line"))
            print(f"{chain:>5} {expected['length']:>7} {'-':>7} {polarity + '/-':>9} {'-':>8} {'-':>10} {'-':>7}  no result")
            continue
        problems = []
        if done and done["flush"] <= expected["length"]:
            problems.append(("log", f"the flush of {done['flush']} cycles is shorter than chain {chain}"))
        if result["length"] < 0:
            problems.append(("length", f"chain {chain} never returns the first one shifted in, "
                                       f"traced {expected['length']} flops"))
        elif result["length"] != expected["length"]:
            problems.append(("length", f"chain {chain} shifts in {result['length']} cycles, "
                                       f"traced {expected['length']} flops"))
        if result["polarity"] != polarity:
            problems.append(("polarity", f"chain {chain} returns polarity {result['polarity']}, traced {polarity}"))
        if result["mismatches"]:
            problems.append(("pattern", f"chain {chain} has {result['mismatches']} mismatches, "
                                        f"the first at cycle {result['first']}"))
        if result["unknown"]:
            problems.append(("unknown", f"chain {chain} gives {result['unknown']} unknown bits after the flush"))
        if done and not problems and result["compared"] != done["cycles"] - expected["length"]:
            problems.append(("log", f"chain {chain} compared {result['compared']} bits of "
                                    f"{done['cycles'] - expected['length']}"))
        failures += problems
        print(f"{chain:>5} {expected['length']:>7} {result['length']:>7} {polarity + '/' + result['polarity']:>9} "
              f"{result['compared']:>8} {result['mismatches']:>10} {result['unknown']:>7}  "
              f"{'pass' if not problems else ', '.join(item for item, _ in problems)}")

    if args.status != 0 and not failures:
        failures.append(("log", f"the simulation exited with status {args.status}"))
    for item, text in failures:
        print(f"FAIL {item}: {text}")
    if failures:
        return 1
    print(f"PASS scan-shift {args.level}: {len(traced)} chains, {done['cycles']} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
