# ==============================================================================
# eco_swap_gate.py : one added gate swapped in a netlist copy
# ==============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("base_record")
parser.add_argument("output")
parser.add_argument("--keep", action="store_true")
arguments = parser.parse_args()


def plain(name):
    return name.strip().strip("{}").replace("\\", "")


# Base cells from the record that the delta stage wrote
base = set()
with open(arguments.base_record) as record:
    for line in record:
        found = re.match(r"inst (\{[^}]*\}|\S+) ", line)
        if found:
            base.add(plain(found.group(1)))
if not base:
    sys.exit(f"eco_swap_gate: no cell in {arguments.base_record}")

# Cells of the final netlist that the base lacks, fillers aside
with open(arguments.netlist) as source:
    text = source.read()
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
cells = {}
for found in instance.finditer(text):
    master, name = found.group(1), plain(found.group(2))
    if not master.startswith(("sg13g2_fill", "sg13g2_decap")) and name not in base:
        cells[name] = (master, found.start())

# The first two-input NAND or NOR by name becomes the other, which has
# the same pins (A, B, Y).
twins = {}
for size in ("1", "2"):
    twins[f"sg13g2_nand2_{size}"] = f"sg13g2_nor2_{size}"
    twins[f"sg13g2_nor2_{size}"] = f"sg13g2_nand2_{size}"
candidates = sorted((name, master, start) for name, (master, start) in cells.items() if master in twins)
print(f"eco_swap_gate: {len(cells)} cells added to the base, {len(candidates)} of them NAND2 or NOR2")
if not candidates:
    sys.exit("eco_swap_gate: no added NAND2 or NOR2")

name, master, start = candidates[0]
if arguments.keep:
    print("eco_swap_gate: no gate changed")
else:
    text = text[:start] + text[start:].replace(master, twins[master], 1)
    print(f"eco_swap_gate: {name} changed from {master} to {twins[master]}")

with open(arguments.output, "w") as target:
    target.write(text)
