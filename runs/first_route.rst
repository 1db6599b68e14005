..
   ============================================================================
   first_route.rst : channel blockages, first detailed route and GDS
   ============================================================================

#######################################
Open channels and the first routed GDS
#######################################

1 Channels
==========

Global route had overflowed by 7,600 to 10,500 tracks in every earlier
floorplan, at the mouths of the channels between facing banks. The banks
block Metal1 to Metal4, so a channel drains only through its two ends, and the
placer had filled the channels with logic that does not belong there. Each
channel now opens at both ends and carries a placement blockage beyond a 15 um
band along each pin edge, which keeps the bank's own registers beside its pins.
A hard blockage cost 0.135 ns of slack against a soft one, which still admits
repair buffers, so the blockages are soft.

The trials below each placed the design afresh and ran global route on the
placement. Overflow is in tracks, slack at the slow corner with ideal clocks.

=====  ==============================================================  ========  ===========
Trial  Floorplan                                                       Overflow  WNS (ns)
=====  ==============================================================  ========  ===========
A      mouths 60 um, stack channels 110 um, 30 um east gap, hard       n/a       -0.052
B      as A, soft blockages                                            1,499     +0.083
C      mouths 80 um, east gap 70 um                                    534       +0.009
D      north pairs at equal gaps, east gap 100 um                      391       -0.084
D2     as D, Metal2 adjustment 0.50 in place of 0.65                   155       -0.084
E      as D2, north outer mouths 110 um                                70        +0.106
=====  ==============================================================  ========  ===========

In B the overflow moved to the 30 um strip east of the stack, where the
stack channels' east mouths met; in C and D to the mouths of the north pairs,
whose sample banks put about 175 nets through each end. Of the 50 tracks left
in E after the clock tree and spares, 42 lie at the chip pins on the notch's
inner edges. Those pins sit in global-route cells whose outer edge borders the
notch obstruction and has no capacity, so each pin shows a track or two of
overflow that the detailed router does not see. The global-route stage now
allows that overflow and keeps the report for the congestion map.

2 Run 7: stopped at decap and detailed route
============================================

Run 7 took floorplan E through the clock tree (setup -0.004 ns on an SRAM read
path), spares (2.03%) and global route. Two stages then failed.

* Decap stopped with DPL-0002 on a 6-site gap that neither decap cell fits.
  Decap and fill cells now go in one pass, largest first.
* Detailed route stopped at pin access with DRT-0073 on ``A_DLY`` of the west
  pair's sample bank. A TopMetal1 strap of the core grid runs 0.4 um off that
  bank's pin edge, and its via stacks down to the Metal1 rails land in front
  of the pins wherever a rail meets the edge. ``A_DLY`` sits in a 0.77 um gap
  of the bank's own Metal2 obstruction and had no way out. The power-grid stage
  now removes core via stacks, with their pads, within 2 um of any SRAM signal
  pin outside the bank (122 stacks); the rails keep their stacks under the
  channel's own strap pair.

The spare-cell check also showed that the spare flops' clock inputs were left
open, because the layout tool reads them as clock pins; those are tied now.

3 Run 8: first detailed route
=============================

Run 8 repeated the flow from the floorplan with those fixes. Figures are from
the stage logs, slacks at the slow corner unless marked.

=================================  ==========  ==========  ============================
Stage                              WNS (ns)    Hold (ns)   Other
=================================  ==========  ==========  ============================
placement, ideal clocks            +0.038      n/a         5.147 mm2 with SRAMs
clock tree and repair              +0.019      met         1,456 hold buffers
global route and repair            -0.105      met         overflow 50, 20 diodes
detailed route, extracted          +0.035      +0.049      0 violations, 14.49 m wire
=================================  ==========  ==========  ============================

Global-route slack is an estimate and reads worse than the extracted one, as
expected. Decap takes 89.7% of the free sites, fill the rest. The ECO stage
found no violation and left the routed database as it was. Metal fill went
in on Metal1 to TopMetal2 (1.00 million shapes), and the GDS was streamed with
the cells' and SRAMs' layouts and the L on the boundary layer.

The extracted figures first read -0.772 ns of hold. That was timing with no
wires at all, because the layout tool passes an extraction to timing only
through a SPEF file; the stages now write and read it.

4 Checks on run 8
=================

The project's own checks ran on the filled DEF and the routed netlist.

=========================  ===========================================  ======
Check                      Figure                                       Result
=========================  ===========================================  ======
decap share                89.7% of 1,278,630 free sites (limit 70%)    pass
spare cells                farthest cell 109.2 um (limit 150 um)        pass
utilization                67.6% of the L, 3.857 mm2 of cells           pass
scan shift, 8 chains       7 x 4,280 and 4,279 flops, no mismatch       pass
=========================  ===========================================  ======

The utilization check passes against the layout limit of 80%, but 67.6% is
above the 62% target, because repair, the clock tree, hold buffers and spares
add to the synthesized area. See the outline record for the freeze.
