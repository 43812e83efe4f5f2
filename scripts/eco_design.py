#!/usr/bin/env python3
"""Design description of the patched copy, with its paths counted from the project root"""

import json
import os
import sys

copy, out = sys.argv[1], sys.argv[2]
with open(os.path.join(copy, "design.json")) as text:
    design = json.load(text)


# Take a file from the copy where the copy holds it, else from the project
def placed(path):
    inside = os.path.join(copy, path)
    return inside if os.path.exists(inside) else path


for key in ("files", "inc"):
    design[key] = [placed(path) for path in design.get(key, [])]
for key in ("files", "inc", "data"):
    design["bench"][key] = [placed(path) for path in design["bench"].get(key, [])]
design["model"] = placed(design["model"])
with open(out, "w") as text:
    json.dump(design, text, indent=2)
    text.write("\n")
print(f"eco_design: {out} written from {copy}/design.json")
