..
   ============================================================================
   closing.rst : runs 13 to 17, closing the misses of run 11
   ============================================================================

##############################################
Runs 13 to 17: Timing Modes, Grid and Fill
##############################################

1 Starting point
================

Run 11 missed sign-off in four classes (record signoff_run): setup in func by
0.042 ns, hold in shift by 1.285 ns and in mbist by 0.757 ns, one pin at
302.7 fF against 300 fF, and static drop of 3.50% on VDD against 1.6%. The
crossing check had found the SOLVE_BUSY synchronizer fed by a state decode.
DRC had not run to its end. Runs 13 to 17 took the flow through these in turn.
Each run is a whole flow from synthesis, in about 12 minutes on 8 threads.

2 Hold in shift and mbist
=========================

The flow had repaired func alone, with the BIST ports held idle and clk and
hclk asynchronous. From the clock tree on, the stages now time all three modes
as six scenes (``flow/modes.tcl``), so that repair sees hold into the SRAMs'
BIST pins (mbist) and the hclk to clk paths of shift, where one tester clock
drives both trees. In shift the clk tree's insertion is about 2.25 ns at the
slow corner against 0.56 ns for hclk, so a path such as ``snap_req_h`` into its
clk synchronizer needs over a nanosecond of delay. Repair after the tree put
in 1,883 hold buffers on run 14 and left every scene met.

========  =============================  =============================
Run       Worst hold, shift (ns)         Worst hold, mbist (ns)
========  =============================  =============================
11        -1.148 (flow), -1.285 (s/o)    -0.722 (flow), -0.757 (s/o)
13        +0.096 after the ECO           +0.096 after the ECO
17        +0.097 after the ECO           +0.097 after the ECO
========  =============================  =============================

The flow figures of run 11 are from a reading of its routed database with the
three modes loaded, and s/o is the sign-off figure. Later figures are the
ECO's at the worst corner, on nominal extraction for run 13 and on the scaled
extraction of section 3 for run 17.

3 Setup against the sign-off extraction
=======================================

Sign-off extracts its corners about 11% from nominal, while the flow had timed
the routed design on nominal extraction. The ECO stage now reads the extracted
capacitance scaled by 1.12 at the slow scenes and by 0.88 at the fast ones. On
run 13's routed database this read setup at -0.094 ns where nominal read
-0.019 ns, close to the 0.063 ns gap between run 11's flow and sign-off figures.

The worst paths are logic of 35 levels in the scheduler (``pop_pending`` to
``res_booked``), lane products and the SRAM read ports. With the ECO alone the
routed misses came down only partly, because locked placement leaves repair to
sizing and buffering. Setup is now met with margin before routing: the layout
tool's hook lets repair spend area while the rows have room, placement repair
uses it too, and repair before routing aims 0.30 ns past zero.

===  ===============  ============  ==========  ===================  ==================  ======
Run  Change           Placed (ns)   Tree (ns)   Routed, scaled (ns)  After ECO (ns)      Rounds
===  ===============  ============  ==========  ===================  ==================  ======
13   six scenes       +0.050        -0.039      n/a                  -0.019 (nominal)    1
14   hook, 0.15 ns    -0.029        +0.026      -0.130               +0.024              1
15   SOLVE_BUSY reg.  -0.298        +0.067      -0.290               -0.056              3
16   0.30 ns          +0.125        +0.006      +0.047               +0.047              0
17   fill, spares     +0.125        +0.006      +0.050               +0.050              1
18   port buffers     +0.111        +0.006      -0.014               +0.105              1
===  ===============  ============  ==========  ===================  ==================  ======

Run 14's figure after the ECO is from a second run of its ECO stage with the
0.08 ns target, which replaced the first one's 0.02 ns (-0.014 ns). Run 15 is
the first with the registered SOLVE_BUSY flag, and its placement shows how far
one placement can swing without the hook. Run 17 takes one ECO round for hold,
which was within half of the 0.05 ns hold margin at the fast corner.

4 Static IR drop
================

The taps lie along y = H/4, so the far end of the short leg is about 2,000 um
from them. The drop there is set by the sheet resistance of the grid in both
directions, TopMetal1 upward and Metal5 and the Metal1 rails sideways, and by
the crowding round each tap. TopMetal1 carries no signals, so its straps were
widened away from their pair, over the part that pdngen draws without vias.
The via stacks stay 6 um wide, so routing under the straps is unchanged.

===  ===============  ================================  ================
Run  TopMetal1 strap  VDD drop                          VSS drop
===  ===============  ================================  ================
11   6 um             3.50% (42 mV at 911.6, 2687.1)    3.43% (41.1 mV)
13   18 um            2.00% (24 mV at 246.1, 2037.1)    1.06% (12.7 mV)
16   28 um            1.36% (16.4 mV)                   1.05% (12.6 mV)
17   28 um            1.37% (16.4 mV)                   1.05% (12.6 mV)
===  ===============  ================================  ================

Figures are sign-off's ``ir`` check on each run, alone or in run 17's group. At 18 um the
worst point moved to the channel of the turned pair 6 on the west edge, whose
rail pieces reach the grid only where a strap pair crosses. Metal5 straps of
3 um in place of 2 um stopped pdngen's channel repair at the east stack (PDN-0179)
and were left at 2 um. The straps of 28 um cover about 60% of the L, within
TopMetal1's global density range of 25 to 70%, so TopMetal1 takes no fill.

5 Metal fill
============

The density deck ran to its end on run 11 (DRC, density part, 46 minutes) and
found these faults.

=========  ======  ===============================================================
Rule       Count   Finding
=========  ======  ===============================================================
M2.j       1       Metal2 at 34.37% over the L, minimum 35%
M2Fil.h    36      800 um windows of the logic at 12.7 to 22.5%, minimum 25%
M3Fil.h    33      as above, 17.6% and up
M4Fil.h    30      as above, 15.3% and up
M5Fil.h    4       as above, 22.9% and up, on the west of the long leg
AFil.g2    9       windows that overlap the notch; inside the L they hold 34 to 41%
=========  ======  ===============================================================

Fill had used 5 x 2 um shapes at 1 um from metal, which fit few of the gaps
between routed wires. It now uses shapes down to the 1 um minimum, at 0.42 to
0.45 um from metal (rule 0.42), with the space between fill shapes set by layer
to keep each layer under its 60% global maximum. A script of our own, not part
of the project, read the windows of run 11's faults on run 17: every window
holds 26.1% or more on Metal2 to Metal5, and the L holds 54.6%, 55.2%, 58.0% and
52.9%. Finer fill on Metal4 had reached 60.6%. The notch windows of AFil.g2
count the notch, which holds nothing of the block, as empty chip area; they
are listed in signoff/pending.

6 SOLVE_BUSY synchronizer
=========================

The flag is registered on clk before its hclk synchronizer, as in run 12, and
``STATUS.SOLVE_BUSY`` lags by at most 4 hclk cycles. Run 12 had left two router
violations at pair 6's pin edge and was backed out. Runs 15 to 17 route it with
no violation. The synthesized netlist has 167,505 cells (2.947 mm2 of cells,
4.471 mm2 with the SRAMs), 334 more than at the first freeze.

7 Mutants
=========

The mutants check catches 26 of 30 mutants over all modules (86.7%, bar 85%)
and 19 of 20 in control. The window served flag of ``ceq_sched`` is now caught
by ``reset_ahb``: with clk at 40 ns, the 16-cycle guard after ``hresetn`` ends
while clk still serves the withdrawn window read, and a scheduler that served
it twice would answer the next read with the old word. The lost reset of the
coefficient read register is set aside by the check, as a change to reads that
no output uses. The four survivors are listed below.

======================================  ==============================================================
Mutant                                  Why no port sees it
======================================  ==============================================================
``ceq_solve_vec`` dot never reset       The dot product differs only while the synchronized reset is
                                        low. ``CORE_READY`` is low through reset and the bank clear,
                                        so the first solver edge zeroes it before any read.
``ceq_solve`` drain count               The count stays 0 while ``CORE_READY`` is high, so a drain ends
                                        when the estimator reads are back. A drain only delays the next
                                        start, and a solve ends at least 50 frames before the next
                                        ``slot_ready`` pulse.
``ceq_est`` discard push                A push during a discard writes the queue word at the old tail.
                                        The same edge clears head, tail and counts, so that word is
                                        written again before any read.
``ceq_solve`` x_len bit 0               It acts only on a final x of length 1. Each update scales x so
                                        that its largest element has 13 to 14 bits, and no input was
                                        found that cancels all 64 elements to one bit.
======================================  ==============================================================

8 Word spacing and the solver's start slot
==========================================

The sample interface sets only a minimum word spacing of 20 cycles, with
20.18 on average. The slot probe (``tests/slot_probe_tb.sv``, ``make probe``
and ``make probe-sweep``) feeds words at a constant spacing and records, for
the first full slot, when ``slot_ready`` comes, in which slot the solve starts
and whether it finishes. Its results on the RTL of commit b0d4259 are given
below, with cycles counted from power-on.

=======  ====================  =====================  ============  ===========================
Spacing  ``slot_ready`` cycle  Input slot, chip then  Solve starts  Outcome
=======  ====================  =====================  ============  ===========================
20       103,494               1, 18                  slot 1        finished, set active slot 2
80       410,121               1, 1                   slot 1        finished, set active slot 2
98       502,119               1, 0                   slot 1        finished, set active slot 2
99       507,230               0, 2,559               slot 0        abandoned at slot 1's start
400      2,047,994             0, 2,559               slot 0        abandoned at slot 1's start
1000     5,119,394             0, 2,559               slot 0        abandoned at slot 1's start
=======  ====================  =====================  ============  ===========================

From a constant spacing of 99 cycles, the last covariance batch and the
channel drain finish before chip 0 of the next slot is accepted. The solver
then records slot s as its start slot and abandons the solve when slot s + 1
starts, where the specification places the abandon at the start of slot s + 2.
No set from the solver ever becomes active, and the outputs stay invalid unless
software loads a set. At spacings of 86 to 98 cycles ``slot_ready`` falls
between the two words of chip 0 of slot s + 1, and ``SOLVE_LATE`` is raised at
that boundary although the set becomes active on time at the next one. A single
pause of several hundred cycles at a slot end is expected to act in the same
way, but was not run.

The bench runs at 20 to 25 cycles, and at random spacings of 20 to 60 cycles
over 260 words that hold no slot end, which is why none of its runs had
failed. The estimator now reports a slot ready only once the first frame of the
next slot has begun (commit 29d6c56), so that the solve starts in slot s + 1
at any spacing, and the probe also fails on any ``SOLVE_LATE`` at a constant
spacing. On the new RTL every bench run passes, and at 20 cycles ``slot_ready``
comes on the same cycle as before. The probe passes at every spacing that was
run, with no ``SOLVE_LATE``, as given below.

=======  ====================  =====================  ============  ===========================
Spacing  ``slot_ready`` cycle  Input slot, chip then  Solve starts  Outcome
=======  ====================  =====================  ============  ===========================
20       103,494               1, 18                  slot 1        finished, set active slot 2
98       502,219               1, 0                   slot 1        finished, set active slot 2
99       507,340               1, 0                   slot 1        finished, set active slot 2
400      2,048,761             1, 0                   slot 1        finished, set active slot 2
1000     5,121,361             1, 0                   slot 1        finished, set active slot 2
=======  ====================  =====================  ============  ===========================

Spacings of 40, 60, 80, 85 to 90, 93, 95, 97 and 100 cycles pass as well. ``make probe-sweep``
runs 20, 90, 99 and 400 cycles in CI and among the own checks. The change
needed a new synthesis, layout and sign-off, which are run 19.

9 Sign-off of run 17
====================

The checks ran in groups on the filled GDS of run 17 (GDS MD5 prefix
4c2e69fa3a3f). A first group with DRC beside it was stopped by the machine
running out of memory after lock to grid had finished, and the remaining
checks were run again in a group of their own, with DRC started alone beside
them. The results read so far are listed below.

============  ==========  ============================================================
Check         Result      Figure or cause
============  ==========  ============================================================
lock          pass        2 of 2
design        pass        14 of 14
bench         pass        17 of 17, on the RTL with the registered SOLVE_BUSY flag
coverage      pass        3 of 3
size          pass        2 of 2
structure     pass        7 of 7, with the lockup latch and ignored inputs listed
equiv         pass        6 of 6
crossings     pass        every listed crossing holds, SOLVE_BUSY included; the only
                          failing item was the pending row, since removed
grid          pass        7 of 7
placement     pass        3 of 3
antenna       pass        0 violations
lvs           pass        12 of 12, with the 28 um TopMetal1 straps and the new fill
power         pass        5 of 5
macros        pass        15 of 15
ir            pass        1.37% on VDD (16.4 mV), 1.05% on VSS (12.6 mV), at 0.352 W
gatesim       pass        24 of 24, every bench run on the routed netlist, BIST included
parasitics    pass        3 of 3
corners       pass        15 of 15
slack         pass        every mode and corner; the only failing items were the four
                          pending rows of run 11, since removed
electrical    fail        capacitance passes; ``hwdata[16]`` meets logic with no input
                          buffer, which setup repair had taken off (run 18 mends it)
rtl           fail        326 registers on each side with no partner (scheduler counters
                          and the lanes' control inputs, which synthesis joins with
                          equal registers), and 5 registers and 2 outputs fed by them
drc, density  open        nine AFil.g2 windows over the notch (section 5); every
                          metal window and every global density passes
============  ==========  ============================================================

The second group was stopped after rtl, when run 18 had replaced run 17, so
clocks, sdc, constrained, exceptions and routing were not read on run 17. DRC's
front- and back-end rules were stopped unfinished to keep memory for the other
checks. The global densities of run 17 as the deck reads them are Activ 39.82%,
GatPoly 23.56%, Metal1 57.46%, Metal2 54.31%, Metal3 54.81%, Metal4 57.35%,
Metal5 52.42%, TopMetal1 60.12% and TopMetal2 63.67%.

10 Run 18
=========

Run 18 keeps every input port's buffer through repair (the layout hook's
``keep_port_buffers``), for the electrical miss of run 17. The RTL's registers
that synthesis joins with equal ones are listed as retimed, since the project's
own proof (``make equiv``) shows the routed netlist equal to the RTL from reset.
The routed setup on the scaled extraction was -0.014 ns before the ECO and
+0.105 ns after one round, with hold at +0.091 ns. The project's own checks
pass: 0 router violations, decap 91.9%, spares 2.07% with the farthest cell
115.2 um away, utilization 62.4% of the L, scan shift through 8 chains of 4,280
flops, and both equivalence proofs.

The sign-off checks of run 18 that were read are listed below. DRC was not run
on run 18. LVS, IR drop, gate-level simulation, parasitics, corners, macros,
clocks, the constraint checks and routing had not finished when this record
was written, and no figure of theirs is claimed for run 18.

============  ==========  ============================================================
Check         Result      Figure or cause
============  ==========  ============================================================
structure     pass        7 of 7
equiv         pass        6 of 6
crossings     pass        10 of 10
placement     pass        3 of 3
antenna       pass        0 violations
grid          pass        7 of 7
power         pass        5 of 5
electrical    pass        28 of 28, every input port buffered, capacitance in limits
slack         pass        63 of 63: setup, hold, recovery, removal and pulse width in
                          func, shift and mbist at both corners
rtl           fail        with the joined registers listed as retimed, 7 registers of
                          the estimator and output stage, the two ``sof`` outputs and
                          four channel-bank enables differ in the check's comparison
                          from matching start states; ``make equiv`` proves the same
                          netlist equal to the RTL from reset (signoff/pending)
============  ==========  ============================================================

The group that held LVS, IR drop, gate-level simulation and the rest was
stopped at the end of a session before it had finished. A whole run on run 18
was started after it and stopped, after lock, design, size, structure,
placement and equiv had passed, when the flow of run 19 needed its memory. Run 18 has no DRC, LVS or
IR figure of its own.

11 Run 19
=========

Run 19 is the RTL of commit 29d6c56, with the slot ready fix of section 8,
through run 18's flow. Synthesis gives 167,728 cells (2.963 mm2 of cells,
4.487 mm2 with the SRAMs), 223 more than at commit b0d4259, in the same
outline. The ECO read setup at +0.006 ns and hold at +0.014 ns before its round
and +0.006 and +0.100 ns after it, with 0 router violations. Sign-off's slack
check failed setup in func and mbist at the slow corner, on two read paths of
pair 1's sample bank.

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 1331 s
           fail setup/func/slow_1p08V_125C: -0.016822 ns (at least 0),
             g_pair[1].u_smp_bank.g_256x64.u_macro/A_DOUT[21] to
             g_pair[1].u_smp_bank.dout[21]$_DFF_PP0_/D; 2 of 70681 endpoints miss

The SRAM's clock came 0.31 ns after its capture flops' (2.568 against
2.255 ns), behind a buffer of 0.32 ns that drives five leaves, and its read
took 5.49 ns into a wire of 164 fF. The flow's scaled extraction read this
path 23 ps better than sign-off. The electrical check passed, 28 of 28, and
hold at sign-off was +0.088 ns.

12 Run 20
=========

The ECO stage now clocks an SRAM earlier where one of its read paths misses
the setup margin. It feeds the SRAM's leaf buffer from the driver one buffer
further up the tree, since the SRAM's inputs have about 5 ns to spare. Rounds
now go on while setup is under half its margin, where they stopped at zero
before. Two
SRAMs were moved, as the ECO log shows.

.. code-block:: text

   eco: g_chan\[1\].u_chan_bank.g_256x48.u_macro read slack 0.079 ns, clkbuf_leaf_1955_clk moved from clknet_12_338__f_clk to clknet_11_67_0_clk
   eco: g_pair\[1\].u_smp_bank.g_256x64.u_macro read slack 0.006 ns, clkbuf_leaf_2209_clk moved from clknet_13_19__f_clk to clknet_12_44_0_clk
   eco: final worst setup 0.060 ns, worst hold 0.100 ns

The project's own checks on run 20 are given below (``make own-checks``).

==================  ============================================================
Check               Figure
==================  ============================================================
route               0 router violations, setup +0.060 ns, hold +0.100 ns
decap               91.1% of the free sites (limit 70%)
spares              2.16% of the standard cell area, farthest cell 115.1 um
utilization         63.3% of the L (5.505 mm2 with the SRAMs, limit 80%)
scan shift          8 chains of 4,280 or 4,281 flops, 34,242 in all, pass
four-state reset    pass
slot probe          pass at 20, 90, 99 and 400 cycles
equivalence         RTL to synthesized netlist and synthesized to routed, proved
==================  ============================================================

The whole sign-off run on the filled GDS of run 20 (``signoff run
signoff/ceq.toml -D build=build/flow13 -j 2 --record``) was read as its checks
reported. It ended with SIGNOFF FAIL: 27 checks pass, drc fails and rtl is
open, and the goals pass, 3 of 3. Routing passes as well. Its figures are in
``runs/signoff.csv``, which the run wrote.

============  ==========  ============================================================
Check         Result      Figure or cause
============  ==========  ============================================================
lock          pass        2 of 2
design        pass        14 of 14
bench         pass        17 of 17; 3.875 Mcps, 20 cycles of latency, 80% of chips
                          into the covariance
coverage      pass        3 of 3
mutants       pass        26 of 30, control 19 of 20; survivors in ``ceq_solve_vec``
                          (dot never reset), ``ceq_solve`` (drain count, x_len bit 0),
                          ``ceq_est`` (discard push) and ``ceq_lane`` (clear of s2_go)
gatesim       pass        24 of 24, on the synthesized and the routed netlist
size          pass        2 of 2
structure     pass        7 of 7
equiv         pass        6 of 6
crossings     pass        10 of 10
rtl           open        A_WEN of both channel banks differs from matching start
                          states, and 1,988 multiplier registers are undecided; the
                          project's own proof shows the netlist equal from reset
placement     pass        3 of 3
macros        pass        15 of 15
grid          pass        7 of 7
antenna       pass        0 violations
power         pass        5 of 5, 0.342 W
ir            pass        1.26% on VDD (15.2 mV), 0.97% on VSS (11.6 mV)
lvs           pass        12 of 12
routing       pass        6 of 6
drc           fail        front- and back-end rules: 0 markers; density: M4Fil.h and
                          AFil.g2 (below)
parasitics    pass        3 of 3
corners       pass        15 of 15
electrical    pass        28 of 28
slack         pass        63 of 63; setup +0.032 ns (channel bank 0's read at the slow
                          corner), hold +0.087 ns (fast corner)
clocks        pass        33 of 33
sdc           pass        31 of 31
constrained   pass        26 of 26
exceptions    pass        3 of 3
============  ==========  ============================================================

One 800 um window, (800, 800) to (1600, 1600) um, holds 24.55% Metal4 against
the rule's 25% (2,858 um2 short), where run 17's lowest window held 26.1%. The
Metal4 fill keeps 0.6 um between its shapes, so that the L's global Metal4
density stays under its 60% maximum, which the 0.42 um spacing broke at 60.6%.
Closing the window needs a second, finer fill pass in low windows alone, which
is not yet written. The nine Activ windows that overlap the notch fail as on
run 17. Both are in ``signoff/pending``. The flow's scaled extraction read setup
28 ps better than sign-off on run 20 (+0.060 against +0.032 ns).

13 Run 21
=========

A probe of run 20's GDS found 1.07 million fill shapes in the notch, on
Metal1 to Metal5 and TopMetal2, which must hold nothing of ``ceq``. The filler
does not read routing blockages, and it filled the whole bounding box. The
density rules of run 20 on Metal1 to Metal5 passed only because that fill
counted over the L. A new own check, ``make check-notch``, counts every shape
that reaches into the notch and compares the boundary with the L. On run 20's
GDS it fails:

.. code-block:: text

   check_notch: FAIL 8/22 143863 shapes in the notch, 1434944.7 um2
   check_notch: FAIL 10/22 255958 shapes in the notch, 1930261.0 um2
   check_notch: FAIL 30/22 259572 shapes in the notch, 2042478.7 um2
   check_notch: FAIL 50/22 224013 shapes in the notch, 1771232.3 um2
   check_notch: FAIL 67/22 161611 shapes in the notch, 1277401.2 um2
   check_notch: FAIL 134/22 27680 shapes in the notch, 1383827.0 um2
   check_notch: notch (2085.0, 1390.0) to (4170.0, 2780.0) um, 40 layers read, 6 failures

The fill stage now fills the L as two rectangles with a 5 um seam between
them. Without the notch, Metal2 and Metal3 fell under the 35% global minimum,
so the fill shapes were widened and set at the kit's minimum spacing. The
variants were judged on run 20's ECO database, by the fill area that each
placed in the L. Metal3 gains little from any of them, because the gaps that
its routing leaves are mostly narrower than one fill shape and its clearances
(1.84 um).

=======================================  ======  ======  ======  ======
Fill variant (share of the L)            Metal2  Metal3  Metal4  Metal5
=======================================  ======  ======  ======  ======
run 20's rules, L only                   17.9%   13.4%   22.8%   23.8%
0.42 um spacing to fill and metal        18.7%   13.4%   24.5%   33.6%
as above, strips up to 2 um wide         19.3%   13.8%   25.5%   35.9%
as above, squares up to 5 um (run 21)    20.6%   14.2%   27.9%   38.4%
as above, 1.4 um strips added            20.6%   14.2%   28.0%   n/a
as above, 10 um strips added             20.6%   14.2%   28.1%   n/a
=======================================  ======  ======  ======  ======

Metal5 keeps run 20's rules, since it passes with them. The densities that
follow were measured on each GDS over the L, drawn metal and fill together.

=========  ================  ================  ================  ===============
Layer      Run 20, L only    Run 20, as read   Run 21, L only    Run 21, lowest
                                                                 window in the L
=========  ================  ================  ================  ===============
Metal1     40.9%             57.4%             41.1%             36.0%
Metal2     31.8%             54.0%             35.6%             28.9%
Metal3     31.6%             55.1%             33.6%             26.2%
Metal4     36.8%             57.2%             44.3%             28.4%
Metal5     37.9%             52.6%             39.8%             30.0%
TopMetal2  47.8%             63.7%             47.7%             n/a
=========  ================  ================  ================  ===============

"As read" is all material over the area of the L, as the density deck divides
it. Run 20's Metal4 window at (800, 800) um rises from 24.6% to 28.4%, and no
window in the L exceeds 61%. Metal3 stays 1.4 points under its 35% global
minimum, which is now listed as a miss. Closing it needs Metal3 straps or a
routing change, which was not tried. The deck's window search divides each
window's material by the whole window, so the windows that overlap the empty
notch now fail on every metal layer, as the Activ windows did from run 17 on,
although the same deck reports each of them at 30% or more over the part
inside the L. They are listed in ``signoff/pending`` by layer.

The GDS still carries the DEF's die area, a rectangle over the bounding box,
on the boundary layer's second datatype (189/4). The boundary itself (189/0)
draws the L, but the rectangle should be replaced by the L too at the next
stream.

The rtl check of runs 18 to 20 failed A_WEN of both channel banks from
matching start states. ``chan_wen_q[0]`` and ``[1]`` share one next state,
as ``chan_men_q`` does, and they now stand beside it among the retimed
registers. An rtl check alone on run 20's netlist, which run 21's equals
byte for byte, then passed every item but the two pending rows that it had
closed (``signoff run ... --only rtl``, 50 minutes). The undecided
multiplier products rest on the random runs, as the check's note says:

.. code-block:: text

   note: not a full proof: 1394 of 109124 compare points rest on 20000 random cycles

The five mutant survivors of run 20 were read against the RTL and the
specification for a better test. Each change is cleared or overwritten before
any output can show it, so no test derived from the specification can tell
the mutant from the design, and none was added. They stay listed as
survivors.

=====================================  ==============================================
Survivor                               Why no test reaches it
=====================================  ==============================================
``ceq_lane`` clear of s2_go stuck at 1  the engine clear lasts three cycles or more;
                                       the extra operation writes one accumulator,
                                       which restarts with its first operation
``ceq_est`` discard of the push         the FIFO pointers and outstanding counts reset
                                       in the same cycle; the slot written is
                                       rewritten before it can be read
``ceq_solve`` drain count condition     only shortens the drain after an abandon,
                                       and no slot becomes ready within it
``ceq_solve`` x_len bit 0 stuck at 0    needs a solution vector of exactly one bit,
                                       which the exponent choice does not produce
``ceq_solve_vec`` dot never reset       cleared synchronously before any pass reads it
=====================================  ==============================================

14 Run 22
=========

The machine was replaced, so the committed flow rebuilt the design from a
clean checkout (``make gds views``, 45 minutes on 8 threads). It repeated run
21 in every figure that the flow reports: 167,728 synthesized cells, a global
route overflow of 67 tracks, 0 router violations, setup +0.060 ns and hold
+0.100 ns after the ECO, and 5.505 mm2 placed.

The stream now draws the DEF's die area (189/4) as the L, like the boundary
(189/0), where it had been a rectangle over the bounding box. The notch check
now fails on any boundary shape over the notch. On run 21's stream of the same
DEF it fails, and on run 22's it passes:

.. code-block:: text

   check_notch: FAIL 189/4 boundary shape over the notch (bounding box (2085,1390;4170,2780))
   check_notch: notch (2085.0, 1390.0) to (4170.0, 2780.0) um, 40 layers read, 1 failures

The project's own checks on run 22 (``make checks check-route``): decap in
91.1% of the free sites, spares 2.16% of the cell area with every standard
cell within 115.1 um of a group, utilization 63.3% of the L, nothing in the
notch, 0 router violations. The scan shift, four-state reset, slot probe and
equivalence checks were not run again on run 22; they ran on run 20's
netlist, from the same RTL and flow.

The whole sign-off run on run 22's filled GDS (``signoff run
signoff/ceq.toml -j 2 --record --out build/signoff/whole22``) started at
19:41. The table gives what it had reported when this record was written,
4 h 35 min in; the seconds are from its start.

============  ==========  ============================================================
Check         Result      Figure
============  ==========  ============================================================
lock          pass        2 of 2
design        pass        14 of 14
size          pass        2 of 2
structure     pass        7 of 7
equiv         pass        6 of 6 (815 s)
antenna       pass        1 of 1
placement     pass        3 of 3
lvs           pass        12 of 12 (4,700 s)
coverage      pass        3 of 3
drc           open        3 of 10; front, back and wells: 0 markers; density: the 7
                          pending rows, no other (13,160 s)
crossings     pass        10 of 10
grid          pass        7 of 7
power         pass        5 of 5
bench         pass        17 of 17
electrical    pass        28 of 28
parasitics    pass        3 of 3
corners       pass        15 of 15
slack         pass        63 of 63
ir            pass        1.26% on VDD (15.2 mV), 0.97% on VSS (11.6 mV)
macros        pass        15 of 15
============  ==========  ============================================================

The rtl, mutants, gatesim, clocks, sdc, constrained, exceptions and routing
checks had not reported. The density deck, with the L on the boundary layer,
read these figures over the L (8,694,450 um2):

.. code-block:: text

   M3.j     1 marker   Metal3 33.593% of the L, limit 35.000% (min), gap 122,336 um2
   AFil.g2  9 windows  28.2 to 41.0% over the part inside the L
   M1Fil.h  9 windows  36.0 to 41.9%
   M2Fil.h 10 windows  32.8 to 48.0%
   M3Fil.h 13 windows  30.0 to 50.5%
   M4Fil.h  8 windows  39.3 to 60.7%
   M5Fil.h  7 windows  36.8 to 54.4%

Each window that fails overlaps the notch, and each is within the range that
``signoff/pending`` gives, as section 13 predicted from run 21's GDS.

15 Run 22's whole sign-off run, again
=====================================

The whole run of section 14 was stopped at 4 h 40 min by the end of a
session. It was started again on the same filled GDS, DEF and netlist, at
three cores (``signoff run signoff/ceq.toml -j 3 --record --out
build/signoff/whole23``; the folder's name is the order of the sign-off run,
the layout is run 22). Memory peaked at 45.9 GB of 48, with the sign-off
command's own process at 25 GB and two KLayout runs beside it. The seconds
below are from its start.

============  ==========  ============================================================
Check         Result      Figure
============  ==========  ============================================================
lock          pass        2 of 2
design        pass        14 of 14
size          pass        2 of 2
structure     pass        7 of 7
equiv         pass        6 of 6 (1,082 s)
placement     pass        3 of 3
antenna       pass        1 of 1
grid          pass        7 of 7
bench         pass        17 of 17
crossings     pass        10 of 10
lvs           pass        12 of 12 (7,737 s)
coverage      pass        3 of 3
power         pass        5 of 5
macros        pass        15 of 15
gatesim       pass        24 of 24, on the synthesized and the routed netlist
parasitics    pass        3 of 3
electrical    pass        28 of 28
corners       pass        15 of 15
slack         pass        63 of 63
ir            pass        2 of 2
drc           open        3 of 10; front, back and wells: 0 markers; density: the 7
                          pending rows, no other (10,687 s)
mutants       pass        2 of 2; survivors 2, 5, 23 and 32 of all modules and 104 of
                          control, the five of section 13
rtl           error       0 of 1 (14,133 s): the random cycles changed none of the
                          567 registers behind ``[[retimed]]``
exceptions    pass        3 of 3
constrained   pass        26 of 26
clocks        pass        33 of 33
sdc           pass        31 of 31
routing       running     see below
============  ==========  ============================================================

The rtl check ended in an error, which is no pass:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 14133 s
           error run: nothing behind [[retimed]] changed in the random cycles
           (g_pair[1].g_lane[0].u_lane.ctl_q[11], ... and 564 more); check the
           design's clocks and each reset's level

Its proof part had ended without a counterexample (an empty list of cases);
the error is in the random cycles that stand behind the registers listed as
retimed. On run 20's netlist, which run 22's equals byte for byte, the same
check passed on the machine before this one, with 1,394 of 109,124 compare
points resting on 20,000 random cycles (section 13). The clocks and reset
levels that ``design.json`` gives have not changed since. The cause was not
found, and ``signoff/pending`` lists the item. A run of the check alone on
run 23 (``--only rtl``, same netlist) was stopped by hand after 20 minutes,
when the machine had 3 GB of its 48 left beside the whole run's routing check
and the whole run would have been the one to lose; it has not been repeated.

The routing check re-reads the routed nets and runs the router's own rule
check in strips, at more than one tile size. At the first size it reported 1,448
markers over five strips (Metal Spacing and Min Width, each naming a single
net), at the second 1,044, and a third size had started when the whole run
was stopped at the end of the session, 5 h 55 min in, so it gave no verdict
and wrote no figures to ``runs/signoff.csv``. Four of them were read against run 22's GDS: in each, the marker box
lies wholly inside metal of that one net (a wire and its via pad, or a wire
and the Metal1 of the cell pin that it lands on), so no gap or narrow part is
drawn there. The router's own check after routing and after the ECO reported
0 violations on the same database, and the drc check found no front- or
back-end marker in the GDS.

16 Run 23: Metal3 fill from the gaps
====================================

Metal3 held 33.59% of the L in runs 21 and 22, against the 35% global minimum
of rule M3.j. A map of run 22's GDS in 100 um tiles showed where: over the
standard-cell rows Metal3 read 23 to 26%, of which the fill was 0 to 5%, while
the SRAMs hold about 40% of their area in Metal3. The router leaves runs of
free tracks between its wires that are wide enough for fill (1 um wide and
0.42 um clear on each side) but that the grid filler's fixed shapes and pitch
do not fit. Measured on run 22's filled GDS, the L outside the SRAMs held
2.60 mm2 at 0.42 um or more from Metal3 routing, and 2.13 mm2 of it at least
1 um wide, against 1.23 mm2 of fill (a KLayout measurement of the GDS, not
part of the flow).

The final stage now writes the grid-filled DEF, and ``scripts/fill_gaps.py``
takes every part of the L that keeps 0.42 um to metal, to fill and to the
SRAMs, opens it to the 1 um minimum width, cuts it on 5 um squares 0.42 um
apart (the maximum fill width and the fill space of the layout rules,
section 5.18), and cuts back to its largest rectangle any piece that narrows
below 1 um or comes within 0.42 um of another across a diagonal. The script
fails if any width or space fault is left; with the cut-back step removed it
fails on run 22's DEF:

.. code-block:: text

   fill_gaps: 619 width or space faults left in the pieces

The stage adds the pieces to the database as fill, so the DEF and the GDS
hold the same shapes. On run 22's ECO database (build folder flow24, the
committed final stage of commit 80934c1):

.. code-block:: text

   fill_gaps: Metal3 568 pieces cut back, 315 dropped; 61541 rectangles, 0.1691 mm2 added
   Metal3 over the L (GDS shapes, 30/0, 30/2, 30/22): 33.593% -> 35.538%
   check_notch: PASS (0 shapes over the notch on 40 layers)

The netlist is byte for byte run 22's. ``signoff run ... --only
slack,electrical`` on this layout passed 63 of 63 slack items and 28 of 28
electrical items, with setup +0.032 ns and hold +0.087 ns, the figures of run
20's whole run. The sign-off's drc check has not run on it, so M3.j stays in
``signoff/pending`` with both figures until it has.

``make gds views`` then rebuilt the final stage, the stream and the views in
the default build folder, and wrote the same DEF byte for byte. The project's
own checks on run 23 (``make checks check-route``): decap in 91.1% of the free
sites, spares 2.16% of the cell area with every standard cell within 115.1 um
of a group, utilization 63.3% of the L, nothing in the notch on 40 layers, 0
router violations. On its netlist, which is run 22's, the scan shift through
all 8 chains (4,280 or 4,281 flops, hclk in phase, 8 ns late and 8 ns early),
the four-state reset run, the slot probe at 20, 90, 99 and 400 cycles and
both equivalence proofs (RTL to synthesized, synthesized to routed) passed.

17 Run 23's whole sign-off run
==============================

The whole sign-off run on run 23's filled GDS (``signoff run
signoff/ceq.toml -j 3 --record --out build/signoff/whole24``, commit
b87d2ea's flow, with the M3.j row taken out of ``signoff/pending`` first)
started at 09:02 and ran alone on the machine. Memory peaked at 42.5 GB of
48. The table gives what it had reported at 14:35, 5 h 33 min in; the
seconds are from its start.

============  ==========  ============================================================
Check         Result      Figure
============  ==========  ============================================================
lock          pass        2 of 2
design        pass        14 of 14
size          pass        2 of 2
structure     pass        7 of 7
equiv         pass        6 of 6 (886 s)
placement     pass        3 of 3
bench         pass        17 of 17
coverage      pass        3 of 3
crossings     pass        10 of 10
lvs           pass        12 of 12 (4,305 s)
antenna       pass        1 of 1
grid          pass        7 of 7
power         pass        5 of 5
drc           open        3 of 9; front, back and wells: 0 markers; M3.j passes (Metal3
                          35.54% of the L); only the six window rules fail (10,857 s)
gatesim       pass        24 of 24
parasitics    pass        3 of 3
electrical    pass        28 of 28
corners       pass        15 of 15
slack         pass        63 of 63
ir            pass        2 of 2
macros        pass        15 of 15
mutants       pass        2 of 2; survivors 2, 5, 23 and 32 of all modules and 104 of
                          control, as in run 22 (13,879 s)
exceptions    pass        3 of 3
constrained   pass        26 of 26
clocks        pass        33 of 33
sdc           pass        31 of 31 (15,902 s)
rtl           running     proof part ended with no counterexample at 14,040 s; random
                          cycles still running at 20,000 s
routing       running     tile size 37 um: 1,448 markers over five strips, the same
                          reports byte for byte as run 22's; tile size 46 um under way
============  ==========  ============================================================

The density deck read Metal3 at 35.54% of the L (3,089,859 um2 of
8,694,450), over the 35% minimum of M3.j, which no longer fails. The window
rules fail in the same windows as before, each of which overlaps the notch;
the deck's own figure for each, over the part inside the L:

.. code-block:: text

   AFil.g2  9 windows  28.2 to 41.0% over the part inside the L
   M1Fil.h  9 windows  36.0 to 41.9%
   M2Fil.h 10 windows  32.8 to 48.0%
   M3Fil.h 12 windows  32.4 to 51.4%
   M4Fil.h  8 windows  39.3 to 60.7%
   M5Fil.h  7 windows  36.8 to 54.4%

The deck marks a window by its density over the whole window, with the
part outside the boundary counted as empty, while the figure that it reports
for the window divides by the part inside the boundary. For a block whose
boundary is an L, every window that reaches far enough into the notch fails,
however full the L is, and the notch must stay empty. These six rows now
start with ``tool:`` in ``signoff/pending``, and an own check stands in for
them: ``make check-density`` (``scripts/check_density.py``) steps the same
800 um windows at 400 um over the boundary's box, with windows flush with the
top and right edges, and measures each layer over the part of each window
inside the L. On run 23's GDS it passed in 27 minutes:

.. code-block:: text

   windows: 52 of 800 um at a step of 400 um, 16 of them partly outside the L
   Activ:  lowest 28.16% at (2000, 1600) (2.99% of the whole window), highest 41.70%
   Metal1: lowest 36.01% at (2000, 1600) (3.83% of the whole window), highest 42.40%
   Metal2: lowest 28.93% at (1200, 800), highest 48.00%
   Metal3: lowest 28.50% at (800, 800), highest 51.35%
   Metal4: lowest 28.43% at (800, 800), highest 60.74%
   Metal5: lowest 30.05% at (1200, 800), highest 54.40%
   DENSITY PASS

Counted over whole windows, as the deck's search counts them, it finds 9, 9,
10, 12, 8 and 7 windows under 25%, the deck's counts exactly. Its unit test
draws an L striped at 40%, which passes, and fails it with Metal2 left out of
a 900 um square (4 windows below) and with no boundary.

The routed picture of run 23 (``picture-routed``) is byte for byte the one of
run 20 that the README shows.

The routing check of run 22's whole run (section 15) was read again against
its own reports, strip by strip. Of 1,448 markers at a tile size of 37 um, 6
recur within 2 um on the same net and layer among the 1,044 at 46 um; in
strips 2 and 3 none recur. In the one strip that had finished at 29.1 um,
each of its 314 markers lies within 0.6 um of a line of that size's own tile
grid. Markers that move with the tile grid do not mark drawn faults. The six
that recur at both sizes were read in run 23's GDS: in each, the box lies on
solid metal of its one net, where the router's patches close the step
between a via pad and a pin or wire (at (188.975, 704.95) um, Metal1 patches
of 0.065 by 0.125 um on both sides of the wire fill the box), and KLayout's
space and width checks of the merged Metal1 around it find no fault.

The rtl check of section 15 ended in an error because its random cycles moved
none of the registers listed as retimed. ``make probe-random`` drives every
input of the RTL at random on its own clock from reset, scan_en held at 0,
for 20,000 clk cycles, and counts how often lane 0's control register and
its neighbours change. Over seeds 1 to 64:

.. code-block:: text

   RANDOM 6 of 64 seeds moved lane 0's ctl_q
   seeds 24, 31, 33, 34, 46, 54: 656 to 1,403 changes; the other 58: none

The scheduler and the lanes stay at reset until random AHB writes happen to
enable the block, which random traffic does in about one run in ten. Why the
check's 64 random runs moved none was not found.
