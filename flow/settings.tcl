# ============================================================================
# settings.tcl : floorplan and layout settings by stage
# ============================================================================

# ---------------------------------------------------------------- outline
# The die is the bounding box of the L. The notch above y = H/2 and right of
# x = W/2 belongs to the despreader and holds nothing of ceq.
set die_width        4170.0
set die_height       2780.0
set site_width       0.48
set row_height       3.78
set notch_x          [expr {$die_width / 2.0}]
set notch_y          [expr {$die_height / 2.0}]

# Core edges on the site and row grid, about 5 um inside the die
set core_x0          [expr {10 * $site_width}]
set core_y0          [expr {2 * $row_height}]
set core_x1          [expr {floor(($die_width - 4.8) / $site_width) * $site_width}]
set core_y1          [expr {floor(($die_height - 4.8) / $row_height) * $row_height}]

# ---------------------------------------------------------------- layers
set signal_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set notch_layers     {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Tracks on the cell grid (0.48 in x, 0.42 in y) in place of the platform's
set track_x_pitch    0.48
set track_y_pitch    0.42

# ---------------------------------------------------------------- macros
set bank_256x64      {784.48 118.78}
set bank_64x64       {784.48 64.36}
set bank_256x48      {596.48 118.78}

set pair_channel     50.0
set pair_gap_min     60.0
set solver_channel   60.0
set stack_channel    110.0
set stack_east_gap   100.0
set stack_back_gap   10.0
set notch_keepout    10.0
set macro_halo       4.0
set mouth_width      80.0
set channel_pin_band 15.0
set channel_blockage_soft 1

set south_pairs      {0 1 2}
set north_pairs      {5 4}
set west_pair        6
set east_pair        3

# Orientation by site. Pins of every bank lie on its bottom edge in R0.
set orient_south     MX
set orient_north     R0
set orient_west      R90
set orient_east      R270
set orient_stack_low MX
set orient_stack_up  R0

set pair_width       [lindex $bank_256x64 0]
set smp_height       [lindex $bank_256x64 1]
set coef_height      [lindex $bank_64x64 1]
set pair_depth       [expr {$smp_height + $pair_channel + $coef_height}]
set stack_width      [lindex $bank_256x48 0]
set stack_height     [lindex $bank_256x48 1]

# South strip: pairs 0 to 2 and the solver bank, equal gaps between them.
# Pair 0 stands off the west core edge so that its channel opens at both ends.
set south_gap        [expr {($core_x1 - $core_x0 - $mouth_width - 4 * $pair_width) / 3.0}]
set south_x          {}
foreach slot {0 1 2 3} {
  lappend south_x [expr {$core_x0 + $mouth_width + $slot * ($pair_width + $south_gap)}]
}

# East end of the long leg: three facing pairs of 256x48 banks over the solver
# bank, banks of a pair back to back with the next pair. The stack stands off
# the east core edge so that each channel also opens to the east.
set stack_x          [expr {$core_x1 - $stack_east_gap - $stack_width}]
set stack_y0         [expr {$core_y0 + $smp_height + $solver_channel}]
set stack_top        [expr {$stack_y0 + 6 * $stack_height + 3 * $stack_channel + 2 * $stack_back_gap}]
set stack_order      {g_cov[0] g_cov[1] g_cov[2] g_cov[3] g_chan[0] g_chan[1]}

# Short leg: pairs 5 and 4 along the north edge, pairs 6 and 3 rotated on the
# west edge and beside the inner corner, centred in the height left below.
# The north pairs stand off the west core edge and the notch so that their
# channels open at both ends.
set north_mouth      110.0
set north_x          [list [expr {$core_x0 + $north_mouth}] [expr {$notch_x - $north_mouth - $pair_width}]]
set north_y          [expr {$core_y1 - $pair_depth}]
set side_gap         [expr {($north_y - $notch_y - $pair_width) / 2.0}]
set side_y           [expr {$notch_y + $side_gap}]
set west_x           $core_x0

# ---------------------------------------------------------------- pins
# Each group is spread evenly over its span of one edge. Edges: west and south
# of the die, and the notch's west (x = W/2) and south (y = H/2) inner edges.
set pin_length       1.2
set pin_groups [list \
  west        {clk rst_n smp_valid smp_sof smp_data*} \
              [list [expr {$core_y0 + $pair_depth + 40.0}] [expr {$notch_y - 40.0}]] \
  notch_west  {chp0_*} \
              [list [expr {$notch_y + 6.0}] [expr {$side_y - 6.0}]] \
  notch_south {chp1_*} \
              [list [expr {$notch_x + 6.0}] [expr {$notch_x + 60.0}]] \
  south       {test_mode scan_en scan_in* scan_out* tck trst_n tap_*} \
              [list [expr {[lindex $south_x 1] - $south_gap + 6.0}] [expr {[lindex $south_x 1] - 6.0}]] \
  south       {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hready} \
              [list [expr {[lindex $south_x 2] - $south_gap + 6.0}] [expr {[lindex $south_x 2] - 6.0}]] \
  south       {hwdata* hreadyout hresp hrdata*} \
              [list [expr {[lindex $south_x 3] - $south_gap + 6.0}] [expr {[lindex $south_x 3] - 6.0}]] \
]
set pin_layer_west   Metal3
set pin_layer_south  Metal2

# ---------------------------------------------------------------- power grid
set rail_width       0.44
set m5_width         2.0
set m5_pitch         52.92
set m5_offset        13.23
set tm1_width        6.0
set tm1_spacing      6.0
set tm1_pitch        [expr {round($die_width / 45.0 * 100) / 100.0}]
# Each TopMetal1 strap widens by this much away from its pair, beyond the width
# that carries its vias (flow/pdn.tcl)
set tm1_added_width  22.0

# Feed points: five per rail on TopMetal1 along y = H/4, VDD just west and VSS
# just east of each tenth of the width
set feed_y           [expr {$die_height / 4.0}]
set feed_x           {}
foreach tenth {1 3 5 7 9} {
  lappend feed_x [expr {$die_width * $tenth / 10.0}]
}
set tm1_offset       [expr {fmod([lindex $feed_x 0] - $core_x0 - ($tm1_width + $tm1_spacing) / 2.0, $tm1_pitch)}]

# Metal5 straps narrow to this width within the window round the inner corner,
# which carries the signal traffic between the legs
set corner_window    300.0
set corner_m5_width  0.8

# SRAM grids: Metal5 across the Metal4 bars of upright banks, Metal5 along
# every other bar pair of turned banks. Bars repeat every 11.24 um in two
# mirrored halves, VDD from 4.26 and from 428.97 along the 784.48 um edge.
set sram_m5_width    2.0
set sram_m5_pitch    20.0
set sram_m5_offset   7.0
set sram_bar_pitch   11.24
set sram_bar_width   2.81
set sram_bar_starts  {4.26 428.97}
set sram_bar_sets    16
set sram_pin_clearance 2.0

# ---------------------------------------------------------------- turned pairs
# The channel of a turned pair runs across the rows, so its rail pieces reach
# the grid only where a TopMetal1 pair of straps passes. Each channel is widened
# from its least width until it holds one such pair with 2 um to spare.
set strap_span       [expr {2 * $tm1_width + $tm1_spacing + 4.0}]
set strap_first      [expr {$core_x0 + $tm1_offset - $tm1_width / 2.0 - 2.0 - $tm1_pitch}]

set west_channel_x   [expr {$west_x + $smp_height}]
set strap            [expr {$strap_first + ceil(($west_channel_x - $strap_first) / $tm1_pitch) * $tm1_pitch}]
set west_channel     [expr {max($pair_channel, $strap + $strap_span - $west_channel_x)}]

set east_smp_x       [expr {$notch_x - $notch_keepout - $smp_height}]
set strap            [expr {$strap_first + floor(($east_smp_x - $strap_span - $strap_first) / $tm1_pitch) * $tm1_pitch}]
set east_channel     [expr {max($pair_channel, $east_smp_x - $strap)}]
set east_x           [expr {$east_smp_x - $east_channel - $coef_height}]

# ---------------------------------------------------------------- scan
set scan_chains      8
set scan_swap        {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_lockup      sg13g2_dllrq_1
set scan_hclk_chain  7

# ---------------------------------------------------------------- placement
set place_density    0.62
set utilization_max 0.80
set hold_margin      0.1
set setup_margin     0.30
set eco_setup_margin 0.08
set eco_hold_margin  0.05
set eco_cap_margin   5
set eco_rounds       3
set rc_spread_max    1.12
set rc_spread_min    0.88
set max_fanout       8
