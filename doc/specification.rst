Jabuticaba EPU specification
============================

The Jabuticaba EPU is the echo processor of an FMCW tank-level radar. It
captures 16-bit ADC samples, 4,096 per chirp, averages 1 to 64 chirps, windows
the average, runs a 4,096-point real FFT, turns the spectrum into a
log-magnitude echo curve less a stored false-echo map, picks the echo and
tracks its distance and rate from the phase of its bin. The curve is streamed
to the host MCU, and the result record is read over the register ring.

The chip is built in IHP SG13G2 with 76 pads, 12 SRAM macros and about 32,000
standard cells. The core runs at 100 MHz. Ports, registers and the ring and
stream formats are given in the interface specification (``interface.rst``).
This document gives the processing, its arithmetic, the clocks and resets and
the floorplan. The reference model (``model/epu_model.py``) follows it bit for
bit.

Measurement pass
----------------

A measurement is the sum of N consecutive chirps (N = ``SETUP.CHIRPS`` + 1,
1 to 64). When the last sample of the last chirp has been accumulated, one
pass turns the sum into a result while the first chirp of the next
measurement is captured.

=============  ================  ==============================================  ===============
Step           Unit              Work                                            Core cycles
=============  ================  ==============================================  ===============
Capture        adc_capture,      framing after chirp_trig on adc_clk, 8-word     with the chirp
               sample_fifo       Gray-pointer FIFO into core_clk
Accumulate     accumulator       first chirp writes, later chirps read, add,     with the chirp
                                 write
Load           window_load       four window multiplies a cycle, writes FFT      1,024 + fill
                                 pair 0
FFT            fft_engine        11 radix-2 passes, one butterfly a cycle,       11 x (1,024 +
                                 block floating point                            drain)
Split and log  spectrum_post     split step, log magnitude, map, CURVE write     4,096 + fill
Select         echo_select       threshold, first or largest echo,               about 20
                                 interpolation
Track          phase_tracker     CORDIC phase, phase step, alpha-beta update     about 30
Report         sequencer, regs   result record, irq, echo stream start           record 1, irq 3
=============  ================  ==============================================  ===============

The pass takes about 16,700 cycles against the limit of 20,000, so every chirp
gets a result with no averaging (a chirp at 20 MS/s lasts 20,480 core
cycles). The split step spends two cycles a bin, because a bin and its partner
can lie in one bank; this keeps its schedule fixed and still leaves 3,300
cycles of margin.

Number formats
~~~~~~~~~~~~~~

W is the FFT data width (``FFT_WIDTH``, 20, chosen at the first synthesis). All shifts written ``>>>`` are
arithmetic and round toward minus infinity. Every sum below is exact (no
wrap) unless a width is given.

=====================  ==================================================
Quantity               Format
=====================  ==================================================
ADC sample x           16-bit two's complement
ACC word S[n]          32-bit two's complement (at most 22 bits used)
Window w[n]            16-bit unsigned, w / 65536
Twiddle C[m], S[m]     16-bit unsigned, value / 65536
FFT point              W-bit two's complement real and imaginary parts
Curve L, M, MAP        16-bit unsigned, 1/256 of log2 of power
Phase                  16-bit, 1/65536 of a turn
Peak position P        20-bit unsigned, 1/256 of a bin
Distance D             32-bit unsigned, 1/65536 of a bin
Rate V                 32-bit two's complement, 1/65536 of a bin a measurement
=====================  ==================================================

One curve unit is 10 log10(2) / 256 = 0.01176 dB.

Accumulate
~~~~~~~~~~

Sample n (0 to 4095) of chirp c of a measurement is added into
S[n] = sum of x_c[n]. The first chirp writes S[n] = x_0[n] (sign-extended),
so no clear is needed. S[n] is kept in ACC bank n mod 4 at address n / 4.

Load
~~~~

The FFT input is the complex sequence z[i] = x[2i] + j x[2i+1], i = 0 to
2047, of windowed sums. The window is symmetric, w[n] = w[4095 - n], so only
w[0] to w[2047] are stored: WIN word k holds w[2k] in bits 15:0 and w[2k+1] in
bits 31:16.

Load cycle k (0 to 1023) reads S[2k], S[2k+1], S[4094-2k] and S[4095-2k] (one
from each ACC bank) and WIN word k, and writes two points::

    z[k].re      = (S[2k]      * w[2k])   >>> (38 - W)
    z[k].im      = (S[2k+1]    * w[2k+1]) >>> (38 - W)
    z[2047-k].re = (S[4094-2k] * w[2k+1]) >>> (38 - W)
    z[2047-k].im = (S[4095-2k] * w[2k])   >>> (38 - W)

Products are 38-bit signed. Load also records the block shift of its output
for the first FFT pass (see block floating point below).

FFT
~~~

The FFT is a 2,048-point radix-2 decimation-in-frequency transform with
natural-order input and bit-reversed output, computed in place between two
pairs of banks. Pair 0 is banks 0 and 1, pair 1 is banks 2 and 3. Point i
(11 bits) of a pair lies in bank parity(i) of that pair (the XOR of the bits
of i) at address i >> 1. Load writes pair 0. Pass p (1 to 11) reads pair
(p - 1) mod 2 and writes the other pair, so pass 11 leaves its result in
pair 1.

Pass p works on span h = 2^s with s = 11 - p. Butterfly b (0 to 1023) takes
points i and i + h, where i = ((b >> s) << (s + 1)) | (b & (h - 1)), and the
twiddle exponent e = (b & (h - 1)) << (10 - s)::

    a' = a >>> sh_p,   b' = b >>> sh_p          (real and imaginary parts)
    top    = a' + b'
    d      = a' - b'
    bottom.re = (d.re * c + d.im * s) >>> 16
    bottom.im = (d.im * c - d.re * s) >>> 16

top is written to point i and bottom to point i + h. (c, s) is
(cos, sin) of 2 pi t / 4096 with t = 2e, taken from the twiddle table as
given under Twiddles. The order of butterflies within a pass does not change
the result.

Block floating point. The shift sh_p of pass p (0, 1 or 2) is set by the
largest output of the step before it (Load for p = 1, pass p - 1 otherwise).
For a W-bit value v, big2(v) is true when bits W-1 and W-2 differ, and big3(v)
when bits W-1, W-2 and W-3 are not all equal. sh_p is 2 if big2 holds for any
real or imaginary part of that step's 2,048 outputs, else 1 if big3 holds for
any, else 0. Every pass input then lies in [-2^(W-3), 2^(W-3)), so no
butterfly output overflows. The block exponent is E = sh_1 + ... + sh_11.
The output of pass 11 is not shifted.

After pass 11, the point at storage index i of pair 1 is Z[br(i)], where br
reverses the 11 bits.

Twiddles
~~~~~~~~

TWID word m (0 to 1023) holds C[m] in bits 15:0 and S[m] in bits 31:16, with
C[m] = min(65535, round(65536 cos(2 pi m / 4096))) and
S[m] = min(65535, round(65536 sin(2 pi m / 4096))). The host loads this table, and the
hardware uses what it holds. For t in 0 to 2047, q = t >> 10 and
m = t & 1023 give the 17-bit signed pair::

    q = 0:  c = C[m],   s = S[m]
    q = 1:  c = -S[m],  s = C[m]

Split step and log magnitude
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bins k = 0 to 2047 are computed in natural order. With k' = (2048 - k) mod
2048 and (c, s) the twiddle pair for t = k::

    Fe.re = Z[k].re + Z[k'].re       Fe.im = Z[k].im - Z[k'].im
    Fo.re = Z[k].re - Z[k'].re       Fo.im = Z[k].im + Z[k'].im
    t.re  = (c * Fo.im - s * Fo.re) >>> 16
    t.im  = (c * Fo.re + s * Fo.im) >>> 16
    X.re  = (Fe.re + t.re) >>> 1
    X.im  = (Fe.im - t.im) >>> 1

X is the real FFT bin of the windowed input scaled by 2^-E. The power
P2 = X.re^2 + X.im^2 is exact. Its log is::

    P2 = 0:  Lraw = 0
    else:    p  = position of the leading one of P2
             f8 = the 8 bits below the leading one (zeros below bit 0)
             Lraw = 256 p + f8 + CORR[f8 >> 4]

    CORR = 3, 9, 14, 17, 20, 21, 22, 22, 21, 20, 18, 16, 13, 10, 6, 2

CORR[j] is round(256 log2(1 + (j + 0.5)/16) - 256 (j + 0.5)/16). The curve of
the average is then::

    L = clamp(Lraw + 512 E - 512 (W - 22) - LOGN[N], 0, 65535)
    LOGN[N] = round(512 log2 N)

The rounding of Load and the FFT adds a floor that does not scale with N.
At W = 20 and N = 1 the bias of rounding toward minus infinity raises it to
about L = 6,800 in bin 0, where the bias of the Load shift alone sums to
about -2,048 in X[0].re before the block shifts (L = 6,659), and to about
6,000 in the other bins. A bin 4,900 units (58 dB) above the floor moves by
less than one unit, so a scene measured with any N gives the same curve
within the rounding of the log step and LOGN in the bins above L = 11,700.
Weaker bins depend on N.

The mapped curve is M = max(0, L - MAP[k]) when ``CTRL.MAP_EN``
is set, else M = L. MAP word j holds the bins 2j (bits 15:0) and 2j + 1
(bits 31:16), and CURVE word j holds M[2j] and M[2j+1] the same way.

Echo selection
~~~~~~~~~~~~~~

Selection works on M. Bin k is a candidate when M[k] >= THRESHOLD,
M[k] >= M[k-1] and M[k] > M[k+1], with M[-1] = M[2048] = 0. In first-echo
mode (``CTRL.LARGEST`` = 0) the echo is the candidate of lowest k. In
largest-echo mode it is the candidate of largest M, the lowest k on a tie.
With no candidate the measurement has no echo.

The peak is interpolated on the unmapped curve L, because the map bends a
peak that sits on the flank of a stored false echo. With a = L[k-1],
b = L[k] and c = L[k+1]::

    if 0 < k < 2047 and b >= a and b >= c and (b > a or b > c):
        num   = c - a
        den   = 2b - a - c                          (den > 0, |num| <= den)
        delta = sign(num) * floor(128 |num| / den)  (-128 to 128)
    else:
        delta = 0
    P = 256 k + delta

The condition keeps the offset within half a bin and the divisor above zero.
On the flank of a false echo, where b is not the local maximum of L, the
offset is zero.

Phase tracker
~~~~~~~~~~~~~

The phase of the chosen bin is found by CORDIC in vectoring mode on
(x, y) = (X.re, X.im), in 14 iterations::

    phi = 0
    if x < 0:  x, y, phi = -x, -y, 32768
    for i in 0 .. 13:
        if y >= 0:  x, y, phi = x + (y >>> i), y - (x >>> i), phi + A[i]
        else:       x, y, phi = x - (y >>> i), y + (x >>> i), phi - A[i]
    phi = phi mod 65536

    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

A[i] is round(65536 atan(2^-i) / (2 pi)). The symmetric window turns the
phase of bin k by -pi k 4095/4096, so the phase is referred to the window
centre by phi_c = (phi + 32760 k) mod 65536. Without this the phase step
jumps by about pi whenever the chosen bin changes by one.

The tracker keeps D, V, the phase-integrated distance U, the last bin
k_prev, the last phase phi_prev and a flag that says they are valid. U is
the distance that the phase steps alone give since the last seed, and the
alpha-beta filter follows it, so a target moving at a steady rate is
tracked with no lasting lag. For a measurement with an echo::

    if not valid or |k - k_prev| > 1:           (seed)
        D = U = 256 P,  V = 0,  dphi = 0
    else:
        dphi = (phi_c - phi_prev) as a 16-bit signed value
        dd   = (dphi * PHASE_SCALE) >>> 16
        U    = (U + dd) mod 2^32
        r    = clamp((U - D - V) as a 32-bit signed value, -32768, 32767)
        D    = (D + V + ((ALPHA * r) >>> 16)) mod 2^32
        V    = (V + ((BETA * r) >>> 16)) mod 2^32
    k_prev = k,  phi_prev = phi_c,  valid = 1

PHASE_SCALE is the bin shift per turn of phase, B / f0 in units of 1/65536
(B the sweep bandwidth, f0 the centre frequency). ALPHA and BETA are unsigned
gains in units of 1/65536. A measurement with no echo leaves D, V and U as
they are and clears the flag, so the next echo seeds. Its record has ECHO
and SEEDED clear and still gives E.

The recurrence (phase-step wrap, 16x16 gain multiply, state add) takes
exactly two core cycles an update with no multicycle exception. Cycle one
ends with the gain products reduced to carry-save form in registers, and
cycle two merges them with the state in one 3:2 stage and one adder. The
phase step, dd, U and r are formed in the cycles before, from registered
values.

Hazards and their rules
~~~~~~~~~~~~~~~~~~~~~~~

- A pass step starts only once the previous step's last write has reached the
  banks. The sequencer waits for each unit's done pulse, which comes after
  its last write.
- After a measurement completes, the accumulator takes no word of the next
  chirp from the FIFO until Load's first read has been issued, because Load's
  first cycle reads address 0 of every ACC bank, which the next chirp's first
  write would change. From its second cycle on Load stays ahead (four samples
  a cycle against one every five cycles). Ports A and B of an ACC macro never
  address one word in one cycle; an assertion in the ACC wrapper checks it.
- The setup (N, threshold, mode, map enable, phase scale and gains) is
  latched at each measurement's first sample, and that copy is handed to the
  pass when the measurement completes. A setup write during a pass therefore
  takes effect from the next measurement that starts after it.
- A table write (WIN, TWID or MAP) or table read while a pass runs is
  dropped, and ``STATUS.TABLE_BUSY`` is set. Clearing ``CTRL.ENABLE`` does
  not stop a chirp under way, which can still complete its measurement and
  start a pass. The host therefore writes CTRL with ENABLE clear and
  ``CTRL.CAP_RST`` set, clears CAP_RST in a second write, waits until
  ``STATUS.PASS_BUSY`` is clear, and only then loads a table.
- CURVE is written by the split step while the echo stream and the ring may
  read it. The pass write has priority, then the stream, then the ring. A
  ring read of a word that the pass is rewriting returns the old or the new
  word; the order is free.
- The echo stream of measurement m runs while pass m+1 starts. It ends about
  4,100 cycles after pass m, long before pass m+1 reaches its split step.

Throughput
~~~~~~~~~~

=======================  =============
Step                     Core cycles
=======================  =============
Start and Load           1,024 + 8
11 FFT passes            11 x (1,024 + 12)
Split, log, map          4,096 + 16
Select, track, report    about 60
Total                    about 16,600
=======================  =============

``FIGURE measurement_cycles N`` in the testbench is the longest time seen
from the last accumulated sample (the last ADC sample of the measurement at
the pins) to the result record (irq), in core cycles. The limit is 20,000.

Clocks
------

=========  ===============================  ==============  =========================
Clock      Source                           Period          Registers
=========  ===============================  ==============  =========================
core_clk   pad at the south-west corner     10 ns (func),   processing, memories,
                                            50 ns (shift)   registers
adc_clk    west pad, with the ADC data      50 ns           ADC input, framing, FIFO
                                                            write side
ring_clk   north pad                        40 ns           ring serial port
echo_div   core_clk divided by two in the   20 ns           echo output registers
           clock wrapper
echo_clk   generated on the echo_clk port   20 ns           forwarded to the host
           by a falling-edge core_clk
           register
=========  ===============================  ==============  =========================

The three pad clocks are asynchronous to each other. echo_div and echo_clk
are synchronous to core_clk. echo_clk rises 5 ns before each data change at
the pads, so the host's rising-edge capture falls 15 ns into the 20 ns data
window.

Crossings:

- The sample FIFO: 8 words of 17 bits (start-of-chirp bit and sample), Gray
  pointers through two-flop synchronisers, data words qualified by them.
- The ring: a toggle handshake per 32-bit word between ring_clk and core_clk,
  with the word held stable until it is acknowledged.
- Single-bit status and soft-reset requests through two-flop synchronisers.

Resets
------

rst_n resets the whole chip. It asserts at once and is released by a
two-flop synchroniser in each domain. It must be held low for at least 200 ns
(four cycles of adc_clk, the slowest clock); every pipeline and handshake is
cleared by its asynchronous assertion, and the release needs two cycles of
each domain's clock. rst_n does not clear the SRAMs. Because rst_n can assert
within a macro's setup window, the tables must be loaded again after rst_n.

The ring can also reset one domain's logic alone, through two bits of CTRL.
Each is held as long as the bit is set, so its shortest length is one ring
frame (48 ring_clk cycles, 1.92 us), far more than the synchronisers need.

=============  =====================================================  =========================
Reset          Clears                                                 Keeps
=============  =====================================================  =========================
rst_n          every register of every domain                         SRAM contents (not valid)
CTRL.PROC_RST  sequencer, accumulator, Load, FFT, split, selection,   register file, result
               tracker state, echo stream, both FIFO halves           record, status, tables,
                                                                      ring handshake
CTRL.CAP_RST   ADC framing, both FIFO halves, the measurement being   everything on core_clk
               accumulated (a pass already running finishes)          but the accumulator count
ring_sel low   the ring port's frame state (at the next ring_clk      all else
               edge)
=============  =====================================================  =========================

The soft resets are synchronous clears in the core domain. Registers that
drive SRAM pins are cleared synchronously, so the tables survive both soft
resets. Either soft reset clears both FIFO halves: the write half through a
synchroniser into adc_clk, and the core takes no word until both halves have
been released. A capture reset also aborts the measurement being
accumulated, so the next start-of-chirp word begins a new measurement and
writes instead of adding.

No port accepts a transfer while the logic behind it is in reset. A ring
transfer that reaches processing logic held in its soft reset (a table
access) completes on the ring without effect and sets ``STATUS.RESET_DROP``.
Register accesses always complete, so CTRL can release the reset. The core
half of the ring handshake is reset by rst_n only, so no word is executed
twice when a soft reset ends.

Modes
-----

======  ===============================  ========================  ==============
Mode    Clocks                           Held by case analysis     Purpose
======  ===============================  ========================  ==============
func    all five                         test_mode 0, scan_en 0    the function
shift   core_clk at 50 ns on every       test_mode 1               scan shift and
        register                                                   capture
======  ===============================  ========================  ==============

In test mode the clock wrapper puts the adc_clk, ring_clk and echo_div
registers on core_clk, the reset synchronisers are bypassed, and the clock
gates open on scan_en. Four scan chains run from scan_in[3:0] to
scan_out[3:0].

Floorplan
---------

The die is square, 3,259 um on a side, with the seal ring, the pad ring and
a core of 2,468.6 x 2,472.1 um whose lower left corner lies 393.1 um in
from the die edge. From the die edge we keep 70 um for the seal ring, 70 um
for the bond pads outside the pad cells, 180 um of pad cells and 70 um for
the pad links and the two core rings. The core is sized for 53%
utilization (standard cells at their scan twins' area plus macros, over the
core): 0.56 mm2 of cells and 2.67 mm2 of macros give 6.10 mm2. The macro
rows need 2.42 mm of core width, which this core leaves.

Each of the 54 signal pads and 22 supply pads has a 70 x 70 um bond pad on
the outer edge of its pad cell. We use the open flow platform's
bondpad_70x70 (its LEF and layout, read where the platform is installed),
which is the bond pad that the IHP I/O cells are drawn for. Its opening
abuts the pad cell, so rule Pad.fR, which wants 7 um of exit metal beyond
the opening, is broken at every pad by the I/O cell's own short exit. The
sign-off command knows this pairing and does not count those markers. A
bond pad of our own with the exit metal drawn would have needed its own
layout and netlist for LVS, and would have moved the opening 7 um off the
pad cell.

=====  ============================================  ===========  ===============
Row    Macros, west to east                          Orientation  Pins face
=====  ============================================  ===========  ===============
3      u_bank0, u_bank2, u_twid                      R0           down, north band
2      u_bank1, u_bank3, u_map                       MX           up, north band
1      u_acc0, u_acc1, u_win                         R0           down, south band
0      u_acc2, u_acc3, u_curve                       MX           up, south band
=====  ============================================  ===========  ===============

Rows 2 and 3 face the north logic band, which holds the butterfly, the FFT
control, the split and log step, the selection and the tracker, so the
butterfly reaches all four banks and TWID. Rows 0 and 1 face the south
band, with the ADC capture at its west end, the accumulator, and the echo
stream at its east end beside CURVE and the east pads. A spine about 150 um
wide runs north-south through rows 0 to 2 east of bank1 and acc0, and
80 um channels run along the west and east core edges for the pad wiring.
Every macro keeps a 20 um halo. The ring logic sits in the north-east
gap of row 3.

Metal1 to Metal4 are blocked over the macros and Metal5 runs east-west, so
north-south signals pass only through the spine and the gaps. Signals are
routed on Metal2 to Metal5, with Metal1 for pin access only.

=====  ==============================================================  =====
Side   Pads                                                            Count
=====  ==============================================================  =====
West   adc_clk, adc_data[15:0], one VDD and VSS pair in the middle,    21
       IOVDD, IOVSS
East   echo_clk, echo_data[15:0], echo_valid, one VDD and VSS pair     24
       in the middle, two IOVDD, two IOVSS
North  ring_clk, ring_sel, ring_in, ring_out, chirp_trig, irq,         13
       fault, two VDD and VSS pairs, IOVDD, IOVSS
South  core_clk at the west end, rst_n, test_mode, scan_en,            18
       scan_in[3:0], scan_out[3:0], two VDD and VSS pairs, IOVDD,
       IOVSS
=====  ==============================================================  =====

Power grid
----------

Core supply enters at the six VDD and six VSS pads, whose links join two
core rings (VDD outer, VSS inner; TopMetal1 on the west and east sides,
TopMetal2 on the north and south, 20 um wide and 6 um apart). Each link is
drawn as fingers of about 22 um, 6 um apart, because the kit asks for
slits in metal over 30 um wide (Slt.c). TopMetal2
straps run east-west over the whole core (10 um at a 100.8 um pitch) and
TopMetal1 straps north-south (2.2 um at a 98.4 um pitch). In the logic
bands the Metal1 rails are fed from the TopMetal1 straps by via stacks at
every crossing, because Metal5 and Metal1 both run east-west. Over the
macros, Metal5 straps (2 um) cross the macros' Metal4 supply stripes and
join TopMetal1.

The budget is derived from the peak workload's power of about 120 mW
(100 mA at 1.2 V). The drop limit of 2% at 1.25 times that power is 1.6%
(19.2 mV) at the workload's power, since static drop scales with current.
Current density at 1.25 times the load must stay under 70% of the
technology LEF's DC limits.

The table gives each limit and the current it allows at the workload's own
load (70% of the limit, divided by 1.25).

=============  ==============  ======================
Layer or via   DC limit        Allowed at 1 x load
=============  ==============  ======================
Metal1         1 mA/um         0.56 mA/um
Metal2-Metal5  2 mA/um         1.12 mA/um
Via1-Via4      0.4 mA a cut    0.22 mA a cut
TopVia1        1.4 mA a cut    0.78 mA a cut
TopMetal1      15 mA/um        8.4 mA/um
TopMetal2      16 mA/um        8.96 mA/um
=============  ==============  ======================

Wide TopMetal2 lines (over 5 um) keep 5 um apart wherever they run side by
side for over 50 um (the kit's TM2.bR), rings and straps included.

Clock tree
----------

core_clk has its own trunk from the south-west pad to a root at the spine
between the bands, with fishbone spines along the north and south bands and
the tree builder below the taps. The budget at the slow corner is 0.3 ns in
the pad, 1.0 ns on the trunk, 0.6 ns on the spines and 0.9 ns below, about
2.8 ns against the limit of 3.5 ns, with skew under 0.3 ns against the
limit of 0.6 ns. SRAM clock pins are no later than the registers that
capture their read data. adc_clk, ring_clk and echo_div have small local
trees beside their pads. Every clock net has a fanout of 8 at most.

Timing budgets
--------------

=========================  ========================================================
Path                       Budget
=========================  ========================================================
SRAM read                  7.4 ns access (7.7 ns for ACC) + 5% derate + setup +
                           0.3 ns leaves 1.4 to 1.6 ns for wire and skew
adc_data, chirp_trig       22 ns max and 2 ns min input delay against adc_clk
ring_in, ring_sel          18 ns max and 0 ns min against ring_clk
ring_out                   valid 12 ns after ring_clk (28 ns output delay)
echo_data, echo_valid      9 ns max and 0 ns min against echo_clk at its pin
rst_n, irq, fault          asynchronous, bounded by set_max_delay of 10 ns
shift mode, every port     input 5 to 20 ns, output 20 ns, against core_clk at 50 ns
=========================  ========================================================

echo_clk rises 5 ns before each data change, so the host's capture falls
15 ns into the window. With the output pads at about 4.8 ns into 10 pF on
both the clock and the data, about 6 ns of setup and 5 ns of hold remain,
less the skew between the pads.
