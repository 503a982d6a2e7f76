import json
import re
import sys
from pathlib import Path

home = Path(sys.argv[1])
top_files = json.loads((home / "design.json").read_text())["files"]
bank_files = set(json.loads((home / "designs/fcp_bank.json").read_text())["files"])

# Modules that the top's own files instantiate
own_text = "".join((home / name).read_text() for name in top_files if name not in bank_files)
used = set(re.findall(r"^\s*(\w+)\s+(?:#\s*\(|u_\w+)", own_text, re.MULTILINE))

kept = []
for name in top_files:
    module = Path(name).stem
    if name not in bank_files or (module in used and module != "fcp_bank"):
        kept.append(name)
print(" ".join(kept))
