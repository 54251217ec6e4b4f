#!/usr/bin/env python3
# ===========================================================================
# make_vectors.py : parameter unit test vectors
# ===========================================================================
"""Writes the testbench vectors of the parameter unit: the case count, then
one block of 20 hexadecimal words a case (inputs, then the four expected
record words), and a list of the case names. The expected words come from
the reference model; the direct formulas of param_reference.py must agree
with it on every case. Usage: make_vectors.py DIR."""

import math
import os
import random
import sys

import param_reference as ref

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "..", "..", "model"))
import ipe_model as model  # noqa: E402

FIELDS = ["q", "su", "sv", "st", "suu", "svv", "suv", "sut", "svt", "npix",
          "qmax"]
WORDS_PER_CASE = 20


# ---------------------------------------------------------------------------
# Images
# ---------------------------------------------------------------------------

def position(row, column):
    return column + 0.5 * (row % 2), row * math.sqrt(3) / 2


def line_image(angle_degrees, row0=16, column0=15, half_length=7.0,
               charge=800, time_slope=0.0):
    """Pixels whose centres lie within 0.45 pitch of a line through a pixel
    centre; the arrival time rises along the line."""
    x0, y0 = position(row0, column0)
    direction = math.radians(angle_degrees)
    ux, uy = math.cos(direction), math.sin(direction)
    pixels = []
    for row in range(32):
        for column in range(32):
            x, y = position(row, column)
            along = (x - x0) * ux + (y - y0) * uy
            across = -(x - x0) * uy + (y - y0) * ux
            if abs(across) < 0.45 and abs(along) <= half_length:
                time = int(round(100 + time_slope * along))
                pixels.append((row, column, charge, max(8, min(200, time))))
    return pixels


def hexagon(row=10, column=10, centre_charge=1000, ring_charge=1000):
    neighbours = [(0, -1), (0, 1)]
    if row % 2 == 0:
        neighbours += [(-1, -1), (-1, 0), (1, -1), (1, 0)]
    else:
        neighbours += [(-1, 0), (-1, 1), (1, 0), (1, 1)]
    pixels = [(row, column, centre_charge, 104)]
    for dr, dc in neighbours:
        pixels.append((row + dr, column + dc, ring_charge, 104))
    return pixels


def random_image(generator, count, charge_max):
    cells = generator.sample(range(1024), count)
    return [(p // 32, p % 32, generator.randint(0, charge_max),
             generator.randint(8, 200)) for p in cells]


def shower(generator, centre, sigma_long, sigma_trans, angle_degrees, peak,
           slope):
    direction = math.radians(angle_degrees)
    ux, uy = math.cos(direction), math.sin(direction)
    cx, cy = centre
    pixels = []
    for row in range(32):
        for column in range(32):
            x, y = position(row, column)
            along = (x - cx) * ux + (y - cy) * uy
            across = -(x - cx) * uy + (y - cy) * ux
            level = peak * math.exp(-0.5 * ((along / sigma_long) ** 2
                                           + (across / sigma_trans) ** 2))
            charge = int(level + generator.gauss(0, 8))
            if charge >= 60:
                time = int(round(104 + slope * along + generator.gauss(0, 3)))
                pixels.append((row, column, min(charge, 8188),
                               max(8, min(200, time))))
    return pixels


def cases():
    generator = random.Random(20261222)
    items = [
        ("empty", []),
        ("empty_zero_charges", [(r, c, 0, 40) for r in range(32)
                                for c in range(32)]),
        ("one_pixel", [(7, 9, 500, 88)]),
        ("two_pixels_side_by_side", [(12, 4, 300, 60), (12, 5, 300, 90)]),
        ("row_of_three", [(5, c, 400, 100) for c in range(10, 13)]),
        ("row_of_five", [(20, c, 400, 100) for c in range(3, 8)]),
        ("hexagon_even_row", hexagon(10, 10)),
        ("hexagon_odd_row", hexagon(21, 17, 2000, 700)),
    ]
    for angle in (0, 30, 60, 90, 120, 150):
        items.append(("line_%03d" % angle, line_image(angle)))
        items.append(("line_%03d_sloped" % angle,
                      line_image(angle, time_slope=6.0, charge=1500)))
    items.append(("full_charge", [(r, c, 65535, 200) for r in range(32)
                                  for c in range(32)]))
    items.append(("full_charge_time_ramp",
                  [(r, c, 65535, 8 + 6 * c) for r in range(32)
                   for c in range(32)]))
    items.append(("full_charge_corners",
                  [(0, 0, 65535, 8), (31, 31, 65535, 200),
                   (0, 31, 65535, 8), (31, 0, 65535, 200)]))
    items.append(("bright_and_faint_east", [(14, 31, 8000, 90),
                                            (15, 31, 130, 140)]))
    items.append(("steep_gradient", [(16, 15, 8000, 8), (17, 15, 8000, 200),
                                     (16, 16, 9, 200)]))
    # bitlen(M) odd, where the normalization shift must round up to even
    items.append(("odd_size_three", [(27, 25, 42303, 173), (19, 4, 47302, 9),
                                     (31, 7, 46567, 70)]))
    items.append(("odd_size_five", [(26, 1, 41175, 121), (24, 16, 42022, 184),
                                    (5, 5, 39223, 9), (3, 9, 37456, 167),
                                    (1, 13, 43734, 107)]))
    for index in range(40):
        items.append(("shower_%d" % index,
                      shower(generator,
                             (generator.uniform(8, 24),
                              generator.uniform(8, 20)),
                             generator.uniform(1.5, 4.0),
                             generator.uniform(0.5, 1.5),
                             generator.uniform(-180, 180),
                             generator.uniform(300, 3000),
                             generator.uniform(-8, 8))))
    for index in range(600):
        count = generator.choice([1, 2, 3, 4, 5, 7, 12, 30, 60, 300, 1024])
        charge_max = generator.choice([1, 50, 8188, 65535])
        items.append(("random_%03d" % index,
                      random_image(generator, count, charge_max)))

    # Sums that no image gives, to reach the saturations
    lone = dict(q=1, su=0, sv=0, st=0, suu=0, svv=0, suv=0, sut=0, svt=0,
                npix=1, qmax=1)
    items.append(("clip_length_gradient", dict(lone, suu=1 << 20,
                                               sut=1 << 32)))
    items.append(("clip_gradient_negative", dict(lone, suu=1 << 22,
                                                 sut=(1 << 39) - 1,
                                                 st=1 << 10, su=1, q=2)))
    items.append(("clip_length_width", dict(lone, suu=1 << 36, svv=1 << 30,
                                            suv=1 << 20)))
    items.append(("clip_round", dict(lone, suu=3 << 20, svv=1 << 20,
                                     sut=1 << 34)))
    items.append(("trace_vanishes", dict(lone, suu=1, sut=(1 << 40) - 1)))
    items.append(("cross_term_dominant", dict(lone, suu=1, svv=1,
                                              suv=1 << 31)))
    items.append(("cross_term_sets_size", dict(lone, q=521, suu=10,
                                               suv=57126433, sut=612940,
                                               svt=744972)))
    items.append(("time_term_dominant", dict(lone, q=1 << 25, suu=1,
                                             svt=1 << 38)))
    items.append(("rotation_range", dict(lone, suu=3 << 20, svv=1 << 20,
                                         suv=1 << 20, sut=4080218931,
                                         svt=2355715508)))
    return items


# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

MODEL_NAMES = {"q": "Q", "su": "Su", "sv": "Sv", "st": "St", "suu": "Suu",
               "svv": "Svv", "suv": "Suv", "sut": "Sut", "svt": "Svt"}
CLASS_FLAGS = {model.CLASS_EMPTY: 1 << model.FLAG_EMPTY,
               model.CLASS_NO_SPREAD: 1 << model.FLAG_NO_SPREAD,
               model.CLASS_ROUND: 1 << model.FLAG_ROUND,
               model.CLASS_NORMAL: 0}


def model_record(sums, event_number, thresholds, n_seeds, sat_count):
    model_sums = {MODEL_NAMES[k]: sums[k] for k in MODEL_NAMES}
    central = model.numerators(model_sums)
    kind = model.image_class(model_sums["Q"], central)
    _, fields = model.microprogram(model_sums, central, kind)
    flags = CLASS_FLAGS[kind]
    if fields["clipped"]:
        flags |= 1 << model.FLAG_CLIPPED
    return model.record_words(event_number, sums["npix"], sat_count, flags,
                              fields, thresholds, n_seeds, sums["qmax"])


# ---------------------------------------------------------------------------
# Event cases of the model
# ---------------------------------------------------------------------------

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                        "..", "cases")


def event_cases():
    """Whole events of the project's case files, as the moment unit gives
    them to this unit, with the record that each case file expects."""
    for folder, saturation in (("", False), ("saturation", True)):
        directory = os.path.join(CASE_DIR, folder)
        if not os.path.isdir(directory):
            continue
        for file_name in sorted(os.listdir(directory)):
            if not file_name.endswith(".hex"):
                continue
            path = os.path.join(directory, file_name)
            words, thresholds, expected = model.read_case(path)
            event = model.run_words(words, thresholds, saturation=saturation)
            if event.record != expected:
                raise SystemExit("%s: the model no longer gives its record"
                                 % path)
            sums = {k: event.sums[MODEL_NAMES[k]] for k in MODEL_NAMES}
            sums.update(npix=event.npix, qmax=event.qmax)
            name = os.path.join(folder, file_name[:-4]).replace(os.sep, "_")
            yield ("event_" + name, sums, event.event_number, thresholds,
                   event.seeds, event.saturated, expected)


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def all_cases():
    generator = random.Random(4096)
    for name, image in cases():
        sums = image if isinstance(image, dict) else ref.moment_sums(image)
        event_number = generator.randint(0, 65535)
        thresholds = generator.randint(0, (1 << 32) - 1)
        n_seeds = generator.randint(0, 1024)
        sat_count = generator.randint(0, 1024)
        words = model_record(sums, event_number, thresholds, n_seeds,
                             sat_count)
        yield name, sums, event_number, thresholds, n_seeds, sat_count, words
    yield from event_cases()


def main():
    out_dir = sys.argv[1]
    lines, names, disagreements = [], [], []
    for case in all_cases():
        name, sums, event_number, thresholds, n_seeds, sat_count, words = case
        direct, _ = ref.record(sums, event_number, thresholds, n_seeds,
                               sat_count)
        if direct != words:
            disagreements.append(name)
            print("model and direct formulas disagree on %s" % name)
            print("  model  " + " ".join("%016x" % w for w in words))
            print("  direct " + " ".join("%016x" % w for w in direct))
        block = [sums[f] for f in FIELDS]
        block += [n_seeds, event_number, thresholds, sat_count, 0] + words
        assert len(block) == WORDS_PER_CASE
        lines += ["%016x" % value for value in block]
        names.append(name)
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "vectors.hex"), "w") as handle:
        handle.write("%016x\n" % len(names))
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "names.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    print("%d cases written to %s" % (len(names), out_dir))
    if disagreements:
        print("%d cases where the model and the direct formulas disagree"
              % len(disagreements))
        sys.exit(1)


if __name__ == "__main__":
    main()
