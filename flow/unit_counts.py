#!/usr/bin/env python3
# ==============================================================================
# unit_counts.py : table of cells by unit from the synthesis report
# ==============================================================================
"""Reads the per-module cell report of the unit-count synthesis and the
netlist that it wrote, and prints one line a unit, with every copy of a
module counted."""

import re
import sys

UNITS = ["ipe_sample_writer", "ipe_sequencer", "ipe_window_sum",
         "ipe_neighbor_sum", "ipe_cleaning", "ipe_moments", "ipe_parameters",
         "ipe_ahb_regs", "ipe_handshake_core", "ipe_handshake_fabric",
         "ipe_sram_1024x64", "ipe_sram_64x64", "ipe_sram_512x64", "ipe"]


def main(path, netlist):
    text = open(path).read()
    copies = {"ipe": 1}
    for module in re.findall(r"^\s*(ipe_\S+)\s+\S+\s*\(", open(netlist).read(), re.M):
        copies[module] = copies.get(module, 0) + 1
    counts = {}
    for module, cells in re.findall(r"^=== (\S+) ===\n(?:.*\n)*?\s+(\d+)\s+[\d.]+ cells$",
                                    text, re.M):
        if module not in copies:
            sys.exit("unit_counts: module %s has no instance in %s" % (module, netlist))
        name = module.split("$")[0]
        counts[name] = counts.get(name, 0) + int(cells) * copies[module]
    missing = [unit for unit in UNITS if unit not in counts]
    if missing:
        sys.exit("unit_counts: no count for " + ", ".join(missing))
    total = re.search(r"=== design hierarchy ===\n(?:.*\n)*?\s+(\d+)\s+[\d.]+ cells$",
                      text, re.M)
    if not total:
        sys.exit("unit_counts: no total in " + path)
    for unit in UNITS:
        label = "ipe (top level)" if unit == "ipe" else unit
        print("%-22s %7d" % (label, counts[unit]))
    print("%-22s %7d" % ("total", int(total.group(1))))
    if sum(counts[unit] for unit in UNITS) != int(total.group(1)):
        sys.exit("unit_counts: the units do not add up to the total")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
