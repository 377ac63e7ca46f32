#!/usr/bin/env python3
import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
design = json.loads((root / sys.argv[2]).read_text())

# macro models stand in for the kit's views in simulation, and are read only where the level blackboxes them
models = len(sys.argv) > 3 and sys.argv[3] == "--models"
files = [name for name in design["files"] if models or not name.startswith("rtl/macros/")]
print(" ".join(str(root / name) for name in files))
