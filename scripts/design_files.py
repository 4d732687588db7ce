#!/usr/bin/env python3
"""Print one field of design.json: the RTL files (default), the top module or the include folders.

With the field 'under DIR', print the whole description with the RTL files moved under DIR, for a patched
copy of the sources.
"""
import json
import sys

design = json.load(open(sys.argv[1]))
field = sys.argv[2] if len(sys.argv) > 2 else "files"
if field == "under":
    folder = sys.argv[3].rstrip("/")
    design["files"] = [f"{folder}/{path}" for path in design["files"]]
    print(json.dumps(design, indent=2))
    sys.exit(0)
value = design[field]
print("\n".join(value) if isinstance(value, list) else value)
