#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : event cases for the testbench from the model
# =============================================================================

import argparse
import math
import os
import random
import sys

import ipe_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUTPUT = os.path.join(HERE, os.pardir, "tests", "cases")

START = model.first_start(model.WINDOW_POSITIONS)


class Case:
    def __init__(self, name, description, samples,
                 threshold=model.DEFAULT_THRESHOLD):
        self.name = name
        self.description = description
        self.samples = samples
        self.threshold = threshold


# =============================================================================
# Image helpers
# =============================================================================

def blank():
    return [[0] * model.SAMPLES for _ in range(model.PIXELS)]


def at(row, column):
    return model.pixel_index(row, column)


def pixel_at_uv(u, v):
    if not (0 <= v < model.ROWS) or (u - (v & 1)) % 2:
        raise ValueError("no pixel at u=%d v=%d" % (u, v))
    column = (u - (v & 1)) // 2
    if not 0 <= column < model.COLUMNS:
        raise ValueError("no pixel at u=%d v=%d" % (u, v))
    return at(v, column)


def window_pulse(samples, pixel, position, charge):
    """Rectangular pulse whose own sum at one window is the charge."""
    if charge % model.WINDOW_LENGTH:
        raise ValueError("charge must be a multiple of 4")
    for i in range(model.WINDOW_LENGTH):
        samples[pixel][START + position + i] = charge // model.WINDOW_LENGTH


def clip(value):
    return max(-2048, min(model.FULL_SCALE, value))


# =============================================================================
# Geometric cases
# =============================================================================

def noise_case():
    rng = random.Random(1001)
    samples = [[clip(round(rng.gauss(0.0, 4.0))) for _ in range(16)]
               for _ in range(model.PIXELS)]
    return Case("noise_only", "signed zero-mean noise (sigma 4), defaults",
                samples)


def zero_case():
    return Case("zero_samples_zero_thresholds",
                "all samples 0 at thresholds 0: every pixel seeds, charge 0",
                blank(), 0x0000_0000)


def one_pixel_case():
    samples = blank()
    window_pulse(samples, at(15, 16), 3, 1000)
    return Case("one_pixel", "one lit pixel at row 15 column 16", samples)


def two_pixel_case():
    samples = blank()
    window_pulse(samples, at(16, 15), 3, 1000)
    window_pulse(samples, at(16, 16), 3, 1000)
    return Case("two_pixels", "two equal pixels side by side in row 16",
                samples)


def hexagon_case():
    samples = blank()
    centre = at(16, 16)
    for pixel in (centre,) + model.NEIGHBOURS[centre]:
        window_pulse(samples, pixel, 3, 1000)
    return Case("hexagon", "seven equal pixels around row 16 column 16",
                samples)


def row_case(count):
    samples = blank()
    first = 16 - count // 2
    for column in range(first, first + count):
        window_pulse(samples, at(16, column), 3, 1000)
    return Case("row_of_%d" % count,
                "%d equal pixels in a row, row 16" % count, samples)


LINE_STEPS = {0: (2, 0), 30: (3, 1), 60: (1, 1), 90: (0, 2), 120: (-1, 1),
              150: (-3, 1)}


def line_pixels(angle, count=7, centre=(32, 16)):
    du, dv = LINE_STEPS[angle]
    half = count // 2
    return [pixel_at_uv(centre[0] + k * du, centre[1] + k * dv)
            for k in range(-half, count - half)]


def line_case(angle):
    samples = blank()
    for k, pixel in enumerate(line_pixels(angle)):
        window_pulse(samples, pixel, k, 800)
    return Case("line_%03d" % angle,
                "seven pixels on a line at %d degrees, the pulse one sample "
                "later at each step" % angle, samples)


def east_edge_case():
    samples = blank()
    window_pulse(samples, at(11, 31), 3, 1200)
    window_pulse(samples, at(10, 31), 3, 200)
    return Case("east_edge", "bright pixel at row 11 column 31, faint one at "
                "row 10 column 31", samples)


def pulse_case(index):
    samples = blank()
    samples[at(16, 16)][index] = 1000
    return Case("pulse_sample_%02d" % index,
                "single sample of 1000 at sample %d of row 16 column 16"
                % index, samples)


def neighbour_case():
    samples = blank()
    window_pulse(samples, at(1, 5), 3, 700)
    window_pulse(samples, at(0, 6), 3, 400)
    return Case("neighbour_row1_col5",
                "row 1 column 5 and row 0 column 6 seed only as neighbours "
                "(seed 1000, boundary 120)", samples, 0x03E8_0078)


def chain_case():
    samples = blank()
    window_pulse(samples, at(10, 10), 3, 360)
    window_pulse(samples, at(10, 9), 3, 240)
    for column in range(11, 15):
        window_pulse(samples, at(10, column), 3, 100)
    return Case("chain_three_passes",
                "seed at row 10 column 10 and boundary pixels 1 to 4 steps "
                "east (seed 600, boundary 100)", samples, 0x0258_0064)


def late_pixel_case():
    samples = blank()
    centre = at(16, 16)
    peak = 3
    first = START + peak - 1
    for i, value in enumerate((0, 0, 500, 500, 1000, 1000)):
        samples[centre][first + i] = value
    for pixel in (at(16, 15), at(15, 15), at(15, 16)):
        window_pulse(samples, pixel, peak, 2000)
    return Case("late_pixel",
                "own sums 1000, 2000, 3000 at positions 2 to 4 around the "
                "neighbour-sum peak at 3", samples)


def edge_position_case(last):
    samples = blank()
    pixel = at(16, 16)
    positions = model.WINDOW_POSITIONS
    first = START + positions - 1 if last else START - 1
    for i in range(first, first + 5):
        samples[pixel][i] = 400
    name = "peak_last_position" if last else "peak_first_position"
    return Case(name, "peak at position %d, with signal in the sample "
                "beside the outer window" % ((positions - 1) if last else 0),
                samples)


def tie_neighbour_case():
    samples = blank()
    window_pulse(samples, at(16, 16), 2, 1000)
    window_pulse(samples, at(16, 17), 5, 1000)
    return Case("ties_neighbour_peak",
                "two neighbours with equal pulses at positions 2 and 5: both "
                "peak at 2", samples)


def tie_flat_case():
    samples = blank()
    for pixel in (at(16, 16), at(16, 17), at(17, 16)):
        for i in range(4, 12):
            samples[pixel][i] = 250
    return Case("ties_flat_pulse",
                "three pixels with a flat 8-sample pulse: equal sums at "
                "positions 2 to 6", samples)


def full_scale_case(value):
    samples = [[value] * model.SAMPLES for _ in range(model.PIXELS)]
    name = "full_scale_positive" if value > 0 else "full_scale_negative"
    return Case(name, "every sample at %+d" % value, samples)


# =============================================================================
# Shower images
# =============================================================================

def shower_samples(seed, centre, length, width, angle, peak, gradient,
                   time0, noise=4.0, pulse_width=0.8):
    """Elliptical Gaussian image with a time gradient along its axis.

    centre and sizes in pitches, angle in degrees, gradient in samples per
    pitch, time0 in samples.
    """
    rng = random.Random(seed)
    cos_a = math.cos(math.radians(angle))
    sin_a = math.sin(math.radians(angle))
    shape = [math.exp(-0.5 * (k / pulse_width) ** 2) for k in range(-8, 9)]
    norm = sum(shape) * 0.8
    samples = []
    for pixel in range(model.PIXELS):
        u, v = model.coordinates(pixel)
        x = u / 2.0 - centre[0]
        y = v * math.sqrt(3.0) / 2.0 - centre[1]
        along = x * cos_a + y * sin_a
        across = -x * sin_a + y * cos_a
        charge = peak * math.exp(-0.5 * ((along / length) ** 2
                                         + (across / width) ** 2))
        arrival = time0 + gradient * along
        values = []
        for i in range(model.SAMPLES):
            pulse = math.exp(-0.5 * ((i - arrival) / pulse_width) ** 2)
            values.append(clip(round(charge * pulse / norm
                                     + rng.gauss(0.0, noise))))
        samples.append(values)
    return samples


def shower_cases():
    yield Case("shower_a",
               "Gaussian shower, 3.0 x 1.2 pitch at 35 degrees, gradient "
               "0.35 sample a pitch, seed 2001",
               shower_samples(2001, (14.0, 12.0), 3.0, 1.2, 35.0, 1600.0,
                              0.35, 7.5))
    yield Case("shower_b",
               "Gaussian shower, 4.0 x 1.5 pitch at -70 degrees, gradient "
               "-0.25 sample a pitch, seed 2002",
               shower_samples(2002, (18.0, 15.0), 4.0, 1.5, -70.0, 1400.0,
                              -0.25, 7.0))


# =============================================================================
# Saturation revision cases
# =============================================================================

def saturated_beside_seed_case(sample):
    samples = blank()
    window_pulse(samples, at(16, 16), 3, 1000)
    samples[at(16, 17)][sample] = model.FULL_SCALE
    return Case("sat_sample_%02d" % sample,
                "seed at row 16 column 16, neighbour with only sample %d at "
                "full scale" % sample, samples)


def saturated_boundary_limit_case():
    samples = blank()
    window_pulse(samples, at(16, 16), 3, 1000)
    samples[at(16, 14)][0] = model.FULL_SCALE
    window_pulse(samples, at(16, 18), 3, 400)
    return Case("sat_boundary_65535",
                "boundary threshold 65,535: the saturated pixel two steps "
                "west joins, the 400 pixel two steps east does not", samples,
                0x0258_FFFF)


def minus_one_case():
    samples = blank()
    window_pulse(samples, at(16, 16), 3, 1000)
    samples[at(16, 17)] = [-1] * model.SAMPLES
    return Case("sat_minus_one",
                "neighbour of a seed with every sample at -1 (0xFFF): not "
                "saturated", samples)


def near_full_scale_case():
    samples = blank()
    window_pulse(samples, at(16, 16), 3, 1000)
    samples[at(16, 17)][1] = -1
    samples[at(16, 17)][14] = model.FULL_SCALE - 1
    return Case("sat_near_full_scale",
                "neighbour of a seed with sample 1 at -1 (0xFFF) and sample 14 "
                "at +2046: not saturated", samples)


def saturated_chain_case():
    samples = blank()
    window_pulse(samples, at(10, 10), 3, 360)
    window_pulse(samples, at(10, 9), 3, 240)
    for column in (11, 12, 14):
        window_pulse(samples, at(10, column), 3, 100)
    samples[at(10, 13)][0] = model.FULL_SCALE
    samples[at(25, 25)][0] = model.FULL_SCALE
    return Case("sat_chain_third_pass",
                "chain_three_passes with the pixel 3 steps east saturated "
                "(sample 0 only): it joins in pass 3; a lone saturated pixel "
                "at row 25 column 25 is counted but not accepted", samples,
                0x0258_0064)


# Peak at position 0 with sums 5047, 4547 and 3547 at positions 0 to 2, so
# the time offset depends on the unclamped centre sum
BRIGHT_PULSE = (1000, 1000, 1000, model.FULL_SCALE, 500)


def bright_pulse(samples, pixel):
    for i, value in enumerate(BRIGHT_PULSE):
        samples[pixel][START + i] = value


def saturated_bright_centre_case():
    samples = blank()
    bright_pulse(samples, at(16, 16))
    return Case("sat_bright_centre",
                "saturated pixel at row 16 column 16 with own sum 5047: its "
                "six neighbours seed and it joins as a boundary pixel",
                samples)


def saturated_would_be_seed_case():
    samples = blank()
    centre = at(16, 16)
    bright_pulse(samples, centre)
    ring = set()
    for pixel in model.NEIGHBOURS[centre]:
        ring.update(model.NEIGHBOURS[pixel])
    ring -= set(model.NEIGHBOURS[centre]) | {centre}
    for pixel in ring:
        samples[pixel] = [-500] * model.SAMPLES
    return Case("sat_would_be_seed",
                "saturated pixel at row 16 column 16 whose neighbour sum "
                "clears the seed threshold, ringed at distance 2 by own sums "
                "of -2000 so that no other pixel seeds", samples)


def saturated_every_pixel_case():
    samples = blank()
    for pixel in range(model.PIXELS):
        samples[pixel][pixel % model.SAMPLES] = model.FULL_SCALE
    return Case("sat_every_pixel",
                "one sample of every pixel at full scale, the sample index "
                "stepping with the pixel index", samples)


def saturated_shower_case():
    samples = shower_samples(2003, (15.0, 13.0), 3.0, 1.4, 20.0, 9000.0,
                             0.3, 7.5)
    return Case("sat_shower",
                "Gaussian shower whose core clips at full scale, seed 2003",
                samples)


# =============================================================================
# Case lists
# =============================================================================

def base_cases():
    cases = [noise_case(), zero_case(), one_pixel_case(), two_pixel_case(),
             hexagon_case(), row_case(3), row_case(5)]
    cases += [line_case(angle) for angle in sorted(LINE_STEPS)]
    cases.append(east_edge_case())
    cases += [pulse_case(i) for i in range(model.SAMPLES)]
    cases += [neighbour_case(), chain_case(), late_pixel_case(),
              edge_position_case(False), edge_position_case(True),
              tie_neighbour_case(), tie_flat_case(), full_scale_case(2047),
              full_scale_case(-2048)]
    cases += list(shower_cases())
    return cases


def saturation_cases():
    return [saturated_beside_seed_case(0), saturated_beside_seed_case(15),
            saturated_boundary_limit_case(), minus_one_case(),
            saturated_shower_case(), full_scale_case(2047),
            saturated_beside_seed_case(START - 1),
            saturated_beside_seed_case(START + model.WINDOW_POSITIONS + 3),
            near_full_scale_case(), saturated_chain_case(),
            saturated_bright_centre_case(), saturated_would_be_seed_case(),
            saturated_every_pixel_case()]


# =============================================================================
# Files
# =============================================================================

REGENERATE = "regenerate with: python3 model/gen_cases.py"


def write_case(path, case, event, revision):
    words = model.pack_samples(case.samples)
    with open(path, "w") as handle:
        handle.write("// %s : %s\n" % (case.name, case.description))
        handle.write("// generated by model/gen_cases.py from the reference "
                     "model, %s\n" % REGENERATE)
        handle.write("// values: 3,072 sample words, threshold word, record "
                     "words 0 to 3 (%s revision, P = %d, event number 0)\n"
                     % (revision, model.WINDOW_POSITIONS))
        for word in words:
            handle.write("%016x\n" % word)
        handle.write("%016x\n" % case.threshold)
        for word in event.record:
            handle.write("%016x\n" % word)


def index_line(case, event):
    return "%-30s %08x  %-9s %4d %4d %8d  %s\n" % (
        case.name, case.threshold, event.image_class.replace(" ", "_"),
        event.npix, event.seeds, event.sums["Q"], case.description)


INDEX_HEADER = (
    "# Event cases of the reference model\n"
    "# generated by model/gen_cases.py, %s\n"
    "# Each NAME.hex holds, one hex value a line for $readmemh: the 3,072\n"
    "# sample words of one event, the threshold word and the expected\n"
    "# record words 0 to 3, at P = %d and event number 0 (the first event\n"
    "# after a core reset). saturation/ holds the cases of the saturation\n"
    "# revision in the same layout.\n"
    "# %-28s %-8s  %-9s %4s %4s %8s  %s\n"
    % (REGENERATE, model.WINDOW_POSITIONS, "name", "thresh", "class", "npix",
       "seed", "size", "description"))


def generate(output):
    os.makedirs(os.path.join(output, "saturation"), exist_ok=True)
    lines = [INDEX_HEADER]
    for case in base_cases():
        event = model.run_event(case.samples, case.threshold)
        write_case(os.path.join(output, case.name + ".hex"), case, event,
                   "base")
        lines.append(index_line(case, event))

    lines.append("# saturation revision\n")
    for case in saturation_cases():
        event = model.run_event(case.samples, case.threshold,
                                saturation=True)
        write_case(os.path.join(output, "saturation", case.name + ".hex"),
                   case, event, "saturation")
        lines.append(index_line(case, event))

    with open(os.path.join(output, "index.txt"), "w") as handle:
        handle.writelines(lines)
    return len(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the event cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    options = parser.parse_args(argv)
    generate(os.path.normpath(options.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
