#!/usr/bin/env python3
"""Holds the clock tree's insertion delay and skew at every corner, and its slew at the typical one, to their limits.

The slew at a register is the larger of its rising and falling transitions, since the tree's inverters give
each edge its own load history."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+",
                        help="MODE/CORNER=FILE or CORNER=FILE, one line a clock pin: pin, kind, arrival, rising and falling slew in ns")
    parser.add_argument("--insertion", type=float, default=3.0, help="longest insertion delay, ns")
    parser.add_argument("--skew", type=float, default=0.6, help="largest skew, ns")
    parser.add_argument("--slew", type=float, default=0.150, help="largest slew at a register at the slew corner, ns")
    parser.add_argument("--slew-corner", default="typ")
    arguments = parser.parse_args()

    failures = []
    for entry in arguments.reports:
        label, path = entry.split("=", 1)
        corner = label.split("/")[-1]
        sinks = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
        unread = [fields for fields in sinks if len(fields) != 5 or fields[1] not in ("register", "macro")]
        if unread:
            failures.append(f"{label}: {len(unread)} lines of {path} not read, first {' '.join(unread[0])!r}")
            continue
        if not sinks:
            failures.append(f"{label}: no clock pins in {path}")
            continue
        arrivals = [(float(arrival), pin) for pin, _, arrival, _, _ in sinks]
        latest, earliest = max(arrivals), min(arrivals)
        macros = sum(1 for _, kind, _, _, _ in sinks if kind == "macro")
        skew = latest[0] - earliest[0]
        print(f"{label}: {len(sinks)} clock pins ({macros} of macros), insertion {earliest[0]:.3f} to {latest[0]:.3f} ns,"
              f" skew {skew:.3f} ns (latest {latest[1]}, earliest {earliest[1]})")
        if latest[0] > arguments.insertion:
            failures.append(f"{label}: insertion delay {latest[0]:.3f} ns at {latest[1]}, over {arguments.insertion} ns")
        if skew > arguments.skew:
            failures.append(f"{label}: skew {skew:.3f} ns, over {arguments.skew} ns")
        if corner == arguments.slew_corner:
            slew, edge, pin = max(max((float(rise), "rising", pin), (float(fall), "falling", pin))
                                  for pin, kind, _, rise, fall in sinks if kind == "register")
            print(f"{label}: largest slew at a register {1000 * slew:.1f} ps, {edge} ({pin})")
            if slew > arguments.slew:
                failures.append(f"{label}: {edge} slew {1000 * slew:.1f} ps at {pin}, over {1000 * arguments.slew:.0f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock check failed" if failures else "clock check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
