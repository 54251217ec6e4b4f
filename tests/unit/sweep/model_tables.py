#!/usr/bin/env python3
# ===========================================================================
# model_tables.py : pixel tables of the event cases from the model
# ===========================================================================
"""Write, for every base event case, a file that the sweep testbench reads
with $readmemh: the 3,072 sample words, the threshold word, the 512
pixel-table words of the reference model and its seed count. A list file
names each case and its file."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ipe_model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path, help="output folder")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    cases = sorted((ROOT / "tests" / "cases").glob("*.hex"))
    if not cases:
        sys.exit("no event cases in tests/cases")

    lines = []
    for path in cases:
        words, threshold, _ = ipe_model.read_case(path)
        event = ipe_model.run_words(words, threshold)
        values = list(words) + [threshold] + event.table_words() + [event.seeds]
        target = args.out / (path.stem + ".mem")
        target.write_text("".join("%016x\n" % value for value in values))
        lines.append("%s %s\n" % (path.stem, target))

    (args.out / "cases.txt").write_text("".join(lines))
    print("%d model cases written to %s" % (len(lines), args.out))


if __name__ == "__main__":
    main()
