#!/usr/bin/env python3
"""Names of the nets that a signoff run's parasitics check found with no or
partial parasitics (open or unrouted), one line, space-separated; nothing when
every corner passed. Reads the run's report.json; fails on anything it cannot
read in full (no parasitics check, an item it cannot parse, a list cut short).
Used by 'make eco-opens' to route those nets again (flow/eco_opens.tcl).

  python3 scripts/open_nets.py build/signoff/RUN/report.json
"""
import json
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        report = json.load(open(sys.argv[1]))
        check = report["checks"]["parasitics"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"open_nets: no parasitics check in {sys.argv[1]}: {error!r}")
    if not items:
        sys.exit(f"open_nets: the parasitics check in {sys.argv[1]} has no items")
    nets = []
    for item in items:
        text = item.get("text", "")
        match = re.match(r"(\d+) of (\d+) loaded nets have no or partial parasitics(?: \(unrouted or open\?\))?(?:: (.*))?$", text)
        if not match:
            sys.exit(f"open_nets: unparsed item {item.get('name')}: {text}")
        count, names = int(match.group(1)), match.group(3)
        found = [] if count == 0 else [n.strip() for n in (names or "").split(",")]
        if len(found) != count or any(not n or " " in n for n in found):
            sys.exit(f"open_nets: item {item.get('name')} lists {len(found)} names for {count} nets: {text}")
        if count == 0 and item.get("status") != "pass":
            sys.exit(f"open_nets: item {item.get('name')} has no net but status {item.get('status')}")
        nets.extend(n for n in found if n not in nets)
    print(" ".join(nets))


if __name__ == "__main__":
    main()
