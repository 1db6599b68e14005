.. ===========================================================================
.. spec.rst : specification of the chip equalizer
.. ===========================================================================

################################
ceq Chip Equalizer Specification
################################

1 Design
========

The ceq block is the chip-level MMSE equalizer of a dual-cell HSDPA handset
modem. It receives two antennas on each of two carriers at two samples per chip
(3.84 Mcps), filters each carrier with 64 complex taps (a 16-chip span, two
antennas and two phases) and passes the equalized chips to the HS-DSCH
despreader. The weights are computed inside the block. A pilot despreader
estimates each carrier's channel vector and block-Toeplitz covariance over a
slot, and a conjugate-gradient solver turns them into the weight set that is
used from the second slot boundary after those pilots.

The block is one flat level, ``ceq``, in IHP SG13G2 at 155 MHz. Its
multiply-accumulate resource is a row of ``LANES`` complex lanes with an adder
tree, shared by the filter, the covariance estimate and the solver in a 40-cycle
chip frame. The block holds 21 single-port SRAMs. No partition is hardened,
because the fixed latency leaves no register stage for a partition boundary. The
requirements estimate 108,000 cells, and trial synthesis of the present RTL
gives 170,000 to 193,000 (section 9.1).

Samples enter on the west edge and are written to all sample banks. Each lane
pair reads only the sample and coefficient banks beside it, so no crossbar spans
the die. The lane products meet in the adder tree, whose root is placed at the
inner corner of the L together with the chip accumulators and the output FIFOs,
and the chips leave across the notch's inner edges to the abutting despreader.
The estimator and the solver are placed in the east of the long leg beside the
covariance, channel and solver banks.

The ports, registers and their behaviour are specified in the ceq Chip
Equalizer Interface document. This specification gives the function, the
derivation of the sizes and margins, the physical plan and the test structures.

1.1 Parameters
--------------

The sizes below follow from ``LANES``. The block is built and tested at
``LANES`` = 14. Every even value from 6 to 16 elaborates with no net driven
twice, and the slot timeline is also tested at 6, 8, 10 and 12 lanes.

================  ============================================================  =================
Name              Definition                                                    Value at 14 lanes
================  ============================================================  =================
``LANES``         complex lanes, even, 6 to 16                                  14
``PAIRS``         ``LANES`` / 2, one sample bank and one coefficient bank each  7
``WIN``           ceil(32 / ``PAIRS``), cycles of one carrier's filter window   5
``SOLVE_PAIR``    lane pair that serves the solver                              2
``FRAME_CYCLES``  clk cycles reserved for one chip frame                        40
``D``             decision delay of the filter output in chips                  8
================  ============================================================  =================

1.2 Units
---------

Each unit is one module in one file. SRAMs, clock gates and synchronizers are
used only through their wrappers. The units are listed below.

====================  =================================================================================
Unit                  Function
====================  =================================================================================
``ceq_in``            input register, alignment, chip and slot counters, spacing check
``ceq_sched``         chip frame, bank and lane control, weight-set control, coefficient window service
``ceq_lane``          complex 16-bit by 12-bit multiplier in two stages, eight local accumulators
``ceq_tree``          complex adder tree over the lanes in two register stages
``ceq_out``           chip accumulators, rounding, saturation, one 8-entry FIFO per carrier
``ceq_est``           pilot despreader, scrambling-code generators, covariance sums, slot buffers
``ceq_solve``         conjugate-gradient control, scaling, dot products, vector updates, serial divider
``ceq_regs``          AHB-Lite slave in hclk and its crossings to clk
``ceq_mbist``         March C- controller and bank clear in clk
``ceq_mbist_collar``  BIST comparison and fail bit of one SRAM
``ceq_tapdr``         MBIST user data register in tck
``ceq_sram``          SRAM wrapper with registered read data and the BIST access assertion
``ceq_sync``          two-stage synchronizer
``ceq_rst_sync``      reset synchronizer with asynchronous assertion
``ceq_clkgate``       clock gate wrapper around sg13g2_slgcp_1
====================  =================================================================================

2 Signal processing
===================

2.1 Numbering
-------------

A sample time tau = 2m + p belongs to chip m and phase p, where p = 0 is the
first (even) sample of the chip. A radio frame holds 38,400 chips in 15 slots
of 2,560 chips. ``smp_sof`` marks the even sample of chip 0 of a radio frame.
Within a chip, stream u = 2p + a names phase p and antenna a, so that s_u[n] =
s_a(2n + p) is the 4-vector of chip n. Sample components are 12-bit and weight
components 16-bit two's complement.

2.2 Filter
----------

Both carriers are filtered alike. For carrier c and chip n:

::

   y_c[n] = sum over t = 0..31 and a = 0..1 of  w(c,t,a) * s(c,a)(2n + 1 - t)

The product is a plain complex product without a conjugate, and the sum is kept
exact. Each component of the chip output is

::

   chp = sat12( (y + 2^(sh-1)) >>> sh )

where sh is the active set's 5-bit shift for the carrier (0 to 31, with no
rounding term when sh = 0) and sat12 limits the result to [-2048, 2047].
y_c[n] is the estimate of transmitted chip n - D. ``chpN_sof`` is set on the
chip with n mod 38,400 = D, which is the estimate of chip 0 of a radio frame.

2.3 Channel estimate
--------------------

The despreader generates each carrier's downlink scrambling code as in the 3GPP
specification "Spreading and modulation (FDD)", section 5.2.2. The x sequence
starts from register ``SCRAMn`` (bit k holds x(k)) and the y sequence from all
ones. With all sums modulo 2:

::

   x(i+18) = x(i+7) + x(i)
   y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i)
   zI(i)   = x(i) + y(i)
   zQ(i)   = x(i+4) + x(i+6) + x(i+15)
           + y(i+5) + y(i+6) + y(i+8) + y(i+9) + y(i+10)
           + y(i+11) + y(i+12) + y(i+13) + y(i+14) + y(i+15)
   c(i)    = (1 - 2 zI(i)) + j (1 - 2 zQ(i))
   g(i)    = (1 - j) conj(c(i)) / 2

The index i is the chip in the radio frame (0 to 38,399), and both generators
restart at i = 0. They run 8 chips ahead of the samples, so the x state is read
from ``SCRAMn`` at alignment and at each restart, 8 chips before the end of a
radio frame. g(i) is one of 1, -1, j and -j, so the despreader needs only
add and subtract units. For tap k = 0..15 and stream u, the channel vector of a
slot is

::

   h(k,u) = sum over the slot's chips m of  s_u[m] * g(m + k - D)    (index mod 38,400)

The sums are exact integers of at most 2,560 x 2,048 < 2^23 per component, so
24 bits hold them without saturation. They are kept in registers during the
slot. At the slot end they are moved to the carrier's channel bank, into the
slot buffer, and the registers start the next slot from zero.

2.4 Covariance
--------------

For lag l = 0..15 and streams u and v, the covariance over a batch of chips is

::

   R_l[u][v] = sum over the batch's chips n of  rnd11( s_u[n] * conj(s_v[n - l]) )
   rnd11(z)  = (z + 1024) >>> 11                   (each component)

Lags 1 to 15 keep all 16 (u, v) pairs. Lag 0 keeps u <= v only, because its
other entries are conjugates. That makes 250 entries per carrier. The entry
index e is set as follows.

=========  =======================================================================================
Lag        Entry index e
=========  =======================================================================================
l = 0      0 to 9 for (u,v) = (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3), (3,3)
l = 1..15  10 + 16 (l - 1) + 4u + v
=========  =======================================================================================

Of the slot-relative chips n_s = 0..2559, batch j covers n_s in [20j, 20j + 16)
at 14 lanes, so four chips in five feed the covariance. The chips n - l can lie
in the batch gap or the previous slot. Batch sums are added to the bank entry of
the carrier and slot buffer with saturation to 24 bits per component.

The slot buffer is the slot's parity counted from alignment. It is 0 for the
first slot after alignment or realignment and toggles at each later slot start,
so slot 14 and the next radio frame's slot 0 use different buffers. At each
slot start both carriers' covariance banks of the new buffer are cleared, 250
writes each. The batch length and period at other lane counts follow section
3.4.

2.5 Solver
----------

The solver orders the 64 weights of a carrier as element i = 2t + a with
t = 2k + (1 - p), so that an even t is the odd-phase sample of chip n - k and
x_i[n] = s_a(2n + 1 - t). With l = k_j - k_i, the matrix R(i,j) = E[x_i x_j*] is
read from the covariance entries as follows.

==============================  ======================
Case                            R(i,j)
==============================  ======================
l > 0, or l = 0 and u_i <= u_j  R_l[u_i][u_j]
l = 0 and u_i > u_j             conj(R_0[u_j][u_i])
l < 0                           conj(R_(-l)[u_j][u_i])
==============================  ======================

The right-hand side is h_i = h(k_i, u_i). For each carrier and slot the solver
computes w = R^-1 h by eight conjugate-gradient iterations from x0 = 0, in block
floating point, and writes conj(x) scaled to 16 bits together with the output
shift sh. The reference model is the bit-exact definition of the arithmetic.
Its rules are summarized below, with rsr(v, s) = (v + 2^(s-1)) >>> s for s > 0
and v << -s otherwise, and len(v) the bit length of v (of ~v when v is
negative). The length of a vector is the largest length of its parts.

+------------------------+----------------------------------------------------------------------------------------------+
| Step                   | Rule                                                                                         |
+========================+==============================================================================================+
| normalize R            | cov_shift = len(R) - 15 over the 250 entries, Rn = sat16(rsr(R, cov_shift)) clipped to       |
|                        | [-32767, 32767], conjugation applied after normalization                                     |
+------------------------+----------------------------------------------------------------------------------------------+
| normalize h            | h_shift = len(h) - 15, h16 = sat16(rsr(h, h_shift))                                          |
+------------------------+----------------------------------------------------------------------------------------------+
| start                  | x = 0, r = p = h16 with exponent h_shift, rho = sum of abs(h16)^2                            |
+------------------------+----------------------------------------------------------------------------------------------+
| lane operand           | p12 = sat12(rsr(p, len(p) - 11)), used for the product, sigma and both updates               |
+------------------------+----------------------------------------------------------------------------------------------+
| product                | q = Rn p12 on the lanes, each product rounded by rsr(., 10) (``SOLVE_SHIFT``) and summed     |
|                        | exactly in 32 bits                                                                           |
+------------------------+----------------------------------------------------------------------------------------------+
| q format               | per element a 4-bit exponent e = min(15, max(0, L - 13)) and 14-bit parts sat14(rsr(., e))   |
+------------------------+----------------------------------------------------------------------------------------------+
| step                   | sigma = sum of p12 times q, exact in 48 bits, alpha = rho / sigma                            |
+------------------------+----------------------------------------------------------------------------------------------+
| update                 | x += alpha p12, r -= alpha q, rho' = sum of abs(r)^2, beta = rho' / rho, p = r + beta p12,   |
|                        | the last iteration stopping after x                                                          |
+------------------------+----------------------------------------------------------------------------------------------+
| vector update          | result exponent one bit above the larger term, each term rounded once, result sat16          |
+------------------------+----------------------------------------------------------------------------------------------+
| divide                 | both operands truncated to 24 bits, quotient of 15 bits in [2^14, 2^15), serial restoring,   |
|                        | 19 cycles, zero when either operand is not positive                                          |
+------------------------+----------------------------------------------------------------------------------------------+
| output                 | gamma = Re(sum of x_i conj(h16_i)), and G and EK are the divider's quotient and exponent of  |
|                        | 128 x 2,560 / gamma. Shift sh = clamp(h_shift - EK - len(x), 0, 31), and with d = max(0,     |
|                        | h_shift - EK - sh) weight i is (sat16(rsr(Re(x_i) G, d)), sat16(-rsr(Im(x_i) G, d))). The    |
|                        | weights are 0 and sh = 0 when gamma is not positive.                                         |
+------------------------+----------------------------------------------------------------------------------------------+

The table below gives the loss of output SINR of the fixed-point solver against
floating-point eight-iteration conjugate gradient on the same R and h, by lane
count and by Ec/N0 at each antenna: the chip energy of the cell's whole
downlink (pilot and data, summed over the channel's paths) over the density of
the white noise, both at the antenna connector (the ratio of received downlink
power spectral density to noise power spectral density that 3GPP calls
Ior/Ioc). Where no draw of the run lost more than 1 dB, the figure is a bound:
the SINR of the fixed-point solver stays within it of conjugate gradient. At 6
lanes, and at 8 and 10 lanes at 20 dB, the figure is not a bound but only the
largest loss of the run, for the reason given below the table. No figure is
stated between the rows or outside them.

Each figure is the largest loss of the model's loss run (``make loss``) rounded
up to 0.01 dB. The run takes 450 channel draws at each lane count and Ec/N0
(static, Pedestrian A and Vehicular A, 150 seeds each). It draws the noise so
that Ec/N0 at each antenna is the row's, on average over the draws in the
fading channels, and prints the Ec/N0 that it drew. It sums R over the batches
of that lane count's plan (section 3.4) and h over the whole slot, measures the
SINR over the next three slots, and fails when a loss exceeds its figure. 16
lanes have the batch plan of 14 lanes and the same figures.

=====  =====  =====  =====  ===============  ===============  =================
LANES  Ec/N0  Ec/N0  Ec/N0  Draws of 1,350   Draws of 1,350   Chips in R a slot
       0 dB   10 dB  20 dB  over 0.1 dB      over 1 dB
=====  =====  =====  =====  ===============  ===============  =================
6      1.75   10.60  14.41  63               56               426
8      0.03   0.07   20.66  4                1                828
10     0.06   0.06   16.03  6                1                1,230
12     0.03   0.04   0.12   2                0                1,632
14     0.04   0.06   0.19   1                0                2,048
16     0.04   0.06   0.19   1                0                2,048
=====  =====  =====  =====  ===============  ===============  =================

Where the figure is a bound, no draw loses more than 0.19 dB. At 6 lanes, and
at 8 and 10 lanes at 20 dB, the loss has a long tail: most draws lose less than
0.1 dB, but in a few the fixed-point iteration breaks down and loses several
dB, up to 20.66 dB in one draw at 8 lanes. There more draws can find a larger
loss. A figure that is a bound rests on 450 draws, so a breakdown rarer than
about one draw in 450 would not have been seen.

R is summed from lag products over the batch chips rather than formed as a Gram
matrix, so it need not be positive definite, and conjugate gradient on it is
sensitive to rounding. In the draw that loses most at
20 dB, R has 22 negative eigenvalues at 6 lanes (static, seed 150), the
smallest -1.74% of the largest, 24 at 8 lanes (Vehicular A, seed 111), the
smallest -2.77%, and 9 at 10 lanes (Pedestrian A, seed 15), the smallest
-0.64%. In each of these three the fixed-point iteration meets p^H q <= 0 in
two of its eight iterations, where the divide gives zero and x does not move.
The 6-lane covariance also limits the equalizer itself: over the 20 dB draws
the mean output SINR of floating-point conjugate gradient is -0.5 dB at 6
lanes, 6.2 dB at 8 lanes, 7.9 dB at 10 lanes and 8.8 dB at 14 lanes.

2.6 Word widths and rounding
----------------------------

The widths and bounds of the main quantities are listed below. A bound is the
largest magnitude of one real component.

======================================  ============  ===================  ============================
Quantity                                Width (bits)  Bound                Rounding
======================================  ============  ===================  ============================
sample                                  12            2^11                 none
weight                                  16            2^15                 none
filter lane product                     29            2^27                 none
adder tree sum                          33            14 x 2^27 < 2^31     none
chip sum y (64 products)                36            64 x 2^27 = 2^33     none
chip output                             12            2^11                 add half, shift sh, saturate
covariance product before rounding      24            2^23                 none
covariance product after rnd11          13            4,096                add half, shift 11
covariance lane accumulator (16 chips)  18            16 x 4,096 = 2^16    none
slot sum in the bank (2,048 chips)      24            2^23                 saturate to 24 bits
channel sum (2,560 chips)               24            2,560 x 2^11 < 2^23  none
solver lane product after rounding      18            2^17                 add half, shift 10
solver lane accumulator (64 products)   32            2^23                 none
======================================  ============  ===================  ============================

The filter lane product needs 29 bits because the imaginary part of a weight
of (-32768, -32768) times a sample of (-2048, -2048) is exactly 2^27, which a
28-bit port cannot hold. Software can write such a weight through the window.

Each covariance product is rounded on its own before it is added. Integer
addition is associative and commutative, so the sum of a set of rounded
products does not depend on which lane computes a product, in which cycle, or
how partial sums are grouped before they reach the bank. The model can
therefore compute a slot's covariance without the frame schedule. The solver's
lane products are rounded on their own for the same reason.

The bank's saturation is the only step that could depend on order. A rounded
product component lies in [-4095, 4096], and a slot adds 2,048 of them, so a
running sum reaches 2^23 only at the last add of a slot in which all products
of an entry are 4,096. That needs all samples of both streams to be -2048 -
2048j for the whole slot. The saturation then acts once, at the end, in any
order. This closes the accumulator overflow finding of the design review (R5),
where a slot of unrounded products needed 36 bits and a 16-chip batch 29 bits.

3 Chip frame
============

3.1 Frame start
---------------

The odd word (p = 1) of chip m starts the frame of chip m. Frame cycle f = 0 is
the cycle in which that word is in the input register. Accepted words are at
least 20 cycles apart, so frames never overlap and last at least 40 cycles. At
3.84 Mcps a chip lasts 155 / 3.84 = 40.36 clk cycles on average, which leaves
the frame 0.9% of slack.

3.2 Frame table at 14 lanes
---------------------------

The table below gives the frame at 14 lanes cycle by cycle. Pair b reads tap
offset t = b + 7k in filter cycle k, which is the sample time 2m + 1 - t of the
carrier, and the coefficient word {active set, carrier, k}. A lane multiplies
two cycles after its bank read, when the read data are in the register at the
macro's pins.

+----------+----------------------------------+----------------------------------+-----------------------------------+
| f        | Sample banks (all pairs)         | Coefficient banks                | Lanes (multiplier input)          |
+==========+==================================+==================================+===================================+
| 0        | write carrier 0 odd word,        | free                             | covariance, solve                 |
|          | address {0, m, 1}                |                                  |                                   |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 1        | write carrier 1 odd word,        | free                             | covariance, solve                 |
|          | address {1, m, 1}                |                                  |                                   |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 2        | carrier 0 filter, t = b          | read {active, 0, 0}              | covariance, solve                 |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 3        | carrier 0 filter, t = b + 7      | read {active, 0, 1}              | covariance, solve                 |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 4        | carrier 0 filter, t = b + 14     | read {active, 0, 2}              | carrier 0 filter, k = 0           |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 5        | carrier 0 filter, t = b + 21     | read {active, 0, 3}              | carrier 0 filter, k = 1           |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 6        | carrier 0 filter, t = b + 28 on  | read {active, 0, 4} on pairs 0   | carrier 0 filter, k = 2           |
|          | pairs 0 to 3, free on pairs 4 to | to 3, free on 4 to 6             |                                   |
|          | 6                                |                                  |                                   |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 7        | carrier 1 filter, t = b          | read {active, 1, 0}              | carrier 0 filter, k = 3           |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 8        | carrier 1 filter, t = b + 7      | read {active, 1, 1}              | carrier 0 filter, k = 4 on pairs  |
|          |                                  |                                  | 0 to 3, covariance on pairs 4 to  |
|          |                                  |                                  | 6                                 |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 9        | carrier 1 filter, t = b + 14     | read {active, 1, 2}              | carrier 1 filter, k = 0           |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 10       | carrier 1 filter, t = b + 21     | read {active, 1, 3}              | carrier 1 filter, k = 1           |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 11       | carrier 1 filter, t = b + 28 on  | read {active, 1, 4} on pairs 0   | carrier 1 filter, k = 2           |
|          | pairs 0 to 3, free on pairs 4 to | to 3, free on 4 to 6             |                                   |
|          | 6                                |                                  |                                   |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 12       | free                             | free                             | carrier 1 filter, k = 3           |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 13       | free                             | free                             | carrier 1 filter, k = 4 on pairs  |
|          |                                  |                                  | 0 to 3, covariance on pairs 4 to  |
|          |                                  |                                  | 6                                 |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 14 to 19 | free                             | free                             | covariance, solve                 |
+----------+----------------------------------+----------------------------------+-----------------------------------+
| 20 to 39 | free, except the even word       | free                             | covariance, solve                 |
|          | writes of chip m + 1 (carrier 0, |                                  |                                   |
|          | then carrier 1) in the cycle     |                                  |                                   |
|          | that word is in the input        |                                  |                                   |
|          | register and the next            |                                  |                                   |
+----------+----------------------------------+----------------------------------+-----------------------------------+

Free sample-bank cycles carry the covariance reads, which run ahead of the
lanes. A write always wins its cycle, and a covariance read that meets it is
retried in the next free cycle. The even word of chip m + 1 arrives at least 20
cycles after the odd word of chip m, so at 14 lanes its writes fall at f = 20
or later and never meet the filter reads. At 6 lanes the filter reads run to
f = 23, and an even word that would meet them waits until f = 24.

Free coefficient-bank cycles carry the AHB window and the solver's weight
writes, the window first. The solve occupies ``SOLVE_PAIR`` only, and its
operands come from the solver, so it uses no sample-bank cycle.

3.3 Budget at 14 lanes
----------------------

One pair-cycle of covariance work multiplies the A sample (chip n, phase p) of
both antennas by the conjugate of one B sample (chip n - l, phase q, antenna
b), one product on each lane of the pair. A chip of one carrier costs 126
pair-cycles, or 252 lane cycles: the 250 kept products and two idle lane
cycles where a lag-0 product would duplicate a conjugate. The lane budget of
one frame at 14 lanes is derived below.

====================================================================  =====================
Item                                                                  Lane cycles per frame
====================================================================  =====================
lanes x cycles, 14 x 40                                               560
filter windows, 14 lanes x 10 cycles                                  140
filter products, 2 carriers x 64 taps                                 128
free filter slots, pairs 4 to 6 in the fifth cycle of each window     12
cycles outside the filter windows, 14 x 30                            420
solve, ``SOLVE_PAIR`` with 14 and 13 pair-cycles in alternate frames  27
covariance available, 12 + 420 - 27                                   405
covariance needed at four chips in five, 2 x 252 x 0.8                403.2
margin                                                                1.8
====================================================================  =====================

The covariance work of a batch is split among the pairs in the order carrier,
job and chip, each pair taking work while its capacity holds and the last pair
taking the rest. A job is one combination of the A phase, the B phase and a
group of four lags, and costs 8 pair-cycles a chip (6 for the job that would
repeat lag-0 conjugates). The split over one 20-frame batch at 14 lanes is
listed below in pair-cycles.

=========  =====================  ========  =====
Pair       Free cycles per frame  Capacity  Work
=========  =====================  ========  =====
0          30                     600       600
1          30                     600       600
2 (solve)  30 - 13.5              330       328
3          30                     600       600
4          32                     640       640
5          32                     640       640
6          32                     640       624
total                             4,050     4,032
=========  =====================  ========  =====

The batch of 2 x 16 x 126 = 4,032 pair-cycles leaves 18 pair-cycles of the
4,050. Each lane holds 12 finished sums until the scheduler passes them to the
estimator, which adds one sum per two cycles to a bank. In the scheduler's unit
simulation over a whole radio frame at the highest input rate, with the solver
taking its full budget, the last pair finished batch j at most 53 cycles after
the frame of chip 20j + 36 started, and the batch was complete in the bank 68
to 77 cycles after that frame started. No batch was skipped, and the history
rule of section 3.4 leaves 13 chips (520 cycles) for this lag. The scheduler
asserts in simulation that every covariance read of a batch is issued before
its oldest chip is overwritten, and over 2,700 chips the margin stayed at 446
to 512 cycles.

Each sample bank takes one access per cycle. Its frame budget at 14 lanes is
estimated below. A job reads one A word and four B words for 8 pair-cycles, so
a bank is read in about 5 of every 8 covariance cycles.

================================================  ================
Access                                            Cycles per frame
================================================  ================
odd and even word writes, 2 carriers              4
filter reads, 2 windows of 5 (4 on pairs 4 to 6)  10
covariance reads, about 5/8 of 30 pair-cycles     19
free                                              7
total                                             40
================================================  ================

Each coefficient bank gives 10 cycles a frame to the filter (8 on pairs 4 to 6).
The solver writes 2 x ``WIN`` = 10 words per bank per slot, and the AHB window
takes one cycle per access, so the other 30 cycles are ample.

3.4 Budget for each lane count
------------------------------

Filter cycles are fixed at 2 x ``WIN`` per frame on all lanes. The solve takes
27 lane cycles from ``SOLVE_PAIR`` outside its filter windows, and the
covariance takes all the rest, the free filter slots included, so it has
40 x ``LANES`` - 128 - 27 lane cycles a frame. The solve pair has
40 - 2 x ``WIN`` cycles outside its filter windows, at least 18, so its 14
pair-cycles a frame fit at each lane count.

A batch covers B chips every P frames. Batch j of a slot covers the
slot-relative chips [Pj, Pj + B), for j = 0 to floor(2,560 / P) - 1, and the
chips after the last whole batch of a slot are not used. Three rules set B and
P.

* The work must fit: 2 x 252 x B / P lane cycles a frame at most.
* The batch must stay in the 64-chip history. A pair starts a batch when the
  odd word of its last chip has been written and computes for P frames, while
  the even word of each new chip overwrites the oldest chip. The oldest lag,
  15 chips before the batch, is therefore still held when B + P <= 49.
* The estimator adds one sum per two cycles to a bank, so a period can take at
  most 20 x P sums per carrier.

The frame model picks the largest B / P whose work split fits all pairs under
these rules, at most four chips in five (B <= 16, P >= 20). The budget for each
even lane count is given below.

=====  ===  =================  ==========  =======  =====  =====  =============  ================
LANES  WIN  Free filter slots  Covariance  B / P    Need   B + P  Chips a slot   Latency (cycles)
=====  ===  =================  ==========  =======  =====  =====  =============  ================
6      11   4                  85          6 / 36   84.0   42     426 (16.6%)    33
8      8    0                  165         12 / 37  163.5  49     828 (32.3%)    27
10     7    12                 245         15 / 31  243.9  46     1,230 (48.0%)  25
12     6    16                 325         16 / 25  322.6  41     1,632 (63.8%)  23
14     5    12                 405         16 / 20  403.2  36     2,048 (80.0%)  21
16     4    0                  485         16 / 20  403.2  36     2,048 (80.0%)  19
=====  ===  =================  ==========  =======  =====  =====  =============  ================

A 16-chip batch needs P = 95 frames at 6 lanes and 49 at 8 lanes, far beyond
the history, so the batch is shortened there. The shares meet four chips in
five at 14 lanes and one chip in six at 6 lanes. The frame model checks the
table for all even lane counts.

4 Latency
=========

The latency is counted from the cycle in which a chip's odd word is on
``smp_data`` to the cycle in which that chip is on ``chpN_data``, with
``chpN_ready`` high and the FIFO empty. The budget is 11 + 2 x
ceil(64 / ``LANES``) cycles, 21 at 14 lanes. The stages are listed below with
the frame cycle f in which carrier 1's last read or result is in its register
at 14 lanes.

========================================  ===========  ==========================
Stage                                     Cycles       Carrier 1 at 14 lanes
========================================  ===========  ==========================
input register                            1            f = 0
bank writes, carrier 0 then carrier 1     2            f = 0 and 1
filter windows, carrier 0 then carrier 1  2 x ``WIN``  last read issued at f = 11
SRAM read and read data register          2            f = 13
multiplier                                2            f = 15
adder tree                                2            f = 17
chip accumulator                          1            f = 18
rounding and output register              1            f = 19
========================================  ===========  ==========================

The input register and the first bank write share cycle f = 0, so the latency
is 10 + 2 x ``WIN`` cycles for carrier 1 and 10 + ``WIN`` for carrier 0, that
is 20 and 15 cycles at 14 lanes, one cycle inside the budget. The output
register is the head of the FIFO, so an empty FIFO adds no cycle.

5 Memories
==========

All 21 SRAMs are single-port IHP SG13G2 macros with A_DLY tied to 1 and
VDDARRAY joined to VDD. Each macro's read data go straight to a register placed
at its pins, because the access time at the slow corner is 5.2 to 5.4 ns of the
6.45 ns period. Data read in cycle t are in that register in cycle t + 2.

The memories, their fail-bit index in the TAP user register and their maps are
listed below for 14 lanes. Address and word fields are given from the most
significant bit. A fail-bit index is given in terms of F, the larger of
``PAIRS`` and 7, so the indices are the same at every lane count up to 14, and
the 16-lane block (F = 8) has 23 fail bits.

+------------------+--------------+-------+---------+----------------------+------------------------------------+--------+
| Memory           | Macro        | Count | Fail    | Address              | Word                               | Words  |
|                  |              |       | bit     |                      |                                    | used   |
+==================+==============+=======+=========+======================+====================================+========+
| sample bank,     | 256x64       | 7     | b       | {carrier, m[5:0],    | {16'b0, a0 I[11:0], a0 Q[11:0], a1 | 256    |
| pair b           |              |       |         | p}, m = chip mod 64  | I[11:0], a1 Q[11:0]}               |        |
+------------------+--------------+-------+---------+----------------------+------------------------------------+--------+
| coefficient      | 64x64        | 7     | F + b   | {set, carrier,       | {w_a0 I[15:0], w_a0 Q[15:0], w_a1  | 20     |
| bank, pair b     |              |       |         | k[3:0]} for tap t =  | I[15:0], w_a1 Q[15:0]}             |        |
|                  |              |       |         | b + ``PAIRS`` k      |                                    |        |
+------------------+--------------+-------+---------+----------------------+------------------------------------+--------+
| covariance bank, | 256x48       | 4     | 2F + 2c | entry e, 0 to 249    | {re[23:0], im[23:0]}               | 250    |
| carrier c, slot  |              |       | + s     |                      |                                    |        |
| buffer s         |              |       |         |                      |                                    |        |
+------------------+--------------+-------+---------+----------------------+------------------------------------+--------+
| channel bank,    | 256x48       | 2     | 2F + 4  | {0, slot buffer,     | {re[23:0], im[23:0]}               | 128    |
| carrier c        |              |       | + c     | k[3:0], u[1:0]}      |                                    |        |
+------------------+--------------+-------+---------+----------------------+------------------------------------+--------+
| solver vectors   | 256x64       | 1     | 2F + 6  | {carrier,            | elements 2t and 2t + 1, 32 bits    | 256    |
|                  |              |       |         | vector[1:0], t[4:0]} | each, element 2t in bits 63:32     |        |
+------------------+--------------+-------+---------+----------------------+------------------------------------+--------+

The macros are RM_IHPSG13_1P_256x64, RM_IHPSG13_1P_64x64 and
RM_IHPSG13_1P_256x48 with their BIST ports. Every sample bank holds the same
data, the last 64 chips of both carriers, and each word is written to all banks
in the same cycle. Lane 2b takes antenna 0 and lane 2b + 1 antenna 1 of a
sample word and of a coefficient word. In the coefficient bank, k is below
``WIN``, so address bit 3 is zero at 8 lanes and above and is used only at 6
lanes, where 44 words are used.

In the solver bank, vector 0 is x, 1 is r, 2 is p and 3 is q. An element of x,
r or p is {re[15:0], im[15:0]} with one exponent per vector held in registers.
An element of q is {e[3:0], re[13:0], im[13:0]}, and each q element is written
alone with the bit mask.

After ``rst_n`` and after BIST all banks are written to zero (256 cycles),
because the macros power up with any contents and gate-level simulation starts
them at random.

6 Slots, solver and weight sets
===============================

6.1 Slot timeline
-----------------

The work on the pilots of slot s is spread over three slots. Its timeline at
14 lanes is given below, in frames from the start of slot s, with b the slot
buffer of slot s.

====================  ====================================================================================
Frames                Work
====================  ====================================================================================
0 to about 7          the covariance banks of buffer b are cleared, 250 cycles
0 to 2,559            chips of slot s are filtered with the set made active at the start of slot s
20j + 15 to 20j + 36  covariance batch j (chips 20j to 20j + 15) is computed into buffer b
2,559                 the odd word of chip 2,559 ends the slot, and the channel sums are moved to buffer b
about 2,578           the last batch is in the bank and the solver is told that slot s is ready
about 2,578 to 5,050  the solver normalizes R and h of slot s and runs eight iterations per carrier
5,120                 the next set becomes active if it is complete, otherwise the solve is abandoned
5,120                 slot s + 2 starts to clear covariance buffer b
====================  ====================================================================================

Slot s is reported ready only once the first frame of slot s + 1 has begun.
Words may come slower than the nominal rate, and the last batch can then end
before slot s + 1 starts. The solve must still start in slot s + 1, since its
abandon and the ``SOLVE_LATE`` flag count slots from its start.

6.2 Solver timing within a slot
-------------------------------

The solver starts cold, from x0 = 0 with r0 = p0 = h. A warm start would need a
ninth matrix-vector product per carrier for its first residual, and the budget
below does not hold it.

One iteration is one 64 x 64 matrix-vector product on ``SOLVE_PAIR``. Because R
is block Toeplitz, conj(Rn(4k + v, 4kj + vj)) equals Rn(4(15 - k) + vj,
4(15 - kj) + v). One R read therefore serves a product of row 4k + v on one lane
and, conjugated, a product of row 4(15 - k) + vj on the other, and all lane
cycles of the pair are useful, the diagonal included. A product takes 2,048
pair-cycles. The two carriers' iterations are interleaved, so that one
carrier's vector updates and serial divisions (19 cycles each) run while the
other's product is on the lanes. The solver's budget per slot is derived below.

==============================================================================  ===============
Item                                                                            Value
==============================================================================  ===============
matrix-vector products, 8 iterations x 2 carriers                               16
pair-cycles, 16 x 2,048                                                         32,768
lane-MACs, 16 x 4,096                                                           65,536
pair-cycles per frame, 14 and 13 alternately                                    13.5
frames for the products, 32,768 / 13.5                                          2,427
normalization of one carrier (314 reads and the start vectors)                  about 15 frames
vector updates and divisions of one iteration, hidden behind the other carrier  about 26 frames
frames from slot ready to the activating boundary, 2,560 - 20                   2,540
==============================================================================  ===============

In the solver's unit simulation, with the estimator ready in 15 of 16 cycles
and the lanes at 14 and 13 pair-cycles a frame, carrier 0's set was complete
2,318 frames after slot ready and carrier 1's after 2,468 to 2,470 frames. The
sets are therefore complete about 70 frames before the boundary that activates
them.

The solver abandons a slot when the block loses alignment (``CTRL.ENABLE``
cleared), when a realignment occurs, when ``CTRL.SOLVE_EN`` is cleared, or when
slot s + 2 starts. It then issues no further read, lane request or weight
write. The lanes drop their work and the estimator reuses the covariance
buffers from the next alignment on, so a solve cannot run on without them. A
set completed since the last boundary becomes active at the first frame after
the next alignment. A slot that is ready while ``SOLVE_EN`` is 0 is ignored.

6.3 Weight sets
---------------

The coefficient banks hold two weight sets. One is active and filters the
chips, and the other is the next set, which the solver or software fills.
``set_valid`` is zero after ``rst_n`` and after BIST, and ``chpN_valid`` stays
low until a set has been made active.

Set control is part of ``ceq_sched`` and acts only at a slot boundary, the
start of the frame of a chip with slot-relative index 0. The first frame after
alignment or realignment is such a boundary. At a boundary the next set becomes
active, with ``set_valid`` = 1, in either of two cases. In the first, a software
commit is pending, and the set takes the shifts in ``WSHIFT``. In the second,
the solver owns the next set and both carriers' sets have been completed since
the last boundary, and the set takes the solver's shifts. The switch happens at
f = 0, so the chip of slot-relative index 0 is the first one filtered with the
new set. If the solver owns the set and is still running at a boundary, no set
changes and ``SOLVE_LATE`` is set.

Ownership of the next set is held by ``CTRL.SW_OWN``. While software holds it
the solver's weight writes are dropped and it cannot activate a set. The solver
still runs, and each carrier it completes meanwhile sets ``SOLVE_DROPPED``. The
record of completed carriers is cleared at each boundary, at a realignment and
while software owns the set.

A software commit makes the next set active at the next slot boundary and then
returns ownership to the solver. A commit is accepted only while software owns
the next set and the clk domain is ready, and only one can be pending. While it
is pending, ``SW_OWN`` cannot be changed and window writes are refused, so the
set that becomes active is the one software wrote. A pending commit is
cancelled when ``rst_n`` is asserted or BIST starts, because the bank clear
destroys the set. Without alignment there is no slot boundary, so a commit made
while unaligned is taken at the first frame after alignment.

If software clears ``SW_OWN`` without a commit while the solver is writing, the
solver's later words are written and its set can be activated with the words
dropped meanwhile missing. Software must therefore clear ``SW_OWN`` without a
commit only while ``STATUS.SOLVE_BUSY`` is 0.

7 Alignment, resets and BIST
============================

7.1 Alignment and realignment
-----------------------------

After ``rst_n``, after BIST and while ``CTRL.ENABLE`` is 0 the block is
unaligned. Words are then ignored until a word with ``smp_sof`` = 1 is
accepted. That word is chip 0, phase 0, and sets the block aligned. While
aligned, the phase toggles with each accepted word, the chip counter runs from
0 to 38,399 and the slot is the chip divided by 2,560.

After ``rst_n`` or BIST both weight sets are invalid, and the estimator, the
solver and the output wait for that first accepted ``smp_sof``. This rule
matters because a released ``rst_n`` can fall in the middle of a radio frame,
the bank clear drops samples that may include ``smp_sof``, and BIST drops more
than 120 samples. Counting on from a guessed position would train the weights
on a misaligned scrambling code and send invalid chips as valid.

A word with ``smp_sof`` = 1 that the counters do not expect as chip 0, phase 0,
realigns the block. The counters restart at chip 0, the partial slot's
covariance and channel sums are discarded, and so is a batch still being
computed for the previous slot, whose solve therefore does not start. A running
or finished solve that has not been activated is abandoned, and the active
weights stay. ``SOF_REALIGN`` is set. A word dropped for spacing is not
accepted, so its ``smp_sof`` has no effect. A ``smp_sof`` on the word that the
counters expect as chip 0, phase 0, is a normal radio frame start.

The sample banks are addressed by the chip counter modulo 64. After alignment
the first 15 chips are therefore filtered, and the first slot's covariance
lags are read, with the bank words at those addresses. These are zero after
``rst_n`` or BIST and older samples after a realignment.

7.2 Output FIFO
---------------

Each carrier has an output FIFO of 8 chips, counting the chip presented on
``chpN_data``. The despreader can hold ``chpN_ready`` low, but the sample port
cannot be stalled, so a FIFO can fill. When a chip is produced while 8 chips
wait, that chip is discarded, and so is every following chip of the carrier
until a chip with ``chpN_sof`` finds room. That chip is kept. ``FIFOn_OVF`` is
set, and each discarded chip counts as an event. A pop in the same cycle frees
room, so a chip is kept when fewer than 8 are held after that cycle's pop.
Queued chips are never altered while ``chpN_valid`` is high. The despreader
thus loses whole radio frames and resumes on a frame start, instead of
receiving a shifted chip sequence. Chips produced while no set is active or the
block is unaligned are discarded without an event.

7.3 Resets
----------

The block has one reset per clock. Each is asserted asynchronously. ``rst_n``
and ``trst_n`` are released through two-stage synchronizers of their own
domain, which ``test_mode`` bypasses. ``hresetn`` is released synchronously to
``hclk`` by the AHB system, so it is used directly, with its recovery and
removal timed.

The minimum length of each reset is given below with what it clears. No reset
needs to be longer to clear a handshake. The hclk requests are levels that
persist through ``rst_n``. A request that ``hresetn`` withdraws is finished in
clk without an acknowledge, and a guard of 16 hclk cycles after ``hresetn``
covers an acknowledge that was already up and the synchronizers into hclk.

+-------------+--------------------------------------------------+---------------------------------------------------+
| Reset       | Minimum low time                                 | What it clears                                    |
+=============+==================================================+===================================================+
| ``rst_n``   | 2 clk cycles, clk running                        | all clk registers, then the bank clear            |
+-------------+--------------------------------------------------+---------------------------------------------------+
| ``hresetn`` | 2 hclk cycles                                    | all hclk registers except the payload of the last |
|             |                                                  | transfer, and the crossing channels restart 16    |
|             |                                                  | hclk cycles after release                         |
+-------------+--------------------------------------------------+---------------------------------------------------+
| ``trst_n``  | 2 tck cycles with tck running, any length with   | the TAP user register and its synchronizers       |
|             | tck stopped                                      |                                                   |
+-------------+--------------------------------------------------+---------------------------------------------------+

After ``rst_n`` the banks are cleared through their BIST ports in the same
sequence as BIST without the March test (section 7.4). ``CORE_READY`` returns
266 clk cycles after the synchronized reset is released, that is at the 268th
rising clk edge after ``rst_n`` rises (two edges through the synchronizer).
A sample word taken at that edge is still refused and counted in
``SMP_DROP``, and a word at the next edge is no longer counted.

What a reset of one domain alone does is given below. In each case the other
domains keep running.

+-------------+--------------------------------------------------------------------------------------------------------+
| Reset alone | Effect                                                                                                 |
+=============+========================================================================================================+
| ``rst_n``   | The clk domain is reset and its banks are cleared with ``CORE_READY`` = 0. Both sets become invalid,   |
|             | the FIFOs empty, ``chpN_valid`` goes low, a running solve is abandoned and the block is unaligned. The |
|             | clk copy of the configuration takes its reset values until the next configuration transfer, at the     |
|             | latest the resend when ``CORE_READY`` rises, so the core can run with ``ENABLE`` = 0 for up to about 8 |
|             | hclk cycles after that. The hclk registers keep their values, but a pending commit is cancelled, the   |
|             | covariance batch count restarts from 0 and events not yet carried to hclk (at most the last 14 hclk    |
|             | cycles) are lost. Every drop during the clear reaches ``SMP_DROP``. A BIST run in progress is aborted  |
|             | and its fail bits cleared. A start request not yet taken is kept and runs after the clear.             |
+-------------+--------------------------------------------------------------------------------------------------------+
| ``hresetn`` | The registers return to their reset values. The clk domain is not touched, except that a transfer in   |
|             | flight either completes in clk or is dropped, and nothing is sent after the release. Frames,           |
|             | alignment, the active set, ownership and a commit pending in clk carry on until software writes        |
|             | ``CTRL``, ``SCRAM0``, ``SCRAM1`` or ``WSHIFT``, and that write sends the whole hclk configuration,     |
|             | with reset values for the fields not written since. Sticky bits and ``SMP_DROP`` restart from 0, and   |
|             | events in a sample in flight are lost. Drops and events in clk while ``hresetn`` is low or in the      |
|             | guard are reported after the guard, drops up to 255. The covariance batch count and BIST are kept.     |
+-------------+--------------------------------------------------------------------------------------------------------+
| ``trst_n``  | The user data register clears. A BIST run in progress continues to its end, and the register shows     |
|             | busy, then done and the fail bits. A start request that the clk side has not yet answered is           |
|             | withdrawn, and the run may or may not start.                                                           |
+-------------+--------------------------------------------------------------------------------------------------------+

7.4 BIST entry and exit
-----------------------

An Update-DR of the TAP user register with bit 0 = 1 starts BIST. The macros
allow no access in the cycle before or after A_BIST_EN changes, so entry and
exit are sequenced as listed below. Every control output of ``ceq_mbist`` is a
register and each collar registers it again, so the gaps are counted at the
macro pins. An assertion in ``ceq_sram`` checks the rule in all simulations,
because the kit's macro model does not.

+-------+-----------------------------------------------------------------------------------------+------------------+
| Step  | Action                                                                                  | clk cycles       |
+=======+=========================================================================================+==================+
| 1     | start request crosses from tck to clk                                                   | 2 to 3           |
+-------+-----------------------------------------------------------------------------------------+------------------+
| 2     | ``CORE_READY`` = 0, clk units reset their state and issue no bank access, wait for      | 3                |
|       | ``sched_idle``                                                                          |                  |
+-------+-----------------------------------------------------------------------------------------+------------------+
| 3     | functional A_MEN held low before A_BIST_EN rises                                        | 2                |
+-------+-----------------------------------------------------------------------------------------+------------------+
| 4     | A_BIST_EN high, no access                                                               | 2                |
+-------+-----------------------------------------------------------------------------------------+------------------+
| 5     | March C- on all 21 memories in parallel, 10 x 256 operations                            | 2,560            |
+-------+-----------------------------------------------------------------------------------------+------------------+
| 6     | all memories written to zero through the BIST port                                      | 256              |
+-------+-----------------------------------------------------------------------------------------+------------------+
| 7     | no access before A_BIST_EN falls                                                        | 2                |
+-------+-----------------------------------------------------------------------------------------+------------------+
| 8     | A_BIST_EN low before the functional port is enabled                                     | 2                |
+-------+-----------------------------------------------------------------------------------------+------------------+
| 9     | functional port enabled before ``CORE_READY`` = 1                                       | 1                |
+-------+-----------------------------------------------------------------------------------------+------------------+
| 10    | ``CORE_READY``, a register set from the sequencer's state, rises one cycle after step 9 | 1                |
+-------+-----------------------------------------------------------------------------------------+------------------+
| total | ``CORE_READY`` low, steps 2 to 10                                                       | 2,829 (18.25 us) |
+-------+-----------------------------------------------------------------------------------------+------------------+

The 64-word memories skip addresses 64 to 255, so each memory gets March C-
over its own depth in the same pass. The collar compares the registered read
data two cycles after each read against the solid background of that read,
and any mismatch sets the memory's sticky fail bit. Fail bits are cleared when a
run starts and change only during step 5. Done rises with ``CORE_READY`` at the
end of step 10, so the fail bits are stable whenever done is 1.

After step 10 the block behaves as after ``rst_n``. BIST keeps the clk copy of
the configuration. At the highest input rate BIST drops about 140 sample words.
After ``rst_n`` the same sequence runs without step 5.

8 Clocks, modes and corners
===========================

8.1 Clocks
----------

The block has three clocks. They are asynchronous to one another.

========  ========  ===================  ==============================
Clock     Port      Period               Role
========  ========  ===================  ==============================
``clk``   ``clk``   6.4516 ns (155 MHz)  core, 40 cycles per chip frame
``hclk``  ``hclk``  9.6154 ns (104 MHz)  AHB-Lite registers
``tck``   ``tck``   50 ns (20 MHz)       TAP user data register
========  ========  ===================  ==============================

Uncertainty is 0.19 ns for setup and 0.05 ns for hold on all clocks in all
modes. The clock trees are built with a skew bound of 0.15 ns and at most 8
sinks per leaf. In the clock-tree trial on the placement of run 5 the clk tree drives 34,900 sinks with a
latency of 2.32 to 2.46 ns and a skew of 145 ps, and the SRAM clocks hang on its
leaves. Port budgets are counted from the mean clock arrival at the port
registers and are given in the Interface document, section 1.

8.2 Modes
---------

The three timing modes and the case analysis that selects each are listed
below.

+-----------+-----------------------+------------------------------------------+-------------------------------------+
| Mode      | Constraints           | Held by case analysis                    | Clocks                              |
+===========+=======================+==========================================+=====================================+
| ``func``  | constraints/func.sdc  | ``test_mode`` = 0, ``scan_en`` = 0, BIST | clk, hclk, tck                      |
|           |                       | enable = 0                               |                                     |
+-----------+-----------------------+------------------------------------------+-------------------------------------+
| ``shift`` | constraints/shift.sdc | ``test_mode`` = 1, ``scan_en`` = 1       | clk and hclk at 40 ns (25 MHz), tck |
+-----------+-----------------------+------------------------------------------+-------------------------------------+
| ``mbist`` | constraints/mbist.sdc | ``test_mode`` = 0, ``scan_en`` = 0, BIST | clk, hclk, tck                      |
|           |                       | enable = 1                               |                                     |
+-----------+-----------------------+------------------------------------------+-------------------------------------+

8.3 Corners
-----------

Setup is checked at slow_1p08V_125C and hold at slow_1p08V_125C and
fast_1p32V_m40C, with 5% OCV (derates of 0.95 early and 1.05 late on cell and
net delays).

The kit's SRAM Liberty gives the A_DOUT maximum capacitance as 6.4e-14 in a
file whose unit is the picofarad, a limit no driver can meet, while its tables
reach 0.064 pF. The layout therefore reads a run-time copy with 0.064 pF, the
constraints set a maximum capacitance of 0.3 pF on the design, and the sign-off
configuration lists the A_DOUT pins as macro pins. typ_1p20V_25C is used for
power and IR drop. Figures that rest on the SRAMs' abstract or typical-only
models are marked as estimates in the run records.

8.4 Clock gating and crossings
------------------------------

Clock gates are sg13g2_slgcp_1 cells behind ``ceq_clkgate``, with ``scan_en``
on their test enable. Every crossing between the clocks uses ``ceq_sync``
stages, and the crossings are listed below.

+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| From  | To    | Signals                        | Scheme                               | Receiving registers            |
+=======+=======+================================+======================================+================================+
| hclk  | clk   | command request                | synchronizer                         | ``u_regs.u_sync_cmd_req``      |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| clk   | hclk  | command acknowledge            | synchronizer                         | ``u_regs.u_sync_cmd_ack``      |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| hclk  | clk   | ``CTRL``, ``SCRAMn``,          | qualified by the synchronized        | ``u_regs.c_*``, ``win_*``,     |
|       |       | ``WSHIFT`` and window access   | command request, loaded in one clk   | ``cfg_*``                      |
|       |       | (payload)                      | cycle                                |                                |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| clk   | hclk  | window read data and error     | qualified by the synchronized        | ``u_regs.win_err_h``,          |
|       |       |                                | acknowledge                          | ``win_rdata_h``                |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| clk   | hclk  | ``CORE_READY``, ``ALIGNED``,   | synchronizer per bit                 | ``u_regs.u_sync_*``            |
|       |       | ``SET_VALID``, ``ACTIVE_SET``, |                                      |                                |
|       |       | ``SOLVE_BUSY``                 |                                      |                                |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| clk   | hclk  | snapshot request and           | synchronizer                         | ``u_regs.u_sync_snap_req``,    |
|       |       | acknowledge                    |                                      | ``u_sync_snap_ack``            |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| clk   | hclk  | events, drop count, slot, chip | qualified by the synchronized        | ``u_regs.snap_events_h``,      |
|       |       | and batch count (snapshot)     | snapshot acknowledge                 | ``snap_drops_h``, ``slot_h``,  |
|       |       |                                |                                      | ``chip_slot_h``,               |
|       |       |                                |                                      | ``cov_batch_h``                |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| tck   | clk   | BIST start, a four-phase level | synchronizer                         | ``u_mbist.u_sync_start``       |
|       |       | request                        |                                      |                                |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| clk   | tck   | busy and done                  | synchronizer                         | ``u_tapdr.u_sync_busy``,       |
|       |       |                                |                                      | ``u_sync_done``                |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+
| clk   | tck   | fail bits                      | sampled once when done is first      | ``u_tapdr.fail_hold``          |
|       |       |                                | seen, static while done is 1         |                                |
+-------+-------+--------------------------------+--------------------------------------+--------------------------------+

Each synchronizer input is a register output of its own domain.
The configuration goes through one payload so that clk does not see a mix of two
writes. The BIST start is a level and not a toggle, because a reset of the tck
side alone would turn a toggle into a false start. Drops are counted in clk in
an 8-bit saturating count and added to ``SMP_DROP`` in hclk, so no drop is lost
between snapshots.

Paths between two clocks are constrained by a maximum delay of the shorter
period, counted without clock latency, and their hold checks are false. Every
such path ends in a synchronizer or in a register that is static while it is
read, so only its delay matters, and the bound keeps the handshake latencies of
the Interface document. The asynchronous assertion of ``rst_n`` is bounded by
one clk period and that of ``trst_n`` by one tck period, for the same reason.

9 Floorplan
===========

9.1 Outline
-----------

The outline is an L in a 3:2 bounding box, with the notch in the northeast, half
the width by half the height. The despreader fills the notch. The notch holds
no cell, wire, fill or grid of ``ceq``. It carries a hard placement blockage and
routing obstructions on all layers up to TopMetal2, and the GDS boundary and
the abstract draw the L. The die is the bounding box.

The L has three quarters of the box's area, 0.75 x W x W / 1.5 = W^2 / 2. With
A the area of the routed cells and the SRAMs, without fill and decap, 62%
utilization over the L, not over the bounding box, gives W = sqrt(2 A / 0.62)
and H = W / 1.5. The outline was fixed at RTL freeze from the routed area of
run 8 on the earlier outline. It is derived below, with the first estimate from
the requirements beside it.

==================================================  ==========================  ==========================
Item                                                First estimate              Outline at RTL freeze
==================================================  ==========================  ==========================
RM_IHPSG13_1P_256x64, 784.48 x 118.78 um, 8 macros  0.745 mm2                   0.745 mm2
RM_IHPSG13_1P_64x64, 784.48 x 64.36 um, 7 macros    0.353 mm2                   0.353 mm2
RM_IHPSG13_1P_256x48, 596.48 x 118.78 um, 6 macros  0.425 mm2                   0.425 mm2
standard cells                                      1.95 mm2                    3.857 mm2 (run 8, routed)
area A                                              3.47 mm2                    5.381 mm2
L area at 62%                                       5.60 mm2                    8.68 mm2
width W and height H                                3,350 x 2,230 um            4,170 x 2,780 um
L area as built                                     5.60 mm2                    8.694 mm2
utilization as routed                               n/a                         61.8% (run 10)
notch                                               x > 1,675 um, y > 1,115 um  x > 2,085 um, y > 1,390 um
==================================================  ==========================  ==========================

The core lies on the 0.48 x 3.78 um site grid, from (4.80, 7.56) to
(4,164.96, 2,774.52) um. Synthesis gives 167,171 cells and 2.943 mm2 of cells
before layout; buffers, the clock trees, hold repair and spares bring the
routed design to 3.86 mm2 of cells.

9.2 Regions
-----------

The regions of the floorplan are listed below, from the data flow.

=======================  ================================================================================
Region                   Contents
=======================  ================================================================================
long leg, south edge     bank pairs 0 to 2 and the solver bank, pins north
long leg, east end       the six 256x48 banks in facing pairs, pins toward shared channels that open west
short leg, north edge    bank pairs 5 and 4, pins south
short leg, west edge     bank pair 6, turned, pins east
short leg, east edge     bank pair 3, turned, pins west
band between the strips  lane pair b beside its bank pair, tree levels between the pairs
inner corner             tree root and ``ceq_out``
long leg, east           ``ceq_est`` and ``ceq_solve``
west                     ``ceq_in``
south, near the pins     ``ceq_regs``, ``ceq_tapdr`` and ``ceq_mbist``
=======================  ================================================================================

A bank pair has its sample bank at the edge, with pins inward into a channel of
50 um that holds rows for its read, write and BIST registers, and its
coefficient bank inward, with pins toward the lanes. A pair is therefore
118.78 + 50 + 64.36 = 233.14 um deep. The SRAMs block Metal1 to Metal4, so a
channel drains only through its two ends. Every channel therefore opens at both
ends, and a soft placement blockage covers it beyond a 15 um band along each
pin edge, so that only the bank's own registers and repair buffers sit inside.
The strips fit as listed below.

+-------------------------+-----------------------------------------------+-------------+----------------------------+
| Strip                   | Contents                                      | Length (um) | Room (um)                  |
+=========================+===============================================+=============+============================+
| long leg south          | 80 um mouth, 4 macros of 784.48 and 3 gaps of | 4,160.0     | 4,160.2 (core width)       |
|                         | 314.1                                         |             |                            |
+-------------------------+-----------------------------------------------+-------------+----------------------------+
| long leg east           | 6 macros of 118.78, 3 channels of 110, 2 gaps | 1,075.1     | 1,390 - 189.0 = 1,201.0    |
|                         | of 10, 60 above the solver bank, 100 um clear |             |                            |
|                         | of the east core edge                         |             |                            |
+-------------------------+-----------------------------------------------+-------------+----------------------------+
| short leg north         | 2 pairs of 784.48, 110 um mouths at both ends | 2,080.2     | 2,080.2                    |
|                         | and 291.3 between the pairs                   |             |                            |
+-------------------------+-----------------------------------------------+-------------+----------------------------+
| short leg west and east | turned pairs, 784.48 high                     | 784.48      | 2,541.38 - 1,390 = 1,151.4 |
+-------------------------+-----------------------------------------------+-------------+----------------------------+

The turned pairs are centred in the height left below the north strip, with
183.5 um below and above them. The channel of a turned pair runs across the
rows, so its rail pieces reach the grid only where a TopMetal1 strap pair
passes. Each such channel is widened from 50 um until it holds one strap pair
with 2 um to spare, which leaves 50.2 um on the west pair and 67.5 um on the
east pair.

9.3 Macro placement
-------------------

The macros are placed as listed below. Coordinates are the lower-left corner of
the placed macro in um, snapped away from the bank's anchor onto the site grid.
MX mirrors a macro about the x axis, so that pins on its bottom edge face north.

=========================  ========  ========  ===========  =========
Instance                   x         y         Orientation  Pins face
=========================  ========  ========  ===========  =========
``g_pair[0].u_smp_bank``   84.48     7.56      MX           north
``g_pair[0].u_coef_bank``  84.48     177.66    MX           north
``g_pair[1].u_smp_bank``   1,183.20  7.56      MX           north
``g_pair[1].u_coef_bank``  1,183.20  177.66    MX           north
``g_pair[2].u_smp_bank``   2,281.92  7.56      MX           north
``g_pair[2].u_coef_bank``  2,281.92  177.66    MX           north
``u_vec_bank``             3,380.16  7.56      MX           north
``g_cov[0].u_cov_bank``    3,468.48  189.00    MX           north
``g_cov[1].u_cov_bank``    3,468.48  419.58    R0           south
``g_cov[2].u_cov_bank``    3,468.48  551.88    MX           north
``g_cov[3].u_cov_bank``    3,468.48  782.46    R0           south
``g_chan[0].u_chan_bank``  3,468.48  914.76    MX           north
``g_chan[1].u_chan_bank``  3,468.48  1,145.34  R0           south
``g_pair[3].u_coef_bank``  1,824.00  1,576.26  R270         west
``g_pair[3].u_smp_bank``   1,956.00  1,576.26  R270         west
``g_pair[6].u_smp_bank``   4.80      1,576.26  R90          east
``g_pair[6].u_coef_bank``  173.76    1,576.26  R90          east
``g_pair[4].u_coef_bank``  1,190.40  2,540.16  R0           south
``g_pair[4].u_smp_bank``   1,190.40  2,653.56  R0           south
``g_pair[5].u_coef_bank``  114.72    2,540.16  R0           south
``g_pair[5].u_smp_bank``   114.72    2,653.56  R0           south
=========================  ========  ========  ===========  =========

Rows are cut around each macro with a 4 um halo, and no row piece is shorter
than 20 um. The covariance banks of one carrier face each other across a
channel, as do the two channel banks, and each channel opens west toward
``ceq_est`` and ``ceq_solve`` and east into a 100 um gap along the core edge.

9.4 Pins and layers
-------------------

The pins are placed at explicit positions, spread evenly over the spans listed
below.

+-----------------------------------------+------------------------------------------+--------+----------------------+
| Pins                                    | Edge                                     | Layer  | Span (um)            |
+=========================================+==========================================+========+======================+
| ``clk``, ``rst_n``, ``smp_*``           | west, x = 0                              | Metal3 | y 280.7 to 1,350.0   |
+-----------------------------------------+------------------------------------------+--------+----------------------+
| ``chp0_*``                              | notch west inner edge, x = W/2           | Metal3 | y 1,396.0 to 1,567.5 |
+-----------------------------------------+------------------------------------------+--------+----------------------+
| ``chp1_*``                              | notch south inner edge, y = H/2          | Metal2 | x 2,091.0 to 2,145.0 |
+-----------------------------------------+------------------------------------------+--------+----------------------+
| ``test_mode``, scan and TAP (26 pins)   | south, gap between pairs 0 and 1         | Metal2 | 6 um inside the gap  |
+-----------------------------------------+------------------------------------------+--------+----------------------+
| AHB clock, reset, control and address   | south, gap between pairs 1 and 2         | Metal2 | 6 um inside the gap  |
| (29 pins)                               |                                          |        |                      |
+-----------------------------------------+------------------------------------------+--------+----------------------+
| ``hwdata``, ``hreadyout``, ``hresp``,   | south, gap between pair 2 and the solver | Metal2 | 6 um inside the gap  |
| ``hrdata`` (66 pins)                    | bank                                     |        |                      |
+-----------------------------------------+------------------------------------------+--------+----------------------+

The chip pins sit beside the inner corner, where the tree root and ``ceq_out``
are placed.

Signals use Metal1 to Metal5. The SRAM strips block Metal1 to Metal4, so wires
that pass over them use Metal5, which runs horizontally. At the inner corner,
Metal2 and Metal4 carry the traffic between the legs and Metal5 the traffic
along them. The grid's Metal5 straps are thinned there, not removed. Metal1 to
Metal5 tracks have a pitch of 0.48 um in x and 0.42 um in y.

10 Power grid
=============

10.1 Grid
---------

The grid is listed below. TopMetal2 belongs to the chip.

=========  ==========  ==========  ============  =====================================================
Layer      Direction   Width (um)  Pitch (um)    Remark
=========  ==========  ==========  ============  =====================================================
Metal1     horizontal  0.44        row           rails along the rows
Metal5     horizontal  2.0         52.92         offset 13.23, 0.8 um wide within 300 um of (W/2, H/2)
TopMetal1  vertical    28.0        W/45 = 92.67  VDD and VSS 6 um apart, anchored at the taps
=========  ==========  ==========  ============  =====================================================

Metal1 rails are joined to TopMetal1 by via stacks, and Metal5 straps to
TopMetal1 by vias. The vias of each TopMetal1 strap lie under the 6 um next to
its pair, and the other 22 um widen it away from the pair, VDD to the west and
VSS to the east. The via stacks thus block no more routing than 6 um straps
would, and the straps cover about 60% of the L, within TopMetal1's density
range of 25 to 70%. The SRAMs' supply bars are on Metal4. On an upright macro
they run vertically, and a macro grid of 2.0 um Metal5 straps at 20 um pitch
crosses them. On a turned macro they run horizontally, so 2.81 um Metal5 straps
lie on every other VDD and VSS bar pair, at 22.48 um pitch, and TopMetal1
crosses them. VDDARRAY joins VDD. At the inner corner the Metal5 straps are
thinned to 0.8 um inside a window of 300 um around (W/2, H/2) to leave room for
the traffic along the legs, and their via pads keep their width.

10.2 Taps
---------

The chip's TopMetal2 feeds five taps per rail on TopMetal1 along the long leg's
center line, y = H/4 = 695.0 um. None lies over the short leg, which is fed
through TopMetal1 alone. The VDD tap sits about 6 um west and the VSS tap 6 um
east of each nominal position, on the TopMetal1 strap pair there. The tap
positions are listed below.

===  =============  ==========  ==========
Tap  Nominal x      VDD x (um)  VSS x (um)
===  =============  ==========  ==========
1    W/10 = 417     411.00      423.00
2    3W/10 = 1,251  1,245.03    1,257.03
3    W/2 = 2,085    2,079.06    2,091.06
4    7W/10 = 2,919  2,913.09    2,925.09
5    9W/10 = 3,753  3,747.12    3,759.12
===  =============  ==========  ==========

The straps lie on the 92.67 um pitch from the first tap, so the later taps sit
up to 0.12 um from their nominal positions. Core via stacks within 2 um of an
SRAM signal pin are removed, because they shut in pins of the turned banks.

10.3 Static IR drop
-------------------

The static drop must stay within 2% of 1.2 V, that is 24 mV, per rail at 1.25
times the peak workload. The drop scales with the current, so at the peak
workload itself the limit is 24 / 1.25 = 19.2 mV, or 1.6%. The peak workload has
both carriers filtering, all lanes busy and the solver running, with the
activity of the testbench's workload run.

Drops in a hierarchy add. The block's 19.2 mV is measured from its five taps,
held at 1.2 V, to the cell rails. The drop of the chip's TopMetal2 and package
up to the taps is the chip's share and is budgeted outside the block.

The drop measured by the sign-off IR check on run 17 is listed below. The total
power at the peak workload is 0.352 W.

====  ==========  ==============  ========
Rail  Worst drop  Share of 1.2 V  Limit
====  ==========  ==============  ========
VDD   16.4 mV     1.37%           1.6%
VSS   12.6 mV     1.05%           1.6%
====  ==========  ==============  ========

11 Utilization, spare cells and decap
=====================================

Utilization is 62% over the L and is fixed at RTL freeze.

Spare cells take 2% of the cell area, about 77,000 um2 at 3.8 mm2 of cells.
The groups are sized at 2.1% when they are placed after the clock tree, because
repair on the routes and the ECO still add cells.
They are placed in groups on a grid of at most 200 um pitch. On a square grid
the farthest point is at 0.71 times the pitch, 141 um, so no standard cell is
more than 150 um from a group. Each quarter of the box is split into 10 x 7
tiles, a group is placed on the row nearest each tile centre inside the L, and
a cell still beyond 140 um gets an extra group. Every input of a spare cell,
clock pins included, is tied low, and spares are kept off the scan chains.

Decap fills at least 70% of the row sites left free after the spare cells, and
is inserted before detailed routing, because decap placed after it breaks the
kit's Metal1 spacing rule. Decap and fill cells go in one pass, largest first,
so fill cells take only the gaps that no decap cell fits. Metal fill meets the
density rules on all layers and goes in after the ECO stage.

The results of run 18 are listed below, measured on the filled layout by the
project's own checks.

======================  ==============================================  ==========
Target                  Measured                                        Limit
======================  ==============================================  ==========
utilization over the L  62.4% (3.898 mm2 of cells, 1.524 mm2 of SRAMs)  62%
spare cells             2.07%, 232 groups of 23 cells                   2%
spare reach             115.2 um to the farthest cell                   150 um
decap                   91.9% of 1,660,540 free sites                   70%
======================  ==============================================  ==========

12 Test
=======

12.1 Scan
---------

Every functional flop of clk and hclk is replaced by its scan version, with
``scan_en`` on the scan enable, and stitched into 8 chains balanced to within
one flop. The chains are stitched after a first global placement, in
serpentine bands of 50 um. Chain 7 holds all hclk flops first, then a lockup
latch (sg13g2_dllrq_1, transparent while hclk is low) and then clk flops. The
latch is needed because clk and hclk come from separate trees whose skew in
shift is not bounded, and ``scan_in[7]`` is timed on hclk. The tck register
stays off the chains, because it controls test. No chain ends on the first
stage of a synchronizer, because the crossing check would fail it. In
``shift`` the tester drives clk and hclk at 40 ns, and ``scan_en`` is
distributed by a buffer tree.

In run 10, 34,239 flops form seven chains of 4,280 flops and one of 4,279 with
the lockup latch, and ``scan_en`` is driven by a buffer tree at a fanout of at
most 8. A chain of 4,280 flops shifts in 171.2 us at 25 MHz. The scan shift
simulation of the routed netlist passes every chain with hclk in phase, 8 ns
late and 8 ns early.

12.2 Memory BIST
----------------

Memory BIST runs March C- at 155 MHz on all 21 SRAMs through each macro's BIST
port, one collar per macro. It is run through a user data register on the
chip's IEEE 1149.1 TAP. The TAP controller itself is outside ``ceq``. It selects
the register with ``tap_sel``, drives its Capture-DR, Shift-DR and Update-DR
states, and takes ``tap_tdo`` into its own falling-edge TDO register.

The register follows the data-register behaviour of IEEE 1149.1. Capture-DR
loads the parallel inputs into the shift stage, Shift-DR moves the stage one bit
toward TDO on each tck, and Update-DR passes the shifted value on, as in the
two-flip-flop cell described in "Граничне сканування (Boundary scan)". The same
text describes such an internal register holding the result of a built-in
self-test, and "Tehnici de testare automată pentru sisteme numerice" describes
how BIST elements attach to the test bus. The register acts on the rising tck
edge that ends each state. IEEE 1149.1 updates on the falling edge in
Update-DR, but the only update action is a start request into the asynchronous
clk domain, so the half-cycle difference cannot be seen. The register's fields
are in the Interface document, section 6.

A BIST run holds ``CORE_READY`` low for 2,829 clk cycles, about 365 tck cycles
at 20 MHz. The TAP user register shows done at most 4 tck cycles after done
rises in clk.

13 Verification
===============

A bit-exact Python model produces the test vectors, and model tests check the
frame table for all even lane counts, the estimator and the solver. The
self-checking testbench is written from this specification and the Interface
document, and each run compares each chip with the model. The figures that it
reports and their limits are listed below.

==================  =============  ===========================================================
Figure              Limit          Meaning
==================  =============  ===========================================================
``mcps``            at least 3.84  chips per microsecond per carrier at the highest input rate
``latency_cycles``  at most 21     longest latency with ``chpN_ready`` high, section 4
``cov_share_pct``   at least 80    chips that fed the covariance, at 14 lanes
``mbist_memories``  21             memories that passed BIST through the TAP user register
==================  =============  ===========================================================

The runs are selected by the plusarg ``test`` and are listed below.

+------------------+----------------------------------------------------------------------------------------------------+
| Run              | What it checks                                                                                     |
+==================+====================================================================================================+
| ``filter``       | filter and output rounding with software-loaded sets, carrier 1 at full scale, random word spacing |
+------------------+----------------------------------------------------------------------------------------------------+
| ``workload``     | both carriers at the highest input rate with the solver over two slots, the solver's set read back |
|                  | through the window, the figures ``mcps``, ``latency_cycles`` and ``cov_share_pct``, and the        |
|                  | activity for power                                                                                 |
+------------------+----------------------------------------------------------------------------------------------------+
| ``ownership``    | a set loaded and committed over the window while the solver runs                                   |
+------------------+----------------------------------------------------------------------------------------------------+
| ``mbist``        | BIST through the TAP user register started mid-traffic, window ERROR and drops during it, traffic  |
|                  | after it, and the clk configuration kept over ``rst_n`` alone and over ``hresetn`` followed by     |
|                  | BIST with no register write                                                                        |
+------------------+----------------------------------------------------------------------------------------------------+
| ``ahb``          | register reset values and fields, the window with and without samples, ``rst_n`` held low, and     |
|                  | ``WSHIFT`` written after ``SW_COMMIT``, in the next transfer and long after, leaving the committed |
|                  | shifts                                                                                             |
+------------------+----------------------------------------------------------------------------------------------------+
| ``backpressure`` | a full FIFO that loses nothing, and an overflow on each carrier                                    |
+------------------+----------------------------------------------------------------------------------------------------+
| ``drops``        | words closer than 20 cycles, and a burst of one word per cycle                                     |
+------------------+----------------------------------------------------------------------------------------------------+
| ``sof``          | a late, an early and a repeated ``smp_sof``                                                        |
+------------------+----------------------------------------------------------------------------------------------------+
| ``reset_clk``    | ``rst_n`` alone at its minimum length mid-traffic, an access in the first cycle after it, and      |
|                  | ``rst_n`` in each cycle of a window read between the clocks                                        |
+------------------+----------------------------------------------------------------------------------------------------+
| ``reset_ahb``    | ``hresetn`` alone mid-traffic, a write in the first cycle after it, ``hresetn`` in each hclk cycle |
|                  | of a window read, the same with clk at 40 ns and a read of another word after each ``hresetn``,    |
|                  | and a commit pending in clk or acknowledged across ``hresetn`` (23 offsets around its boundary)    |
+------------------+----------------------------------------------------------------------------------------------------+
| ``reset_tck``    | ``trst_n`` alone, a capture in the first tck cycle after it, ``trst_n`` in each tck cycle around   |
|                  | the Update-DR that starts BIST, and captures on the 4th to 6th tck edge after ``trst_n`` during    |
|                  | and after BIST                                                                                     |
+------------------+----------------------------------------------------------------------------------------------------+
| ``resets``       | all three resets together from a random point of traffic                                           |
+------------------+----------------------------------------------------------------------------------------------------+

A four-state simulation checks that no control output is unknown after reset.
The workload run gives the activity for the power and IR-drop analysis. Each
finding of the design review has a test or run that covers it, named in the ceq
Chip Equalizer Design Review document.
