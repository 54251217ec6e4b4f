#!/usr/bin/env python3
# =============================================================================
# ipe_model.py : bit-exact reference model of one event
# =============================================================================

import argparse
import math
import sys

# =============================================================================
# Constants
# =============================================================================

ROWS             = 32
COLUMNS          = 32
PIXELS           = ROWS * COLUMNS
SAMPLES          = 16
SAMPLE_BITS      = 12
WORDS_PER_PIXEL  = 3
EVENT_WORDS      = PIXELS * WORDS_PER_PIXEL
WINDOW_POSITIONS = 7
WINDOW_LENGTH    = 4
FULL_SCALE       = 2047
CHARGE_CLAMP     = 65535

DEFAULT_THRESHOLD = 0x0258_0078

SQRT3_Q16        = 113512
INVERSE_GAIN_Q16 = 39797
HALF_SQRT3_Q15   = 28378

CIRCULAR_ITERATIONS = 24
XY_BITS             = 34
Z_BITS              = 26
QUARTER_TURN        = 1 << 22

ANGLES = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0,
)

CLASS_EMPTY     = "empty"
CLASS_NO_SPREAD = "no spread"
CLASS_ROUND     = "round"
CLASS_NORMAL    = "normal"

FLAG_EMPTY     = 0
FLAG_NO_SPREAD = 1
FLAG_ROUND     = 2
FLAG_CLIPPED   = 3

# Field widths of the moment sums, unsigned
MOMENT_BITS = {
    "Q": 26, "Su": 32, "Sv": 31, "St": 34, "Suu": 38,
    "Svv": 36, "Suv": 37, "Sut": 40, "Svt": 39,
}


class ModelError(AssertionError):
    """A width or range that the specification promises was exceeded."""


def check(condition, message):
    if not condition:
        raise ModelError(message)


# =============================================================================
# Integer helpers
# =============================================================================

def sign(value):
    return (value > 0) - (value < 0)


def tdiv(numerator, denominator):
    check(denominator > 0, "tdiv needs a positive divisor")
    return sign(numerator) * (abs(numerator) // denominator)


def isqrt(value):
    check(value >= 0, "negative operand reaches the square root")
    return math.isqrt(value)


def bitlen(value):
    check(value >= 0, "bitlen of a negative value")
    return value.bit_length()


def sat(value, limit):
    check(value >= 0, "sat of a negative value")
    return min(value, limit)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def first_start(positions):
    return (13 - positions) // 2


# =============================================================================
# Pixel geometry
# =============================================================================

def pixel_index(row, column):
    return row * COLUMNS + column


def row_column(pixel):
    return divmod(pixel, COLUMNS)


def coordinates(pixel):
    row, column = row_column(pixel)
    return 2 * column + (row & 1), row


def _neighbour_list(pixel):
    row, column = row_column(pixel)
    if row & 1:
        offsets = ((0, -1), (0, 1), (-1, 0), (-1, 1), (1, 0), (1, 1))
    else:
        offsets = ((0, -1), (0, 1), (-1, -1), (-1, 0), (1, -1), (1, 0))
    result = []
    for row_step, column_step in offsets:
        r = row + row_step
        c = column + column_step
        if 0 <= r < ROWS and 0 <= c < COLUMNS:
            result.append(pixel_index(r, c))
    return tuple(result)


NEIGHBOURS = tuple(_neighbour_list(p) for p in range(PIXELS))


# =============================================================================
# Event words
# =============================================================================

def unpack_words(words):
    """Turn 3,072 event words into 1,024 lists of 16 signed samples."""
    check(len(words) == EVENT_WORDS, "an event is %d words" % EVENT_WORDS)
    samples = []
    for pixel in range(PIXELS):
        vector = 0
        for k in range(WORDS_PER_PIXEL):
            word = words[WORDS_PER_PIXEL * pixel + k]
            check(fits_unsigned(word, 64), "sample word wider than 64 bits")
            vector |= word << (64 * k)
        samples.append([to_signed(vector >> (SAMPLE_BITS * i), SAMPLE_BITS)
                        for i in range(SAMPLES)])
    return samples


def pack_samples(samples):
    """Turn 1,024 lists of 16 signed samples into 3,072 event words."""
    check(len(samples) == PIXELS, "an event is %d pixels" % PIXELS)
    words = []
    for pixel_samples in samples:
        check(len(pixel_samples) == SAMPLES, "a pixel has 16 samples")
        vector = 0
        for i, value in enumerate(pixel_samples):
            check(-2048 <= value <= FULL_SCALE, "sample out of range")
            vector |= (value & 0xFFF) << (SAMPLE_BITS * i)
        for k in range(WORDS_PER_PIXEL):
            words.append((vector >> (64 * k)) & ((1 << 64) - 1))
    return words


# =============================================================================
# Pixel stage
# =============================================================================

class Pixel:
    __slots__ = ("index", "sums", "neighbour_sums", "peak", "charge",
                 "time", "seed", "boundary", "saturated")

    def entry(self):
        check(fits_unsigned(self.charge, 16), "charge wider than 16 bits")
        check(fits_unsigned(self.time, 8), "arrival time wider than 8 bits")
        return (self.charge
                | self.peak << 16
                | self.time << 20
                | int(self.seed) << 28
                | int(self.boundary) << 29
                | int(self.saturated) << 30)


def own_sums(pixel_samples, positions):
    start = first_start(positions)
    sums = []
    for j in range(positions):
        total = sum(pixel_samples[start + j:start + j + WINDOW_LENGTH])
        check(fits_signed(total, 14), "own sum wider than 14 bits")
        sums.append(total)
    return sums


def arrival_time(sums, peak, positions):
    left = max(sums[peak - 1], 0) if peak > 0 else 0
    centre = max(sums[peak], 0)
    right = max(sums[peak + 1], 0) if peak < positions - 1 else 0
    denominator = left + centre + right
    numerator = right - left
    if denominator == 0:
        offset = 0
    else:
        offset = sign(numerator) * ((16 * abs(numerator)) // denominator)
    check(-16 <= offset <= 16, "time offset out of range")
    return 16 * (first_start(positions) + peak) + 24 + offset


def pixel_stage(samples, seed_threshold, boundary_threshold, positions,
                saturation):
    sums = [own_sums(s, positions) for s in samples]
    pixels = []
    for p in range(PIXELS):
        pixel = Pixel()
        pixel.index = p
        pixel.sums = sums[p]

        # neighbour sums and peak
        totals = list(sums[p])
        for q in NEIGHBOURS[p]:
            for j in range(positions):
                totals[j] += sums[q][j]
        for value in totals:
            check(fits_signed(value, 17), "neighbour sum wider than 17 bits")
        peak = 0
        for j in range(1, positions):
            if totals[j] > totals[peak]:
                peak = j
        pixel.neighbour_sums = totals
        pixel.peak = peak

        # charge, time and flags
        pixel.charge = max(sums[p][peak], 0)
        pixel.time = arrival_time(sums[p], peak, positions)
        pixel.seed = totals[peak] >= seed_threshold
        pixel.saturated = False
        if saturation and FULL_SCALE in samples[p]:
            pixel.saturated = True
            pixel.charge = CHARGE_CLAMP
            pixel.seed = False
        pixel.boundary = pixel.charge >= boundary_threshold
        pixels.append(pixel)
    return pixels


# =============================================================================
# Cleaning
# =============================================================================

def clean(pixels):
    """Return the acceptance maps A0 to A3 as lists of booleans."""
    accepted = [p.seed for p in pixels]
    maps = [accepted]
    for _ in range(3):
        previous = maps[-1]
        current = [previous[p]
                   or (pixels[p].boundary
                       and any(previous[q] for q in NEIGHBOURS[p]))
                   for p in range(PIXELS)]
        maps.append(current)
    return maps


# =============================================================================
# Moments
# =============================================================================

def moment_sums(pixels, accepted):
    sums = dict.fromkeys(MOMENT_BITS, 0)
    npix = 0
    qmax = 0
    for pixel in pixels:
        if not accepted[pixel.index]:
            continue
        u, v = coordinates(pixel.index)
        q = pixel.charge
        t = pixel.time
        sums["Q"] += q
        sums["Su"] += q * u
        sums["Sv"] += q * v
        sums["St"] += q * t
        sums["Suu"] += q * u * u
        sums["Svv"] += q * v * v
        sums["Suv"] += q * u * v
        sums["Sut"] += q * u * t
        sums["Svt"] += q * v * t
        npix += 1
        qmax = max(qmax, q)
    for name, bits in MOMENT_BITS.items():
        check(fits_unsigned(sums[name], bits),
              "moment sum %s wider than %d bits" % (name, bits))
    check(fits_unsigned(npix, 11), "npix wider than 11 bits")
    return sums, npix, qmax


def numerators(sums):
    Q = sums["Q"]
    A = Q * sums["Suu"] - sums["Su"] * sums["Su"]
    B = Q * sums["Svv"] - sums["Sv"] * sums["Sv"]
    C = Q * sums["Suv"] - sums["Su"] * sums["Sv"]
    D = Q * sums["Sut"] - sums["Su"] * sums["St"]
    E = Q * sums["Svt"] - sums["Sv"] * sums["St"]
    check(A >= 0 and B >= 0, "negative central moment numerator")
    return {"A": A, "B": B, "C": C, "D": D, "E": E}


def image_class(Q, central):
    if Q == 0:
        return CLASS_EMPTY
    if central["A"] == 0 and central["B"] == 0:
        return CLASS_NO_SPREAD
    if central["A"] == 3 * central["B"] and central["C"] == 0:
        return CLASS_ROUND
    return CLASS_NORMAL


# =============================================================================
# Circular engine
# =============================================================================

def _check_registers(x, y, z):
    check(fits_signed(x, XY_BITS), "X register overflow")
    check(fits_signed(y, XY_BITS), "Y register overflow")
    check(fits_signed(z, Z_BITS), "Z register overflow")


def circular_vectoring(x0, y0):
    if x0 >= 0:
        x, y, z = x0, y0, 0
    elif y0 >= 0:
        x, y, z = y0, -x0, QUARTER_TURN
    else:
        x, y, z = -y0, x0, -QUARTER_TURN
    _check_registers(x, y, z)
    for i in range(CIRCULAR_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        _check_registers(x, y, z)
    return x, y, z


def circular_rotation(x, y, z):
    _check_registers(x, y, z)
    for i in range(CIRCULAR_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        _check_registers(x, y, z)
    return x, y, z


# =============================================================================
# Parameter microprogram
# =============================================================================

def microprogram(sums, central, kind):
    """Return the intermediates of the microprogram and the record fields."""
    Q = sums["Q"]
    A, B, C, D, E = (central[k] for k in "ABCDE")
    steps = {}

    # metric numerators
    a = A
    b = 3 * B
    c = tdiv(SQRT3_Q16 * C, 65536)
    d = D
    e = tdiv(SQRT3_Q16 * E, 65536)
    steps.update(a=a, b=b, c=c, d=d, e=e)

    # normalization
    M = max(a + b, 2 * abs(c), abs(d), abs(e))
    n = bitlen(M)
    s = max(0, n - 30)
    if s & 1:
        s += 1
    a1 = a >> s
    b1 = b >> s
    c1 = tdiv(c, 1 << s)
    d1 = tdiv(d, 1 << s)
    e1 = tdiv(e, 1 << s)
    T = a1 + b1
    steps.update(M=M, n=n, s=s, a1=a1, b1=b1, c1=c1, d1=d1, e1=e1, T=T)

    # vectoring
    X0 = a1 - b1
    Y0 = 2 * c1
    Xv, Yv, Zv = circular_vectoring(X0, Y0)
    check(abs(Yv) <= (Xv >> 22) + 64, "vectoring residual out of bound")
    steps.update(X0=X0, Y0=Y0, Xv=Xv, Yv=Yv, Zv=Zv)

    # eigenvalues
    m = (max(Xv, 0) * INVERSE_GAIN_Q16) >> 16
    lambda1 = (T + m) >> 1
    lambda2 = (T - m) >> 1 if T >= m else 0
    steps.update(m=m, lambda1=lambda1, lambda2=lambda2)

    # orientation
    theta_raw = ((Zv >> 9) + 16384) % 32768 - 16384
    steps["theta_raw"] = theta_raw

    # length and width
    r1 = isqrt(lambda1 << 16)
    r2 = isqrt(lambda2 << 16)
    steps.update(r1=r1, r2=r2)
    if Q > 0:
        length_raw = (r1 << (s // 2 + 1)) // Q
        width_raw = (r2 << (s // 2 + 1)) // Q
    else:
        # the divider result for Q = 0 is never written
        length_raw = 0
        width_raw = 0
    length = sat(length_raw, 65535)
    width = sat(width_raw, 65535)
    steps.update(length_raw=length_raw, width_raw=width_raw)

    # time gradient
    Xr, Yr, Zr = circular_rotation(d1, e1, -(theta_raw * 256))
    g = tdiv(Xr * INVERSE_GAIN_Q16, 65536)
    if lambda1 == 0:
        gradient_magnitude = 0
    else:
        gradient_magnitude = (32 * abs(g)) // lambda1
    gradient = sign(g) * sat(gradient_magnitude, 32767)
    steps.update(Xr=Xr, Yr=Yr, Zr=Zr, g=g,
                 gradient_magnitude=gradient_magnitude)

    # centroid and mean time
    if Q > 0:
        cog_x = (512 * sums["Su"]) // Q
        cog_y = (((1024 * sums["Sv"]) // Q) * HALF_SQRT3_Q15) >> 15
        mean_time = (16 * sums["St"]) // Q
    else:
        cog_x = cog_y = mean_time = 0
    steps.update(cog_x=cog_x, cog_y=cog_y, mean_time=mean_time)

    # field selection by class
    fields = {"size": Q, "cog_x": cog_x, "cog_y": cog_y,
              "mean_time": mean_time, "length": length, "width": width,
              "theta": theta_raw, "gradient": gradient}
    clipped = {"length": length_raw > 65535, "width": width_raw > 65535,
               "gradient": gradient_magnitude > 32767}
    if kind == CLASS_EMPTY:
        for name in fields:
            fields[name] = 0
        clipped = {}
    elif kind == CLASS_NO_SPREAD:
        for name in ("length", "width", "theta", "gradient"):
            fields[name] = 0
        clipped = {}
    elif kind == CLASS_ROUND:
        fields["theta"] = 0
        fields["gradient"] = 0
        clipped.pop("gradient")
    fields["clipped"] = any(clipped.values())

    for name in ("cog_x", "cog_y", "mean_time", "length", "width"):
        check(fits_unsigned(fields[name], 16), "%s wider than 16 bits" % name)
    for name in ("theta", "gradient"):
        check(fits_signed(fields[name], 16), "%s wider than 16 bits" % name)
    return steps, fields


# =============================================================================
# Record
# =============================================================================

def record_words(event_number, npix, saturated, flags, fields, threshold,
                 seeds, qmax):
    check(fits_unsigned(npix, 11), "npix wider than 11 bits")
    check(fits_unsigned(saturated, 11), "saturated count wider than 11 bits")
    check(fits_unsigned(seeds, 11), "seed count wider than 11 bits")
    check(fits_unsigned(fields["size"], 26), "size wider than 26 bits")
    word0 = ((event_number & 0xFFFF)
             | npix << 16
             | saturated << 27
             | flags << 38
             | fields["mean_time"] << 48)
    word1 = (fields["size"]
             | fields["cog_x"] << 32
             | fields["cog_y"] << 48)
    word2 = (fields["length"]
             | fields["width"] << 16
             | (fields["theta"] & 0xFFFF) << 32
             | (fields["gradient"] & 0xFFFF) << 48)
    word3 = ((threshold & 0xFFFF_FFFF)
             | seeds << 32
             | qmax << 48)
    return [word0, word1, word2, word3]


def decode_record(words):
    """Split four record words into named fields."""
    word0, word1, word2, word3 = words
    return {
        "event_number": word0 & 0xFFFF,
        "npix": (word0 >> 16) & 0x7FF,
        "saturated": (word0 >> 27) & 0x7FF,
        "flags": (word0 >> 38) & 0xF,
        "reserved0": (word0 >> 42) & 0x3F,
        "mean_time": (word0 >> 48) & 0xFFFF,
        "size": word1 & 0x3FF_FFFF,
        "reserved1": (word1 >> 26) & 0x3F,
        "cog_x": (word1 >> 32) & 0xFFFF,
        "cog_y": (word1 >> 48) & 0xFFFF,
        "length": word2 & 0xFFFF,
        "width": (word2 >> 16) & 0xFFFF,
        "theta": to_signed(word2 >> 32, 16),
        "gradient": to_signed(word2 >> 48, 16),
        "threshold": word3 & 0xFFFF_FFFF,
        "seeds": (word3 >> 32) & 0x7FF,
        "reserved3": (word3 >> 43) & 0x1F,
        "qmax": (word3 >> 48) & 0xFFFF,
    }


# =============================================================================
# Event
# =============================================================================

class Event:
    """Every intermediate of one event, from the samples to the record."""

    def __init__(self, samples, threshold, positions, saturation,
                 event_number):
        check(6 <= positions <= 10, "window positions must be 6 to 10")
        check(fits_unsigned(threshold, 32), "threshold word is 32 bits")
        self.samples = samples
        self.threshold = threshold
        self.positions = positions
        self.saturation = saturation
        self.event_number = event_number
        self.seed_threshold = threshold >> 16
        self.boundary_threshold = threshold & 0xFFFF

        self.pixels = pixel_stage(samples, self.seed_threshold,
                                  self.boundary_threshold, positions,
                                  saturation)
        self.entries = [p.entry() for p in self.pixels]
        self.maps = clean(self.pixels)
        self.accepted = self.maps[3]
        self.seeds = sum(self.maps[0])
        self.saturated = sum(p.saturated for p in self.pixels)

        self.sums, self.npix, self.qmax = moment_sums(self.pixels,
                                                      self.accepted)
        self.central = numerators(self.sums)
        self.image_class = image_class(self.sums["Q"], self.central)
        self.steps, self.fields = microprogram(self.sums, self.central,
                                               self.image_class)

        self.flags = 0
        if self.image_class == CLASS_EMPTY:
            self.flags |= 1 << FLAG_EMPTY
        elif self.image_class == CLASS_NO_SPREAD:
            self.flags |= 1 << FLAG_NO_SPREAD
        elif self.image_class == CLASS_ROUND:
            self.flags |= 1 << FLAG_ROUND
        if self.fields["clipped"]:
            self.flags |= 1 << FLAG_CLIPPED

        self.record = record_words(event_number, self.npix, self.saturated,
                                   self.flags, self.fields, threshold,
                                   self.seeds, self.qmax)

    def table_words(self):
        """The 512 pixel-table words as written by bit mask."""
        return [self.entries[2 * a] | self.entries[2 * a + 1] << 32
                for a in range(PIXELS // 2)]

    def accepted_pixels(self, stage=3):
        return [p for p in range(PIXELS) if self.maps[stage][p]]


def run_event(samples, threshold=DEFAULT_THRESHOLD,
              positions=WINDOW_POSITIONS, saturation=False, event_number=0):
    """Model one event given as 1,024 lists of 16 signed samples."""
    return Event(samples, threshold, positions, saturation, event_number)


def run_words(words, threshold=DEFAULT_THRESHOLD,
              positions=WINDOW_POSITIONS, saturation=False, event_number=0):
    """Model one event given as its 3,072 sample words."""
    return Event(unpack_words(words), threshold, positions, saturation,
                 event_number)


# =============================================================================
# Case files
# =============================================================================

def read_hex_file(path):
    """Read the values of a $readmemh file, skipping comments."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.extend(int(item, 16) for item in text.split())
    return values


def read_case(path):
    """Return the event words, threshold and record of a case file."""
    values = read_hex_file(path)
    check(len(values) == EVENT_WORDS + 5,
          "%s: a case holds %d values" % (path, EVENT_WORDS + 5))
    return (values[:EVENT_WORDS], values[EVENT_WORDS],
            values[EVENT_WORDS + 1:])


# =============================================================================
# Command line
# =============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Model one event: read 3,072 sample words and the "
                    "threshold word, print the four record words.")
    parser.add_argument("case", help="case file ($readmemh format); the "
                        "threshold is value 3,073 unless --threshold is set")
    parser.add_argument("--threshold", type=lambda text: int(text, 0))
    parser.add_argument("--positions", type=int, default=WINDOW_POSITIONS)
    parser.add_argument("--saturation", action="store_true",
                        help="saturation revision")
    parser.add_argument("--event-number", type=int, default=0)
    parser.add_argument("--trace", action="store_true",
                        help="print the moment sums and microprogram steps")
    options = parser.parse_args(argv)

    values = read_hex_file(options.case)
    check(len(values) >= EVENT_WORDS, "fewer than 3,072 sample words")
    threshold = options.threshold
    if threshold is None:
        threshold = values[EVENT_WORDS] if len(values) > EVENT_WORDS \
            else DEFAULT_THRESHOLD
    event = run_words(values[:EVENT_WORDS], threshold, options.positions,
                      options.saturation, options.event_number)

    if options.trace:
        print("class %s  npix %d  seeds %d  saturated %d  qmax %d"
              % (event.image_class, event.npix, event.seeds, event.saturated,
                 event.qmax))
        for stage, accepted in enumerate(event.maps):
            print("A%d %4d pixels" % (stage, sum(accepted)))
        for name, value in event.sums.items():
            print("%-10s %d" % (name, value))
        for name, value in event.central.items():
            print("%-10s %d" % (name, value))
        for name, value in event.steps.items():
            print("%-10s %d" % (name, value))
        for name, value in decode_record(event.record).items():
            print("%-12s %d" % (name, value))
    for word in event.record:
        print("%016x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
