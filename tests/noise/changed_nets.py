#!/usr/bin/env python3
# ==============================================================================
# changed_nets.py : clock-tree nets whose circuit differs from the base's
# ==============================================================================
# A revision built on the base's routed database keeps most clock-tree nets
# as they were. A net whose driver, loads, wires and couplings are the same
# in both layouts gives the same simulation, so clock_noise.py need only run
# the nets that differ. This script lists them, comma-separated, on one
# line: the revision's clock-tree nets that are not on the base's tree, or
# whose driver cell, load cells or parasitics (every resistor and capacitor
# with its nodes by name) differ, and the nets one cell above those, whose
# runs may take them in full. It fails on an unreadable input.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_noise  # noqa: E402
import reset_noise as common  # noqa: E402


def name(node):
    return common.spice_name(node)


def circuit(instances, drivers, loads, spef, net):
    parasitics = spef.net(net)
    if parasitics is None:
        raise SystemExit("changed_nets: net %s is not in %s" % (net, spef.path))
    driver = drivers.get(net)
    return (
        instances[driver[0]][0] if driver else None,
        sorted((name, pin, instances[name][0]) for name, pin in loads.get(net, [])),
        sorted((name(node), farads) for node, farads in parasitics["ground"]),
        sorted((name(a), name(b), farads) for a, b, farads in parasitics["coupling"]),
        sorted((name(a), name(b), ohms) for a, b, ohms in parasitics["resistors"]),
    )


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: changed_nets.py BASE.v BASE.spef REVISION.v REVISION.spef")
    sides = []
    for netlist, spef in ((sys.argv[1], sys.argv[2]), (sys.argv[3], sys.argv[4])):
        _, instances = common.read_netlist(netlist)
        drivers, loads = common.connectivity(instances)
        sides.append((instances, drivers, loads, common.Spef(spef), clock_noise.clock_nets(instances, drivers)))
    base, revision = sides
    changed = set()
    for net in sorted(revision[4]):
        if net not in base[4] or circuit(*base[:4], net) != circuit(*revision[:4], net):
            changed.add(net)
    # A net whose simulation took a changed net below it in full must run
    # again too: add the nets that drive a changed net through one cell.
    instances, drivers, loads = revision[:3]
    for net in sorted(revision[4]):
        for name, pin in loads.get(net, []):
            if clock_noise.output_net(instances, name, pin) in changed:
                changed.add(net)
    changed = sorted(changed)
    print("changed_nets: %d of %d clock-tree nets differ from the base's" % (len(changed), len(revision[4])),
          file=sys.stderr)
    print(",".join(changed))


if __name__ == "__main__":
    main()
