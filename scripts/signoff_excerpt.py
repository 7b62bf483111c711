"""Print the items of some groups of a signoff report (report.json) as text lines.

signoff_excerpt.py REPORT GROUP [GROUP ...] writes one line per item:
status, name and text as signoff run reported them. It fails on a missing
group or an empty one.
"""
import json
import sys

if len(sys.argv) < 3:
    sys.exit("usage: signoff_excerpt.py REPORT GROUP [GROUP ...]")
with open(sys.argv[1]) as handle:
    report = json.load(handle)
for group in sys.argv[2:]:
    if group not in report.get("checks", {}):
        sys.exit(f"{sys.argv[1]}: no group {group}")
    items = report["checks"][group]["items"]
    if not items:
        sys.exit(f"{sys.argv[1]}: group {group} has no items")
    for item in items:
        print(f"{item['status']:<5} {item['name']:<28} {item['text']}")
