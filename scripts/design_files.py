#!/usr/bin/env python3
"""Print one field of design.json: the RTL files (default), the top module or the include folders."""
import json
import sys

design = json.load(open(sys.argv[1]))
field = sys.argv[2] if len(sys.argv) > 2 else "files"
value = design[field]
print("\n".join(value) if isinstance(value, list) else value)
