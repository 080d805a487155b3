import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="static drop of each rail at a multiple of a given power")
parser.add_argument("--report", required=True)
parser.add_argument("--power-mw", type=float, required=True)
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--limit-pct", type=float, required=True)
parser.add_argument("--supply", type=float, required=True)
args = parser.parse_args()

report = {}
with open(args.report) as lines:
    for line in lines:
        key, value = line.split(None, 1)
        report[key] = value.strip()
analysis_mw = float(report["power_mw"])

# A static drop is linear in the load current, so the drop at the analysis power scales to the target power.
target_mw = args.scale * args.power_mw
factor = target_mw / analysis_mw
print(f"analysis at {analysis_mw:.1f} mW, target {args.scale} x {args.power_mw:.1f} = {target_mw:.1f} mW")

failed = False
for rail in ("VDD", "VSS"):
    with open(report[f"voltages_{rail}"]) as table:
        pins = list(csv.DictReader(table))
    if not pins:
        sys.exit(f"FAIL {rail}: no pin voltages")
    if rail == "VDD":
        worst = min(pins, key=lambda pin: float(pin["Voltage"]))
        drop = args.supply - float(worst["Voltage"])
    else:
        worst = max(pins, key=lambda pin: float(pin["Voltage"]))
        drop = float(worst["Voltage"])
    scaled = drop * factor
    percent = 100.0 * scaled / args.supply
    verdict = "PASS" if percent <= args.limit_pct else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} {rail}: {1e3 * scaled:.1f} mV, {percent:.2f} % of {args.supply} V (limit {args.limit_pct} %), "
          f"worst at {worst['Instance']} ({float(worst['X location']):.0f}, {float(worst['Y location']):.0f}) um, "
          f"{1e3 * drop:.1f} mV at the analysis power")
sys.exit(1 if failed else 0)
