#!/usr/bin/env python3
# ============================================================================
# signoff_figures.py  Figures and failed items of a sign-off report
# ============================================================================

"""Print a sign-off run's figures, and each check's failed items, as text.

Usage: signoff_figures.py REPORT_JSON [TITLE]

The report is the report.json that 'signoff run' writes in its output folder.
The text is for run records; it judges nothing.
"""

import json
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    if len(sys.argv) == 3:
        print(f"# {sys.argv[2]}")
    print(f"# signoff {report['version']}, verdict {report['verdict']}")

    print()
    print("Figures")
    for name, value in sorted(report["figures"].items()):
        print(f"  {name:44s} {value}")

    print()
    print("Checks")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        failed = [item for item in items if item["status"] != "pass"]
        print(f"  {check['status'].upper():8s} {name:12s} {len(items) - len(failed)} of {len(items)} items passed")
        for item in failed:
            text = " ".join(item.get("text", "").split())
            print(f"           {item['status']:8s} {item['name']}: {text[:220]}")


if __name__ == "__main__":
    main()
