..
   ============================================================================
   signoff_run.rst : first whole sign-off run on the filled GDS
   ============================================================================

#######################################
First whole sign-off run, runs 10 to 12
#######################################

1 Runs
======

Run 10 is the first run on the outline fixed at RTL freeze, 4,170 x 2,780 um
(commit 6fc3b1b). It placed at +0.050 ns with ideal clocks, routed with 0
violations and read -0.049 ns of setup with extracted wires. The ECO stage
then removed decap and fill, added 429 buffers, resized 54 cells and put 339
hold buffers in their place, routed the changed nets with 0 violations, and
filled again: +0.021 ns setup and +0.101 ns hold at the worst corner, by the
flow's own extraction. The own checks all passed on it (record first_route
gives their figures for run 8; run 10's are in the specification).

The whole sign-off run was started on run 10's filled GDS, DEF and netlist
with ``signoff run signoff/ceq.toml -j 2 -D build=build/flow3``, in every mode
(func, shift, mbist) and at every corner of the limits. An earlier start on
run 9 was stopped after its netlist checks had failed on a name clash (a tie
net and its cell both named ``spare_0_tie_0``), which run 9 had already fixed.

2 Results
=========

The checks that had ended when this record was written are listed below.

============  ==========  ============================================================
Check         Result      Figure or cause
============  ==========  ============================================================
lock          pass        the limits match the locked copy
design        pass        14 of 14
size          pass        2 of 2
structure     fail        3 of 6: the lockup latch, 8 ignored AHB inputs and two drivers
                          on ``scan_out[0]`` were not listed
antenna       pass        0 violations
placement     pass        3 of 3
bench         pass        17 of 17, on the RTL
crossings     fail        2 of 4: 210 crossings had no entry
equiv         fail        5 of 6: 19 registers' next state differs from synthesis
grid          pass        7 of 7
============  ==========  ============================================================

3 Causes and fixes
==================

Structure. The synthesized tie-low net of ``scan_out[0]`` kept the port's
name after the scan stage moved the port onto chain 0, so the port seemed to
have two drivers. The scan stage now renames such a net (run 11). The lockup
latch and the AHB inputs that the slave ignores (``hburst``, ``hprot`` and
``htrans[0]``) are listed with their reasons. Run 11 passed the structure
check, 7 of 7, with ``--only structure``.

Crossings. The configuration listed no crossing. The synchronizers, the two
reset synchronizers and the held-data crossings are now listed: BIST fail bits
into the TAP register, AHB commands into clk and results and snapshots back
into hclk, each loaded on a synchronized request or acknowledge. One crossing
is a fault of the design: the hclk synchronizer of ``SOLVE_BUSY`` takes
``busy = (state == S_RUN)``, a decode of the solver's state, so a glitch can
reach its first stage. Registering the flag on clk first (run 12) passed every
bench run, but its new placement left two router violations between pin exits
on the east edge of pair 6's turned sample bank (a Metal2 spacing and a short
between ``bist_addr[2]`` and ``bist_addr[5]``). Ripping up and routing the
four nets again left two violations. The change was backed out to keep a
clean route, and the crossing stays open in ``signoff/pending``.

Equivalence. The check could not match the next-state logic of
``u_sched.lane_ctl`` bits and ``s1_conj[1]`` of lane 0 in each pair, which
layout repair rebuilt. The project's own proof (``make equiv``) shows the
routed netlist equal to the synthesized one from reset, so those registers are
listed as retimed, and their fan-out then rests on the command's random runs.

4 Mutants
=========

The mutants check catches 24 of 30 mutants over all modules (80% against
85%) and 19 of 20 in control, after bench checks for a repeated commit while
unaligned and for the reset release edge caught two more. For the six
survivors no effect at the ports was found, for the reasons below, so they
stay listed rather than covered by a test that cannot see them.

=================================  ==============================================================
Mutant                             Why no port sees it
=================================  ==============================================================
``ceq_solve_vec`` dot never reset  the clear that follows every reset zeroes it, and so does the
                                   start of each dot product before it is read
``ceq_solve`` drain count          it shortens a 63-cycle drain that ends long before the next
                                   slot's data can arrive
``ceq_sram`` coefficient dout      the read register follows the macro at every edge, and its
reset                              readers are in reset or clearing while it differs
``ceq_est`` discard push           a discarded push writes a queue slot that is written again
                                   before any read
``ceq_sched`` window served flag   repeated window accesses read the same data or write the same
                                   word, and their extra acknowledges meet an idle handshake
``ceq_solve`` x_len bit 0          a solution length of 1 needs all 64 elements to cancel to one
                                   bit, which no input reaches
=================================  ==============================================================

5 Stopped whole run and the checks in groups
============================================

The whole run on run 10 was stopped after 2 hours, with 12 checks ended. Its
DRC was then in the density deck, where each window rule (M1Fil.h, M1Fil.k,
M2Fil.h and so on) took about 16 minutes on the 8.7 mm2 L, so the deck alone
would have needed about four hours; the front-end deck ran beside it at about
2.5 minutes a rule. Power, IR drop, timing, LVS, gate-level simulation and
mutants had not started, because DRC held both job slots.

The checks were then run in two groups on run 11, which the committed flow
builds (commit 8b0d122 and the configuration of d72fc08): DRC alone
(``--only drc -j 1``), and every other layout, timing and netlist check
together. The results read so far are listed below.

============  ==========  ============================================================
Check         Result      Figure or cause
============  ==========  ============================================================
structure     pass        7 of 7, with the lockup latch and ignored inputs listed
equiv         pass        6 of 6, with the rebuilt registers listed as retimed
grid          pass        7 of 7
antenna       pass        0 violations
placement     pass        3 of 3
crossings     open        8 of 10: every listed crossing holds; the SOLVE_BUSY
                          synchronizer fed by a state decode is the one open item
lvs           pass        12 of 12, the SRAMs compared at their pins
power         pass        5 of 5, activity from the workload run on the final netlist
macros        pass        15 of 15
ir            fail        3.50% on VDD (42 mV) and 3.43% on VSS (41.1 mV), limit 1.6%
parasitics    pass        3 of 3
corners       pass        15 of 15
electrical    fail        25 of 28: one pin at 302.7 fF against 300 fF in each mode
slack         fail        55 of 63: setup -0.042 ns (func, mbist), hold -1.285 ns (shift)
                          and -0.757 ns (mbist), all at the slow corner
gatesim       pass        24 of 24: every bench run on the routed netlist, from a random
                          start state, memory BIST of the 21 SRAMs included
============  ==========  ============================================================

The static drop is worst at the north-west end of the short leg, beside pair
5's sample bank (911.6, 2687.1 um for VDD), about 2,000 um from the nearest tap.
The five taps lie along y = H/4 on the long leg, as the chip plan fixes them,
so the short leg draws its current through TopMetal1 straps of 6 um at a
92.67 um pitch and Metal5 straps of 2 um, thinned at the inner corner. The fix
is a heavier grid over the short leg (wider or paired TopMetal1 straps there,
wider Metal5), to be judged by the IR check between layouts.

The slack misses fall into three classes. Setup in func misses by 0.042 ns
on 8 endpoints, where the flow's own nominal extraction read +0.021 ns:
sign-off takes maximum RC as 1.12 times the nominal rules, so the ECO stage
needs a setup margin of about 0.1 ns. Hold in shift misses on 596 endpoints
by up to 1.285 ns, on paths from hclk registers into clk registers (the worst
is ``snap_req_h`` into its clk synchronizer): in shift one tester clock drives
both trees, whose latencies differ by about 1.7 ns, and the flow repairs hold
in func alone. Hold in mbist misses on 501 endpoints by up to 0.757 ns, from
the collars' data registers into the SRAMs' BIST data pins, which func mode
holds idle. Both hold classes need the repair stages to see the shift and
mbist constraints as well, and the shift class needs the crossing paths'
treatment in shift settled first.

The DRC group run was stopped after 66 minutes in the density deck, still at
its Metal1 and Metal2 window rules, to keep memory for the other group. DRC
needs a session of its own of about five hours at this die size.

6 Not yet read
==============

When this record was written, the group run had not yet given clocks, the
constraint checks, routing and rtl, and DRC had not run to its end. Coverage passes in CI (98.9% of lines,
98.0% of branches) and mutants stand at 24 of 30 from the bench runs. No
figure of these checks is claimed until it is read.
