"""The top's design description for sign-off with its sources in a copy:
python3 eco/design.py SOURCE writes SOURCE/designs/mcdp_top_eco.json, whose
RTL, bench and model paths lead into SOURCE from the project's root."""

import json
import sys

source = sys.argv[1].rstrip("/")
with open(f"{source}/designs/mcdp_top.json") as handle:
    design = json.load(handle)

design["files"] = [f"{source}/{path}" for path in design["files"]]
design["inc"] = [f"{source}/{path}" for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [f"{source}/{path}" for path in design["bench"][key]]
design["model"] = f"{source}/{design['model']}"

with open(f"{source}/designs/mcdp_top_eco.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
