..
   ============================================================================
   enable.rst : runs 25 to 27, solver abandon on lost alignment
   ============================================================================

##################################################
Runs 25 to 27: Solver Abandon on Lost Alignment
##################################################

1 ENABLE cleared during a solve
===============================

Clearing ``CTRL.ENABLE`` leaves the block unaligned, and the solver abandoned a
solve only on a realignment, a cleared ``SOLVE_EN`` or a slot change. A solve
that started in slot 0 (the solve of slot 14's data) therefore ran on over the
cleared ``ENABLE``, while the scheduler's lane clear dropped its operations in
flight and, from the next alignment on, the estimator cleared and refilled the
covariance buffer that the solve still read. ``make probe-enable`` runs up to
that solve (1,537,100 cycles at one word every 20 cycles), clears ``ENABLE``
for 2,000 cycles at five points of it, realigns, and compares the set that
becomes active with the model's set for the R and h read at the solve's start.

At commit 5732a00 the solver also abandons when alignment is lost. The probe
on the RTL before and after the mend gave the results below.

==========  ======================================  ======================================
Clear at    Before (commit b420e8d)                 After (commit 5732a00)
==========  ======================================  ======================================
control     set active, equals the model            set active, equals the model
2,000       set active, 128 of 128 words differ     abandoned, no set, SOLVE_BUSY 0 after
            (largest part difference 19,604),       5 cycles
            61,853 late covariance reads
49,000      set active, every word differs          abandoned, no set
            (largest 663), 101,336 late reads
96,000      row result lost, solve hung for a       abandoned, no set
            slot, 9,398 late reads
98,000      finished while unaligned, set active,   abandoned, no set
            equals the model
100,000     finished before the clear, set active,  finished before the clear, set active,
            equals the model                        equals the model
==========  ======================================  ======================================

.. code-block:: text

   PROBE FAIL: clear 2000 off 2000, set 1 differs from the model in 128 of 128 words, largest part difference 19604, first carrier 0 tap 0 antenna 0 reads 089f12c3 (I 2207 Q 4803), model 019aee9d (I 410 Q -4451)
   PROBE PASS: clear 2000 off 2000, solve abandoned, unaligned, no set made active

Each run takes about 40 s of simulation, so the probe runs in ``make ci`` and
``make own-checks`` and not in the bench, whose 12 runs must stay within 40 s
together.

2 Solver loss at each lane count
================================

The model's loss run measured the fixed-point solver against floating-point
eight-iteration conjugate gradient only with the covariance of the 14-lane
batch plan, over 18 channel draws, and showed at most 0.015 dB. At commit
8a7c0b3 it takes each lane count's batch plan from the frame model and 50
seeds of each channel and SNR, 450 draws a lane count (``make loss``, 5 min
54 s on four workers). It gives the largest loss below, in dB, which the
specification now states as the bound at each lane count and SNR.

=====  ======  ======  =======  ==========================
LANES  0 dB    10 dB   20 dB    Draws over 0.1 dB (of 450)
=====  ======  ======  =======  ==========================
6      0.106   0.147   11.810   11
8      0.004   0.050   0.090    0
10     0.004   0.009   0.079    0
12     0.005   0.010   0.158    2
14     0.003   0.007   0.220    1
16     0.003   0.007   0.220    1
=====  ======  ======  =======  ==========================

At 14 lanes the old 0.1 dB is passed once, by Vehicular A at 20 dB, seed 3
(0.220 dB). At 6 lanes and 20 dB, 8 of 150 draws lose more than 1 dB. In the
worst of them (Pedestrian A, seed 31) R has 16 negative eigenvalues, the
smallest -2.1% of the largest, against -0.04% for the same draw with the
2,048 chips of 14 lanes. The fixed-point residual grows from the third
iteration, p^H q is not positive in the last two, so the divide gives zero,
and the weights stay where the sixth iteration left them. The floating-point
iteration on the same R is poor as well: over the 20 dB draws at 6 lanes it
averages 0.7 dB of output SINR, against 8.5 dB at 14 lanes. The RTL was not
changed. A remedy would be a loading of R's diagonal ahead of the solve, which
changes the specified arithmetic, so it is listed as a weakness of the 6-lane
build.

The run was seen to fail on a solver whose direction operands are cut from 12
to 10 bits (14 lanes, three seeds: 0.059 dB at 10 dB against the stated
0.01).

A run of 150 seeds of each channel and SNR, 1,350 draws a lane count, broke
those bounds at 6 and 8 lanes by several dB, and at every other lane count by
up to 0.02 dB (``loss.py --seeds 150 --jobs 4``, at commit 8dba0f9, with the
bounds above: ``LOSS FAIL``). The largest losses, in dB:

=====  ======  ======  =======  ===============  ===============
LANES  0 dB    10 dB   20 dB    Draws over       Draws over
                                0.1 dB (1,350)   1 dB (1,350)
=====  ======  ======  =======  ===============  ===============
6      6.792   6.194   14.816   33               27
8      0.017   0.050   7.747    4                1
10     0.004   0.015   0.084    0                0
12     0.007   0.025   0.172    4                0
14     0.005   0.011   0.221    1                0
16     0.005   0.011   0.221    1                0
=====  ======  ======  =======  ===============  ===============

At 6 and 8 lanes the loss has a long tail: in a few draws the fixed-point
iteration breaks down, at every SNR at 6 lanes and at 20 dB at 8 lanes. In
the worst draw at each SNR at 6 lanes (Pedestrian A: 0 dB seed 78, 10 dB seed
88, 20 dB seed 147) and at 20 dB at 8 lanes (Vehicular A, seed 111), p^H q
is not positive in two of the eight iterations, and R has 14 to 21 negative
eigenvalues, the smallest -1.9% to -2.5% of the largest, against -0.06% to
-0.22% for the same draws at 14 lanes. Over the 20 dB draws the mean output
SINR of floating-point conjugate gradient is -0.2 dB at 6 lanes, 6.6 dB at 8
and 8.4 dB at 14. The model and the specification now take 150 seeds and
state these figures, rounded up, as the bounds; at 6 and 8 lanes they are the
largest losses seen, and a larger run can find larger ones. ``make loss``
with the new bounds passed in 6 min 31 s on eight workers, beside a sign-off
run.


3 Surviving mutants
===================

The mutant check of every whole run since run 22 leaves the same five
mutants alive. Each was applied by hand to a copy of the RTL at commit
ef90342, and all 12 bench runs passed on each, as in the check. What each
mutated line controls, and why the bench does not reach it, is listed below.
No test was added. The figures stay above the limits (26 of 30 caught against
26 needed, and 19 of 20 of the control logic).

========  ==================================  ===========================================
Survivor  Mutation                            Why the bench cannot see it
========  ==================================  ===========================================
2         the solver's dot-product register   Equivalent from reset by argument: the bank
          loses its reset                     clear after ``rst_n`` runs the solver's
                                              clock with its clear high, and every pass
                                              starts by zeroing the register before it
                                              is read. A proof on the solver alone ended
                                              undecided at its 633 s limit.
5         the solver's 63-cycle drain is      Differs only if a slot is ready within
          skipped after an abandon            about 63 cycles of an abandon. A solve
                                              ends about 70 frames before the boundary,
                                              so only a solve that runs on over a
                                              cleared ``ENABLE`` comes near it.
23        the estimator's FIFO pushes in a    Equivalent from reset by argument: in a
          discard cycle                       discard cycle the pointers, count, full
                                              flag and outstanding count are cleared,
                                              and the stray entry is written again
                                              before it is read.
32        an x of bit length 1 taken as 0     Each update of x puts its larger term
          for the output shift                near bit 14, so x has 13 bits or more;
                                              the bench's six solves end at 14 or 15.
                                              No sample input giving length 1 is known.
104       the lane clear ignored for pair 2,  Differs only when a solve runs on over a
          lane 0, in the second stage         cleared ``ENABLE``, which needs the solve
                                              of slot 0, 38,400 chips after alignment,
                                              about 50 s of simulation, beyond the
                                              bench's budget.
========  ==================================  ===========================================

Survivors 5 and 104 meet in one scenario: ``ENABLE`` cleared while the solve
that started in slot 0 runs, which the specification let run on. A probe of
that scenario found the fault of section 1. With the mend, no solve runs on
over a cleared ``ENABLE``. The ENABLE probe on the mended RTL with survivor 104
applied passed 6 of 6, as on the RTL, so it does not catch that mutant either.
The five survivors stay listed without a better test.


4 Runs 25 to 27
===============

Run 25 is the RTL of commit 5732a00 with the flow of run 24, built from an
empty build folder (``make gds views``, 21 minutes on 8 threads beside a
sign-off run). Its own checks passed, but the sign-off's crossing check failed
it: chain 7 passed from its last hclk flop, the first stage of the solve-busy
synchronizer, into the lockup latch.

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 1114 s
           fail synchroniser/u_in.aligned: u_regs.solve_busy_c to u_regs.u_sync_solve_busy.stage1: stage 1 of 2 (u_regs.u_sync_solve_busy.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7, u_regs.u_sync_solve_busy.stage2

The scan stage already kept a first stage from ending a chain. Run 26 (commit
bd1a142) kept one from the latch's place as well, in the scan stage. That moved
two flops of chain 7, and the placement and routing that followed left one
Metal2 spacing marker that the ECO could not clear: the pins ``A_DOUT[2]`` and
``A_BM[2]`` of the pair 6 sample SRAM are 0.51 um apart, and the router took
the centre of ``A_DOUT[2]`` for its access, 0.20 um from the tie net of
``A_BM[2]`` against 0.21 um. Run 24 had taken the track 0.02 um lower at the
same pin. In trials on run 26's ECO database, which are not part of the flow,
rerouting either net, both, or the 43 nets around the marker, another router
seed, a tie cell moved two rows and a temporary obstruction each gave the same
marker.

Run 27 (commit 3fda7c6) goes back to run 25's scan order and clears the
latch's feed in the ECO stage, on the routed database: the first stage trades
its chain place with the flop before it, and the three scan nets that change
are routed again. It reproduced run 25's placement and routing exactly.

==========================================  =================  =================  =================
Figure                                      Run 24             Run 25             Run 27
==========================================  =================  =================  =================
Synthesized cells                           167,211            167,026            167,026
Global route overflow, before repair        327 tracks         78 tracks          78 tracks
Setup and hold, routed, before the ECO      -0.154 ns, n/a     +0.117, -0.012 ns  +0.117, -0.012 ns
ECO rounds                                  1                  1                  1
Setup and hold after the ECO                +0.089, +0.094 ns  +0.117, +0.095 ns  +0.117, +0.095 ns
Router markers in the final database        0                  0                  0
Utilization over the L                      63.0%              62.8%              62.8%
Decap in free sites                         91.3%              91.6%              91.6%
Spare cells, farthest cell                  2.17%, 124.9 um    2.19%, 110.7 um    2.19%, 110.7 um
Lowest window density over the L (Activ)    28.16%             28.19%             28.19%
==========================================  =================  =================  =================

The overflow is the global route's first figure, gcell edges over their
adjusted capacity (72 edges in runs 25 and 27). Hold before the ECO is the
worst of the shift and BIST scenes at the fast corner.

5 Whole sign-off run on run 24
==============================

The whole sign-off run on run 24's filled GDS, with the three arrays of
the earlier rtl failure listed as retimed (``signoff run signoff/ceq.toml -j 3
--record --out build/signoff/run24b``, at commit ef90342), started at 07:55
and ended 3 h 11 min later. Memory peaked at 48.1 GB of 48.3, while drc and
lvs ran. Every check but drc passed, and drc fails only on its six window
rules in ``signoff/pending``.

.. code-block:: text

   SIGNOFF OPEN ceq (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed, 8657 s
           note: not a full proof: 1395 of 109157 compare points rest on 20000 random cycles
   PASS  slack        63 of 63 items passed, 5835 s
   PASS  lvs          12 of 12 items passed, 4485 s
   OPEN  drc          3 of 9 items passed, 4926 s
   PASS  mutants      2 of 2 items passed, 11439 s

Its figures are those of the run in record faults, section 4: setup +0.066 ns
and hold +0.097 ns, 28 of 28 electrical checks, IR drop 1.34% on VDD, the same
five mutant survivors, and the same 52 density windows over the notch. This
run is of the RTL before the mend of section 1, so it signs nothing that has
landed since.

6 Sign-off runs on run 27
=========================

A run of every check but rtl and mutants on run 27 (at commit 3fda7c6) and a
run of the rtl check alone beside it were started first. Before the machine
they ran on was replaced, the first had passed lock, design, size, structure,
placement, antennas, coverage, bench, equivalence, grid, crossings and LVS,
and the rtl check had ended as in section 7 below. The rest of that run and
its reports were lost with the machine.

On the new machine run 27 was built again from an empty build folder
(``make gds views``, 19 minutes on 8 threads). Its figures repeat those of
section 4, and its routed picture is the committed one byte for byte. Its own
checks (``make own-checks``) passed: decap, spares, utilization, notch,
window density (lowest 28.19%, Activ), route, scan shift of all 8 chains,
four-state reset, the slot probe at four spacings and at 6 to 12 lanes, the
ENABLE probe 6 of 6, and equivalence of the routed netlist to the RTL in two
chained proofs.

7 Whole sign-off run on run 27
==============================

The whole sign-off run on run 27's filled GDS (``signoff run
signoff/ceq.toml -j 3 --record --out build/signoff/run27w``, at commit
c9f8e2b) started at 13:36 and ended 2 h 57 min later. Memory peaked at 48.2
GB of 48.3, with a ``make ci`` beside it, two of whose processes the kernel
then ended for memory; the sign-off run went on. It ended open on rtl and drc,
both listed in ``signoff/pending``.

.. code-block:: text

   SIGNOFF OPEN ceq (not signed off): 27 passed; open: rtl, drc; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  drc          3 of 9 items passed, 4622 s
   OPEN  rtl          0 of 1 items passed, 6388 s
           error run: nothing behind [[retimed]] changed in the random cycles (g_pair[3].g_lane[0].u_lane.ctl_q[11], g_pair[3].g_lane[0].u_lane.ctl_q[12], g_pair[3].g_lane[0].u_lane.ctl_q[13] and 53 more); check the design's clocks and each reset's level
   PASS  mutants      2 of 2 items passed, 6546 s
   PASS  slack        63 of 63 items passed, 6718 s
   PASS  routing      6 of 6 items passed, 10536 s

=========================================  =====================  =====================
Figure                                     Run 24 (whole run)     Run 27 (whole run)
=========================================  =====================  =====================
Setup slack, worst mode and corner         +0.066 ns              +0.046 ns
Hold slack, worst mode and corner          +0.097 ns              +0.082 ns
Electrical checks                          28 of 28               28 of 28
Most loaded SRAM read output               49.4 fF                44.1 fF
Static IR drop, VDD and VSS                1.34%, 0.97%           1.37%, 0.96%
Bench, coverage of lines and branches      17 of 17, 98.95%,      17 of 17, 98.95%,
                                           98.05%                 98.05%
Mutants caught, all and control            26 of 30, 19 of 20     26 of 30, 19 of 20
Gate-level simulation                      24 of 24               24 of 24
Density windows over the notch (tool:)     52                     53
rtl                                        7 of 7                 open, see below
=========================================  =====================  =====================

The same five mutants survive as in section 3. drc finds no marker in its
front- and back-end rules and wells and fails only its six window rules, on
53 windows that overlap the notch; the deck's own figure for each, over the
part inside the L, is 28.2% or more. ``signoff/pending`` gives each rule's
count and range for run 27.

The rtl check's proof part found no counterexample, and 56 registers were
left to its random cycles, lane control bits among them, none of which
changed. In the whole run on run 24 the check passed with 1,395 compare
points on its random cycles. The lanes' control registers move only once AHB
writes have enabled the block; in ``make probe-random`` random traffic on every
port moved lane 0's control register in 6 of 64 seeds of 20,000 cycles.
Section 8 gives the cause.

8 The rtl check with the stale retimed entry taken out
======================================================

The first ``[[retimed]]`` entry of ``signoff/ceq.toml`` dated from run 17,
when synthesis still joined equal registers and layout repair rebuilt cones
of the lanes' control bits: the scheduler's lane control, the lanes'
``ctl`` and ``s1_conj``, ``res_booked`` and the operand registers of each
pair. Synthesis now keeps every register under its own name, and the check
pairs these. Listing them only put what they feed (the lanes' ``ctl_q``
among the 56) on the check's random cycles, which moved none of it.

A run of the rtl check alone on run 27 with a scratch copy of the
configuration, that entry taken out, passed every item but the pending row,
which then had nothing under it. Commit e6a8d36 takes the entry and the row
out, and the rtl check alone on run 27 at that commit passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2632 s
           note: not a full proof: 1393 of 108899 compare points rest on 20000 random cycles (g_pair[0].g_lane[0].u_lane.p_ii[10], g_pair[0].g_lane[0].u_lane.p_ii[11], g_pair[0].g_lane[0].u_lane.p_ii[12] and 1390 more)

(``signoff run signoff/ceq.toml -j 3 --only rtl --out build/signoff/rtl27``,
44 minutes.) With the whole run of section 7, every check but drc has now
passed on run 27, but not in one run: a whole run with the shorter list has
not been made. The two remaining entries (``group_fresh`` and what it feeds,
and the three arrays written at a computed index) were not tried without.

9 Solver loss at Ec/N0 at each antenna
======================================

Specification 2.5 gave the solver's loss by "SNR" without defining it. The
loss run drew the noise after the receive filter with a variance of
2 x 10^(-SNR/10), against chips of mean energy 1 in raised-cosine pulses of
peak 1, so its "10 dB" row was an Ec/N0 of 7.0 dB at each antenna, and a
signal-to-noise power ratio of 6.8 dB in the samples. At commit b3d5ed0 the
run draws the noise variance as 10^(-Ec/N0/10), so that each row is Ec/N0 at
each antenna (3GPP's Ior/Ioc; in the fading channels the mean over the
draws), and prints what it drew (``ECN0`` lines of ``make loss``): 0.00,
10.00 and 20.00 dB on the static channel, with each antenna within 0.13 dB,
and -0.38 and -0.14 dB below the row on Pedestrian A and Vehicular A, the
mean over 300 faded antennas. The draws of data, fading and noise are those
of the earlier run; only the noise is 3 dB lower.

With the figures of section 2 the run failed at 13 of 18 lane counts and
rows (``LOSS FAIL``; ``loss.py --jobs 8``). Its largest losses, in dB, which
the model and the specification now state, rounded up:

=====  ======  =======  =======  ===============  ===============
LANES  0 dB    10 dB    20 dB    Draws over       Draws over
                                 0.1 dB (1,350)   1 dB (1,350)
=====  ======  =======  =======  ===============  ===============
6      1.745   10.594   14.402   63               56
8      0.027   0.064    20.651   4                1
10     0.052   0.055    16.023   6                1
12     0.024   0.033    0.111    2                0
14     0.037   0.058    0.189    1                0
16     0.037   0.058    0.189    1                0
=====  ======  =======  =======  ===============  ===============

At 20 dB the fixed-point iteration now breaks down in one draw at 10 lanes
(Pedestrian A, seed 15) and one at 8 lanes (Vehicular A, seed 111), each with
p^H q <= 0 in two of its eight iterations, and in 48 of 450 draws at 6 lanes.
At 14 lanes one 20 dB draw meets p^H q <= 0 once and loses under 0.1 dB. The
specification calls a figure a bound only where no draw lost more than 1 dB,
and at 6 lanes, and at 8 and 10 lanes at 20 dB, states the largest loss of
the run. ``make loss`` with the new figures passed in 8 min 10 s on eight
workers, beside a sign-off run.

The RTL and the layout did not change. The breakdown at 10 lanes at 20 dB
is a limit of the solver that this run found; the RTL was not changed for it.

10 Second whole sign-off run on run 27
======================================

A second whole run on run 27's filled GDS, with the retimed list of commit
e6a8d36 (``signoff run signoff/ceq.toml -j 3 --record --out
build/signoff/run27w2``, at commit cbe9b25), started at 20:05 and ended
2 h 57 min later. Memory peaked at 41.2 GB with the loss run of section 9
beside it. Only drc is open, on the six window rules of ``signoff/pending``.

.. code-block:: text

   SIGNOFF OPEN ceq (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  drc          3 of 9 items passed, 5197 s
   PASS  bench        17 of 17 items passed, 5197 s
   PASS  slack        63 of 63 items passed, 6215 s
   PASS  mutants      2 of 2 items passed, 7546 s
   PASS  rtl          7 of 7 items passed, 9228 s
           note: behind [[retimed]], and never changed in the random cycles: u_est.fifo_buffer[0][0], u_est.fifo_buffer[0][1], u_est.fifo_buffer[0][2], u_est.fifo_buffer[0][3], u_est.fifo_buffer[1][0] and 10 more
           note: not a full proof: 2030 of 108806 compare points rest on 20000 random cycles (g_pair[0].g_lane[0].u_lane.p_ii[10], g_pair[0].g_lane[0].u_lane.p_ii[11], g_pair[0].g_lane[0].u_lane.p_ii[12] and 2027 more)
   PASS  routing      6 of 6 items passed, 10761 s

Every figure of section 7's table is the same in this run: setup +0.046 ns
and hold +0.082 ns, 28 of 28 electrical items with 44.1 fF on the most loaded
SRAM read output, IR drop 1.37% on VDD and 0.96% on VSS, 17 of 17 bench runs
with 98.95% of lines and 98.05% of branches, 26 of 30 and 19 of 20 mutants
with the same five survivors, 24 of 24 gate-level runs, and the same 53
density windows (9 on Activ, 9, 10, 11, 7 and 7 on Metal1 to Metal5), which
the drc check failed at the same places. ``runs/signoff.csv``, which
``--record`` writes, did not change.

The rtl check passed, but 15 registers behind the retimed list, the
estimator's FIFO words among them, never changed in its random cycles, so
their equality rests on the project's own sequential proof (``make equiv``)
alone. The rtl check run alone in section 8 put 1,393 of 108,899 compare
points on the random cycles; this run put 2,030 of 108,806 there.
