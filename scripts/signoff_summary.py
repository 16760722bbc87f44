#!/usr/bin/env python3
"""Print a short summary of a sign-off report.json: the verdict, each check's status and every item that did not pass."""
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: signoff_summary.py build/signoff/NAME/report.json")
with open(sys.argv[1]) as handle:
    report = json.load(handle)

print(f"verdict {report['verdict']}, release {report['release']}, not run: {', '.join(report['not_run']) or 'none'}")
for name, check in report["checks"].items():
    items = check["items"]
    passed = sum(1 for item in items if item["status"] == "pass")
    print(f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed, {check['seconds']:.0f} s")
    for item in items:
        if item["status"] != "pass":
            print(f"        {item['status'].upper()} {item['name']}: {item['text']}")
