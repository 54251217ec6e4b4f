# ===========================================================================
# param_reference.py : direct computation of the parameter record
# ===========================================================================
"""Integer parameter formulas of the specification, section 6, and the
record words of section 7, for the parameter unit's testbench."""

import math

SQRT3_Q16 = 113512
INV_GAIN_Q16 = 39797
COS30_Q15 = 28378
ANGLES = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
          10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1,
          1, 0]
XY_BITS = 34
ANGLE_BITS = 26


# ---------------------------------------------------------------------------
# Arithmetic helpers
# ---------------------------------------------------------------------------

def tdiv(a, b):
    assert b > 0
    q = abs(a) // b
    return -q if a < 0 else q


def sign(x):
    return (x > 0) - (x < 0)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ---------------------------------------------------------------------------
# Moment sums of a list of accepted pixels
# ---------------------------------------------------------------------------

def moment_sums(pixels):
    """pixels: list of (row, column, charge, time)."""
    sums = dict(q=0, su=0, sv=0, st=0, suu=0, svv=0, suv=0, sut=0, svt=0,
                npix=0, qmax=0)
    for row, column, charge, time in pixels:
        u = 2 * column + (row % 2)
        v = row
        sums["q"] += charge
        sums["su"] += charge * u
        sums["sv"] += charge * v
        sums["st"] += charge * time
        sums["suu"] += charge * u * u
        sums["svv"] += charge * v * v
        sums["suv"] += charge * u * v
        sums["sut"] += charge * u * time
        sums["svt"] += charge * v * time
        sums["npix"] += 1
        sums["qmax"] = max(sums["qmax"], charge)
    return sums


# ---------------------------------------------------------------------------
# Parameters
# ---------------------------------------------------------------------------

def parameters(m):
    q, su, sv, st = m["q"], m["su"], m["sv"], m["st"]
    out = dict(flags=0, mean_time=0, cog_x=0, cog_y=0, length=0, width=0,
               theta=0, gradient=0)
    if q == 0:
        out["flags"] = 1
        return out

    # Exact numerators and class
    a_num = q * m["suu"] - su * su
    b_num = q * m["svv"] - sv * sv
    c_num = q * m["suv"] - su * sv
    d_num = q * m["sut"] - su * st
    e_num = q * m["svt"] - sv * st
    assert a_num >= 0 and b_num >= 0
    no_spread = a_num == 0 and b_num == 0
    round_image = not no_spread and a_num == 3 * b_num and c_num == 0

    # Normalization
    a = a_num
    b = 3 * b_num
    c = tdiv(SQRT3_Q16 * c_num, 65536)
    d = d_num
    e = tdiv(SQRT3_Q16 * e_num, 65536)
    big = max(a + b, 2 * abs(c), abs(d), abs(e))
    s = max(0, big.bit_length() - 30)
    s += s & 1
    a1, b1 = a >> s, b >> s
    c1, d1, e1 = tdiv(c, 1 << s), tdiv(d, 1 << s), tdiv(e, 1 << s)
    trace = a1 + b1

    # Circular vectoring with quadrant pre-rotation
    x0, y0 = a1 - b1, 2 * c1
    if x0 >= 0:
        x, y, z = x0, y0, 0
    elif y0 >= 0:
        x, y, z = y0, -x0, 1 << 22
    else:
        x, y, z = -y0, x0, -(1 << 22)
    for i in range(24):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        assert fits(x, XY_BITS) and fits(y, XY_BITS) and fits(z, ANGLE_BITS)
    xv, zv = x, z
    assert abs(y) <= (xv >> 22) + 64

    # Eigenvalues and orientation
    mag = max(xv, 0) * INV_GAIN_Q16 >> 16
    lambda1 = (trace + mag) >> 1
    lambda2 = (trace - mag) >> 1 if trace >= mag else 0
    theta = ((zv >> 9) + 16384) % 32768 - 16384

    # Length and width
    r1 = math.isqrt(lambda1 << 16)
    r2 = math.isqrt(lambda2 << 16)
    length_raw = (r1 << (s // 2 + 1)) // q
    width_raw = (r2 << (s // 2 + 1)) // q
    length = min(length_raw, 65535)
    width = min(width_raw, 65535)

    # Time gradient along the major axis
    x, y, z = d1, e1, -(theta * 256)
    for i in range(24):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        assert fits(x, XY_BITS) and fits(y, XY_BITS) and fits(z, ANGLE_BITS)
    g = tdiv(x * INV_GAIN_Q16, 65536)
    if lambda1 == 0:
        gradient_raw = 0
        gradient = 0
    else:
        gradient_raw = 32 * abs(g) // lambda1
        gradient = sign(g) * min(gradient_raw, 32767)

    # Centroid and mean time
    out["cog_x"] = 512 * su // q
    out["cog_y"] = (1024 * sv // q) * COS30_Q15 // 32768
    out["mean_time"] = 16 * st // q

    # Fields by class
    clipped = False
    if no_spread:
        out["flags"] |= 2
    else:
        out["length"], out["width"] = length, width
        clipped = length_raw > 65535 or width_raw > 65535
        if round_image:
            out["flags"] |= 4
        else:
            out["theta"] = theta
            out["gradient"] = gradient
            clipped = clipped or gradient_raw > 32767
    if clipped:
        out["flags"] |= 8

    out["trace"] = dict(s=s, a1=a1, b1=b1, c1=c1, d1=d1, e1=e1, xv=xv,
                        zv=zv, mag=mag, lambda1=lambda1, lambda2=lambda2,
                        r1=r1, r2=r2, xr=x, g=g)
    return out


# ---------------------------------------------------------------------------
# Record words
# ---------------------------------------------------------------------------

def record(m, event_number, thresholds, n_seeds, sat_count):
    p = parameters(m)
    mask16 = 0xFFFF
    word0 = (event_number & mask16) | (m["npix"] << 16) | (sat_count << 27) \
        | (p["flags"] << 38) | ((p["mean_time"] & mask16) << 48)
    word1 = m["q"] | ((p["cog_x"] & mask16) << 32) \
        | ((p["cog_y"] & mask16) << 48)
    word2 = (p["length"] & mask16) | ((p["width"] & mask16) << 16) \
        | ((p["theta"] & mask16) << 32) | ((p["gradient"] & mask16) << 48)
    word3 = thresholds | (n_seeds << 32) | (m["qmax"] << 48)
    return [word0, word1, word2, word3], p
