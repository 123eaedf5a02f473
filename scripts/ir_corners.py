#!/usr/bin/env python3
import json
import re
import sys

LIMIT_MV = 21.0

for path in sys.argv[1:]:
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"ir_corners: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        sys.exit(f"ir_corners: {path} has no ir items")
    for item in check["items"]:
        found = re.search(r"([\d.]+) mV", item.get("text", ""))
        if not found:
            sys.exit(f"ir_corners: no drop in mV in {path}, item {item.get('name')}: {item.get('text')}")
        drop = float(found[1])
        state = "within" if drop <= LIMIT_MV else "over"
        print(f"ir {report.get('name')} {item.get('name')} {drop:.1f} mV against {LIMIT_MV:.0f} mV {state}")
