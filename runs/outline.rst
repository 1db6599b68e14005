..
   ============================================================================
   outline.rst : outline growth and first placements
   ============================================================================

##############################
Outline and first placements
##############################

1 Cause
=======

At the first estimate of 3,350 x 2,230 um the L holds 5.60 mm2. The
synthesized design with its SRAMs takes 4.54 to 4.95 mm2, which is 82 to 88%
of the L, against the 62% that the requirements fix. The outline was scaled
to 3,990 x 2,660 um (3:2 kept, notch half by half), which gives 62.2% at the
largest synthesis. The macro arrangement of the plan was kept. The outline is
fixed again at RTL freeze from the frozen area.

2 Placements
============

Placement met setup at the slow corner in runs 3 to 6. Run 2 missed by
0.264 ns on an SRAM access path (macro clock to the read data register of
pair 3's sample bank), which the next RTL snapshot removed. The worst paths
before the clock tree are now the recovery paths of the core reset, which is
a chain of buffers to about 35,000 flops.

3 Global route trials
=====================

A trial global route (Metal2 to Metal5, adjustments 0.65, 0.5 and 0.15) on
run 4 overflowed by 17,186 with 1.3% of the die above capacity. The worst
places were the west mouths of the channels of the east SRAM stack and the
inside of the south and north pair channels.

==============================================  ========  =========  =============
Trial                                           Overflow  WNS (ns)   Kept
==============================================  ========  =========  =============
stack channels 40 um, pair channels 40 um       17,186    +0.035     no
pair channels 60 um, stack channels 70 um       19,520    not read   no
50% partial blockage in every channel           33,094    -0.504     no
stack channels 60 um, pair channels 40 um       10,967    +0.147     yes
==============================================  ========  =========  =============

Partial blockages pushed cells against the channel mouths and made both
congestion and timing worse. Wider stack channels cut the overflow at their
mouths by a third, while wider pair channels moved the congestion into the
pair channels. The remaining overflow is the first work of the routing
stages: no run has been taken to detailed routing.

4 Outline at RTL freeze
=======================

The RTL was frozen at commit fd16b9e, the solver's write fix, after which the
bench, the coverage check and the equivalence proofs passed. The outline was
then fixed from run 8, the first routed run on 3,990 x 2,660 um, at 62% over
the L. Synthesis alone gives 2.943 mm2 of cells, but buffers, the clock trees,
hold repair and spares bring the routed design to 3.857 mm2, so the routed
area is the one held to the target.

=========================  ==================  ==================
Figure                     Run 8               Run 10
=========================  ==================  ==================
die (um)                   3,990 x 2,660       4,170 x 2,780
L area                     7.960 mm2           8.694 mm2
routed cells               3.857 mm2           3.847 mm2
utilization over the L     67.6%               61.8%
extracted WNS, slow        +0.035 ns           +0.021 ns after ECO
extracted hold, worst      +0.049 ns           +0.101 ns after ECO
router violations          0                   0
=========================  ==================  ==================

W = sqrt(2 x 5.381 / 0.62) = 4,166 um, rounded up to 4,170 um with H = W / 1.5.
Run 10 routed with -0.049 ns of setup before the ECO stage; the ECO added 429
buffers, resized 54 cells and put 339 hold buffers into the sites of the
removed decap and fill cells, rerouted them with no violation, and restored
decap and fill.
