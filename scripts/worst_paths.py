"""Short list of the worst paths of a layout before detailed routing, from the placed design's timing report and
the repaired global route's report and log: one line a path with its slack, corner, start and end point."""
import argparse
import re
import sys


def paths(report):
    found = []
    for block in re.split(r"(?=^Startpoint: )", report, flags=re.M):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        corner = re.search(r"^Corner: (\S+)", block, re.M)
        if start and end and kind and slack:
            found.append((kind.group(1), float(slack.group(1)), corner.group(1) if corner else "slow",
                          start.group(1), end.group(1)))
        elif start:
            sys.exit(f"worst_paths: a path without its type, end point or slack: {start.group(1)}")
    if not found:
        sys.exit("worst_paths: no path in the report")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--place", required=True, help="timing report of the placed design")
    parser.add_argument("--route", required=True, help="timing report of the repaired global route")
    parser.add_argument("--route-log", required=True, help="log of the global route stage")
    parser.add_argument("--count", type=int, default=8)
    args = parser.parse_args()

    place = open(args.place).read()
    summary = place.split("Startpoint:")[0].strip().splitlines()
    lines = [f"placement, slow corner, ideal clock ({args.place})"] + summary
    for kind, slack, corner, start, end in sorted(p for p in paths(place) if p[0] == "max")[:args.count]:
        lines.append(f"{kind} {slack:.3f} {start} -> {end}")

    repaired = re.findall(r"^repaired.*$", open(args.route_log).read(), re.M)
    if not repaired:
        sys.exit(f"worst_paths: no 'repaired' figures in {args.route_log}")
    lines += ["", f"global route after repair, propagated clock ({args.route})"] + repaired
    route = paths(open(args.route).read())
    for wanted in ("max", "min"):
        for kind, slack, corner, start, end in sorted(p for p in route if p[0] == wanted)[:args.count]:
            lines.append(f"{kind} {slack:.3f} {corner} {start} -> {end}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
