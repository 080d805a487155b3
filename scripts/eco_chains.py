#!/usr/bin/env python3
"""Scan chains of a routed DEF, traced from each scan_in port, as the chain report that the scan shift bench reads."""

import argparse
import sys

from check_floorplan import read_def, read_lefs, trace_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = read_def(arguments.def_path)
    chains = trace_chains(design, read_lefs(arguments.lef))
    lines, lengths, failed = [], [], False
    for port in sorted(chains, key=lambda name: int(name[name.index("[") + 1:-1])):
        members, end = chains[port]
        chain = int(port[port.index("[") + 1:-1])
        if end != f"scan_out[{chain}]":
            print(f"FAIL chain from {port} ends at {end}")
            failed = True
        lines.extend(f"{member.replace(chr(92), '')} {chain} {position}" for position, member in enumerate(members))
        lengths.append(len(members))
    with open(arguments.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"scan chains {lengths}, {sum(lengths)} flops")
    if max(lengths) - min(lengths) > 1:
        print(f"FAIL chain lengths differ by {max(lengths) - min(lengths)}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
