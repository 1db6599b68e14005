..
   ============================================================================
   README.rst : table of layout and synthesis runs
   ============================================================================

####
Runs
####

Every run that decided something is listed below, with a short record of its
cause and fix in the file named in the last column. Slacks are at the slow
corner (1.08 V, 125 C) with 5% derates and 0.19 ns setup uncertainty, ideal
clocks before the clock tree. Cells are counted without buffers and ties.

1 Run table
===========

The runs below are in the order in which they were made.

===  ============================  ==========  ========  ========  ========  =========  ========  ===========  ===============
Run  Stage reached                 Die (um)    Cells     WNS (ns)  TNS (ns)  Hold (ns)  Overflow  Area (mm2)   Record
===  ============================  ==========  ========  ========  ========  =========  ========  ===========  ===============
1    synthesis                     3350x2230   186,952   -2.419    -7425     n/a        n/a       4.95         first_synthesis
2    placement                     3990x2660   186,952   -0.264    -0.928    -0.734     n/a       5.685        outline
3    placement                     3990x2660   178,136   +0.082    0.000     -0.715     n/a       5.441        outline
4    placement, trial global rt.   3990x2660   167,846   +0.035    0.000     -0.732     17,186    5.331        outline
5    placement, trial global rt.   3990x2660   165,571   +0.147    0.000     -0.695     10,967    5.229        outline
6    placement (commit 8aee66c)    3990x2660   162,420   +0.076    0.000     -0.696     n/a       5.167        integration
7    detailed route, stopped       3990x2660   167,171   -0.105    -0.352    met        50        5.380        first_route
8    detailed route, 0 violations  3990x2660   167,171   +0.035    0.000     +0.049     50        5.380        first_route
9    GDS (spare net names)         3990x2660   167,171   +0.035    0.000     +0.049     50        5.380        first_route
10   GDS, whole sign-off run       4170x2780   167,171   +0.021    0.000     +0.101     92        5.371        signoff_run
11   GDS (scan tie net renamed)    4170x2780   167,171   +0.021    0.000     +0.101     92        5.371        signoff_run
12   detailed route, 2 violations  4170x2780   167,505   n/a       n/a       n/a        n/a       n/a          signoff_run
13   GDS, three modes repaired     4170x2780   167,171   -0.019    n/a       +0.096     74        5.388        closing
14   GDS, ECO on scaled extract.   4170x2780   167,171   +0.024    0.000     +0.093     92        5.419        closing
15   GDS, SOLVE_BUSY registered    4170x2780   167,505   -0.056    n/a       +0.093     109       5.488        closing
16   GDS, margin before routing    4170x2780   167,505   +0.047    0.000     +0.005     19        5.461        closing
17   GDS, fill by layer, sign-off  4170x2780   167,505   +0.050    0.000     +0.097     27        5.475        closing
18   GDS, port buffers kept        4170x2780   167,505   +0.105    0.000     +0.091     43        5.422        closing
19   GDS, slot ready fixed         4170x2780   167,728   +0.006    0.000     +0.100     67        n/a          closing
20   GDS, SRAM clocks in the ECO   4170x2780   167,728   +0.060    0.000     +0.100     67        5.505        closing
21   GDS, fill out of the notch    4170x2780   167,728   +0.060    0.000     +0.100     67        5.505        closing
22   GDS, die area as the L        4170x2780   167,728   +0.060    0.000     +0.100     67        5.505        closing
23   GDS, Metal3 gap fill          4170x2780   167,728   +0.060    0.000     +0.100     67        5.505        closing
24   GDS, four RTL faults mended   4170x2780   167,211   +0.089    0.000     +0.094     327       5.476        faults
25   GDS, solve abandon mended     4170x2780   167,026   +0.117    0.000     +0.095     78        5.461        enable
26   ECO, 1 router marker left     4170x2780   167,026   +0.080    0.000     +0.088     77        n/a          enable
27   GDS, lockup feed in the ECO   4170x2780   167,026   +0.117    0.000     +0.095     78        5.461        enable
===  ============================  ==========  ========  ========  ========  =========  ========  ===========  ===============

Run 1's slack is the synthesis estimate with ideal wires, before any repair.
In runs 1 to 6 hold is before the clock tree and hold repair, so it is not a
result. Area is the placed design area with the SRAMs (1.524 mm2 of them),
without fill and decap. From run 7 on, cells are the synthesized count. Run
7's slacks are the global-route estimate; runs 8 to 11 give the extracted
slack after the ECO stage, at the worst corner for hold. Overflow is the
global route's before repair, in tracks; every run from 8 on has 0 router
violations. Runs 10 and 11 are at commits 6fc3b1b and 8b0d122. From run 13 on,
the slacks are the ECO's over all three modes, and from run 14 on they are on
the extracted capacitance scaled to sign-off's corners (record closing). Run 17
is at commit b291f0e and run 18 at commit 266241c. Run 19 is the RTL of commit
29d6c56 with run 18's flow, and its area was not kept, since its folder was
overwritten by run 20's ECO. Run 20 is at commit fa61391. Run 21
is run 20's ECO database with the fill stage of commit f8c5231, which keeps fill
out of the notch. Run 22 is commit 4152b25 rebuilt from a clean checkout, which
repeated run 21's figures and streams the die area as the L; it had the whole
sign-off runs of record closing, sections 14 and 15. Run 23 is run 22's ECO
database with the final stage of commit 80934c1, which adds Metal3 fill in the
gaps that the grid filler leaves (record closing, section 16); its netlist is
run 22's byte for byte, and it is what the committed flow builds. It had the
whole sign-off run of record closing, section 17. Run 24 is commit 9a35cb4,
the RTL of commit cc23ae9 with the route check and the SRAM output limit of
that commit, built from an empty build folder (record faults). Run 25 is the
RTL of commit 5732a00, in which the solver abandons a solve when alignment is
lost, with run 24's flow; its scan chain 7 fed the lockup latch from a
synchronizer's first stage. Run 26 (commit bd1a142) moved that stage in the
scan stage and kept one router marker; its own checks were not run. Run 27
(commit 3fda7c6) repeats run 25 and clears the latch's feed in the ECO stage,
and it is what the committed flow builds (record enable). It was built again
from an empty build folder on a new machine with the same figures, and had
the whole sign-off run of record enable, section 7.

The early sign-off on run 6's placed DEF (commit a26146e, ``make ci`` from an
empty home) passed sdc 31/31, constrained 26/26 and exceptions 3/3 in every
mode and corner, with 233,010 timed endpoints and 21 exceptions, in 9 minutes
on four cores. The whole ``make ci`` took about 20 minutes. At commit 6207f06,
which builds run 11, ``make ci`` from an empty home took the flow through
detailed routing, the ECO, the route check and equivalence, and passed in 47
minutes beside a sign-off run.

2 Trials after placement
========================

The stages after placement ran once, in a scratch folder, on the placement of
run 5 (record trial_route). They are not part of any run of the table.

=========================================================  =========  ========  =========
Trial                                                      Overflow   WNS (ns)  Hold (ns)
=========================================================  =========  ========  =========
clock tree and repair at both corners, floorplan of run 5  n/a        -0.013    +0.100
global route, floorplan of run 5                           10,524     n/a       n/a
pair channels open at both ends, stack channels 100 um     7,636      n/a       n/a
as above, stack channels 110 um, pair channels 50 um       8,618      -0.109    n/a
=========================================================  =========  ========  =========
