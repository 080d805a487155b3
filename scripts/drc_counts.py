import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree

# markers by rule in every report database of a run folder of the kit's deck
folder = pathlib.Path(sys.argv[1])
reports = sorted(folder.glob("**/*.lyrdb"))
if not reports:
    sys.exit(f"FAIL no report database in {folder}")
counts = collections.Counter()
for report in reports:
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        counts[item.findtext("category").strip("'")] += 1
for rule, count in sorted(counts.items()):
    print(f"{rule} {count}")
print(f"markers {sum(counts.values())} in {len(counts)} rules")
sys.exit(1 if counts else 0)
