..
   ============================================================================
   trial_route.rst : clock tree, spares and global route trials
   ============================================================================

##########################################
Clock tree, spare cells and global route
##########################################

1 Clock and reset trees
=======================

The clock tree stage built clk over 34,900 sinks in 15 levels, with an
insertion delay of 2.32 to 2.46 ns and a tree skew of 145 ps; hclk and tck have
5 and 6 ps. No leaf drives more than 8 sinks, the kit's fanout limit. The SRAM
clock pins were hung on leaves of the register tree by the tree builder. Hold
before repair was -0.786 ns into the SRAM data inputs (their slow-corner hold
is about 1.0 ns); 1,539 hold buffers with a 0.1 ns margin brought hold to
+0.100 ns at both corners, and setup ended at -0.013 ns (TNS -0.025 ns).

The core reset was a chain of 1,412 buffers. Removing it and letting the
design repair rebuild it gave another chain of 34 buffers and 5.0 ns on the
worst recovery path. Recovery still meets by 1.0 ns, but the reset needs a
balanced tree, which is open.

The spare-cell stage placed 211 groups, 2.03% of the cell area, with no
standard cell further than 139.0 um from a group.

2 Global route
==============

Global route with the adjustments 0.65, 0.5 and 0.15 overflowed in every
floorplan tried, so the stage stopped, as it must, before detailed routing.

=========================================================  =========  =====================
Floorplan                                                  Overflow   In the east stack
=========================================================  =========  =====================
run 5 as placed                                            10,524     4,530
pair channels open at both ends, stack channels 100 um     7,636      3,682
as above, stack channels 110 um, pair channels 50 um       8,618      1,848
=========================================================  =========  =====================

Two causes were read from the congestion map and the nets. Each channel of the
east stack opens only to the west, and 317 to 441 nets cross its boundary,
almost all from the 1,440 to 2,235 cells that the placer puts inside it,
against about 19 tracks per 7.2 um global-route cell. The pair channels of
pairs 0, 4 and 5 opened at one end only, and the placer put coefficient-bank
read registers inside the sample-bank channels, so their nets loop out of the
channel ends. Opening every channel at both ends cut the overflow by a quarter;
wider pair channels made it worse, as in the placement trials.

3 Next
======

The floorplan change that opens the channels is not committed, because the
combination with 40 um pair channels has not been run. The next run takes it
with fences that keep only each sample bank's own registers in its channel,
then the clock tree, spares and global route. Decap, fill, detailed routing,
the GDS and every sign-off check after placement have not run.
