#!/usr/bin/env python3
import json
import sys

report_path, figure = sys.argv[1], sys.argv[2]
try:
    with open(report_path) as report:
        figures = json.load(report)["figures"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"no figures in {report_path}: {error}")
if figure not in figures:
    sys.exit(f"{report_path} has no figure {figure}")
print(figures[figure])
