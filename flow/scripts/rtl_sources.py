#!/usr/bin/env python3
"""Print the RTL files (or include folders with --inc) that synthesis reads."""

import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
design = root / "design.json"
want_includes = "--inc" in sys.argv[1:]
if design.is_file():
    data = json.loads(design.read_text())
    items = data.get("inc") or [] if want_includes else data["files"]
else:
    items = [] if want_includes else sorted(str(p.relative_to(root)) for p in (root / "rtl").glob("*.sv"))
print(" ".join(items))
