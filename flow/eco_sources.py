# ==============================================================================
# eco_sources.py : point a patched design description at its copy
# ==============================================================================
import json
import os
import sys

folder = sys.argv[1]
path = os.path.join(folder, "design.json")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return os.path.join(folder, name) if name.startswith(("rtl/", "tb/")) else name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench.get("inc", [])]

for name in design["files"] + bench["files"]:
    if not os.path.exists(name):
        sys.exit(f"eco_sources: {name} is missing")

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_sources: {len(design['files'])} RTL and {len(bench['files'])} bench files in {folder}")
