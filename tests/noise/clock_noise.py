#!/usr/bin/env python3
# ==============================================================================
# clock_noise.py : crosstalk glitches on the clock trees, at transistor level
# ==============================================================================
# A glitch on a clock net between its edges can clock a register once too
# often. This check takes every net of the clock trees (traced back from
# the registers' and SRAMs' clock pins through buffers, inverters and clock
# gates) and simulates it, like reset_noise.py, with the circuit simulator:
#
#   - the net's driver from the kit's transistor netlist, held at one level
#     (a clock gate enabled, its clock input at the level);
#   - the net's resistors and ground capacitors from the layout's SPEF;
#   - every coupling capacitor to one ideal source that switches away from
#     the net's level, first as a 1 ps step, later as the corner's ramp;
#   - every load as its own cell: a register first reset, with D high, so
#     that a false clock edge would change its output; a buffer, an
#     inverter or an enabled clock gate driving its own net lumped, or in
#     full one level further down where its glitch passes the bound.
#
# Each net runs at both levels and at the slow and fast corners. A net
# fails when a register's output moves by more than half the supply, or
# when the glitch at the last simulated buffer or gate output exceeds the
# bound (0.1 of the supply). The SRAM macros have no transistor netlist in
# the kit: the glitch at their clock pins, loaded with the pin capacitance
# of the macro's slow view, is reported and not judged.

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reset_noise as common  # noqa: E402  readers of netlist, cells and SPEF

CORNERS = common.CORNERS
BUFFER_RE = common.BUFFER_RE
spice_name = common.spice_name
T_STEP, T_RETURN, T_RAMP, T_END, T_PRINT = common.T_STEP, common.T_RETURN, common.T_RAMP, common.T_END, common.T_PRINT
T_EDGE = 0.05e-9      # the clock's last real edge, while the registers are held in reset
T_RESET = 0.2e-9      # registers are released, well before the aggressors switch
MEASURE_RE = common.MEASURE_RE

REGISTER_CLOCK = {"sg13g2_sdfrbpq_1": "CLK", "sg13g2_sdfrbpq_2": "CLK"}
GATE_RE = re.compile(r"^sg13g2_s?lgcp_")
MACRO_CLOCK = ("A_CLK", "B_CLK")


def fail(message):
    print("CLOCK NOISE FAIL: " + message)
    sys.exit(1)


def clock_nets(instances, drivers):
    stack = []
    for name, (cell, pins) in instances.items():
        for pin in ("CLK",) + MACRO_CLOCK:
            if pin in pins and not pins[pin].startswith("1'b"):
                stack.append(pins[pin])
    tree = set()
    while stack:
        net = stack.pop()
        if net in tree:
            continue
        tree.add(net)
        driver = drivers.get(net)
        if not driver:
            continue
        cell, pins = instances[driver[0]]
        if BUFFER_RE.match(cell) and "A" in pins:
            stack.append(pins["A"])
        elif GATE_RE.match(cell) and "CLK" in pins:
            stack.append(pins["CLK"])
    return tree


def macro_pin_caps(views):
    # Pin capacitance of each macro's clock pins, in farads, from its view
    caps = {}
    for path in views:
        text = open(path).read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if not cell or not unit:
            fail("cannot read the cell or the capacitance unit of %s" % path)
        scale = float(unit.group(1)) * {"pf": 1e-12, "ff": 1e-15}[unit.group(2).lower()]
        for pin in MACRO_CLOCK:
            match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)" % pin, text)
            if match:
                caps[(cell.group(1), pin)] = float(match.group(1)) * scale
    return caps


def deck(net, level, tree, corner, kit, design, macro_caps, depth, faults):
    setup = CORNERS[corner]
    vdd = setup["vdd"]
    instances, drivers, loads, ports, cells, spef = design
    lines = ["* %s, %s corner, clock held %s, %d levels of loads in full"
             % (net, corner, "high" if level else "low", depth),
             ".lib %s %s" % (kit["models"], setup["lib"]),
             ".include %s" % kit["cells"],
             ".temp %g" % setup["temp"],
             ".option method=gear",
             "vdd VDD 0 %g" % vdd,
             "vhi HI 0 %g" % vdd,
             "vlo LO 0 0",
             "vrst RST 0 pwl(0 0 %g 0 %g %g)" % (T_RESET, T_RESET + 30e-12, vdd)]
    # The driver's input settles from the other level at T_EDGE, so that
    # clock gates latch their enable and registers see one real edge while
    # they are still held in reset.
    held, other = (vdd, 0.0) if level == 1 else (0.0, vdd)
    lines.append("vin DIN 0 pwl(0 %g %g %g %g %g)" % (other, T_EDGE, other, T_EDGE + 30e-12, held))
    lines.append("vinb DINB 0 pwl(0 %g %g %g %g %g)" % (held, T_EDGE, held, T_EDGE + 30e-12, other))
    start, stop = (vdd, 0.0) if level == 1 else (0.0, vdd)
    lines.append("vagg AGG 0 pwl(0 %g %g %g %g %g %g %g %g %g %g %g %g %g)" % (
        start, T_STEP, start, T_STEP + 1e-12, stop, T_RETURN, stop, T_RETURN + 200e-12, start,
        T_RAMP, start, T_RAMP + setup["ramp"], stop))

    driver = drivers.get(net)
    if driver:
        name, pin = driver
        cell, pins = instances[name]
        node = spice_name((name, pin))
        kind = BUFFER_RE.match(cell)
        if kind:
            lines.append("xdrv %s %s VDD 0 %s" % (node, "DIN" if kind.group(1) != "inv" else "DINB", cell))
        elif GATE_RE.match(cell):
            wiring = {"GCLK": node, "CLK": "DIN", "GATE": "HI", "SCE": "LO",
                      "VDD": "VDD", "VSS": "0"}
            lines.append("xdrv %s %s" % (" ".join(wiring[p] for p in cells[cell]), cell))
        else:
            raise ValueError("driver %s (%s) is no buffer, inverter or clock gate" % (name, cell))
    elif net in ports:
        lines.append("xdrv %s DIN VDD 0 sg13g2_buf_4" % spice_name((net, None)))
    else:
        raise ValueError("no driver")

    expanded = set()
    frontier = [net]
    for _ in range(depth + 1):
        following = []
        for this in frontier:
            expanded.add(this)
            for name, pin in loads.get(this, []):
                out = output_net(instances, name, pin)
                if out in tree:
                    following.append(out)
        frontier = following

    state = {"count": 0, "loads": 0, "pairs": set()}
    measures = []

    def add_net(this, remaining, top):
        parasitics = spef.net(this)
        if parasitics is None:
            raise ValueError("net %s is not in the SPEF" % this)
        for a, b, ohms in parasitics["resistors"]:
            state["count"] += 1
            lines.append("r%d %s %s %g" % (state["count"], spice_name(a), spice_name(b), max(ohms, 1e-3)))
        for node, farads in parasitics["ground"]:
            state["count"] += 1
            lines.append("c%d %s 0 %g" % (state["count"], spice_name(node), farads * setup["cscale"]))
        for a, b, farads in parasitics["coupling"]:
            pair = tuple(sorted((spice_name(a), spice_name(b))))
            if pair in state["pairs"]:
                continue
            state["pairs"].add(pair)
            state["count"] += 1
            mine, other = (a, b) if common.spef_net_of(design, a) == this else (b, a)
            if common.spef_net_of(design, mine) != this:
                raise ValueError("coupling %s to %s names no node of %s" % (a, b, this))
            if common.spef_net_of(design, other) in expanded:
                lines.append("c%d %s %s %g" % (state["count"], pair[0], pair[1], farads * setup["cscale"]))
            else:
                lines.append("c%d %s AGG %g" % (state["count"], spice_name(mine),
                                                 farads * setup["cscale"] * faults.get(this, 1.0)))
        for name, pin in loads.get(this, []):
            cell, pins = instances[name]
            node = spice_name((name, pin))
            index = state["loads"]
            state["loads"] += 1
            if top:
                measures.append(("in", name, pin, node))
            kind = BUFFER_RE.match(cell)
            if (kind and pin == "A") or (GATE_RE.match(cell) and pin == "CLK"):
                out_pin = "GCLK" if not kind else ("Y" if kind.group(1) == "inv" else "X")
                out_net = pins.get(out_pin)
                out = spice_name((name, out_pin))
                if kind:
                    lines.append("xl%d %s %s VDD 0 %s" % (index, out, node, cell))
                else:
                    wiring = {"GCLK": out, "CLK": node, "GATE": "HI", "SCE": "LO", "VDD": "VDD", "VSS": "0"}
                    lines.append("xl%d %s %s" % (index, " ".join(wiring[p] for p in cells[cell]), cell))
                if remaining > 0 and out_net in tree and out_net in expanded:
                    add_net(out_net, remaining - 1, False)
                else:
                    load = lumped_load(design, out_net) * setup["cscale"]
                    lines.append("cl%d %s 0 %g" % (index, out, max(load, 1e-16)))
                    measures.append(("out", name, out_pin, out))
            elif REGISTER_CLOCK.get(cell) == pin:
                # Reset, then D high: a false clock edge raises Q
                q = "q%d" % index
                wiring = {"Q": q, "CLK": node, "D": "HI", "RESET_B": "RST",
                          "SCD": "LO", "SCE": "LO", "VDD": "VDD", "VSS": "0"}
                lines.append("xl%d %s %s" % (index, " ".join(wiring[p] for p in cells[cell]), cell))
                lines.append("cq%d %s 0 5f" % (index, q))
                measures.append(("reg", name, "Q", q))
            elif cell.startswith("RM_") and pin in MACRO_CLOCK:
                if (cell, pin) not in macro_caps:
                    raise ValueError("no pin capacitance for %s/%s" % (cell, pin))
                lines.append("cm%d %s 0 %g" % (index, node, macro_caps[(cell, pin)]))
                measures.append(("macro", name, pin, node))
            else:
                raise ValueError("load %s/%s (%s) is not modelled" % (name, pin, cell))

    add_net(net, depth, True)
    return lines, measures


def lumped_load(design, net):
    # A tree buffer whose output drives nothing has no wire and no SPEF entry:
    # its output pin is its only load.
    instances, drivers, loads, ports, cells, spef = design
    if net is not None and spef.net(net) is None and not loads.get(net) and net not in ports:
        return 0.0
    return common.parasitics_total(design, net)


def output_net(instances, name, pin):
    cell, pins = instances[name]
    kind = BUFFER_RE.match(cell)
    if kind and pin == "A":
        return pins.get("Y" if kind.group(1) == "inv" else "X")
    if GATE_RE.match(cell) and pin == "CLK":
        return pins.get("GCLK")
    return None


def simulate(net, level, tree, corner, kit, design, macro_caps, workdir, depth, faults):
    lines, measures = deck(net, level, tree, corner, kit, design, macro_caps, depth, faults)
    before = T_STEP - 50e-12
    control = [".control", "pre_osdi %s" % kit["osdi"], "tran %g %g" % (T_PRINT, T_END)]
    for index, (_, _, _, node) in enumerate(measures):
        control += ["meas tran m%d_v0 find v(%s) at=%g" % (index, node, before),
                    "meas tran m%d_lo min v(%s) from=%g to=%g" % (index, node, before, T_END),
                    "meas tran m%d_hi max v(%s) from=%g to=%g" % (index, node, before, T_END)]
    control += ["quit", ".endc", ".end"]
    path = os.path.join(workdir, "%s_%s_%d_%d.sp" % (spice_name((net, None))[2:], corner, level, depth))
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
        v0 = values["m%d_v0" % index]
        if v0 > vdd / 2:
            swing = (v0 - values["m%d_lo" % index]) / vdd
        else:
            swing = (values["m%d_hi" % index] - v0) / vdd
        results.append((kind, name, pin, v0 / vdd, swing))
    return results


def judge(results, bound):
    misses = []
    for kind, name, pin, level, swing in results:
        if kind == "out" and swing > bound:
            misses.append("%s/%s moves by %.3f of the supply (bound %.2f)" % (name, pin, swing, bound))
        if kind == "reg" and (swing > 0.5 or level > 0.1):
            misses.append("%s/%s moves by %.3f of the supply from %.2f" % (name, pin, swing, level))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kit", required=True, help="the kit's root (PDK_ROOT/ihp-sg13g2)")
    parser.add_argument("--macro-views", nargs="+", required=True, help="the SRAMs' slow Liberty views")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bound", type=float, default=0.1)
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--only", default="")
    parser.add_argument("--fault", default="", help="NET=FACTOR: that net's coupling times FACTOR")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    kit = {"models": os.path.join(args.kit, "libs.tech/ngspice/models/cornerMOSlv.lib"),
           "cells": os.path.join(args.kit, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"),
           "osdi": os.path.join(args.kit, "libs.tech/ngspice/osdi/psp103.osdi")}
    for key, path in kit.items():
        if not os.path.isfile(path):
            fail("the kit's %s is missing: %s" % (key, path))
    for path in [args.netlist, args.spef] + args.macro_views:
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    corners = [c for c in args.corners.split(",") if c]
    for corner in corners:
        if corner not in CORNERS:
            fail("no corner %s" % corner)

    ports, instances = common.read_netlist(args.netlist)
    cells = common.read_cells(kit["cells"])
    drivers, loads = common.connectivity(instances)
    tree = clock_nets(instances, drivers)
    spef = common.Spef(args.spef)
    design = (instances, drivers, loads, ports, cells, spef)
    macro_caps = macro_pin_caps(args.macro_views)
    nets = sorted(tree)
    if args.only:
        nets = [n for n in args.only.split(",") if n]
        for net in nets:
            if net not in tree:
                fail("net %s is not on a clock tree" % net)

    faults = {}
    if args.fault:
        net, factor = args.fault.split("=")
        if net not in tree:
            fail("fault net %s is not on a clock tree" % net)
        faults[net] = float(factor)

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, ".spiceinit"), "w") as handle:
        handle.write("set num_threads=1\n")

    outcomes, errors = {}, []
    pending = [(net, level, corner) for net in nets for level in (1, 0) for corner in corners]
    for depth in range(args.depth + 1):
        if not pending:
            break
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(simulate, net, level, tree, corner, kit, design, macro_caps, args.work, depth,
                                   faults):
                       (net, level, corner) for net, level, corner in pending}
            for future in concurrent.futures.as_completed(futures):
                key = futures[future]
                try:
                    outcomes[key] = (future.result(), depth)
                except Exception as error:          # a net that cannot be simulated fails
                    errors.append("%s held %d at %s, depth %d: %s" % (key[0], key[1], key[2], depth, error))
        pending = sorted(key for key, (results, used) in outcomes.items()
                         if used == depth and judge(results, args.bound)
                         and any(r[0] == "out" and r[4] > args.bound for r in results))

    rows, misses = [], []
    worst_macro = (0.0, "")
    for (net, level, corner), (results, depth) in outcomes.items():
        worst_in = max([r[4] for r in results if r[0] == "in"] or [0.0])
        worst_out = max([r[4] for r in results if r[0] in ("out", "reg")] or [0.0])
        for kind, name, pin, _, swing in results:
            if kind == "macro" and swing > worst_macro[0]:
                worst_macro = (swing, "%s/%s (%s, held %d, %s)" % (name, pin, net, level, corner))
        for miss in judge(results, args.bound):
            misses.append("%s held %d at %s, %d levels in full: %s" % (net, level, corner, depth, miss))
        rows.append((worst_in, worst_out, net, level, corner, depth))
    rows.sort(reverse=True)
    with open(args.report, "w") as report:
        report.write("# clock_noise.py on %s with %s\n" % (args.netlist, args.spef))
        report.write("# %d clock-tree nets, each held high and low at %s\n" % (len(nets), ", ".join(corners)))
        report.write("# columns: net, level held, corner, worst glitch at a load pin, worst at the last simulated "
                     "outputs or a register, of the supply, levels of loads in full\n")
        for worst_in, worst_out, net, level, corner, depth in rows:
            report.write("%-40s %d %-5s %.3f %.3f %d\n" % (net, level, corner, worst_in, worst_out, depth))
    for worst_in, worst_out, net, level, corner, depth in rows:
        if depth > 0:
            print("%s held %d at %s: simulated with %d levels of loads in full, %.3f of the supply at the last outputs"
                  % (net, level, corner, depth, worst_out))
    if rows:
        worst_in, worst_out, net, level, corner, depth = max(rows, key=lambda r: r[1])
        print("worst after a load: %s held %d at %s, %.3f of the supply (glitch %.3f at its load pins)"
              % (net, level, corner, worst_out, worst_in))
        worst_in, worst_out, net, level, corner, depth = max(rows)
        print("worst at a load pin: %s held %d at %s, %.3f of the supply" % (net, level, corner, worst_in))
    print("SRAM clock pins, not judged: worst glitch %.3f of the supply at %s" % worst_macro)
    for line in errors + misses:
        print("  " + line)
    summary = "%d clock-tree nets, each held high and low at %d corners" % (len(nets), len(corners))
    if errors or misses:
        print("CLOCK NOISE FAIL: %s; %d could not be simulated, %d over the bound"
              % (summary, len(errors), len(misses)))
        return 1
    print("CLOCK NOISE PASS: %s; no register took a false edge and every buffer's or gate's glitch stayed within "
          "%.2f of the supply" % (summary, args.bound))
    return 0


if __name__ == "__main__":
    sys.exit(main())
