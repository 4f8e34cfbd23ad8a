#!/usr/bin/env python3
"""One line an item of a sign-off report, for the run records.

Usage: report_excerpt.py REPORT.JSON RUN [CHECK ...] > runs/RUN_report_excerpt.txt
"""
import json
import sys

if len(sys.argv) < 3:
    sys.exit(__doc__)
path, run, names = sys.argv[1], sys.argv[2], sys.argv[3:]
report = json.load(open(path))
checks = report["checks"]
names = names or list(checks)
missing = [name for name in names if name not in checks]
if missing:
    sys.exit(f"report_excerpt: no check {', '.join(missing)} in {path}")

print(f"Excerpt of sign-off run {run}'s report ({path}), one line an item,")
print(f"written by runs/report_excerpt.py for the checks {', '.join(names)}.")
print(f"verdict: {report['verdict']}")
for name in names:
    for item in checks[name]["items"]:
        print(f"{name:<10} {item['status']} {item['name']}: {item['text']}")
    for note in checks[name].get("notes", []):
        print(f"{name:<10} note: {note}")
