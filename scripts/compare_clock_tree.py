#!/usr/bin/env python3
import argparse
import sys


def read(path):
    arrivals = {}
    try:
        with open(path) as source:
            for line in source:
                if line.startswith("#") or not line.strip():
                    continue
                kind, name, clock, time = line.rstrip("\n").split("\t")
                arrivals[(kind, name)] = (clock, float(time))
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL inputs: cannot read {path}: {error}")
    if not arrivals:
        raise SystemExit(f"FAIL inputs: {path} holds no arrival")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at every sink of two layouts, one corner.")
    parser.add_argument("--before", required=True, help="arrivals of the base layout")
    parser.add_argument("--after", required=True, help="arrivals of the revised layout")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    moved = []
    largest = {}
    for key in sorted(set(before) & set(after)):
        clock_before, time_before = before[key]
        clock_after, time_after = after[key]
        difference = time_after - time_before
        kind = key[0]
        if kind not in largest or abs(difference) > abs(largest[kind][1]):
            largest[kind] = (key[1], difference)
        if clock_before != clock_after or abs(difference) > args.tolerance:
            moved.append((key, clock_before, time_before, clock_after, time_after))

    status = 0
    for kind, name in missing:
        print(f"FAIL missing: {kind} {name} is in {args.before} only")
        status = 1
    for kind, name in added:
        print(f"FAIL added: {kind} {name} is in {args.after} only")
        status = 1
    for (kind, name), clock_before, time_before, clock_after, time_after in moved:
        print(f"FAIL arrival: {kind} {name} {clock_before} {time_before:.3f} ps, now {clock_after} "
              f"{time_after:.3f} ps ({time_after - time_before:+.3f} ps)")
        status = 1
    for kind in sorted(largest):
        name, difference = largest[kind]
        count = sum(1 for key in before if key[0] == kind)
        print(f"{kind}: {count} compared, largest difference {difference:+.3f} ps ({name})")
    verdict = "FAIL" if status else "PASS"
    print(f"{verdict} clock-tree: {len(before)} arrivals of {args.before} against {args.after}, "
          f"tolerance {args.tolerance} ps, {len(moved)} beyond it, {len(missing)} missing, {len(added)} added")
    return status


if __name__ == "__main__":
    sys.exit(main())
