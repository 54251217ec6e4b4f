#!/usr/bin/env python3
# ==============================================================================
# metal_model_check.py : release 1.2 model against release 1.1
# ==============================================================================
"""Model every image of the testbench's images and saturation sets with the
release 1.1 model of the checkout and with the patched model of a copy.
The records must be equal but for word 0 bit 42, which must be 1 exactly
when npix is below 3. npix 0 to 3 and both flag values must be met."""

import argparse
import importlib.util
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLAG = 1 << 42


def load(name, path, folder):
    sys.path.insert(0, str(folder))
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    sys.path.remove(str(folder))
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", type=pathlib.Path,
                        help="patched copy holding model/ and tb/")
    args = parser.parse_args()

    # The copy's generator imports the copy's model as ipe_model.
    base = load("base_model", ROOT / "model" / "ipe_model.py", ROOT / "model")
    generator = load("gen_bench_cases", args.copy / "tb" / "gen_bench_cases.py",
                     args.copy / "tb")
    revision = generator.model
    if pathlib.Path(revision.__file__).resolve() == pathlib.Path(base.__file__).resolve():
        sys.exit("metal_model_check: the copy's model is the checkout's")

    passed = 0
    failed = 0
    seen_npix = set()
    seen_flag = set()
    for saturation, name in ((False, "images"), (True, "saturation")):
        images = generator.case_sets(saturation)[name][0]
        for image in images:
            old = base.run_event(image.samples, image.thresh,
                                 saturation=saturation).record
            new = revision.run_event(image.samples, image.thresh,
                                     saturation=saturation).record
            npix = old[0] >> 16 & 0x7FF
            flag = new[0] >> 42 & 1
            problems = []
            if old[0] & FLAG:
                problems.append("release 1.1 sets bit 42")
            if new[0] & ~FLAG != old[0] or new[1:] != old[1:]:
                problems.append("records differ outside bit 42")
            if flag != int(npix < 3):
                problems.append("flag %d with npix %d" % (flag, npix))
            if problems:
                failed += 1
                print("FAIL %s %s: %s" % (name, image.name, ", ".join(problems)))
            else:
                passed += 1
            seen_npix.add(npix)
            seen_flag.add(flag)

    for npix in range(4):
        if npix not in seen_npix:
            failed += 1
            print("FAIL no image with npix %d" % npix)
    if seen_flag != {0, 1}:
        failed += 1
        print("FAIL flag values seen: %s" % sorted(seen_flag))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
