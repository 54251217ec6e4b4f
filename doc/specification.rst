.. ===========================================================================
.. specification.rst : Halfmoon-IPE partition specification
.. ===========================================================================

=====================================
Halfmoon-IPE partition specification
=====================================

1 Design
========

Halfmoon-IPE is the image cleaning and parameterization partition of the
camera event processor. It takes one triggered event of 1,024 hexagonal pixels
in 32 rows of 32, with 16 pedestal-subtracted 12-bit samples a pixel, finds
each pixel's integration window, cleans the image with a seed threshold and
three boundary passes, and sends a record of four 64-bit words that holds the
Hillas parameters of the cleaned image. One event is accepted every 4,096 core
cycles (25.9 kHz at 106 MHz), and every record leaves exactly 4,096 cycles
after the last sample word of its event, whatever the image.

The partition is flat, in IHP SG13G2, with 13 single-port SRAM macros and
about 31,000 standard cells. The core clock ``clk`` runs at 106 MHz and the
AHB-Lite fabric clock ``hclk`` at 50 MHz, asynchronous to it.

The port list, the register map and the behaviour at the pins are given in
the interface specification (doc/interface.rst). This document fixes the
function bit for bit, the event schedule, the memories, the crossing, the
floorplan and the clock structure. The reference model (model/) follows it
exactly.

1.1 Changes from the plan
-------------------------

The following points improve on or settle the architecture plan. Each has
its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Decision and reason
   * - Hexagonal grid
     - Odd rows are shifted east by half a pitch (section 3.2). The plan did
       not say which rows are shifted, so neighbours, cleaning and moment
       coordinates were ambiguous.
   * - Moment protection
     - Exact integer numerators for every central moment, degenerate images
       decided from them, and the smaller eigenvalue clamped at zero before
       its root (section 6.3). Either measure alone fails on simple images.
   * - Arrival time
     - Interpolated around the neighbour-sum peak position, with an integer
       formula defined at both end positions and for any three sums
       (section 4.4).
   * - Linear mode
     - Products and quotients of integers use the linear mode with the digit
       taken from {0, 1}, as in restoring arithmetic, so they are exact
       (section 6.1). The circular mode keeps the digit set {-1, +1} of
       the reference documents.
   * - Thresholds after a core reset
     - The event snapshot takes the default thresholds until the core has
       captured a threshold word through the crossing after its reset
       (section 9.3). Otherwise an event that arrives before the fabric
       leaves reset is cleaned with a stale or uninitialised copy.
   * - Counters after a core reset
     - The fabric shows the core counters as zero from a core reset until it
       has loaded a status bundle that the core captured after that reset
       (section 9.3). Otherwise old values reappear for about 100 ns.
   * - Cleaning seeds
     - The seed flags are collected into the cleaning unit's acceptance map
       during the neighbour sweep, so the three passes need no extra pass
       over the pixel table (section 5).
   * - Small-image flag
     - From release 1.2, record word 0 bit 42, reserved until then, flags
       an image of fewer than three accepted pixels (section 13). The
       array trigger can then drop such records, whose Hillas parameters
       define no ellipse, from word 0 alone.

2 Data formats
==============

2.1 Samples and events
----------------------

An event is 3,072 words of 64 bits, three words a pixel, pixels in raster
order (row 0 first, column 0 first). Word k of pixel p holds bits 64k+63 to
64k of the pixel's 192-bit sample vector, in which sample i (0 to 15)
occupies bits 12i+11 to 12i. Samples are two's complement from -2,048 to
+2,047. Full scale is +2,047 (0x7FF). The first word of an event carries
``smp_start``.

2.2 Thresholds
--------------

The threshold word is 32 bits: seed threshold in bits 31 to 16 and boundary
threshold in bits 15 to 0, both unsigned. After a fabric reset it holds the
defaults, a seed threshold of 600 and a boundary threshold of 120
(0x0258_0078). A value clears a threshold when it is at or above it.

3 Pixel geometry
================

3.1 Indices
-----------

Pixel p (0 to 1,023) lies in row r = p div 32 and column c = p mod 32.

3.2 Hexagonal grid and neighbours
---------------------------------

Rows are spaced by sqrt(3)/2 of the pixel pitch. Odd rows are shifted east
(towards higher columns) by half a pitch. The six neighbours of pixel (r, c)
are listed below. A neighbour outside rows 0 to 31 or columns 0 to 31 does
not exist, adds zero to every sum and is never accepted.

.. list-table:: Neighbours of pixel (r, c)
   :header-rows: 1

   * - Row parity
     - Same row
     - Row r - 1
     - Row r + 1
   * - r even
     - (r, c - 1), (r, c + 1)
     - (r - 1, c - 1), (r - 1, c)
     - (r + 1, c - 1), (r + 1, c)
   * - r odd
     - (r, c - 1), (r, c + 1)
     - (r - 1, c), (r - 1, c + 1)
     - (r + 1, c), (r + 1, c + 1)

For example, a pixel at row 1, column 5 has the neighbours (0, 5) and (0, 6)
in row 0.

3.3 Coordinates
---------------

The moment units use integer coordinates u = 2c + (r mod 2), in half
pitches (0 to 63), and v = r, in rows (0 to 31). The metric position in
pitches is x = u / 2 and y = v * sqrt(3) / 2. All record positions and
lengths are in pitches with 10 fraction bits (1/1,024 pitch).

4 Window and neighbour sums
===========================

4.1 Candidate windows
---------------------

P is the number of candidate window positions (package parameter
``WINDOW_POSITIONS``). The plan allows 6 to 10; P is 7, the value whose
synthesis comes nearest the planned 31,000 cells (section 4.6). The
candidate starts are consecutive samples from s0 = floor((13 - P) / 2), so
s0 is 3 at P = 7. The own sum of pixel p at position j (0 to P - 1) is

    S_j(p) = x(s0 + j) + x(s0 + j + 1) + x(s0 + j + 2) + x(s0 + j + 3)

with x the pixel's samples. S_j lies in -8,192 to +8,188 and is stored as a
14-bit two's complement field. At P = 7 samples 0, 1, 2, 13, 14 and 15
enter no sum.

4.2 Neighbour sums and peak
---------------------------

The neighbour sum of pixel p at position j is its own sum plus the own sums
of its existing neighbours at the same position:

    N_j(p) = S_j(p) + sum over neighbours q of S_j(q)

N_j lies within plus or minus 57,344 and takes 17 bits signed. The peak
position j* of pixel p is the j with the largest N_j(p). Where several
positions share the largest value, j* is the lowest of them.

4.3 Charge and flags
--------------------

The pixel's charge is its own sum at the peak, with a negative sum taken as
zero: q = max(S_j*(p), 0). The charge field is 16 bits unsigned. The seed
flag is set when N_j*(p) clears the seed threshold (N_j* >= seed threshold,
compared as signed values, so a negative neighbour sum never clears it). The
boundary-candidate flag is set when q clears the boundary threshold
(q >= boundary threshold). With both thresholds at zero every pixel with a
non-negative peak neighbour sum seeds and every pixel is a boundary
candidate.

4.4 Arrival time
----------------

The arrival time is interpolated from the pixel's own sums at the peak
position of its neighbour sum and at the two positions beside it. Let

- w_l = max(S_j*-1, 0) if j* > 0, else 0
- w_c = max(S_j*, 0)
- w_r = max(S_j*+1, 0) if j* < P - 1, else 0
- den = w_l + w_c + w_r and num = w_r - w_l

The offset is 0 when den is 0, and otherwise sign(num) * floor(16 * abs(num) /
den), which lies in -16 to +16. The arrival time, in 1/16 of a sample
period, is

    t = 16 * (s0 + j*) + 24 + offset

which is the centre of the peak window moved by the offset. Because w_l is 0
at the first position and w_r is 0 at the last, t lies in 16 * s0 + 24 to
16 * (s0 + P - 1) + 24 (72 to 168 at P = 7, 40 to 184 at P = 10) and fits the
8-bit field. No sample is read twice, because t
needs only the own sums.

4.5 Pixel-table entry
---------------------

Each pixel has a 32-bit entry in the pixel table.

.. list-table:: Pixel-table entry
   :header-rows: 1

   * - Bits
     - Field
     - Base revision
   * - 15:0
     - charge q
     - 0 to 8,188
   * - 19:16
     - peak position j*
     - 0 to P - 1
   * - 27:20
     - arrival time t
     - 72 to 168
   * - 28
     - seed flag
     -
   * - 29
     - boundary-candidate flag
     -
   * - 30
     - saturated flag (spare)
     - written 0
   * - 31
     - reserved (spare)
     - written 0

Pixel p's entry is stored at table address p div 2, in bits 31:0 for an even
p and bits 63:32 for an odd p, by bit mask.

4.6 Number of positions
-----------------------

P was chosen after the first synthesis of the full RTL, as the value within
6 to 10 whose cell count comes nearest the planned 31,000. The counts below
come from the flow's synthesis (``make synth``) of the same RTL at each P,
with every register kept and no layout repair; the registers are included.

.. list-table:: Cells at synthesis against P
   :header-rows: 1

   * - P
     - Cells
     - Registers
     - Distance from 31,000
   * - 6
     - 30,323
     - 6,516
     - -677
   * - 7
     - 31,658
     - 6,897
     - +658
   * - 8
     - 33,018
     - 7,218
     - +2,018

One position moves the count by about 1,350 cells, mostly in the
neighbour-sum unit. The cells of each unit at P = 7 are given in the
floorplan document (doc/floorplan.rst).

5 Cleaning
==========

A0 is the set of seeds. Each of three passes k = 1, 2, 3 forms

    A_k = A_k-1 plus every pixel p whose boundary-candidate flag is set and
    which has a neighbour in A_k-1

so a pass uses only the previous pass's acceptances and the result does not
depend on scan order. The cleaned image is A_3. A seed is accepted whatever
its boundary-candidate flag. The passes always run, whatever the image.

The seed flags reach the cleaning unit's acceptance map during the neighbour
sweep. Each pass reads the pixel table once, two pixels a cycle (512 reads),
for the boundary-candidate flags. The third pass also gives the charge and
arrival time of each accepted pixel to the moment unit.

6 Moments and parameters
========================

6.1 Arithmetic
--------------

All parameter arithmetic is on integers. floor is towards minus infinity.
tdiv(a, b), for b > 0, is sign(a) * floor(abs(a) / b), that is, truncation
towards zero. isqrt(x) is floor(sqrt(x)) for x >= 0. bitlen(x) is the number
of bits of a non-negative x (0 for 0). sat(x, m) is min(x, m) for x >= 0.

The parameter unit uses one shift-and-add rotation engine after the
reference documents ("L'opérateur CORDIC : généralisation, architectures et
méthodes d'amélioration", sections 3 and 4; "A Modified CORDIC Processor for
Specific Angle Rotation Based Applications", section II), one iteration a
cycle:

- Linear rotation (products): y accumulates x * 2^i where bit i of the
  multiplier z is set, digit set {0, 1}. The product of two integers is
  exact.
- Linear vectoring (quotients): restoring division, digit set {0, 1}, one
  quotient bit an iteration. The operands are normalized (shifted) so that
  the quotient fits the iterations run; a quotient that would not fit is
  saturated as stated for each field.
- Circular vectoring and circular rotation: digit set {-1, +1}, 24
  iterations, as in section 6.4.

A bit-serial square root gives isqrt, one result bit a cycle.

6.2 Moment sums
---------------

Over the accepted pixels p in A_3, with charge q, coordinates u and v and
arrival time t:

.. list-table:: Moment sums
   :header-rows: 1

   * - Sum
     - Definition
     - Width (bits, unsigned)
   * - Q
     - sum q
     - 26
   * - Su
     - sum q u
     - 32
   * - Sv
     - sum q v
     - 31
   * - St
     - sum q t
     - 34
   * - Suu
     - sum q u^2
     - 38
   * - Svv
     - sum q v^2
     - 36
   * - Suv
     - sum q u v
     - 37
   * - Sut
     - sum q u t
     - 40
   * - Svt
     - sum q v t
     - 39

The widths hold a charge of 65,535 on every pixel, as the saturation
revision needs. The moment unit also counts the accepted pixels (npix, 11
bits) and keeps the largest charge among them (qmax, 16 bits, 0 for an
empty image).

6.3 Central moments and degenerate images
-----------------------------------------

The exact numerators of the central moments, each Q^2 times the covariance
in u, v and t units, are

- A = Q * Suu - Su * Su
- B = Q * Svv - Sv * Sv
- C = Q * Suv - Su * Sv
- D = Q * Sut - Su * St
- E = Q * Svt - Sv * St

A and B are never negative. The image classes are decided on these integers,
in this order:

.. list-table:: Image classes
   :header-rows: 1

   * - Class
     - Condition
     - Flag bit
     - Fields
   * - Empty
     - Q = 0
     - 0
     - mean_time, size, centroid, length, width, theta and gradient 0
   * - No spread
     - A = 0 and B = 0
     - 1
     - length, width, orientation and gradient 0
   * - Round
     - A = 3B and C = 0
     - 2
     - orientation and gradient 0; length and width computed
   * - Normal
     - otherwise
     -
     - every field computed

The centroid and the mean time are computed for every class but Empty.
The header fields (event number, npix, the small-image flag of release 1.2,
seeds, qmax, threshold word) are given for every class. An image whose
accepted pixels all have charge 0 is Empty, although npix is not 0; with
both thresholds at 0 and all samples 0, every pixel seeds and npix is
1,024.

6.4 Parameter microprogram
--------------------------

The metric numerators in half-pitch units are a = A, b = 3B,
c = tdiv(113,512 * C, 65,536), d = D and e = tdiv(113,512 * E, 65,536),
where 113,512 is round(sqrt(3) * 2^16).

Normalization. M = max(a + b, 2 abs(c), abs(d), abs(e)), n = bitlen(M), and
s = max(0, n - 30), raised by one if odd, so that s is even. Then
a' = floor(a / 2^s), b' = floor(b / 2^s), c' = tdiv(c, 2^s),
d' = tdiv(d, 2^s), e' = tdiv(e, 2^s), and the trace is T = a' + b'.

Circular engine. X and Y are 34-bit two's complement registers, Z is a
26-bit two's complement angle in units of 2^-24 of a turn. ">>" is an
arithmetic shift right (floor). The angle table is
G_i = round(2^24 * atan(2^-i) / (2 * pi)) for i = 0 to 23:

    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

In each iteration X, Y and Z are updated together from their old values.

Vectoring. X0 = a' - b' and Y0 = 2c'. The quadrant pre-rotation gives the
start values: if X0 >= 0, (X, Y, Z) = (X0, Y0, 0); else if Y0 >= 0,
(X, Y, Z) = (Y0, -X0, 2^22); else (X, Y, Z) = (-Y0, X0, -2^22). Then for
i = 0 to 23: if Y >= 0, X = X + (Y >> i), Y = Y - (X >> i), Z = Z + G_i;
otherwise X = X - (Y >> i), Y = Y + (X >> i), Z = Z - G_i. Call the results
Xv and Zv. The residual abs(Y) after the last iteration stays within
(Xv >> 22) + 64.

Magnitude and eigenvalues. m = floor(max(Xv, 0) * 39,797 / 65,536), where
39,797 is round(2^16 / K) and K = 1.64676 is the gain of 24 circular
iterations. lambda1 = floor((T + m) / 2). lambda2 = floor((T - m) / 2) if
T >= m, else 0: the smaller eigenvalue is clamped at zero before its root.

Orientation. theta = ((Zv >> 9) + 16,384) mod 32,768 - 16,384, the angle of
the major axis from the x axis (east), in units of 2^-16 of a turn, in
-16,384 to 16,383 (-90 to just under +90 degrees). It is 0 for the No
spread and Round classes.

Length and width. r1 = isqrt(lambda1 * 2^16) and r2 = isqrt(lambda2 * 2^16).
length = sat(floor(r1 * 2^(s/2 + 1) / Q), 65,535) and width =
sat(floor(r2 * 2^(s/2 + 1) / Q), 65,535), in 1/1,024 pitch. Both are 0 for
the No spread class.

Time gradient. Rotation of (d', e') by -theta: (X, Y, Z) =
(d', e', -(theta * 256)), then for i = 0 to 23: if Z >= 0, X = X - (Y >> i),
Y = Y + (X >> i), Z = Z - G_i; otherwise X = X + (Y >> i), Y = Y - (X >> i),
Z = Z + G_i. With Xr the resulting X, g = tdiv(Xr * 39,797, 65,536). The
gradient is 0 if lambda1 is 0, and otherwise
sign(g) * sat(floor(32 * abs(g) / lambda1), 32,767), in 1/256 sample per pitch
along the major axis (positive towards the direction theta). It is 0 for the
No spread and Round classes.

Centroid and mean time. cog_x = floor(512 * Su / Q),
cog_y = floor(floor(1,024 * Sv / Q) * 28,378 / 32,768), where 28,378 is
round(sqrt(3) / 2 * 2^15), and mean_time = floor(16 * St / Q), in 1/256
sample. None of them can saturate.

Flag bit 3 (clipped) is set when a field that the class writes (length,
width or gradient) saturated. The saturations guard the restoring divisions,
whose 16 quotient bits would otherwise wrap. Images from 12-bit samples on
this grid stay well inside them (length below about 22,000 and gradient
within about 2,000), so the flag is not expected to be seen.

Every image takes the same number of cycles: the microprogram always runs
all its steps, and the class only selects the fields that are written. A
division by Q = 0 in the Empty class gives no defined quotient, and the
class rule writes 0 in its place.

6.5 Assertions in the design
----------------------------

The RTL asserts that no negative operand reaches the square root, that the
vectoring residual stays within the bound of section 6.4, that every unit
finishes inside its slot of the schedule, and that a row entry fits two
line-buffer macros for P up to 9.

7 Record
========

A record is four 64-bit words on ``rec_data``, in consecutive cycles, with
``rec_valid`` high on all four and ``rec_first`` on word 0. Between records
``rec_valid`` and ``rec_first`` are low and ``rec_data`` is zero. Reserved
bits are zero.

.. list-table:: Record words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - event number (accepted events since core reset, first is 0, wraps)
   * - 0
     - 26:16
     - npix, accepted pixels
   * - 0
     - 37:27
     - saturated pixels among all 1,024 (0 in the base revision, section 12)
   * - 0
     - 41:38
     - flags: 0 empty, 1 no spread, 2 round, 3 clipped
   * - 0
     - 42
     - small, 1 when npix (bits 26:16) is 0, 1 or 2 (0 in release 1.1,
       section 13)
   * - 0
     - 47:43
     - reserved
   * - 0
     - 63:48
     - mean_time, 1/256 sample
   * - 1
     - 25:0
     - size Q
   * - 1
     - 31:26
     - reserved
   * - 1
     - 47:32
     - cog_x, 1/1,024 pitch
   * - 1
     - 63:48
     - cog_y, 1/1,024 pitch
   * - 2
     - 15:0
     - length, 1/1,024 pitch
   * - 2
     - 31:16
     - width, 1/1,024 pitch
   * - 2
     - 47:32
     - theta, signed, 2^-16 turn
   * - 2
     - 63:48
     - gradient, signed, 1/256 sample per pitch
   * - 3
     - 31:0
     - threshold word used by the event
   * - 3
     - 42:32
     - seeds in the image (before cleaning)
   * - 3
     - 47:43
     - reserved
   * - 3
     - 63:48
     - qmax, largest accepted charge

8 Event schedule
================

8.1 Acceptance
--------------

Cycle 0 of an event is the cycle in which its 3,072nd word is at the port
with ``smp_valid`` high. The event timer counts cycles from cycle 0 of the
last accepted event and saturates at 4,096. A core reset sets it to 4,096.
A completed event is accepted when the timer has reached 4,096 in its cycle
0, that is, when its last word comes at least 4,096 cycles after the last
word of the previous accepted event, or when no event has been accepted
since reset. An accepted event's bank becomes the processing bank and the
other bank is filled next. An early event is dropped and counted, and its
bank is filled again by the next event.

A word with ``smp_start`` high opens an event as its word 0. A word with
``smp_start`` high while an event is open abandons that event, counts a
framing error and opens a new event with this word. A word with
``smp_start`` low while no event is open is discarded and counted as a
stray word. ``smp_start`` and ``smp_data`` are ignored while ``smp_valid``
is low, and gaps between the words of an event are allowed.

8.2 Processing slots
--------------------

All units run at fixed cycles after cycle 0 of an accepted event, whatever
the image. The slots below are the package constants.

.. list-table:: Event schedule
   :header-rows: 1

   * - Cycles
     - Step
   * - 0 to 3
     - last word written, bank hand-over, threshold snapshot
   * - 4 to 1,119
     - window and neighbour sweep: 33 rows of 33 slots (1,089 cycles) and
       the pipeline; seed flags into the acceptance map
   * - 1,120 to 2,759
     - three cleaning passes of 512 table reads and their pipelines,
       moments during the third
   * - 2,760 to 4,079
     - parameter microprogram, record words assembled
   * - 4,095
     - record register loaded
   * - 4,096 to 4,099
     - record words 0 to 3 on the east port

The record register and its output counter are separate from the event
timer, so the record of one event leaves whole when the next event's cycle 0
falls on its cycles 4,096 to 4,099. The sweep reads 33 rows of 33 slots: slot
(R, C), R and C from 0 to 32, reads pixel (R, C) when both are below 32 and
gives the neighbour sum of pixel (R - 1, C - 1) when both are above 0. Row 32
and column 32 are the look-ahead and read as zero.

8.3 Clock gate windows
----------------------

Each sweep unit's clock gate is enabled from one cycle before the unit's
slot to the slot's end, and is disabled at all other times, including a core
reset and the cycles between events. The gate passes the rising edge that
ends each enabled cycle, so a gated clock has exactly as many rising edges
in an event as its gate has enabled cycles. The cleaning unit's slot begins
with the sweep, because the seed flags enter its acceptance map there. The
moment unit takes its pairs during the cleaning passes, so its slot is
theirs.

The enabled cycles of each gate, counted from cycle 0 of the event, are
listed below.

.. list-table:: Clock gate windows
   :header-rows: 1

   * - Gate
     - Unit
     - Enabled cycles
     - Rising edges an event
   * - ``u_cg_window_sum``
     - ipe_window_sum
     - 3 to 1,119
     - 1,117
   * - ``u_cg_neighbor_sum``
     - ipe_neighbor_sum
     - 3 to 1,119
     - 1,117
   * - ``u_cg_cleaning``
     - ipe_cleaning
     - 3 to 2,759
     - 2,757
   * - ``u_cg_moments``
     - ipe_moments
     - 1,119 to 2,759
     - 1,641
   * - ``u_cg_parameters``
     - ipe_parameters
     - 2,759 to 4,079
     - 1,321

A core reset disables every gate at once, and the next enabled cycle is
cycle 3 of the next accepted event. With ``test_mode`` and ``scan_en``
high every gate is enabled whatever the schedule (section 9.1).

9 Clocks, resets and crossing
=============================

9.1 Clocks and modes
--------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - clk
     - 9.433 ns (106 MHz)
     - 40 ns
   * - hclk
     - 20.0 ns (50 MHz)
     - 40 ns

The clocks are asynchronous. The sign-off modes are ``func`` and ``shift``.
Every sweep unit (window and neighbour sums, cleaning and moments,
parameters) sits behind its own clock gate, a wrapper of sg13g2_slgcp_1.
With ``test_mode`` high every clock gate is enabled while ``scan_en`` is
high. Every flip-flop is a scan flip-flop, in eight chains: chains 0 to 6 on
``clk`` and chain 7 on ``hclk``. In shift mode the macro enables are held
off.

9.2 Resets
----------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
asserted asynchronously and released synchronously to their own clock by the
chip's reset controller, and their release is timed as an input of that
clock. Each domain leaves reset on the first edge of its clock after its
reset input rises, and its ports accept a transfer from that edge on. No
port accepts a transfer while the logic behind it is in reset. A reset of
one domain leaves the other running. The effect of each reset alone is given
in the interface specification, section 5.

9.3 Crossing
------------

One four-phase handshake joins the domains. The fabric holds the threshold
word stable in its bundle register while its request is high. The core
captures it on the synchronized request and returns a held status bundle
(the core counters and flags) with its acknowledge. Request and acknowledge
each pass a two-stage synchronizer. The loop runs continuously, so a written
threshold word reaches the core within 20 ``hclk`` cycles and is used from
the next event whose cycle 0 comes later. Both thresholds travel in one
word, so an event never uses a pair that software did not write.

The handshake recovers from a reset of either side at any point. The
fabric's acknowledge synchronizer resets to the busy state, so a new request
waits for a real acknowledge low. The crossing copies of both bundles are
loaded only on handshake edges. A proof of the crossing with both resets
free (tests/formal/) showed that these rules alone are not enough, and the
following ones complete them:

- Each bundle carries a valid flag. A bundle register changes only while
  its flag has been low for a whole cycle, and the receiving side uses a
  captured bundle one cycle after the capture and only if its flag was set.
  Otherwise a request left over from a reset could capture a word while it
  changes.
- The fabric starts a new request only after it has seen the acknowledge
  low in two successive cycles, since one low sample can be a metastable
  sample of a stale acknowledge.
- After taking an acknowledge, and after it sees the core leave reset, the
  fabric ignores its acknowledge synchronizer for two cycles, so that a
  sample from before can no longer be in it.
- The core raises its acknowledge only while it still sees the request.
  Without this rule and the previous one the two sides can stay one request
  apart and never commit a threshold word.

The delivery bound of 20 ``hclk`` cycles holds for the specified clocks,
which give two or three ``clk`` edges in every ``hclk`` cycle. With a slower
core clock delivery can take longer; the safety rules hold for any ratio.

The core keeps a flag, cleared by core reset and set by the first threshold
capture after it. While it is clear, the event snapshot takes the default
thresholds, so an event that arrives before the fabric leaves reset is
cleaned with the defaults.

A synchronized copy of the core's reset state tells the fabric when the core
is in reset. The status bundle's valid flag is cleared by core reset. From
the time that the interface specification, section 5.1, gives after a core
reset until the fabric takes a status bundle marked valid, the status
register shows the core in reset and the counters read zero, so a counter
never shows a value from before the latest core reset once that reset has
been seen.

10 Memories
===========

All macros come from the IHP SRAM library, behind one wrapper per size. The
BIST ports are tied off and ``A_DLY`` is tied high. Each wrapper registers the
read data at the macro pins, so data for an address presented in cycle n is
available from the wrapper in cycle n + 2.

.. list-table:: Memories
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Sample buffer
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 6
     - 784.48 x 336.46
     - two banks of three, address = pixel, macro k = word k
   * - Line buffer
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 6
     - 784.48 x 64.36
     - three row buffers of two macros, entry = column, 14P bits used
   * - Pixel table
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - 784.48 x 191.34
     - two pixels a word, bit mask per pixel

A line-buffer row entry holds the P own sums of one pixel, sum j in bits
14j+13 to 14j of the 128-bit entry (the low macro holds bits 63:0). Bits 127 to
14P are spare and written zero; bit 14P (bit 98 at P = 7) carries the
saturation flag in the saturation revision. Up to P = 9 a row entry fits two macros. At
P = 10 each row buffer needs a third macro and the floorplan is redone.

In every sweep slot the row buffer of the incoming row is written and the
two others are read, so each single-port macro does one access a cycle. Row
R of the sweep writes buffer R mod 3 and reads buffers (R - 1) mod 3 and
(R - 2) mod 3. Rows outside the image are replaced by zeros in the datapath
and never read from a buffer.

11 Floorplan and clocking
=========================

The outline is a 2:1 rectangle, long side east-west, sized so that the
standard cells at synthesis plus the macros fill 53% of the core. The macros
take 2.04 mm2. The outline is derived from the first synthesis and frozen at
RTL freeze; the figures stand in doc/floorplan.rst once measured.

The macros are placed in R0 or MX only, so their Metal4 supply pins stay
vertical, in three columns across the west-east flow, one column for each
sample word. From the north edge down, column k holds the bank 0 and bank 1
macros of word k facing a shared channel A, the two macros of row buffer k
facing a channel B, and a bottom band. In column 2 the bottom band holds the
pixel table, flush with the south edge. The east end of the core holds the
cleaning, moment and parameter units, the record register and the AHB slave.
The sample pins enter the west edge at the mouth of the channels A, the
record pins leave the east edge, the AHB pins sit on the north edge above the
east region and the scan pins on the south edge below it.

The block grid uses Metal5 (horizontal) and TopMetal1 (vertical); the
TopMetal1 stripes are the supply pins that the chip's TopMetal2 straps
cross. Signals route on Metal2 to Metal5. The static IR-drop limit of 2% a
rail is the block's own share.

The macro clock pins are planned to receive the clock about 1.0 ns ahead of
the registers at the slow corner and at least 0.35 ns ahead at the fast
corner, which covers the 1.1 ns input hold of the macros and widens the read
paths (about 7.4 ns access for the 1024x64 at the slow corner).

From release 1.1 the base layers also carry 11 groups of spare cells, 330
logic cells and scan flip-flops with 88 tie cells, beside the units that
they serve, and every clock leaf keeps a free load, so that a later fix can
be made in the metal layers alone (floorplan, section 8). The spares serve
such changes only. They are not part of the function of release 1.1, and no
cell count of this specification includes them. Release 1.2 takes a few of
them into the function (section 13).

12 Saturation revision
======================

The saturation rule ships as a second revision on the frozen base layout. A
pixel with any of its 16 samples at +2,047 is saturated. Its charge is
clamped to 65,535, it cannot seed, and its boundary-candidate flag is
computed from the clamped charge, so it may still join as a boundary pixel.
It sets pixel-table bit 30, and record word 0 bits 37:27 count the saturated
pixels among all 1,024 pixels of the image, accepted or not (0 to 1,024).
The base revision carries the spare bits and fields on real wires and
registers, and keeps free sites beside the sample macros' read pins of
columns 0 and 2.

The revision is built as a patch of the RTL and an ECO on the routed base.
Its logic is placed as follows:

- Samples 0 to 2 (word 0) and 13 to 15 (word 2) enter no window at P = 7.
  The wrappers of the column 0 and column 2 sample macros compare them with
  +2,047 at the macro pins and register one flag a macro beside the read
  capture, so the 72 uncaptured read-data bits need no register. The flag
  of the bank being swept is taken.
- Samples 3 to 12 are compared in the window-sum unit's sample registers.
  Both flags are joined into one pixel flag that travels with the pixel's
  own sums and is written to line-buffer bit 98, from where the base's flag
  path carries it to pixel-table bit 30.
- The seed flag is masked and the boundary-candidate flag forced for a
  saturated pixel, and its charge is clamped to 65,535 at the pixel-table
  write, which meets every boundary threshold.
- The count is an 11-bit register on the core clock beside the record
  register. It is cleared at the sweep start and counts pixel-table writes
  with bit 30 set, qualified by the neighbour-sum clock enable as the
  table's write port is, since the write flag comes from that gated clock.

The count sits at the top level rather than in the neighbour-sum unit
because the clock leaves beside the parameter unit had five free loads, and
a count beside the table write would have needed eleven long wires to the
record. The plan also kept clock-leaf fanout beside the read pins. The base
layout did not: no leaf within 50 um of those pins had a free load, so the
four wrapper flags join leaves about 290 um away and their wires are
buffered.

13 Small-image revision
=======================

Release 1.2 of the base revision adds the small-image flag to the record.
Word 0 bit 42 is 1 when npix, the count of accepted pixels in word 0 bits
26:16 of the same record, is 0, 1 or 2, and 0 when it is 3 or more. Both
fields come from the same held count, so they always agree. The flag
follows npix alone, whatever the image class. Accepted pixels of charge 0
count, so an Empty image with npix 1,024 has the flag clear, and so does a
No spread image of three pixels of which one is charged. A trigger that
must drop every record without an ellipse therefore also tests flag bits
38 (empty) and 39 (no spread).

The other fields, the event schedule, the latency of exactly 4,096 cycles,
the ports and the registers are those of release 1.1, and word 0 bits 47:43
stay reserved and zero. The record does not tell the releases apart.
Release 1.1 sends bit 42 as 0 in every record.

Release 1.2 is built on the base layers of release 1.1 by a change of the
metal and via layers below Metal5 alone. The comparison with 3 is made from
spare cells of the parameter unit's group (section 11). Its result is ORed
into the data input of record register bit 42 in the load cycle (cycle
4,095), where release 1.1 loads 0. In the three shift cycles that follow,
bit 42 of words 1 to 3 passes through that register unchanged. No cell is
added, moved or resized.

The saturation revision (section 12) includes the change and carries the
flag as well. Its flag follows its own npix, which can differ from the base
revision's because a saturated pixel cannot seed. Since that revision
changes every mask, the spare cells that release 1.2 took stand beside the
record and event registers in its layout, with the same logic.

14 Unit partition
=================

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Function
   * - ipe
     - top level: ports, macros and their wrappers, clock gates, record
       register and output counter
   * - ipe_pkg
     - parameters and schedule constants
   * - ipe_sample_writer
     - framing, word counters, sample macro writes
   * - ipe_sequencer
     - event timer, acceptance, bank select, threshold snapshot, unit
       starts, clock gate enables, record release
   * - ipe_window_sum
     - sample reads, own sums at P positions
   * - ipe_neighbor_sum
     - line buffers, neighbour sums, peak, charge, time, flags, pixel-table
       writes, seed stream
   * - ipe_cleaning
     - acceptance map, three passes over the pixel table
   * - ipe_moments
     - moment sums, npix, qmax
   * - ipe_parameters
     - rotation engine, square root, microprogram, record words
   * - ipe_ahb_regs
     - AHB-Lite slave and registers
   * - ipe_handshake_fabric, ipe_handshake_core
     - the two halves of the crossing
   * - ipe_sync
     - two-stage synchronizer
   * - ipe_clock_gate
     - sg13g2_slgcp_1 wrapper
   * - ipe_sram_1024x64, ipe_sram_64x64, ipe_sram_512x64
     - macro wrappers with read capture registers
