#!/usr/bin/env python3
# ===========================================================================
# model_tables.py : pixel tables of the event cases from the model
# ===========================================================================
"""Write, for every base event case, a file that the sweep testbench reads
with $readmemh: the 3,072 sample words, the threshold word, the 512
pixel-table words of the reference model and its seed count. A list file
names each case and its file. With --saturation the tables follow the
saturation revision, and its own cases are added."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ipe_model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path, help="output folder")
    parser.add_argument("--saturation", action="store_true",
                        help="saturation revision")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    folder = ROOT / "tests" / "cases"
    cases = [(path.stem, path) for path in sorted(folder.glob("*.hex"))]
    if not cases:
        sys.exit("no event cases in tests/cases")
    if args.saturation:
        extra = sorted((folder / "saturation").glob("*.hex"))
        if not extra:
            sys.exit("no event cases in tests/cases/saturation")
        cases += [("saturation_" + path.stem, path) for path in extra]

    lines = []
    for name, path in cases:
        words, threshold, _ = ipe_model.read_case(path)
        event = ipe_model.run_words(words, threshold,
                                    saturation=args.saturation)
        values = list(words) + [threshold] + event.table_words() + [event.seeds]
        target = args.out / (name + ".mem")
        target.write_text("".join("%016x\n" % value for value in values))
        lines.append("%s %s\n" % (name, target))

    (args.out / "cases.txt").write_text("".join(lines))
    print("%d model cases written to %s" % (len(lines), args.out))


if __name__ == "__main__":
    main()
