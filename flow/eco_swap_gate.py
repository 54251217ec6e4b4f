# ==============================================================================
# eco_swap_gate.py : one NAND2 or NOR2 swapped in a netlist copy
# ==============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--liberty", required=True)
parser.add_argument("--reach")
parser.add_argument("--depth", type=int, default=8)
parser.add_argument("--added")
parser.add_argument("--keep", action="store_true")
arguments = parser.parse_args()

if not arguments.reach and not arguments.added:
    sys.exit("eco_swap_gate: give --reach, --added or both")


def plain(name):
    return name.strip().strip("{}").replace("\\", "").strip()


# ------------------------------------------------------------------------------
# Cell pins from the Liberty view
# ------------------------------------------------------------------------------
with open(arguments.liberty) as source:
    liberty = source.read()

brace = re.compile(r"[{}]")
outputs = {}
sequential = set()
for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", liberty):
    depth = 1
    position = found.end()
    while depth:
        mark = brace.search(liberty, position)
        depth += 1 if mark.group() == "{" else -1
        position = mark.end()
    body = liberty[found.end():position]
    master = found.group(1)
    outputs[master] = set()
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
        if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
            outputs[master].add(pin.group(1))
    if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body):
        sequential.add(master)
if not outputs:
    sys.exit(f"eco_swap_gate: no cell in {arguments.liberty}")

# ------------------------------------------------------------------------------
# Instances and nets of the netlist
# ------------------------------------------------------------------------------
with open(arguments.netlist) as source:
    text = source.read()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = {}
driver = {}
for found in instance.finditer(text):
    master, name = found.group(1), plain(found.group(2))
    if master not in outputs:
        continue
    pins = {pin: plain(net) for pin, net in connection.findall(found.group(3)) if plain(net)}
    cells[name] = (master, found.start(), pins)
    for pin in outputs[master] & pins.keys():
        driver[pins[pin]] = name

ports = {}
for found in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
    if found.group(1):
        high, low = int(found.group(2)), int(found.group(3))
        ports[found.group(4)] = [f"{found.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    else:
        ports[found.group(4)] = [found.group(4)]

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------
# Each NAND2 becomes the NOR2 of the same size, which has the same pins
# (A, B, Y), and the other way round.
twins = {}
for size in ("1", "2"):
    twins[f"sg13g2_nand2_{size}"] = f"sg13g2_nor2_{size}"
    twins[f"sg13g2_nor2_{size}"] = f"sg13g2_nand2_{size}"

allowed = None
if arguments.added:
    base = set()
    with open(arguments.added) as record:
        for line in record:
            found = re.match(r"inst (\{[^}]*\}|\S+) ", line)
            if found:
                base.add(plain(found.group(1)))
    if not base:
        sys.exit(f"eco_swap_gate: no cell in {arguments.added}")
    allowed = {name for name, (master, _, _) in cells.items()
               if name not in base and not master.startswith(("sg13g2_fill", "sg13g2_decap"))}
    print(f"eco_swap_gate: {len(allowed)} cells added to the base, "
          f"{sum(cells[name][0] in twins for name in allowed)} of them NAND2 or NOR2")


def wanted(name):
    return cells[name][0] in twins and (allowed is None or name in allowed)


# Without --reach the first wanted cell by name is taken.
if not arguments.reach:
    names = sorted(name for name in cells if wanted(name))
    candidates = [(names[0], 0, [names[0]])] if names else []

# With --reach the fan-in of an output port, or of the registers whose names
# start with the given text, is walked back cell by cell. A register is
# crossed through its D pin alone, since scan is held off in the job. The
# nearest wanted cell wins, the first by name among equals.
else:
    if arguments.reach in ports:
        start = [(net, [net]) for net in ports[arguments.reach]]
        origin = f"output {arguments.reach}, width {len(start)}"
    else:
        registers = sorted(name for name in cells if name.startswith(arguments.reach) and cells[name][0] in sequential)
        start = [(cells[name][2]["D"], [name]) for name in registers if "D" in cells[name][2]]
        origin = f"registers named {arguments.reach}*, {len(start)} of them"
    if not start:
        sys.exit(f"eco_swap_gate: no output or register named {arguments.reach}")
    print(f"eco_swap_gate: fan-in of {origin}")

    seen = set()
    candidates = []
    level = start
    for depth in range(1, arguments.depth + 1):
        following = []
        for net, path in level:
            name = driver.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            master, _, pins = cells[name]
            if wanted(name):
                candidates.append((name, depth, path + [name]))
            inputs = ["D"] if master in sequential else sorted(set(pins) - outputs[master])
            following += [(pins[pin], path + [name]) for pin in inputs if pin in pins]
        if candidates:
            break
        level = following

if not candidates:
    sys.exit(f"eco_swap_gate: no NAND2 or NOR2 within {arguments.depth} cells")

# ------------------------------------------------------------------------------
# Swap and copy
# ------------------------------------------------------------------------------
name, depth, path = min(candidates, key=lambda entry: (entry[1], entry[0]))
master, start, pins = cells[name]
crossed = sum(cells[cell][0] in sequential for cell in path[1:-1] if cell in cells)
print(f"eco_swap_gate: {name} ({master}, A {pins.get('A')}, B {pins.get('B')}, Y {pins.get('Y')})")
if arguments.reach:
    print(f"eco_swap_gate: {depth} cells and {crossed} registers from {path[0]}: {' <- '.join(path[1:])}")
if arguments.keep:
    print("eco_swap_gate: no gate changed")
else:
    text = text[:start] + text[start:].replace(master, twins[master], 1)
    print(f"eco_swap_gate: {name} changed from {master} to {twins[master]}")

with open(arguments.output, "w") as target:
    target.write(text)
