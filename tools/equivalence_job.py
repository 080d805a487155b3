import argparse
import json
import re
from pathlib import Path


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--constants", default="")
parser.add_argument("--scan-outputs", default="")
parser.add_argument("--scan-data", required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--drop-unused-spare-flops", action="store_true")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
top = design["top"]
clocks = [clock["port"] for clock in design["clocks"]]
folder = Path(args.folder)

# netlist copy without the scan outputs
text = Path(args.netlist).read_text()
header, body = text.split(");", 1)
module, ports = header.split("(", 1)
ports = [port.strip() for port in ports.split(",")]
for port in args.scan_outputs.split():
    body, declared = re.subn(rf"^(\s*)output(\s.*\b{re.escape(port)};)", r"\1wire\2", body, count=1, flags=re.M)
    if port not in ports or not declared:
        raise SystemExit(f"output {port} not found in {args.netlist}")
    ports.remove(port)
header = module + "(" + ",\n    ".join(ports)

# scan data pins of the libraries
scan_pins = {}
for liberty in args.liberty:
    cell = pin = None
    for line in Path(liberty).read_text().splitlines():
        if found := re.match(r"\s*cell\s*\(\s*\"?(\w+)", line):
            cell = found.group(1)
        elif found := re.match(r"\s*pin\s*\(\s*\"?(\w+)", line):
            pin = found.group(1)
        elif re.match(r"\s*signal_type\s*:\s*\"?test_scan_in\b", line):
            scan_pins[cell] = pin


# Scan flops whose chain is not stitched yet leave their scan data input open, which the
# checker refuses. It is fed from a free input, so the proof holds for any scan data.
def feed_scan_data(match):
    instance = match.group(0)
    pin = scan_pins.get(match.group(1))
    if pin is None or f".{pin}(" in instance:
        return instance
    return instance[:-2] + f",\n    .{pin}({args.scan_data}));"


body = re.sub(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s+\(.*?\);", feed_scan_data, body, flags=re.S | re.M)

# A spare flop whose data input is still on its group's tie cell belongs to no function, and the checker would
# look for its partner in the reference, so it leaves the copy as the scan outputs do.
if args.drop_unused_spare_flops:
    body, dropped = re.subn(r"^\s*sg13g2_sdfrbpq?_\d+\s+spare_\d+_\d+_flop\s+\([^;]*?\.D\(spare_\d+_\d+_tie_\w+\)[^;]*?\);\n",
                            "", body, flags=re.M)
    print(f"{dropped} unused spare flops left out of the compared netlist")
(folder / "inputs" / "netlist.v").write_text(header + ");" + body)

constants = dict(item.split("=") for item in args.constants.split())

# keys that the synthesis hints ask of the job, such as how inferred clock gates are read
needed = []
hints = folder / "inputs" / "stages" / "hints.lec"
for line in hints.read_text().splitlines():
    if found := re.match(r"# the job needs (.*)", line):
        for key in found.group(1).split(","):
            if not re.fullmatch(r"\s*\w+: \w+\s*", key):
                raise SystemExit(f"unparsed key in {hints}: {key}")
            needed.append(key.strip())
job = [
    "input_paths:",
    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    f"liberty_files: {quoted(args.liberty)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(clocks)}",
    "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    "hints: ['inputs/stages']",
    "report_json: report.json",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
    *needed,
]
(folder / "job.yaml").write_text("\n".join(job) + "\n")
