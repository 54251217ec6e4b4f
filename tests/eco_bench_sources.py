#!/usr/bin/env python3
# ==============================================================================
# eco_bench_sources.py : source lists and runs of the revision's bench
# ==============================================================================

import argparse
import json
import os
import sys

TABLE_BENCH = "tests/unit/pixel_table/tb_pixel_table.sv"


def rtl_files(folder):
    """Entries of the folder's file list, base paths moved into the folder."""
    files = []
    with open(os.path.join(folder, "files.f")) as handle:
        for line in handle:
            entry = line.split("//", 1)[0].split("#", 1)[0].strip()
            if not entry:
                continue
            if entry.startswith("rtl/"):
                entry = os.path.join(folder, os.path.relpath(entry, "rtl"))
            files.append(entry)
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write the source lists of the revision's bench and of "
                    "the pixel-table test, and the runs that the bench patch "
                    "adds.")
    parser.add_argument("folder", help="folder holding the patched copy in src/")
    parser.add_argument("rtl", help="RTL folder to simulate")
    parser.add_argument("--runs", default="",
                        help="plusargs of the runs, separated by ';', in place "
                        "of the runs that the patch adds")
    options = parser.parse_args(argv)

    with open("design.json") as handle:
        base = json.load(handle)
    with open(os.path.join(options.folder, "src", "design.json")) as handle:
        revision = json.load(handle)

    # Sources
    rtl = rtl_files(options.rtl)
    sources = rtl + [os.path.join(options.folder, "src", name)
                     for name in revision["bench"]["files"]]
    table = rtl + [TABLE_BENCH]
    for name in sources + [TABLE_BENCH]:
        if not os.path.exists(name):
            sys.exit("eco_bench_sources: %s is missing" % name)
    with open(os.path.join(options.folder, "bench.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(options.folder, "table.f"), "w") as handle:
        handle.write("\n".join(table) + "\n")

    # Runs
    if options.runs:
        runs = [run.strip() for run in options.runs.split(";") if run.strip()]
    else:
        runs = [run for run in revision["bench"]["plusargs"]
                if run not in base["bench"]["plusargs"]]
    period = revision["clocks"][0]["period_ns"]
    with open(os.path.join(options.folder, "runs.txt"), "w") as handle:
        handle.writelines("%s +period_ns=%s\n" % (run, period) for run in runs)
    print("eco_bench_sources: %d runs, %d RTL and %d bench sources"
          % (len(runs), len(rtl), len(sources) - len(rtl)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
