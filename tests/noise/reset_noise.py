#!/usr/bin/env python3
# ==============================================================================
# reset_noise.py : crosstalk on the reset trees, at transistor level
# ==============================================================================
# Sign-off measures no crosstalk. The layout tool's repair steps estimate it
# on nets ahead of set and reset pins by charge sharing, and name one net of
# the core reset tree at 0.62 of the supply. This check simulates every net
# of the reset trees, one at a time, with the circuit simulator:
#
#   - the net's driver, from the kit's transistor netlist, held at the level
#     that the net carries in operation (every set and reset pin inactive);
#   - the net's resistors and ground capacitors from the layout's SPEF;
#   - every coupling capacitor to an ideal ramp, all switching together at
#     the same instant, toward the level that would assert the reset (no
#     timing windows, no aggressor resistance: a bound, not an estimate);
#   - every load as its own cell from the kit's netlist: a buffer or an
#     inverter with its own net's capacitance as load, a register holding
#     the level opposite to its reset value after a clock edge.
#
# A buffer or an inverter among the loads drives its own net's capacitance
# lumped. Where the glitch at such an output exceeds the propagation bound
# (0.1 of the supply by default), the net is simulated again with that
# load's own net in full (wires, neighbours switching too, loads as cells),
# one level further down the tree each time, up to three levels. A net
# fails when a register's output moves by more than 0.5 of the supply, or
# when the glitch at the last simulated outputs still exceeds the bound.
# The nets that the tool named are listed with their figures whatever the
# verdict. Every net of the trees is simulated (--screen 0); a screen lets
# nets whose coupled share of capacitance lies below it pass unsimulated,
# which bounds the glitch only while the net acts as one node.
#
# The result is a summary line, NOISE PASS or NOISE FAIL, and a table of the
# worst nets. A net that cannot be simulated or read fails the check.

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

# ------------------------------------------------------------------------------
# Corners: models, supply, temperature, capacitance scale, aggressor ramp
# ------------------------------------------------------------------------------
# The capacitance scales are those of the hand-off parasitics (integration
# guide, section 2.3). The aggressors' step of 1 ps bounds every edge of the
# layout; the ramp of each corner is a second case, nearer a strong driver's
# edge, and no slew of the layout was read to choose it.
CORNERS = {
    "slow": {"lib": "mos_ss", "vdd": 1.08, "temp": 125, "cscale": 1.12, "ramp": 30e-12},
    "fast": {"lib": "mos_ff", "vdd": 1.32, "temp": -40, "cscale": 0.88, "ramp": 15e-12},
}

# The aggressors switch twice toward the asserting level: first as a step
# (1 ps), which injects the coupled charge at once and gives the highest
# glitch, then, after a slow return, with the corner's ramp.
T_CLOCK = 0.1e-9     # registers take the level opposite to their reset value
T_STEP = 0.8e-9
T_RETURN = 1.4e-9
T_RAMP = 2.0e-9
T_END = 3.0e-9
T_PRINT = 5e-12      # the simulator steps at most this far, and stops at each edge

BUFFER_RE = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_")
RESET_PINS = {"RESET_B": 1, "SET_B": 1}


def fail(message):
    print("NOISE FAIL: " + message)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail("no module in %s" % path)
    body = module.group(3)
    ports = set()
    for kind, rng, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = [int(v) for v in re.findall(r"\d+", rng)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add("%s[%d]" % (name, bit))
            else:
                ports.add(name)
    instances = {}
    inst_re = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]+)\s*\)")
    for cell, name, pins in inst_re.findall(body):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in pin_re.findall(pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            connections[pin] = net
        instances[name] = (cell, connections)
    if not instances:
        fail("no cell instance read from %s" % path)
    return ports, instances


# ------------------------------------------------------------------------------
# Cell library: pin directions from the kit's transistor netlist
# ------------------------------------------------------------------------------
def read_cells(path):
    cells = {}
    current = None
    for line in open(path):
        words = line.split()
        if words and words[0].lower() == ".subckt":
            current = words[1]
            cells[current] = words[2:]
        elif words and words[0].lower() == ".ends":
            current = None
    return cells


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def is_output(cell, pin):
    if cell.startswith("RM_"):
        return pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
    return pin in OUTPUT_PINS


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------
class Spef:
    def __init__(self, path):
        self.names = {}
        self.offsets = {}
        self.path = path
        self.cunit = 1e-12
        self.runit = 1.0
        with open(path, "rb") as handle:
            in_map = False
            while True:
                offset = handle.tell()
                raw = handle.readline()
                if not raw:
                    break
                line = raw.decode()
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    self.cunit = float(value) * {"PF": 1e-12, "FF": 1e-15, "F": 1.0}[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    self.runit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                    key, name = line.split()
                    self.names[key] = name.replace("\\", "")
                elif line.startswith("*D_NET"):
                    in_map = False
                    self.offsets[self.name(line.split()[1])] = offset
        if not self.offsets:
            fail("no net in %s" % path)

    def name(self, key):
        return self.names.get(key, key.replace("\\", ""))

    def node(self, token):
        # *12:A is a pin of instance *12, *48:3 an inner node of net *48
        if ":" in token:
            key, tail = token.rsplit(":", 1)
            return self.name(key), tail
        return self.name(token), None

    def net(self, name):
        if name not in self.offsets:
            return None
        ground, coupling, resistors = [], [], []
        total = None
        section = None
        with open(self.path, "rb") as handle:
            handle.seek(self.offsets[name])
            for raw in handle:
                words = raw.decode().split()
                if not words:
                    continue
                if words[0] == "*D_NET":
                    total = float(words[2]) * self.cunit
                    continue
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0]
                    continue
                if words[0] == "*END":
                    break
                if section == "*CAP":
                    if len(words) == 3:
                        ground.append((self.node(words[1]), float(words[2]) * self.cunit))
                    else:
                        coupling.append((self.node(words[1]), self.node(words[2]), float(words[3]) * self.cunit))
                elif section == "*RES":
                    resistors.append((self.node(words[1]), self.node(words[2]), float(words[3]) * self.runit))
        return {"total": total, "ground": ground, "coupling": coupling, "resistors": resistors}


# ------------------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------------------
def connectivity(instances):
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net.startswith("1'b") or net.startswith("0'b"):
                continue
            if is_output(cell, pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def reset_nets(instances, drivers):
    # Each net that reaches a set or reset pin through buffers and inverters
    # alone, with the level it carries in operation (pins inactive: high).
    levels = {}
    stack = []
    for name, (cell, pins) in instances.items():
        for pin, level in RESET_PINS.items():
            if pin in pins and not pins[pin].startswith("1'b"):
                stack.append((pins[pin], level))
    while stack:
        net, level = stack.pop()
        if net in levels:
            if levels[net] != level:
                fail("net %s must be both high and low in operation" % net)
            continue
        levels[net] = level
        driver = drivers.get(net)
        if not driver:
            continue
        cell, pins = instances[driver[0]]
        kind = BUFFER_RE.match(cell)
        if kind and "A" in pins:
            stack.append((pins["A"], 1 - level if kind.group(1) == "inv" else level))
    return levels


# ------------------------------------------------------------------------------
# One net's deck
# ------------------------------------------------------------------------------
def spice_name(node):
    net, tail = node
    text = net if tail is None else "%s:%s" % (net, tail)
    return "n_" + re.sub(r"[^A-Za-z0-9_]", lambda m: "_%02x" % ord(m.group(0)), text)




def deck(net, levels, corner, kit, design, fault, depth):
    """The deck of one net. Receivers that are buffers or inverters drive
    their own net's capacitance lumped (depth 0), or, at depth N, their own
    net in full with its loads, N levels down the tree, whose neighbours
    switch too."""
    setup = CORNERS[corner]
    vdd = setup["vdd"]
    instances, drivers, loads, ports, cells, spef = design
    level = levels[net]
    lines = ["* %s, %s corner, level %d in operation, %d levels of loads in full" % (net, corner, level, depth),
             ".lib %s %s" % (kit["models"], setup["lib"]),
             ".include %s" % kit["cells"],
             ".temp %g" % setup["temp"],
             ".option method=gear",
             "vdd VDD 0 %g" % vdd,
             "vhi HI 0 %g" % vdd,
             "vlo LO 0 0"]
    # Aggressors: toward the level that asserts the reset of the top net;
    # the nets below an inverter see the same aggressors, which is no less
    # than any timing of their own neighbours could give
    start, stop = (vdd, 0.0) if level == 1 else (0.0, vdd)
    lines.append("vagg AGG 0 pwl(0 %g %g %g %g %g %g %g %g %g %g %g %g %g)" % (
        start, T_STEP, start, T_STEP + 1e-12, stop, T_RETURN, stop, T_RETURN + 200e-12, start,
        T_RAMP, start, T_RAMP + setup["ramp"], stop))

    # Driver of the top net, held so that its output carries the net's level
    driver = drivers.get(net)
    if driver:
        name, pin = driver
        cell, pins = instances[name]
        node = spice_name((name, pin))
        if cell.startswith("sg13g2_tiehi"):
            lines.append("xdrv %s VDD 0 %s" % (node, cell))
        else:
            kind = BUFFER_RE.match(cell)
            if not kind:
                raise ValueError("driver %s (%s) is no buffer, inverter or tie cell" % (name, cell))
            source = level if kind.group(1) != "inv" else 1 - level
            lines.append("xdrv %s %s VDD 0 %s" % (node, "HI" if source else "LO", cell))
    elif net in ports:
        # An input port: the driving cell of the design's constraints
        lines.append("xdrv %s %s VDD 0 sg13g2_buf_4" % (spice_name((net, None)), "HI" if level else "LO"))
    else:
        raise ValueError("no driver")

    state = {"count": 0, "loads": 0, "coupled": 0.0, "pairs": set()}
    measures = []
    in_deck = set()

    def add_net(this, remaining, top):
        parasitics = spef.net(this)
        if parasitics is None:
            raise ValueError("net %s is not in the SPEF" % this)
        in_deck.add(this)
        factor = fault.get(this, {}).get("ccscale", 1.0)
        for a, b, ohms in parasitics["resistors"]:
            state["count"] += 1
            lines.append("r%d %s %s %g" % (state["count"], spice_name(a), spice_name(b), max(ohms, 1e-3)))
        for node, farads in parasitics["ground"]:
            state["count"] += 1
            lines.append("c%d %s 0 %g" % (state["count"], spice_name(node), farads * setup["cscale"]))
        for a, b, farads in parasitics["coupling"]:
            # A capacitor between two nets of the deck joins their nodes
            # once; every other one goes to the aggressors' ramp.
            pair = tuple(sorted((spice_name(a), spice_name(b))))
            if pair in state["pairs"]:
                continue
            state["pairs"].add(pair)
            state["count"] += 1
            mine, other = (a, b) if spef_net_of(design, a) == this else (b, a)
            if spef_net_of(design, mine) != this:
                raise ValueError("coupling %s to %s names no node of %s" % (a, b, this))
            if spef_net_of(design, other) in expanded:
                lines.append("c%d %s %s %g" % (state["count"], pair[0], pair[1], farads * setup["cscale"]))
            else:
                lines.append("c%d %s AGG %g" % (state["count"], spice_name(mine), farads * setup["cscale"] * factor))
                if top:
                    state["coupled"] += farads * setup["cscale"] * factor
        for name, pin in loads.get(this, []):
            cell, pins = instances[name]
            node = spice_name((name, pin))
            index = state["loads"]
            state["loads"] += 1
            if top:
                measures.append(("in", name, pin, node))
            kind = BUFFER_RE.match(cell)
            if kind and pin == "A":
                out_pin = "Y" if kind.group(1) == "inv" else "X"
                out_net = pins.get(out_pin)
                out = spice_name((name, out_pin))
                lines.append("xl%d %s %s VDD 0 %s" % (index, out, node, cell))
                if remaining > 0 and out_net in levels and out_net in expanded:
                    add_net(out_net, remaining - 1, False)
                else:
                    load = parasitics_total(design, out_net) * setup["cscale"]
                    lines.append("cl%d %s 0 %g" % (index, out, max(load, 1e-16)))
                    measures.append(("out", name, out_pin, out))
            elif cell.startswith("sg13g2_sdfrbpq") and pin in ("RESET_B", "D"):
                # Q high after a clock edge with D high and the reset
                # inactive; a register whose D hangs on the net takes the
                # net's level and is not judged
                q = "q%d" % index
                wiring = {"Q": q, "CLK": "clk%d" % index, "D": "HI", "RESET_B": node,
                          "SCD": "LO", "SCE": "LO", "VDD": "VDD", "VSS": "0"}
                if pin == "D":
                    wiring["D"] = node
                    wiring["RESET_B"] = "HI"
                lines.append("xl%d %s %s" % (index, " ".join(wiring[p] for p in cells[cell]), cell))
                lines.append("vclk%d clk%d 0 pwl(0 0 %g 0 %g %g)" % (index, index, T_CLOCK, T_CLOCK + 30e-12, vdd))
                lines.append("cq%d %s 0 5f" % (index, q))
                if pin == "RESET_B":
                    measures.append(("reg", name, "Q", q))
            else:
                raise ValueError("load %s/%s (%s) is not modelled" % (name, pin, cell))

    # The nets of the deck, known before any capacitor is placed
    expanded = set()
    frontier = [net]
    for _ in range(depth + 1):
        following = []
        for this in frontier:
            expanded.add(this)
            for name, pin in loads.get(this, []):
                cell, pins = instances[name]
                kind = BUFFER_RE.match(cell)
                if kind and pin == "A":
                    out_net = pins.get("Y" if kind.group(1) == "inv" else "X")
                    if out_net in levels:
                        following.append(out_net)
        frontier = following
    add_net(net, depth, True)
    return lines, measures, state["coupled"]


def spef_net_of(design, node):
    # A node is a pin of an instance (the net on that pin) or a node of a net
    name, tail = node
    instances, drivers, loads, ports, cells, spef = design
    if name in instances and tail is not None:
        return instances[name][1].get(tail)
    return name


def parasitics_total(design, net):
    spef = design[5]
    if net is None:
        return 0.0
    parasitics = spef.net(net)
    if parasitics is None or parasitics["total"] is None:
        raise ValueError("net %s is not in the SPEF" % net)
    return parasitics["total"]


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
MEASURE_RE = re.compile(r"^\s*(m\d+_(?:v0|lo|hi))\s*=\s*([-+0-9.eE]+)", re.M)


def simulate(net, levels, corner, kit, design, fault, workdir, depth):
    lines, measures, coupled = deck(net, levels, corner, kit, design, fault, depth)
    before = T_STEP - 50e-12
    control = [".control", "pre_osdi %s" % kit["osdi"], "tran %g %g" % (T_PRINT, T_END)]
    for index, (_, _, _, node) in enumerate(measures):
        control += ["meas tran m%d_v0 find v(%s) at=%g" % (index, node, before),
                    "meas tran m%d_lo min v(%s) from=%g to=%g" % (index, node, before, T_END),
                    "meas tran m%d_hi max v(%s) from=%g to=%g" % (index, node, before, T_END)]
    control += ["quit", ".endc", ".end"]
    path = os.path.join(workdir, "%s_%s_%d.sp" % (spice_name((net, None))[2:], corner, depth))
    with open(path, "w") as handle:
        handle.write("\n".join(lines + control) + "\n")
    run = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=workdir,
                         capture_output=True, text=True, timeout=600)
    values = dict((key, float(value)) for key, value in MEASURE_RE.findall(run.stdout))
    if run.returncode != 0 or len(values) != 3 * len(measures):
        tail = (run.stdout + run.stderr).strip().splitlines()[-5:]
        raise ValueError("simulation of %s did not end with every measure (exit %d): %s"
                         % (path, run.returncode, " | ".join(tail)))
    vdd = CORNERS[corner]["vdd"]
    results = []
    for index, (kind, name, pin, _) in enumerate(measures):
        # Only a move toward the other level counts: a move beyond the rail
        # on the aggressors' return asserts nothing.
        v0 = values["m%d_v0" % index]
        if v0 > vdd / 2:
            swing = (v0 - values["m%d_lo" % index]) / vdd
        else:
            swing = (values["m%d_hi" % index] - v0) / vdd
        results.append((kind, name, pin, v0 / vdd, swing))
    return coupled, results


def judge(results, bound):
    misses = []
    for kind, name, pin, level, swing in results:
        if kind == "out" and swing > bound:
            misses.append("%s/%s moves by %.3f of the supply (bound %.2f)" % (name, pin, swing, bound))
        if kind == "reg" and (swing > 0.5 or level < 0.9):
            misses.append("%s/%s moves by %.3f of the supply from %.2f" % (name, pin, swing, level))
    return misses


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit", required=True, help="the kit's root (PDK_ROOT/ihp-sg13g2)")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bound", type=float, default=0.1,
                        help="largest glitch at a buffer's or inverter's output, of the supply")
    parser.add_argument("--screen", type=float, default=0.0,
                        help="nets whose coupled share of capacitance lies below this pass unsimulated")
    parser.add_argument("--named", default="", help="nets that the layout tool named, listed always")
    parser.add_argument("--only", default="", help="simulate these nets alone (commas)")
    parser.add_argument("--fault", default="", help="NET=FACTOR: that net's coupling times FACTOR")
    parser.add_argument("--depth", type=int, default=3,
                        help="levels of receivers' nets that a net over the bound is simulated with")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    kit = {"models": os.path.join(args.kit, "libs.tech/ngspice/models/cornerMOSlv.lib"),
           "cells": os.path.join(args.kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
           "osdi": os.path.join(args.kit, "libs.tech/ngspice/osdi/psp103.osdi")}
    for key, path in kit.items():
        if not os.path.isfile(path):
            fail("the kit's %s is missing: %s" % (key, path))
    for path in (args.netlist, args.spef):
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    corners = [c for c in args.corners.split(",") if c]
    for corner in corners:
        if corner not in CORNERS:
            fail("no corner %s" % corner)

    ports, instances = read_netlist(args.netlist)
    cells = read_cells(kit["cells"])
    drivers, loads = connectivity(instances)
    levels = reset_nets(instances, drivers)
    spef = Spef(args.spef)
    design = (instances, drivers, loads, ports, cells, spef)
    named = [n for n in args.named.split(",") if n]
    for net in named:
        if net not in levels:
            fail("named net %s is not on a reset tree of this netlist" % net)

    faults = {}
    if args.fault:
        net, factor = args.fault.split("=")
        if net not in levels:
            fail("fault net %s is not on a reset tree" % net)
        faults[net] = {"ccscale": float(factor)}

    nets = sorted(levels)
    if args.only:
        nets = [n for n in args.only.split(",") if n]
        for net in nets:
            if net not in levels:
                fail("net %s is not on a reset tree" % net)

    # Screening by charge sharing: with every coupled neighbour switching
    # and the driver gone, the net moves by its coupled share at most.
    screened, chosen, shares = 0, [], {}
    for net in nets:
        parasitics = spef.net(net)
        if parasitics is None or not parasitics["total"]:
            fail("net %s of a reset tree is not in the SPEF" % net)
        factor = faults.get(net, {}).get("ccscale", 1.0)
        coupled = sum(c for _, _, c in parasitics["coupling"]) * factor
        grounded = sum(c for _, c in parasitics["ground"])
        share = coupled / (coupled + grounded) if coupled + grounded > 0 else 0.0
        shares[net] = share
        if share < args.screen and net not in named:
            screened += 1
        else:
            chosen.append(net)

    # One thread a simulation: the jobs run side by side instead. The
    # simulator reads this file from the folder that it starts in.
    # One thread a simulation: the jobs run side by side instead. The
    # simulator reads this file from the folder that it starts in.
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, ".spiceinit"), "w") as handle:
        handle.write("set num_threads=1\n")

    # Each net is simulated with its receivers' nets lumped. Where a
    # receiver's output moves beyond the bound, the net is simulated again
    # with that receiver's own net and loads in full, one level further
    # down the tree each time, up to --depth; the deepest run judges it.
    outcomes, errors = {}, []
    pending = [(net, corner) for net in chosen for corner in corners]
    for depth in range(args.depth + 1):
        if not pending:
            break
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(simulate, net, levels, corner, kit, design, faults, args.work, depth):
                       (net, corner) for net, corner in pending}
            for future in concurrent.futures.as_completed(futures):
                key = futures[future]
                try:
                    coupled, results = future.result()
                    outcomes[key] = (coupled, results, depth)
                except Exception as error:          # a net that cannot be simulated fails
                    errors.append("%s at %s, depth %d: %s" % (key[0], key[1], depth, error))
        pending = sorted(key for key, (coupled, results, used) in outcomes.items()
                         if used == depth and judge(results, args.bound)
                         and any(r[0] == "out" and r[4] > args.bound for r in results))

    rows, misses = [], []
    for (net, corner), (coupled, results, depth) in outcomes.items():
        worst_in = max([r[4] for r in results if r[0] == "in"] or [0.0])
        worst_out = max([r[4] for r in results if r[0] != "in"] or [0.0])
        for miss in judge(results, args.bound):
            misses.append("%s at %s, %d levels in full: %s" % (net, corner, depth, miss))
        rows.append((worst_in, worst_out, net, corner, shares[net], coupled, depth))
    rows.sort(reverse=True)

    with open(args.report, "w") as report:
        report.write("# reset_noise.py on %s with %s\n" % (args.netlist, args.spef))
        report.write("# %d reset-tree nets, %d passed by charge sharing below %.2f, %d simulated at %s\n"
                     % (len(nets), screened, args.screen, len(chosen), ", ".join(corners)))
        report.write("# columns: net, corner, coupled share, coupled fF (scaled), worst glitch at a load pin, "
                     "worst at the last simulated outputs or a register, of the supply, levels of loads in full\n")
        for worst_in, worst_out, net, corner, share, coupled, depth in rows:
            report.write("%-40s %-5s %.3f %7.2f %.3f %.3f %d\n"
                         % (net, corner, share, coupled * 1e15, worst_in, worst_out, depth))
    for worst_in, worst_out, net, corner, share, coupled, depth in rows:
        if net in named:
            print("named %s at %s: coupled share %.3f, %.2f fF; glitch %.3f at the load pins, %.3f after them"
                  % (net, corner, share, coupled * 1e15, worst_in, worst_out))
    for worst_in, worst_out, net, corner, share, coupled, depth in rows:
        if depth > 0:
            print("%s at %s: simulated with %d levels of loads in full, %.3f of the supply at the last outputs"
                  % (net, corner, depth, worst_out))
    if rows:
        worst_in, worst_out, net, corner, share, coupled, depth = max(rows, key=lambda r: r[1])
        print("worst after a load: %s at %s, %.3f of the supply (glitch %.3f at its load pins)"
              % (net, corner, worst_out, worst_in))
    for line in errors + misses:
        print("  " + line)
    summary = "%d reset-tree nets, %d passed by charge sharing below %.2f, %d simulated at %d corners" % (
        len(nets), screened, args.screen, len(chosen), len(corners))
    if errors or misses:
        print("NOISE FAIL: %s; %d could not be simulated, %d over the bound" % (summary, len(errors), len(misses)))
        return 1
    print("NOISE PASS: %s; every register kept its level and every buffer's glitch stayed within %.2f of the supply"
          % (summary, args.bound))
    return 0


if __name__ == "__main__":
    sys.exit(main())
