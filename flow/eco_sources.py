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
    return os.path.join(folder, name) if name.startswith(("rtl/", "tb/", "tests/cases/")) else name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench.get("inc", [])]
bench["data"] = [moved(name) for name in bench.get("data", [])]

for name in design["files"] + bench["files"]:
    if not os.path.exists(name):
        sys.exit(f"eco_sources: {name} is missing")

# The file list names sources from the repository root, where the base
# revision's files of the same names would be found first.
file_list = os.path.join(folder, "rtl", "files.f")
with open(file_list) as handle:
    lines = handle.read().splitlines()
with open(file_list, "w") as handle:
    for line in lines:
        handle.write((moved(line) if line.startswith("rtl/") else line) + "\n")

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_sources: {len(design['files'])} RTL and {len(bench['files'])} bench files in {folder}")
