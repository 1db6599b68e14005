.. ===========================================================================
.. design_review.rst : design review findings and their coverage
.. ===========================================================================

################################
ceq Chip Equalizer Design Review
################################

1 Findings
==========

The plan of the ceq block was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Only faults shown with a failing case were reported, and the plan was fixed.
Findings R1 to R14 come from the review of the plan, and S1 to S3 from a second
review of the refined micro-architecture. Bench runs are named by their
plusargs, and every run also checks each chip against the model.

The findings, their fixes and the test or run that covers each are listed
below.

+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| ID  | Failing case                         | Severity | Fix or reason for none           | Covered by                    |
+=====+======================================+==========+==================================+===============================+
| R1  | With filtering on all lanes for 10   | serious  | Lane cycles form one pool. The   | test=workload prints          |
|     | cycles and one lane kept for the     |          | covariance also takes the 12     | ``cov_share_pct`` (at least   |
|     | solve, the covariance gets 13 x 30 = |          | free filter slots and every lane | 80). The scheduler asserts    |
|     | 390 lane-MACs a frame against the    |          | cycle that the solve leaves, 405 | that each pair ends its batch |
|     | 400 that four chips in five need, so |          | in all, and no lag-0 conjugate   | in time.                      |
|     | only 78% of chips feed it at 14      |          | is computed twice.               |                               |
|     | lanes.                               |          |                                  |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R2  | A warm start needs a ninth matrix    | serious  | Cold start from x0 = 0 with r0 = | test=workload compares every  |
|     | product, 73,728 lane-MACs a slot     |          | p0 = h. A set that is not        | chip from slot 2 on with the  |
|     | against 27 x 2,560 = 69,120.         |          | complete at its boundary is not  | model, reads the solver's set |
|     | Starting 20 frames into the slot,    |          | activated and ``SOLVE_LATE`` is  | back through the window,      |
|     | the solve ends about 190 chips after |          | set.                             | which checks the bit-exact    |
|     | the boundary that activates its set, |          |                                  | weights and the switch at the |
|     | while reading a covariance buffer    |          |                                  | second boundary, and ends     |
|     | that the next slot overwrites.       |          |                                  | with ``SOLVE_LATE`` clear.    |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R3  | One solver lane has 40 - 2 x ``WIN`` | serious  | The solve uses both lanes of     | The model test of the frame   |
|     | free cycles, 26, 24 and 18 at 10, 8  |          | ``SOLVE_PAIR``, with at least 18 | table for every even lane     |
|     | and 6 lanes, under the 27 needed, so |          | free pair-cycles a frame at any  | count (tests/test_frame.py),  |
|     | the eighth iteration misses its      |          | lane count. Free filter slots go | and the scheduler's           |
|     | boundary. At 6 lanes the covariance  |          | to the covariance, 85 at 6       | assertions at 14 lanes.       |
|     | then gets 81 against 83.3.           |          | lanes.                           |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R4  | The solver lane was lane 13, in pair | minor    | The solve runs on the pair       | Run 11, slow corner,          |
|     | 6 on the short leg's west edge, 3 to |          | nearest the covariance and       | extracted: the solve operand  |
|     | 4.5 mm from its R and p banks at the |          | solver banks (pair 2).           | paths between ceq_solve and   |
|     | east of the long leg.                |          |                                  | pair 2 meet with 1.73 ns or   |
|     |                                      |          |                                  | more.                         |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R5  | A covariance product component       | minor    | Each product is rounded by 11    | The model test with           |
|     | reaches 2^23, and a slot adds 2,048  |          | bits before it is added, and     | full-scale samples            |
|     | of them (2^34, 36 bits) against 24   |          | slot sums saturate at 24 bits,   | (tests/test_est.py).          |
|     | bits per component. A 16-chip batch  |          | which is reached only at full    | test=filter drives carrier 1  |
|     | already needs 29 bits, and channel   |          | scale. The despreading code is   | at full scale with weights of |
|     | sums reach 2,560 x 4,096 > 2^23.     |          | scaled to unit magnitude, so     | -32768.                       |
|     |                                      |          | channel sums stay under 2^23.    |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R6  | BIST starts while the frame runs, so | serious  | Entry stops the frame, holds     | The SRAM wrapper's assertion  |
|     | a macro is accessed in the cycle     |          | A_MEN low two cycles, sets a     | in every run. test=mbist      |
|     | before or after A_BIST_EN changes.   |          | registered A_BIST_EN and waits   | starts BIST mid-traffic and   |
|     | The kit's model does not check this  |          | two cycles. Exit is the mirror   | checks the chips that follow. |
|     | rule. After exit the banks hold      |          | image and is followed by a clear |                               |
|     | March patterns (p = 0 gives 0/0 in   |          | of every bank. Window accesses   |                               |
|     | the solver), and window reads during |          | get ERROR during BIST.           |                               |
|     | BIST return BIST data.               |          |                                  |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R7  | The window was served only in a      | serious  | The window is served in any      | test=ahb makes window         |
|     | reserved frame slot, and no frame    |          | cycle in which its bank has no   | accesses with no samples and  |
|     | runs without samples or while        |          | filter read, with or without     | with ``rst_n`` held low, and  |
|     | ``rst_n`` holds the core, so         |          | frames. While the clk domain is  | each completes or gets ERROR  |
|     | ``hreadyout`` stayed low for good.   |          | in reset, clearing or in BIST    | within its bound.             |
|     |                                      |          | the access gets ERROR.           |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R8  | No macro is cleared, so the first    | serious  | Every bank is cleared after      | Every run compares each chip  |
|     | solve and the filter read power-up   |          | ``rst_n`` and after BIST,        | with the model, so a chip     |
|     | weights and history, and gate-level  |          | samples and window accesses are  | before the first set fails.   |
|     | simulation starts from random and    |          | refused meanwhile, and           | The four-state reset check    |
|     | all-ones contents.                   |          | ``chpN_valid`` stays low until a | (make reset-check). The sign- |
|     |                                      |          | set is active.                   | off gate-level runs of run    |
|     |                                      |          |                                  | 11, from a random start       |
|     |                                      |          |                                  | state: 24 of 24 pass.         |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R9  | A two-stage release synchronizer on  | serious  | ``hresetn`` is released          | test=reset_ahb,               |
|     | ``hresetn`` holds the registers in   |          | synchronously by the AHB system  | test=reset_clk and            |
|     | reset for two ``hclk`` edges while   |          | and is used directly, with       | test=reset_tck, each with an  |
|     | ``hreadyout`` is high, so the first  |          | recovery and removal timed.      | access in the first cycle     |
|     | transfer completes OKAY and is lost. |          | ``rst_n`` and ``trst_n`` keep    | after the reset.              |
|     |                                      |          | their synchronizers.             |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R10 | A ``smp_sof`` that moves the slot    | minor    | A realigning ``smp_sof`` drops   | test=sof, with a late, an     |
|     | counter cuts a slot short, so the    |          | the partial slot, abandons the   | early and a repeated          |
|     | covariance buffer swaps under a      |          | solve and keeps the active set.  | ``smp_sof``.                  |
|     | running solve and a half-written set |          |                                  |                               |
|     | becomes active.                      |          |                                  |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R11 | The east-end banks sat on bank pair  | serious  | Bank pair 3 moves to the short   | The floorplan check in CI     |
|     | 3's site, 4 x 784.48 + 3 x 40 =      |          | leg's east edge, rotated with    | (scripts/check_floorplan.py). |
|     | 3,258 um of the 3,350 um leg, so the |          | pins west. The south strip holds | Runs 10 and 11 route with 0   |
|     | rotated banks covered pair 3's pin   |          | pairs 0 to 2 and the solver      | violations.                   |
|     | edge.                                |          | bank.                            |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R12 | Coefficient banks faced the sample   | serious  | Each sample bank sits at the     | Run 10: every channel open at |
|     | banks' backs across 40 um, and with  |          | edge with pins into a channel    | both ends with a soft         |
|     | Metal1 to Metal4 blocked, 560 to 720 |          | that holds its registers, its    | blockage beyond its pin       |
|     | nets had to leave through about 530  |          | coefficient bank sits inward     | bands; 92 tracks of global-   |
|     | usable tracks in the gaps.           |          | with pins toward the lanes, and  | route overflow before repair, |
|     |                                      |          | the gaps between pairs are at    | 0 router violations (record   |
|     |                                      |          | least 60 um.                     | first_route).                 |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R13 | On rotated SRAMs the Metal4 supply   | serious  | On rotated macros the Metal5     | The power grid check on VDD   |
|     | bars run horizontally, parallel to   |          | straps lie along the bars and    | and VSS after the grid is     |
|     | the Metal5 straps, so nothing        |          | TopMetal1 crosses both.          | built (passes at the first    |
|     | connects them.                       |          |                                  | outline), and the sign-off    |
|     |                                      |          |                                  | macro and grid checks.        |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| R14 | At the inner corner the traffic      | minor    | Metal2 and Metal4 carry the      | Runs 10 and 11: no global-    |
|     | between the legs crosses y = H/2 and |          | traffic between the legs there   | route overflow at the inner   |
|     | needs vertical layers, but Metal5    |          | and Metal5 the traffic along     | corner and 0 router           |
|     | runs horizontally only.              |          | them. The Metal5 straps are      | violations (record            |
|     |                                      |          | thinned, not removed.            | first_route).                 |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| S1  | A released ``rst_n`` can fall in mid | serious  | After ``rst_n`` or BIST both     | test=reset_clk, test=mbist    |
|     | radio frame, and the 256-cycle clear |          | sets are invalid, and the        | and test=resets, each ending  |
|     | can drop the word with ``smp_sof``.  |          | estimator, the solver and the    | the reset or BIST in          |
|     | BIST drops more than 120 samples and |          | output wait for the next         | mid-traffic and checking that |
|     | clears the weights while a set still |          | accepted ``smp_sof``.            | no chip is valid before the   |
|     | counts as active. The block then     |          |                                  | next ``smp_sof`` and set.     |
|     | trains on a misaligned scrambling    |          |                                  |                               |
|     | code and marks invalid chips as      |          |                                  |                               |
|     | valid.                               |          |                                  |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| S2  | With ``chpN_ready`` low for ten chip | serious  | Queued chips are kept and new    | test=backpressure, with a     |
|     | periods the 8-entry FIFO fills, the  |          | chips are discarded until a chip | full FIFO that loses nothing  |
|     | sample port cannot be stalled, and   |          | with ``chpN_sof`` finds room.    | and an overflow on each       |
|     | the overflow was undefined. A single |          | ``FIFOn_OVF`` records it.        | carrier.                      |
|     | lost chip misaligns the despreader.  |          |                                  |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
| S3  | The AHB window and the solver could  | serious  | ``CTRL.SW_OWN`` gives the next   | test=ownership, loading and   |
|     | both write the next weight set, and  |          | set to software. While it is set | committing a set over the     |
|     | a mixed set would become active.     |          | the solver neither writes nor    | window while the solver runs. |
|     |                                      |          | activates, and a software commit |                               |
|     |                                      |          | takes effect at the next slot    |                               |
|     |                                      |          | boundary and returns ownership.  |                               |
+-----+--------------------------------------+----------+----------------------------------+-------------------------------+
