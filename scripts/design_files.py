#!/usr/bin/env python3
"""Print one field of design.json: the RTL files (default), the top module or the include folders.

With the field 'under DIR', print the whole description with the RTL files moved under DIR, for a patched
copy of the sources. With 'grade DIR PERIOD_NS SDC' as well, the core clock takes the grade's period, every
bench run gets +period_ns=PERIOD_NS, and the flow's constraints are SDC.
"""
import json
import sys

design = json.load(open(sys.argv[1]))
field = sys.argv[2] if len(sys.argv) > 2 else "files"
if field in ("under", "grade"):
    folder = sys.argv[3].rstrip("/")
    design["files"] = [f"{folder}/{path}" for path in design["files"]]
    if field == "grade":
        period, sdc = sys.argv[4], sys.argv[5]
        clock = next(clock for clock in design["clocks"] if clock["port"] == "clk")
        clock["period_ns"] = clock["target_ns"] = float(period)
        bench = design["bench"]
        bench["plusargs"] = [f"{plusargs} +period_ns={period}" for plusargs in bench["plusargs"]]
        design["flow"]["sdc"] = [sdc]
    print(json.dumps(design, indent=2))
    sys.exit(0)
value = design[field]
print("\n".join(value) if isinstance(value, list) else value)
