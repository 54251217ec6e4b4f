#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-checks of the reference model
# =============================================================================

import filecmp
import glob
import math
import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                     os.pardir, os.pardir))
# IPE_MODEL_DIR points the checks at another copy of the model.
sys.path.insert(0, os.environ.get("IPE_MODEL_DIR", os.path.join(ROOT, "model")))

import gen_cases  # noqa: E402
import ipe_model as model  # noqa: E402
import ipe_stream as stream  # noqa: E402

CASES = {case.name: case for case in gen_cases.base_cases()}
SATURATION_CASES = {case.name: case for case in gen_cases.saturation_cases()}
CASE_DIRECTORY = os.path.join(ROOT, "tests", "cases")
POSITIONS = model.WINDOW_POSITIONS
START = model.first_start(POSITIONS)

_events = {}


def event_of(name, saturation=False):
    key = (name, saturation)
    if key not in _events:
        case = (SATURATION_CASES if saturation else CASES)[name]
        _events[key] = model.run_event(case.samples, case.threshold,
                                       saturation=saturation)
    return _events[key]


# =============================================================================
# Floating-point parameters of a cleaned image
# =============================================================================

def float_parameters(event):
    """Hillas parameters in record units from the accepted q and t."""
    points = []
    for p in event.accepted_pixels():
        pixel = event.pixels[p]
        u, v = model.coordinates(p)
        points.append((pixel.charge, u / 2.0, v * math.sqrt(3.0) / 2.0,
                       float(pixel.time)))
    total = float(sum(q for q, _, _, _ in points))
    mx = sum(q * x for q, x, _, _ in points) / total
    my = sum(q * y for q, _, y, _ in points) / total
    mt = sum(q * t for q, _, _, t in points) / total
    cxx = sum(q * (x - mx) ** 2 for q, x, _, _ in points) / total
    cyy = sum(q * (y - my) ** 2 for q, _, y, _ in points) / total
    cxy = sum(q * (x - mx) * (y - my) for q, x, y, _ in points) / total
    root = math.sqrt((cxx - cyy) ** 2 + 4.0 * cxy ** 2)
    lambda1 = (cxx + cyy + root) / 2.0
    lambda2 = max((cxx + cyy - root) / 2.0, 0.0)
    angle = 0.5 * math.atan2(2.0 * cxy, cxx - cyy)
    along = [(q, (x - mx) * math.cos(angle) + (y - my) * math.sin(angle),
              t - mt) for q, x, y, t in points]
    covariance = sum(q * a * dt for q, a, dt in along) / total
    variance = sum(q * a * a for q, a, _ in along) / total
    return {
        "size": total,
        "cog_x": 1024.0 * mx,
        "cog_y": 1024.0 * my,
        "mean_time": 16.0 * mt,
        "length": 1024.0 * math.sqrt(lambda1),
        "width": 1024.0 * math.sqrt(lambda2),
        "theta": angle / (2.0 * math.pi) * 65536.0,
        "gradient": 16.0 * covariance / variance,
    }


def theta_error(measured, expected):
    """Difference of two axis angles in 2^-16 turn, modulo a half turn."""
    return (measured - expected + 16384.0) % 32768.0 - 16384.0


# =============================================================================
# Arithmetic and tables
# =============================================================================

class TableTest(unittest.TestCase):
    def test_angle_table(self):
        for i, value in enumerate(model.ANGLES):
            exact = 2 ** 24 * math.atan(2.0 ** -i) / (2.0 * math.pi)
            self.assertEqual(value, round(exact), "G_%d" % i)

    def test_constants(self):
        gain = 1.0
        for i in range(model.CIRCULAR_ITERATIONS):
            gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
        self.assertEqual(model.INVERSE_GAIN_Q16, round(2 ** 16 / gain))
        self.assertEqual(model.SQRT3_Q16, round(math.sqrt(3.0) * 2 ** 16))
        self.assertEqual(model.HALF_SQRT3_Q15,
                         round(math.sqrt(3.0) / 2.0 * 2 ** 15))

    def test_integer_helpers(self):
        self.assertEqual(model.tdiv(-7, 2), -3)
        self.assertEqual(model.tdiv(7, 2), 3)
        self.assertEqual(model.isqrt(15), 3)
        self.assertEqual(model.bitlen(0), 0)
        self.assertEqual(model.bitlen(1 << 30), 31)
        self.assertRaises(model.ModelError, model.isqrt, -1)

    def test_first_start(self):
        starts = {p: model.first_start(p) for p in range(6, 11)}
        self.assertEqual(starts, {6: 3, 7: 3, 8: 2, 9: 2, 10: 1})


# =============================================================================
# Samples, geometry and pixel stage
# =============================================================================

class PixelTest(unittest.TestCase):
    def test_word_round_trip(self):
        rng = random.Random(5)
        samples = [[rng.randint(-2048, 2047) for _ in range(16)]
                   for _ in range(model.PIXELS)]
        words = model.pack_samples(samples)
        self.assertEqual(len(words), model.EVENT_WORDS)
        self.assertEqual(model.unpack_words(words), samples)

    def test_sample_bit_positions(self):
        samples = gen_cases.blank()
        samples[1][5] = -1
        samples[1][10] = 0x123
        words = model.pack_samples(samples)
        self.assertEqual(words[3], 0xF << 60)
        self.assertEqual(words[4], 0xFF | 0x23 << 56)
        self.assertEqual(words[5], 0x1)

    def test_neighbours(self):
        for p in range(model.PIXELS):
            for q in model.NEIGHBOURS[p]:
                self.assertIn(p, model.NEIGHBOURS[q])
                pu, pv = model.coordinates(p)
                qu, qv = model.coordinates(q)
                self.assertAlmostEqual(
                    math.hypot((pu - qu) / 2.0, (pv - qv) * math.sqrt(3) / 2),
                    1.0)
        self.assertIn(model.pixel_index(0, 6),
                      model.NEIGHBOURS[model.pixel_index(1, 5)])
        self.assertNotIn(model.pixel_index(0, 4),
                         model.NEIGHBOURS[model.pixel_index(1, 5)])
        self.assertEqual(len(model.NEIGHBOURS[model.pixel_index(0, 0)]), 2)
        self.assertEqual(len(model.NEIGHBOURS[model.pixel_index(1, 31)]), 3)

    def test_single_sample_pulses(self):
        # hand-derived: ties go to the lowest window holding the sample
        for index in range(model.SAMPLES):
            event = event_of("pulse_sample_%02d" % index)
            pixel = event.pixels[model.pixel_index(16, 16)]
            if index < START or index > START + POSITIONS + 2:
                self.assertEqual(pixel.charge, 0)
                self.assertEqual(event.image_class, model.CLASS_EMPTY)
                continue
            peak = max(0, index - START - 3)
            self.assertEqual(pixel.peak, peak, "sample %d" % index)
            self.assertEqual(pixel.charge, 1000)
            offset = 8 if START + 1 <= index <= START + POSITIONS + 1 else 0
            self.assertEqual(pixel.time, 16 * (START + peak) + 24 + offset)

    def test_pulses_at_every_position_count(self):
        for positions in range(6, 11):
            start = model.first_start(positions)
            for index in range(model.SAMPLES):
                samples = gen_cases.blank()
                samples[model.pixel_index(16, 16)][index] = 1000
                event = model.run_event(samples, positions=positions)
                pixel = event.pixels[model.pixel_index(16, 16)]
                label = "P %d sample %d" % (positions, index)
                if not start <= index <= start + positions + 2:
                    self.assertEqual(pixel.charge, 0, label)
                    continue
                self.assertEqual(pixel.peak, max(0, index - start - 3), label)
                self.assertEqual(pixel.charge, 1000, label)
                self.assertGreaterEqual(pixel.time, 16 * start + 24, label)
                self.assertLessEqual(pixel.time,
                                     16 * (start + positions - 1) + 24, label)

    def test_edge_positions(self):
        first = event_of("peak_first_position").pixels[
            model.pixel_index(16, 16)]
        last = event_of("peak_last_position").pixels[
            model.pixel_index(16, 16)]
        self.assertEqual((first.peak, first.charge, first.time),
                         (0, 1600, 16 * START + 24 + 6))
        self.assertEqual((last.peak, last.charge, last.time),
                         (POSITIONS - 1, 1600,
                          16 * (START + POSITIONS - 1) + 24 - 6))

    def test_late_pixel(self):
        pixel = event_of("late_pixel").pixels[model.pixel_index(16, 16)]
        self.assertEqual(pixel.sums[2:5], [1000, 2000, 3000])
        self.assertEqual(pixel.peak, 3)
        self.assertEqual(pixel.time, 16 * (START + 3) + 24 + 5)

    def test_tie_takes_lowest_position(self):
        event = event_of("ties_neighbour_peak")
        west = event.pixels[model.pixel_index(16, 16)]
        east = event.pixels[model.pixel_index(16, 17)]
        self.assertEqual(west.neighbour_sums[2], west.neighbour_sums[5])
        self.assertEqual((west.peak, east.peak), (2, 2))
        self.assertEqual(east.charge, 250)
        self.assertEqual(east.time, 16 * (START + 2) + 24 + 10)

    def test_full_scale_sums(self):
        positive = event_of("full_scale_positive")
        negative = event_of("full_scale_negative")
        self.assertTrue(all(p.charge == 8188 for p in positive.pixels))
        self.assertTrue(all(s == -8192 for p in negative.pixels
                            for s in p.sums))
        self.assertEqual(negative.image_class, model.CLASS_EMPTY)
        self.assertEqual(negative.seeds, 0)

    def test_table_entry_layout(self):
        event = event_of("one_pixel")
        entry = event.entries[model.pixel_index(15, 16)]
        self.assertEqual(entry & 0xFFFF, 1000)
        self.assertEqual(entry >> 16 & 0xF, 3)
        self.assertEqual(entry >> 20 & 0xFF, 16 * (START + 3) + 24)
        self.assertEqual(entry >> 28, 0b11)
        word = event.table_words()[model.pixel_index(15, 16) // 2]
        self.assertEqual(word & 0xFFFF_FFFF, entry)


# =============================================================================
# Cleaning
# =============================================================================

def cleaned_by_distance(event, passes=3):
    """Accepted set from path lengths through boundary candidates."""
    distance = {p: 0 for p in range(model.PIXELS) if event.pixels[p].seed}
    frontier = list(distance)
    for step in range(1, passes + 1):
        following = []
        for p in frontier:
            for q in model.NEIGHBOURS[p]:
                if q not in distance and event.pixels[q].boundary:
                    distance[q] = step
                    following.append(q)
        frontier = following
    return distance


class CleaningTest(unittest.TestCase):
    def test_chain_needs_three_passes(self):
        event = event_of("chain_three_passes")
        chain = [model.pixel_index(10, c) for c in range(11, 15)]
        for step, pixel in enumerate(chain, 1):
            for stage in range(4):
                self.assertEqual(event.maps[stage][pixel], step <= stage,
                                 "pixel %d steps away, pass %d"
                                 % (step, stage))

    def test_neighbour_parity(self):
        event = event_of("neighbour_row1_col5")
        seeds = set(event.accepted_pixels(0))
        expected = {model.pixel_index(*rc)
                    for rc in ((1, 5), (0, 6), (0, 5), (1, 6))}
        self.assertEqual(seeds, expected)
        self.assertEqual(event.sums["Q"], 1100)

    def test_against_distance_rule(self):
        names = ["shower_a", "shower_b", "chain_three_passes", "east_edge",
                 "noise_only"]
        for name in names:
            event = event_of(name)
            self.assertEqual(set(event.accepted_pixels()),
                             set(cleaned_by_distance(event)), name)
        rng = random.Random(11)
        for trial in range(5):
            samples = [[rng.randint(-40, 120) for _ in range(16)]
                       for _ in range(model.PIXELS)]
            event = model.run_event(samples, 0x0384_01A4)
            self.assertEqual(set(event.accepted_pixels()),
                             set(cleaned_by_distance(event)),
                             "random trial %d" % trial)


# =============================================================================
# Parameters against floating point
# =============================================================================

class ParameterTest(unittest.TestCase):
    def assert_close(self, name, measured, expected, relative, absolute):
        self.assertLessEqual(abs(measured - expected),
                             absolute + relative * abs(expected),
                             "%s: model %d, float %.2f"
                             % (name, measured, expected))

    def check_against_float(self, event, label):
        fields = model.decode_record(event.record)
        reference = float_parameters(event)
        self.assertEqual(fields["size"], reference["size"], label)
        self.assert_close(label + " cog_x", fields["cog_x"],
                          reference["cog_x"], 0.0, 1.0)
        self.assert_close(label + " cog_y", fields["cog_y"],
                          reference["cog_y"], 0.0, 2.2)
        self.assert_close(label + " mean_time", fields["mean_time"],
                          reference["mean_time"], 0.0, 1.0)
        self.assert_close(label + " length", fields["length"],
                          reference["length"], 0.001, 2.0)
        self.assert_close(label + " width", fields["width"],
                          reference["width"], 0.001, 2.0)
        self.assertLessEqual(abs(theta_error(fields["theta"],
                                             reference["theta"])), 3.0,
                             "%s theta: model %d, float %.2f"
                             % (label, fields["theta"], reference["theta"]))
        # an axis at about 90 degrees may come out at either end
        gradient = reference["gradient"]
        if abs(fields["theta"] - reference["theta"]) > 16384:
            gradient = -gradient
        self.assert_close(label + " gradient", fields["gradient"], gradient,
                          0.01, 2.0)

    def test_showers(self):
        for name in ("shower_a", "shower_b"):
            event = event_of(name)
            self.assertEqual(event.image_class, model.CLASS_NORMAL)
            self.check_against_float(event, name)

    def test_shower_sizes(self):
        # the cleaned image keeps the drawn orientation and sign of gradient
        a = model.decode_record(event_of("shower_a").record)
        b = model.decode_record(event_of("shower_b").record)
        self.assertLess(abs(theta_error(a["theta"], 35 / 360 * 65536)), 500)
        self.assertLess(abs(theta_error(b["theta"], -70 / 360 * 65536)), 500)
        self.assertGreater(a["gradient"], 0)
        self.assertLess(b["gradient"], 0)
        self.assertGreater(a["length"], a["width"])

    def test_lines(self):
        for angle, (du, dv) in sorted(gen_cases.LINE_STEPS.items()):
            event = event_of("line_%03d" % angle)
            fields = model.decode_record(event.record)
            nominal = angle / 360.0 * 65536.0
            self.assertLessEqual(abs(theta_error(fields["theta"], nominal)),
                                 3.0, "line %d: theta %d" % (angle,
                                                             fields["theta"]))
            self.assertEqual(fields["width"], 0, "line %d" % angle)
            step = math.hypot(du / 2.0, dv * math.sqrt(3.0) / 2.0)
            gradient = 256.0 / step
            if abs(fields["theta"] - nominal) > 16384:
                gradient = -gradient
            # the end pixels peak off their pulse, so only a rough match
            self.assert_close("line %d gradient" % angle, fields["gradient"],
                              gradient, 0.15, 2.0)
            self.check_against_float(event, "line %d" % angle)

    def test_random_images_stay_in_range(self):
        rng = random.Random(21)
        for trial in range(40):
            angle = rng.uniform(-180.0, 180.0)
            samples = gen_cases.shower_samples(
                rng.randrange(1 << 30),
                (rng.uniform(4.0, 28.0), rng.uniform(4.0, 24.0)),
                rng.uniform(1.0, 6.0), rng.uniform(0.5, 2.5), angle,
                rng.uniform(300.0, 9000.0), rng.uniform(-0.6, 0.6),
                rng.uniform(5.0, 10.0), noise=rng.uniform(0.0, 8.0))
            threshold = rng.randrange(1 << 16) << 16 | rng.randrange(400)
            for saturation in (False, True):
                event = model.run_event(samples, threshold,
                                        saturation=saturation)
                if event.image_class == model.CLASS_NORMAL and \
                        not saturation and event.steps["lambda2"] > 64:
                    self.check_against_float(event, "trial %d" % trial)


# =============================================================================
# Image classes of the review
# =============================================================================

class ClassTest(unittest.TestCase):
    def test_empty_at_zero_thresholds(self):
        event = event_of("zero_samples_zero_thresholds")
        fields = model.decode_record(event.record)
        self.assertEqual(event.seeds, model.PIXELS)
        self.assertEqual(event.image_class, model.CLASS_EMPTY)
        self.assertEqual(fields["flags"], 1)
        for name in ("size", "cog_x", "cog_y", "mean_time", "length",
                     "width", "theta", "gradient", "qmax"):
            self.assertEqual(fields[name], 0, name)

    def test_noise_gives_empty_record(self):
        fields = model.decode_record(event_of("noise_only").record)
        self.assertEqual(fields["flags"], 1)
        self.assertEqual(fields["npix"], 0)
        self.assertEqual(fields["seeds"], 0)

    def test_single_pixel_has_no_spread(self):
        event = event_of("one_pixel")
        fields = model.decode_record(event.record)
        self.assertEqual(event.image_class, model.CLASS_NO_SPREAD)
        self.assertEqual(fields["flags"], 2)
        self.assertEqual((fields["length"], fields["width"], fields["theta"],
                          fields["gradient"]), (0, 0, 0, 0))
        self.assertEqual(fields["cog_x"], (2 * 16 + 1) * 512)
        self.assertEqual(fields["size"], 1000)

    def test_two_pixels_have_zero_width(self):
        event = event_of("two_pixels")
        fields = model.decode_record(event.record)
        self.assertEqual(event.image_class, model.CLASS_NORMAL)
        self.assertEqual(fields["width"], 0)
        self.assertEqual(fields["length"], 512)
        self.assertEqual(fields["theta"], 0)

    def test_hexagon_is_round(self):
        event = event_of("hexagon")
        fields = model.decode_record(event.record)
        self.assertEqual(event.image_class, model.CLASS_ROUND)
        self.assertEqual(fields["flags"], 4)
        self.assertEqual(fields["theta"], 0)
        self.assertEqual(fields["length"], fields["width"])
        self.assertEqual(fields["length"],
                         int(1024 * math.sqrt(3.0 / 7.0)))

    def test_rows_have_zero_width(self):
        for count in (3, 5):
            event = event_of("row_of_%d" % count)
            fields = model.decode_record(event.record)
            self.assertEqual(event.steps["lambda2"], 0)
            self.assertEqual(fields["width"], 0)
            spread = math.sqrt(sum(k * k for k in range(count)) / count
                               - ((count - 1) / 2.0) ** 2)
            self.assertLessEqual(abs(fields["length"] - 1024 * spread), 1.0)

    def test_east_edge(self):
        fields = model.decode_record(event_of("east_edge").record)
        self.assertEqual(fields["size"], 1400)
        self.assertEqual(fields["qmax"], 1200)


# =============================================================================
# Record and saturation revision
# =============================================================================

class RecordTest(unittest.TestCase):
    def test_reserved_bits_zero(self):
        for name in CASES:
            fields = model.decode_record(event_of(name).record)
            for reserved in ("reserved0", "reserved1", "reserved3",
                             "saturated"):
                self.assertEqual(fields[reserved], 0, name)
            self.assertEqual(fields["threshold"], CASES[name].threshold)

    def test_event_number_wraps(self):
        case = CASES["one_pixel"]
        event = model.run_event(case.samples, case.threshold,
                                event_number=0x1_0003)
        self.assertEqual(event.record[0] & 0xFFFF, 3)

    def test_saturation_changes_only_saturated_pixels(self):
        for name in ("shower_a", "hexagon", "noise_only", "ties_flat_pulse"):
            case = CASES[name]
            base = model.run_event(case.samples, case.threshold)
            revision = model.run_event(case.samples, case.threshold,
                                       saturation=True)
            self.assertEqual(base.record, revision.record, name)

    def test_saturated_pixel_joins_as_boundary(self):
        for sample in (0, START - 1, START + POSITIONS + 3, 15):
            event = event_of("sat_sample_%02d" % sample, saturation=True)
            pixel = event.pixels[model.pixel_index(16, 17)]
            self.assertTrue(pixel.saturated)
            self.assertFalse(pixel.seed)
            self.assertEqual(pixel.charge, 65535)
            self.assertTrue(event.accepted[pixel.index])
            self.assertEqual(event.entries[pixel.index] >> 30, 1)
            self.assertEqual(model.decode_record(event.record)["saturated"],
                             1)
            base = model.run_event(event.samples, event.threshold)
            self.assertEqual(base.pixels[pixel.index].charge, 0)

    def test_minus_one_is_not_full_scale(self):
        event = event_of("sat_minus_one", saturation=True)
        self.assertEqual(event.saturated, 0)

    def test_boundary_threshold_limit(self):
        event = event_of("sat_boundary_65535", saturation=True)
        self.assertTrue(event.accepted[model.pixel_index(16, 14)])
        self.assertFalse(event.accepted[model.pixel_index(16, 18)])

    def test_all_saturated(self):
        event = event_of("full_scale_positive", saturation=True)
        fields = model.decode_record(event.record)
        self.assertEqual(fields["saturated"], 1024)
        self.assertEqual(fields["seeds"], 0)
        self.assertEqual(fields["flags"], 1)


# =============================================================================
# Saturation rule from the sample words
# =============================================================================

FULL_SCALE_FIELD = 0x7FF
ENTRY_KEPT = 0xF << 16 | 0xFF << 20


def full_scale_pixels(words):
    """Pixels with a 12-bit sample field at 0x7FF in their three words."""
    found = set()
    for pixel in range(model.PIXELS):
        vector = sum(words[3 * pixel + k] << (64 * k) for k in range(3))
        if any(vector >> (12 * i) & 0xFFF == FULL_SCALE_FIELD
               for i in range(16)):
            found.add(pixel)
    return found


def revision_entries(base_entries, saturated):
    """Base entries with the rule applied: charge 65,535, no seed flag,
    boundary flag from the clamped charge (every 16-bit threshold) and
    bit 30 set."""
    entries = list(base_entries)
    for p in saturated:
        entries[p] = (base_entries[p] & ENTRY_KEPT) | 0xFFFF | 1 << 29 | 1 << 30
    return entries


def accepted_from_entries(entries, passes=3):
    """A3 from the seed and boundary bits of table entries."""
    accepted = {p for p in range(model.PIXELS) if entries[p] >> 28 & 1}
    for _ in range(passes):
        accepted |= {p for p in range(model.PIXELS)
                     if entries[p] >> 29 & 1
                     and any(q in accepted for q in model.NEIGHBOURS[p])}
    return accepted


class SaturationTest(unittest.TestCase):
    def test_rule_against_base_entries(self):
        for name, case in sorted(SATURATION_CASES.items()):
            words = model.pack_samples(case.samples)
            saturated = full_scale_pixels(words)
            base = model.run_event(case.samples, case.threshold)
            event = event_of(name, saturation=True)
            entries = revision_entries(base.entries, saturated)
            self.assertEqual(event.entries, entries, name)
            accepted = accepted_from_entries(entries)
            self.assertEqual(set(event.accepted_pixels()), accepted, name)

            fields = model.decode_record(event.record)
            charges = [entries[p] & 0xFFFF for p in accepted]
            self.assertEqual(fields["saturated"], len(saturated), name)
            self.assertEqual(fields["npix"], len(accepted), name)
            self.assertEqual(fields["seeds"],
                             sum(e >> 28 & 1 for e in entries), name)
            self.assertEqual(fields["size"], sum(charges), name)
            self.assertEqual(fields["qmax"], max(charges, default=0), name)
            self.assertEqual(event.record[0] >> 27 & 0x7FF, len(saturated),
                             name)

    def test_cases_cover_the_rule(self):
        outside = [i for i in range(model.SAMPLES)
                   if i < START or i > START + POSITIONS + 2]
        self.assertEqual(outside, [0, 1, 2, 13, 14, 15])
        for sample in (0, START - 1, START + POSITIONS + 3, 15):
            self.assertIn(sample, outside)
            self.assertIn("sat_sample_%02d" % sample, SATURATION_CASES)
        counts = {name: len(full_scale_pixels(model.pack_samples(c.samples)))
                  for name, c in SATURATION_CASES.items()}
        self.assertEqual(counts["sat_every_pixel"], model.PIXELS)
        self.assertEqual(counts["full_scale_positive"], model.PIXELS)
        self.assertGreaterEqual(counts["sat_shower"], 10)
        self.assertEqual(counts["sat_near_full_scale"], 0)
        self.assertEqual(counts["sat_minus_one"], 0)

    def test_saturated_pixel_beside_seed(self):
        for sample in (0, START - 1, START + POSITIONS + 3, 15):
            fields = model.decode_record(
                event_of("sat_sample_%02d" % sample, saturation=True).record)
            self.assertEqual((fields["npix"], fields["seeds"],
                              fields["saturated"], fields["size"],
                              fields["qmax"]),
                             (7, 6, 1, 1000 + 65535, 65535), sample)

    def test_near_full_scale_is_not_saturated(self):
        case = SATURATION_CASES["sat_near_full_scale"]
        pixel = case.samples[model.pixel_index(16, 17)]
        self.assertIn(-1, pixel)
        self.assertIn(model.FULL_SCALE - 1, pixel)
        event = event_of("sat_near_full_scale", saturation=True)
        base = model.run_event(case.samples, case.threshold)
        self.assertEqual(event.saturated, 0)
        self.assertEqual(event.record, base.record)
        self.assertEqual(event.entries, base.entries)

    def test_saturated_pixel_joins_in_third_pass(self):
        event = event_of("sat_chain_third_pass", saturation=True)
        chain = model.pixel_index(10, 13)
        lone = model.pixel_index(25, 25)
        self.assertEqual([event.maps[k][chain] for k in range(4)],
                         [False, False, False, True])
        self.assertFalse(event.accepted[lone])
        self.assertFalse(event.accepted[model.pixel_index(10, 14)])
        self.assertEqual(event.entries[lone] >> 30, 1)
        self.assertEqual(model.decode_record(event.record)["saturated"], 2)
        case = SATURATION_CASES["sat_chain_third_pass"]
        base = model.run_event(case.samples, case.threshold)
        self.assertFalse(base.accepted[chain])

    def test_bright_saturated_centre(self):
        # hand-derived: sums 5047, 4547 at positions 0 and 1, offset
        # floor(16 * 4547 / 9594) = 7 from the unclamped sums
        event = event_of("sat_bright_centre", saturation=True)
        centre = model.pixel_index(16, 16)
        pixel = event.pixels[centre]
        self.assertEqual(pixel.sums[:3], [5047, 4547, 3547])
        time = 16 * START + 24 + 7
        self.assertEqual(event.entries[centre],
                         65535 | time << 20 | 1 << 29 | 1 << 30)
        self.assertEqual(set(event.accepted_pixels(0)),
                         set(model.NEIGHBOURS[centre]))
        fields = model.decode_record(event.record)
        self.assertEqual(event.image_class, model.CLASS_NO_SPREAD)
        self.assertEqual((fields["npix"], fields["seeds"], fields["size"],
                          fields["qmax"], fields["saturated"]),
                         (7, 6, 65535, 65535, 1))
        self.assertEqual(fields["cog_x"], 2 * 16 * 512)
        self.assertEqual(fields["cog_y"],
                         (16 * 1024 * model.HALF_SQRT3_Q15) >> 15)
        self.assertEqual(fields["mean_time"], 16 * time)

    def test_would_be_seed(self):
        event = event_of("sat_would_be_seed", saturation=True)
        centre = event.pixels[model.pixel_index(16, 16)]
        self.assertGreaterEqual(centre.neighbour_sums[centre.peak], 600)
        self.assertFalse(centre.seed)
        fields = model.decode_record(event.record)
        self.assertEqual((fields["npix"], fields["seeds"], fields["saturated"],
                          fields["flags"]), (0, 0, 1, 1))
        case = SATURATION_CASES["sat_would_be_seed"]
        base = model.run_event(case.samples, case.threshold)
        self.assertEqual((base.npix, base.seeds), (1, 1))

    def test_full_count(self):
        for name in ("sat_every_pixel", "full_scale_positive"):
            event = event_of(name, saturation=True)
            self.assertEqual(event.record[0] >> 27 & 0x7FF, 0x400, name)
            self.assertTrue(all(e >> 30 == 1 for e in event.entries), name)


# =============================================================================
# Committed case files
# =============================================================================

class CaseFileTest(unittest.TestCase):
    def test_files_match_model(self):
        paths = sorted(glob.glob(os.path.join(CASE_DIRECTORY, "*.hex")))
        self.assertEqual(len(paths), len(CASES))
        for path in paths:
            words, threshold, record = model.read_case(path)
            event = model.run_words(words, threshold)
            self.assertEqual(event.record, record, path)
        paths = sorted(glob.glob(os.path.join(CASE_DIRECTORY, "saturation",
                                              "*.hex")))
        self.assertEqual(len(paths), len(SATURATION_CASES))
        for path in paths:
            words, threshold, record = model.read_case(path)
            event = model.run_words(words, threshold, saturation=True)
            self.assertEqual(event.record, record, path)
            self.assertEqual(record[0] >> 27 & 0x7FF,
                             len(full_scale_pixels(words)), path)

    def test_generator_reproduces_files(self):
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(scratch)
            comparison = filecmp.dircmp(scratch, CASE_DIRECTORY)
            for name in os.listdir(scratch):
                if name == "saturation":
                    continue
                self.assertTrue(
                    filecmp.cmp(os.path.join(scratch, name),
                                os.path.join(CASE_DIRECTORY, name),
                                shallow=False), name)
            self.assertEqual(comparison.subdirs["saturation"].diff_files, [])
            self.assertEqual(comparison.subdirs["saturation"].left_only, [])


# =============================================================================
# Bench image of the rotation's start angle
# =============================================================================

sys.path.insert(0, os.path.join(ROOT, "tb"))
import gen_bench_cases  # noqa: E402


def rotation_zero_iterations(x, y, z):
    """Iterations at whose start the rotation's angle register is zero."""
    zeros = []
    for i in range(model.CIRCULAR_ITERATIONS):
        if z == 0:
            zeros.append(i)
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - model.ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + model.ANGLES[i]
    return zeros


def bench_record(path, image_name):
    """The record that a bench case file expects for the named image."""
    index = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("// image ") and line.endswith(": " + image_name):
            index = int(line.split()[2].rstrip(":"))
        if index is not None and line.startswith("// record: image %d," % index):
            # the line after the comment names the image and threshold
            return [int(text, 16) for text in lines[number + 2:number + 6]]
    raise AssertionError("%s holds no record of %s" % (path, image_name))


class StartAngleTest(unittest.TestCase):
    """The images run holds an image whose record shows the rotation of
    program step 46 starting one unit of 2^-24 turn away from -theta."""

    IMAGE = "faint_triangle_zero_angle"

    def image(self):
        images = gen_bench_cases.case_sets()["images"][0]
        found = [image for image in images if image.name == self.IMAGE]
        self.assertEqual(len(found), 1, "%s in the images run" % self.IMAGE)
        return found[0]

    def test_rotation_passes_zero_angle(self):
        image = self.image()
        steps = model.run_event(image.samples, image.thresh).steps
        zeros = rotation_zero_iterations(steps["d1"], steps["e1"],
                                         -(steps["theta_raw"] * 256))
        self.assertNotEqual(zeros, [], "the angle register never reaches 0")
        self.assertLess(steps["Yr"], 0)

    def test_start_angle_one_unit_off_changes_gradient(self):
        image = self.image()
        record = model.run_event(image.samples, image.thresh).record
        rotation = model.circular_rotation

        def start_one_below(x, y, z):
            return rotation(x, y, z - 1)

        model.circular_rotation = start_one_below
        try:
            off = model.run_event(image.samples, image.thresh).record
        finally:
            model.circular_rotation = rotation
        fields = model.decode_record(record)
        fields_off = model.decode_record(off)
        changed = sorted(name for name in fields if fields[name] != fields_off[name])
        self.assertEqual(changed, ["gradient"])

    def test_bench_file_holds_the_record(self):
        image = self.image()
        record = model.run_event(image.samples, image.thresh).record
        path = os.path.join(CASE_DIRECTORY, "bench", "images.hex")
        expected = bench_record(path, self.IMAGE)
        self.assertEqual(expected, [record[0] & ~0xFFFF] + record[1:])


# =============================================================================
# Port model
# =============================================================================

def one_pixel_words():
    return model.pack_samples(CASES["one_pixel"].samples)


class StreamTest(unittest.TestCase):
    words = None

    @classmethod
    def setUpClass(cls):
        cls.words = one_pixel_words()

    def test_latency_and_framing_of_record(self):
        result = stream.run_stream(stream.event_stimulus(self.words, 10))
        cycle0 = 10 + model.EVENT_WORDS - 1
        self.assertEqual([(c, f) for c, f, _ in result.outputs],
                         [(cycle0 + 4096, True), (cycle0 + 4097, False),
                          (cycle0 + 4098, False), (cycle0 + 4099, False)])
        expected = model.run_words(self.words).record
        self.assertEqual([d for _, _, d in result.outputs], expected)

    def test_acceptance_interval(self):
        for distance, accepted in ((4095, False), (4096, True),
                                   (4097, True), (4099, True)):
            first = stream.event_stimulus(self.words, 0)
            start = model.EVENT_WORDS - 1 + distance - (model.EVENT_WORDS - 1)
            second = stream.event_stimulus(self.words, start)
            result = stream.run_stream(first + second)
            self.assertEqual([e.accepted for e in result.events],
                             [True, accepted], distance)
            self.assertEqual(result.counters()["dropped"], int(not accepted))
            if accepted:
                numbers = [d & 0xFFFF for c, f, d in result.outputs if f]
                self.assertEqual(numbers, [0, 1])
                cycles = [c for c, _, _ in result.outputs]
                self.assertEqual(len(set(cycles)), 8)

    def test_gaps_keep_cycle0(self):
        stimulus = stream.event_stimulus(self.words, 0, gaps={1: 5, 3071: 7})
        result = stream.run_stream(stimulus)
        self.assertEqual(result.events[0].cycle0, model.EVENT_WORDS - 1 + 12)

    def test_framing_error_and_stray_words(self):
        stimulus = [(0, 1, 0, 1), (1, 1, 0, 2), (2, 0, 1, 0)]
        stimulus += stream.event_stimulus(self.words[:100], 3)
        stimulus += stream.event_stimulus(self.words, 200)
        result = stream.run_stream(stimulus)
        counters = result.counters()
        self.assertEqual(counters["stray"], 2)
        self.assertEqual(counters["framing"], 1)
        self.assertEqual(len(result.accepted()), 1)

    def test_start_as_last_word(self):
        stimulus = stream.event_stimulus(self.words[:3071], 0)
        stimulus.append((3071, 1, 1, 0))
        result = stream.run_stream(stimulus)
        self.assertEqual(result.events, [])
        self.assertEqual(result.counters()["framing"], 1)

    def test_reset_cuts_record_and_restarts(self):
        first = stream.event_stimulus(self.words, 0)
        cycle0 = model.EVENT_WORDS - 1
        reset = (cycle0 + 4098, cycle0 + 4102)
        second = stream.event_stimulus(self.words, reset[1])
        result = stream.run_stream(first + second, resets=[reset])
        sent = [c for c, _, _ in result.outputs if c < reset[0]]
        self.assertEqual(sent, [cycle0 + 4096, cycle0 + 4097])
        later = result.accepted()[1]
        self.assertEqual(later.event_number, 0)
        self.assertEqual(later.first_cycle, reset[1])
        self.assertEqual(result.counters_at(reset[0])["events"], 0)
        self.assertEqual(result.counters_at(reset[0] - 1)["events"], 1)

    def test_reset_discards_open_event(self):
        stimulus = stream.event_stimulus(self.words, 0)
        result = stream.run_stream(stimulus, resets=[(1000, 1003)])
        self.assertEqual(result.events, [])
        self.assertEqual(result.counters()["stray"], model.EVENT_WORDS - 1003)

    def test_long_gap_accepts(self):
        first = stream.event_stimulus(self.words, 0)
        second = stream.event_stimulus(self.words, 3072 + 9000)
        result = stream.run_stream(first + second)
        self.assertEqual([e.accepted for e in result.events], [True, True])

    def test_threshold_timeline(self):
        cycle0 = model.EVENT_WORDS - 1
        stimulus = stream.event_stimulus(self.words, 0)
        early = stream.run_stream(stimulus, thresholds=[(cycle0 - 1,
                                                         0x0100_0010)])
        self.assertEqual(early.events[0].threshold, 0x0100_0010)
        self.assertEqual(early.events[0].threshold_choices, (0x0100_0010,))
        late = stream.run_stream(stimulus, thresholds=[(cycle0 + 2,
                                                        0x0100_0010)])
        self.assertEqual(late.events[0].threshold_choices,
                         (model.DEFAULT_THRESHOLD, 0x0100_0010))
        stale = stream.run_stream(stimulus, thresholds=[(5, 0x0100_0010)],
                                  resets=[(100, 102)])
        self.assertEqual(stale.events, [])
        restarted = stream.run_stream(
            stream.event_stimulus(self.words, 200),
            thresholds=[(5, 0x0100_0010)], resets=[(100, 102)])
        self.assertEqual(restarted.events[0].threshold,
                         model.DEFAULT_THRESHOLD)


# =============================================================================
# Plain runner
# =============================================================================

if __name__ == "__main__":
    suite = unittest.defaultTestLoader.loadTestsFromModule(
        sys.modules[__name__])
    outcome = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(outcome.failures) + len(outcome.errors)
    print("%d passed, %d failed" % (outcome.testsRun - failed, failed))
    sys.exit(1 if failed else 0)
