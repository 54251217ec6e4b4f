#!/usr/bin/env python3
# =============================================================================
# gen_bench_cases.py : images and model records for the testbench runs
# =============================================================================

import argparse
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, os.pardir))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ipe_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
OUTPUT = os.path.join(CASES, "bench")
OUTPUT_SATURATION = os.path.join(CASES, "bench_saturation")
REGENERATE = "python3 tb/gen_bench_cases.py"
END_MARK = 0x454E_445F_4341_5345
MASK64 = (1 << 64) - 1

DEFAULT = model.DEFAULT_THRESHOLD


def threshold(seed, boundary):
    return seed << 16 | boundary


# The seed thresholds sit well above the boundary ones, so that both fields
# move every shower record, and so does a mix of neighbouring words
THRESHOLDS = [
    DEFAULT,
    threshold(1500, 100),
    threshold(2500, 150),
    threshold(1200, 60),
    threshold(3000, 200),
    threshold(1800, 80),
    threshold(2200, 120),
    threshold(1000, 250),
]


# =============================================================================
# Images
# =============================================================================

class Image:
    """One event image: noise and base value, with samples set over it."""

    def __init__(self, name, seed=1, amplitude=0, base=0, thresh=DEFAULT):
        self.name = name
        self.seed = seed
        self.amplitude = amplitude
        self.base = base
        self.thresh = thresh
        self.samples = self.baseline()
        self.dense = False

    # Same stream as the testbench: xorshift32, one draw a sample
    def baseline(self):
        state = self.seed
        span = 2 * self.amplitude + 1
        samples = []
        for _ in range(model.PIXELS):
            values = []
            for _ in range(model.SAMPLES):
                noise = 0
                if self.amplitude:
                    state ^= (state << 13) & 0xFFFF_FFFF
                    state ^= state >> 17
                    state ^= (state << 5) & 0xFFFF_FFFF
                    noise = state % span - self.amplitude
                values.append(model.to_signed(self.base + noise, 12))
            samples.append(values)
        return samples

    def entries(self):
        if self.dense:
            return list(model.pack_samples(self.samples))
        base = self.baseline()
        result = []
        for pixel in range(model.PIXELS):
            for sample in range(model.SAMPLES):
                value = self.samples[pixel][sample]
                if value != base[pixel][sample]:
                    result.append(pixel << 16 | sample << 12 | value & 0xFFF)
        return result

    def words(self):
        return model.pack_samples(self.samples)


def shower(name, seed, centre, length, width, angle, peak, gradient, time0,
           amplitude=5):
    """Elliptical Gaussian image with a time gradient along its major axis.

    centre, length and width in pitches, angle in degrees, gradient in
    samples a pitch, time0 in samples.
    """
    image = Image(name, seed, amplitude)
    cos_a = math.cos(math.radians(angle))
    sin_a = math.sin(math.radians(angle))
    for pixel in range(model.PIXELS):
        u, v = model.coordinates(pixel)
        x = u / 2.0 - centre[0]
        y = v * math.sqrt(3.0) / 2.0 - centre[1]
        along = x * cos_a + y * sin_a
        across = -x * sin_a + y * cos_a
        charge = peak * math.exp(-0.5 * ((along / length) ** 2
                                         + (across / width) ** 2))
        if charge < 4.0:
            continue
        arrival = time0 + gradient * along
        for i in range(model.SAMPLES):
            pulse = charge * 0.45 * math.exp(-0.5 * ((i - arrival) / 0.9) ** 2)
            value = image.samples[pixel][i] + int(round(pulse))
            image.samples[pixel][i] = max(-2048, min(model.FULL_SCALE, value))
    return image


SHOWERS = [
    ("broad_35deg",    101, (14.0, 12.0), 5.0, 2.5,   35.0,  900.0,  0.35, 7.5),
    ("broad_m70deg",   102, (18.0, 15.0), 6.0, 2.8,  -70.0,  700.0, -0.25, 7.0),
    ("broad_10deg",    103, (10.0,  8.0), 4.5, 2.2,   10.0, 1100.0,  0.50, 6.5),
    ("broad_115deg",   104, (20.0, 20.0), 5.5, 2.0,  115.0,  800.0,  0.20, 8.0),
    ("narrow_35deg",   105, (14.0, 12.0), 3.0, 1.2,   35.0, 1600.0,  0.35, 7.5),
    ("west_edge",      106, ( 1.5, 24.0), 3.0, 1.3,   60.0, 1800.0, -0.40, 7.5),
    ("faint",          107, (16.0, 13.0), 2.0, 1.6,  -20.0,  700.0,  0.10, 7.0),
    ("long_150deg",    108, (15.0, 14.0), 7.0, 1.0,  150.0, 1100.0,  0.30, 7.5),
]

def showers(indices):
    return [shower(*SHOWERS[i]) for i in indices]


def model_case(name, folder=""):
    """An image from the reference model's own cases, with its record."""
    path = os.path.join(CASES, folder, name + ".hex")
    words, thresh, record = model.read_case(path)
    image = Image(name, thresh=thresh)
    image.samples = model.unpack_words(words)
    if all(all(v == image.samples[0][0] for v in pixel) for pixel in image.samples):
        image.base = image.samples[0][0] & 0xFFF
        image.base = model.to_signed(image.base, 12)
    elif len(image.entries()) > model.EVENT_WORDS:
        image.dense = True
    image.case_record = record
    image.case_saturation = folder == "saturation"
    return image


def pulses(name, pixels, charge, position=3, amplitude=0, seed=1):
    """Rectangular pulses whose own sum at one window is the charge."""
    image = Image(name, seed, amplitude)
    start = model.first_start(model.WINDOW_POSITIONS) + position
    for row, column in pixels:
        for i in range(model.WINDOW_LENGTH):
            image.samples[model.pixel_index(row, column)][start + i] += charge // 4
    return image


def faint_pair(name, first, second, position_first, position_second, charge_first,
               charge_second, thresh):
    """Two faint pulses at different window positions, at low thresholds."""
    image = Image(name, thresh=thresh)
    start = model.first_start(model.WINDOW_POSITIONS)
    for (row, column), position, charge in ((first, position_first, charge_first),
                                            (second, position_second, charge_second)):
        for i in range(model.WINDOW_LENGTH):
            image.samples[model.pixel_index(row, column)][start + position + i] += charge // 4
    return image


def odd_sum_above():
    """Pixels whose neighbour sums meet the seed threshold exactly, helped by
    an odd own sum in the row above, so that bit 0 of that sum decides the
    seed flag. The rows above fall in each of the three row buffers."""
    position = min(6, model.WINDOW_POSITIONS - 1)
    start = model.first_start(model.WINDOW_POSITIONS) + position
    image = Image("odd_sum_above", thresh=threshold(601, 120))
    for (row, column), above in (((16, 16), (15, 16)), ((17, 6), (16, 6)), ((18, 26), (17, 26))):
        for i, value in enumerate((25, 25, 25, 26)):
            image.samples[model.pixel_index(row, column)][start + i] = 125
            image.samples[model.pixel_index(*above)][start + i] = value
    return image


def uniform(name, value):
    image = Image(name, base=value)
    image.samples = image.baseline()
    return image


# Extreme images of the bench's own: A = 3B with C not zero (not round),
# moments large enough to need the widest normalization, bright rows whose
# normalization is set by a alone (b, c, d and e all zero), and a flat image
def extreme_images():
    return [
        pulses("tilted_triangle", [(13, 13), (13, 14), (15, 15)], 1000),
        pulses("two_blobs_far", [(1, 1), (1, 2), (2, 1), (30, 30), (30, 29), (29, 30)], 8000),
        pulses("bright_row", [(16, column) for column in range(13, 20)], 8000),
        pulses("bright_pairs_apart", [(16, 14), (16, 15), (16, 24), (16, 25)], 8000),
        shower("bright_broad_20deg", 109, (16.0, 14.0), 8.0, 4.0, 20.0, 2000.0, 0.45, 7.5),
        shower("bright_broad_m50deg", 110, (15.0, 13.0), 9.0, 3.5, -50.0, 1900.0, -0.6, 7.0),
        uniform("uniform_25", 25),
        odd_sum_above(),
    ]


# Charges of a few units keep lambda1 in the hundreds, so the gradient field
# shows the low bits of d', e' and g that bright images lose in the division
FAINT_THRESHOLD = threshold(4, 2)


def faint_pulses(name, pulses, thresh):
    """Faint pulses given as ((row, column), window position, charge)."""
    image = Image(name, thresh=thresh)
    start = model.first_start(model.WINDOW_POSITIONS)
    for (row, column), position, charge in pulses:
        for i in range(model.WINDOW_LENGTH):
            image.samples[model.pixel_index(row, column)][start + position + i] += charge // 4
    return image


# Three faint pixels whose rotation of (d', e') by -theta (program step 46)
# brings the angle register to exactly zero at iteration 21, where the sign
# of zero picks the direction. Y is negative there (Yr = -311), so each late
# shift of Y gives -1 and X moves by 2 if the direction changes; at lambda1 =
# 995 the gradient field shows it (189; 188 if the rotation starts one unit
# of 2^-24 turn below -theta, the load value of the Z adder).
def faint_triangle():
    return faint_pulses("faint_triangle_zero_angle",
                        [((16, 16), 3, 8), ((17, 16), 0, 4), ((18, 14), 1, 4)],
                        FAINT_THRESHOLD)


def faint_images():
    return [
        faint_pair("faint_row", (16, 14), (16, 16), 1, 5, 8, 8, FAINT_THRESHOLD),
        faint_pair("faint_column", (14, 16), (16, 16), 1, 5, 4, 4, FAINT_THRESHOLD),
        faint_pair("faint_row_wide", (16, 14), (16, 16), 0, 6, 4, 4, FAINT_THRESHOLD),
        faint_pair("faint_diagonal", (14, 14), (16, 17), 6, 1, 8, 4, FAINT_THRESHOLD),
        faint_triangle(),
    ]


# =============================================================================
# Images of the saturation revision
# =============================================================================

FULL_SCALE = model.FULL_SCALE


def set_samples(image, points, value=FULL_SCALE):
    for row, column, sample in points:
        image.samples[model.pixel_index(row, column)][sample] = value


# Seeds beside pixels whose only full-scale sample straddles two sample
# words (samples 5 and 10), and a -2,048 sample, which is not full scale
def straddling_samples():
    image = pulses("sat_straddling_samples", [(8, 8), (20, 24)], 1000)
    set_samples(image, [(8, 9, 5), (20, 25, 10)])
    set_samples(image, [(8, 7, 4), (8, 7, 11)], -2048)
    return image


# Each sample index holds, on pixels of its own, every value one bit away
# from full scale (0x7FF with one of bits 0 to 10 cleared, and 0xFFF), so
# that no bit of a full-scale compare goes unused. None of them saturates.
def near_full_scale(name, first):
    image = Image(name)
    pixel = first
    for sample in range(model.SAMPLES):
        for bit in range(12):
            image.samples[pixel][sample] = model.to_signed(0x7FF ^ 1 << bit, 12)
            pixel += 5
    return image


# One full-scale sample in every pixel, the sample index stepping with the
# pixel index from 8
def every_pixel_shifted():
    image = Image("sat_every_pixel_shifted")
    for pixel in range(model.PIXELS):
        image.samples[pixel][(pixel + 8) % model.SAMPLES] = FULL_SCALE
    return image


# Full-scale samples at every sample index on corner, edge and inner
# pixels over noise; most are far from any seed
def scattered_over_noise():
    image = Image("sat_scattered_noise", seed=7, amplitude=5)
    points = [(0, 0), (0, 31), (31, 0), (31, 31), (0, 16), (31, 15),
              (15, 0), (16, 31), (1, 0), (1, 31), (30, 0), (30, 31),
              (9, 9), (12, 20), (22, 6), (27, 27)]
    set_samples(image, [(row, column, sample)
                        for sample, (row, column) in enumerate(points)])
    return image


# Every pixel saturated but a lattice of unsaturated zero pixels, which seed
# at thresholds of zero. The passes then accept about every pixel at
# 65,535, so the moment sums come near their widths.
def saturated_lattice():
    image = Image("sat_lattice_zero_thresholds", thresh=threshold(0, 0))
    for pixel in range(model.PIXELS):
        row, column = model.row_column(pixel)
        if row % 4 == 1 and column % 4 == (row // 4) % 4:
            continue
        image.samples[pixel][pixel % model.SAMPLES] = FULL_SCALE
    return image


# A bright shower whose core clips at full scale, at two threshold words
def clipped_shower(name, seed, thresh):
    image = shower(name, seed, (15.0, 14.0), 3.0, 1.5, 25.0, 6000.0, 0.3, 7.5)
    image.thresh = thresh
    return image


# Every saturation case of the reference model, then the bench's own.
# Accepted events alternate between the sample banks, so the full-scale
# images at positions 0, 4 and 13 and the two near ones cover both banks.
def saturation_images():
    folder = os.path.join(CASES, "saturation")
    names = sorted(name[:-4] for name in os.listdir(folder) if name.endswith(".hex"))
    images = [model_case(name, "saturation") for name in names]
    images += [every_pixel_shifted(), near_full_scale("sat_near_values_a", 0),
               near_full_scale("sat_near_values_b", 2),
               straddling_samples(), scattered_over_noise(),
               saturated_lattice(),
               clipped_shower("sat_clipped_shower_default", 111, DEFAULT),
               clipped_shower("sat_clipped_shower_high", 112,
                              threshold(2500, 150))]
    return images


# Bright showers for the random stream, each with saturated pixels at every
# threshold word of the run
STREAM_SHOWERS = [
    ("sat_stream_20deg",  121, (12.0, 10.0), 3.0, 1.4,   20.0, 7000.0,  0.30, 7.5),
    ("sat_stream_m45deg", 122, (18.0, 16.0), 3.5, 1.6,  -45.0, 6000.0, -0.25, 7.0),
    ("sat_stream_80deg",  123, (14.0, 18.0), 2.5, 1.2,   80.0, 9000.0,  0.40, 8.0),
    ("sat_stream_140deg", 124, (20.0, 12.0), 4.0, 1.8,  140.0, 6000.0,  0.20, 7.5),
]


def stream_saturation_images():
    return [shower(*entry) for entry in STREAM_SHOWERS] + showers([0, 1])


IMAGE_CASES = [
    "noise_only", "zero_samples_zero_thresholds", "one_pixel", "two_pixels",
    "hexagon", "row_of_3", "row_of_5",
    "line_000", "line_030", "line_060", "line_090", "line_120", "line_150",
    "full_scale_positive", "full_scale_negative",
    "ties_neighbour_peak", "ties_flat_pulse",
    "peak_first_position", "peak_last_position", "east_edge",
    "neighbour_row1_col5", "chain_three_passes", "late_pixel",
    "shower_a", "shower_b",
] + ["pulse_sample_%02d" % i for i in range(model.SAMPLES)]


# =============================================================================
# Case sets, one for each run
# =============================================================================

def case_sets(saturation=False):
    """{run: (images, threshold words, pairing, distinct)}.

    pairing "cross" gives a record for every image and word, "own" one for
    each image at its own word. distinct asks that neighbouring words and
    their mixes give different records. The saturation revision adds its
    own sets to the base ones.
    """
    sets = {
        "workload": (showers(range(6)), THRESHOLDS[:1], "cross", False),
        "core_reset": (showers([0, 1, 2]), THRESHOLDS[:7], "cross", True),
        "fabric_reset": (showers([3, 1]), THRESHOLDS[:6], "cross", True),
        "framing": (showers([4, 5, 6, 7]), THRESHOLDS[:1], "cross", False),
        "images": ([model_case(name) for name in IMAGE_CASES]
                   + extreme_images() + faint_images(), THRESHOLDS[:1], "own", False),
        "thresholds": (showers([0, 1, 2, 3]), THRESHOLDS, "cross", True),
        "ahb": (showers([4, 5]), THRESHOLDS[:1], "cross", False),
        "stream": (showers(range(8)), THRESHOLDS[:6], "cross", False),
    }
    if saturation:
        sets["saturation"] = (saturation_images(), THRESHOLDS[:1], "own", False)
        sets["stream_saturation"] = (stream_saturation_images(), THRESHOLDS[:6],
                                     "cross", False)
    return sets


# =============================================================================
# Records and checks
# =============================================================================

class RecordCache(dict):
    """Model records by image name and threshold word, for one revision."""

    def __init__(self, saturation):
        super().__init__()
        self.saturation = saturation


def record_of(image, thresh, cache):
    key = (image.name, thresh)
    if key not in cache:
        event = model.run_event(image.samples, thresh,
                                saturation=cache.saturation)
        cache[key] = event.record
    return cache[key]


def mix(first, second):
    return (first & 0xFFFF_0000) | (second & 0xFFFF)


def check_distinct(name, images, thresholds, cache):
    """Neighbouring words, and their mixes, must give distinct records."""
    problems = []
    for image in images:
        for a, b in zip(thresholds[1:], thresholds[2:] + thresholds[1:2]):
            ra = record_of(image, a, cache)
            rb = record_of(image, b, cache)
            if ra[:3] == rb[:3] and ra[3] >> 32 == rb[3] >> 32:
                problems.append("%s: %s gives one record at %08x and %08x"
                                % (name, image.name, a, b))
            for m in (mix(a, b), mix(b, a)):
                rm = record_of(image, m, cache)
                body = (rm[:3], rm[3] >> 32)
                if body in ((ra[:3], ra[3] >> 32), (rb[:3], rb[3] >> 32)):
                    problems.append("%s: %s cannot tell the mix %08x from %08x "
                                    "or %08x" % (name, image.name, m, a, b))
    return problems


def checksum(words):
    return sum(word * (k + 1) for k, word in enumerate(words)) & MASK64


def write_set(path, name, images, thresholds, pairing, cache):
    revision = ""
    regenerate = REGENERATE
    if cache.saturation:
        revision = " (saturation revision)"
        regenerate += " --saturation"
    records = []
    for index, image in enumerate(images):
        wanted = [image.thresh] if pairing == "own" else thresholds
        for thresh in wanted:
            records.append((index, thresh, record_of(image, thresh, cache)))

    lines = [
        "// %s.hex : images and model records of the %s run%s"
        % (name, name, revision),
        "// generated by tb/gen_bench_cases.py from the reference model; "
        "regenerate with: %s" % regenerate,
        "// layout: counts, thresholds, images (header, threshold and base, "
        "checksum, samples), records (image and threshold, words 0 to 3)",
        "%016x" % (len(images) | len(thresholds) << 16 | len(records) << 32),
    ]
    for thresh in thresholds:
        lines.append("%016x" % thresh)
    for index, image in enumerate(images):
        entries = image.entries()
        lines.append("// image %d: %s" % (index, image.name))
        lines.append("%016x" % (image.seed << 32 | image.amplitude << 24
                                | len(entries)))
        lines.append("%016x" % (image.thresh | (image.base & 0xFFF) << 32
                                | int(image.dense) << 48))
        lines.append("%016x" % checksum(image.words()))
        lines.extend("%016x" % entry for entry in entries)
    for index, thresh, record in records:
        lines.append("// record: image %d, threshold %08x" % (index, thresh))
        lines.append("%016x" % (thresh << 32 | index))
        lines.extend("%016x" % (word & ~0xFFFF if k == 0 else word)
                     for k, word in enumerate(record))
    lines.append("%016x" % END_MARK)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(records)


def summary(name, images, thresholds, pairing, cache):
    for image in images:
        thresh = image.thresh if pairing == "own" else thresholds[0]
        record = model.decode_record(record_of(image, thresh, cache))
        print("%-12s %-30s npix %4d seeds %4d size %7d flags %x"
              % (name, image.name, record["npix"], record["seeds"],
                 record["size"], record["flags"]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case sets.")
    parser.add_argument("--output")
    parser.add_argument("--only", nargs="*", help="case sets to write")
    parser.add_argument("--saturation", action="store_true",
                        help="records of the saturation revision, written to "
                        "tests/cases/bench_saturation unless --output is set")
    options = parser.parse_args(argv)
    output = options.output
    if output is None:
        output = OUTPUT_SATURATION if options.saturation else OUTPUT
    os.makedirs(output, exist_ok=True)

    cache = RecordCache(options.saturation)
    problems = []
    sets = case_sets(options.saturation)
    for name, (images, thresholds, pairing, distinct) in sets.items():
        if options.only and name not in options.only:
            continue
        for image in images:
            stated = getattr(image, "case_record", None)
            if stated is not None:
                event = model.run_event(image.samples, image.thresh,
                                        saturation=image.case_saturation)
                if stated != event.record:
                    problems.append("%s: the model's case file and the model "
                                    "disagree" % image.name)
        if distinct:
            problems += check_distinct(name, images, thresholds, cache)
        count = write_set(os.path.join(output, name + ".hex"), name,
                          images, thresholds, pairing, cache)
        summary(name, images, thresholds, pairing, cache)
        print("%-12s %d images, %d thresholds, %d records"
              % (name, len(images), len(thresholds), count))
    for problem in problems:
        print("problem: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
