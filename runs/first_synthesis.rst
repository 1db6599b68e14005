..
   ============================================================================
   first_synthesis.rst : first full-size synthesis and the lane count
   ============================================================================

######################
First full synthesis
######################

1 Result
========

The first synthesis of the whole block at ``LANES`` = 14, slow corner, with
registers kept under their RTL names, gave the figures below (run 1).

=====================================  ==========
Figure                                 Value
=====================================  ==========
cells                                  192,549
cells without buffers and ties         186,952
registers                              39,755
area with SRAMs                        4.95 mm2
worst slack (ideal wires)              -2.42 ns
=====================================  ==========

The requirements estimate 108,000 cells and 1.95 mm2 of cells. About 36,000 of
the registers are flip-flops at 49 um2 each, so registers alone take about
1.8 mm2. The largest holders are the lane result buffers (12 entries of 47
flops in each of 14 lanes), the channel sums of the despreader (6,144 bits,
exact slot totals per carrier, stream and tap) and the solver's vector
registers (3,439).

2 Lane count
============

The lane count was kept at 14. At another count the design misses the locked
limits, which are set at 14 lanes. The chip latency is 11 + 2 x ceil(64/LANES)
cycles, which is 25 at 10 lanes and 33 at 6 against the limit of 21, and the
number of SRAMs is 2 x LANES/2 + 7, so only 14 lanes give the 21 memories
that the BIST goal counts. No trial synthesis at other lane counts was run.
The excess is met instead by removing area that serves no function (section
3) and by a larger outline (see the outline record).

3 Changes after the run
=======================

The area work that followed, unit by unit:

- The estimator's despreader first added every word to all 16 taps at once
  (53,285 cells). It now rotates the same sum registers through 4 shared
  adders (14,315 cells).
- Pure pipeline data registers lost their resets in the datapath, and the
  covariance sum FIFO of the estimator became one 4-entry FIFO per carrier.
- Equal and constant registers are still kept (register policy keep), so
  that sign-off can pair every register with the RTL. This costs about 5%.

Run 6 (commit 8aee66c) gives 167,260 cells, 162,420 without buffers and ties,
and 34,300 registers. This is still 1.5 times the estimate, and above the
150,000 synthesized cells that the sign-off command is known to fit on this
machine at 130 nm, which puts a whole sign-off run at risk of running out of
memory.
