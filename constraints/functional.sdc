# ============================================================================
# functional.sdc : clocks, interfaces and crossings at speed
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 6.4516 [get_ports clk]
create_clock -name hclk -period 9.6154 [get_ports hclk]
create_clock -name tck  -period 50.0   [get_ports tck]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

source constraints/common.sdc
set_load 0.010 [get_ports {chp0_data* chp0_valid chp0_sof chp1_data* chp1_valid chp1_sof}]

source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]
set tck_edge  [at_mean_arrival tck]

# ---------------------------------------------------------------- samples (clk)
set_input_delay {*}$clk_edge -max 2.9 [get_ports {smp_valid smp_sof smp_data*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {smp_valid smp_sof smp_data*}]

# ---------------------------------------------------------------- chips (clk)
set_input_delay  {*}$clk_edge -max 2.3 [get_ports {chp0_ready chp1_ready}]
set_input_delay  {*}$clk_edge -min 0.0 [get_ports {chp0_ready chp1_ready}]
set_output_delay {*}$clk_edge -max 2.3 [get_ports {chp0_data* chp0_valid chp0_sof chp1_data* chp1_valid chp1_sof}]
set_output_delay {*}$clk_edge -min 0.0 [get_ports {chp0_data* chp0_valid chp0_sof chp1_data* chp1_valid chp1_sof}]

# ---------------------------------------------------------------- AHB-Lite (hclk)
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$hclk_edge -max 4.8 $ahb_inputs
set_input_delay  {*}$hclk_edge -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 4.8 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0.0 $ahb_outputs

# ---------------------------------------------------------------- TAP user register (tck)
set tap_inputs [get_ports {tap_sel tap_capture tap_shift tap_update tap_tdi}]
set_input_delay  {*}$tck_edge -max 25.0 $tap_inputs
set_input_delay  {*}$tck_edge -min 0.0  $tap_inputs
set_output_delay {*}$tck_edge -max 25.0 [get_ports tap_tdo]
set_output_delay {*}$tck_edge -min 0.0  [get_ports tap_tdo]

# ---------------------------------------------------------------- scan ports outside shift
set_input_delay  {*}$clk_edge -max 1.6129 [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$clk_edge -min 0.0    [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$clk_edge -max 1.6129 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0    [get_ports scan_out*]

# ---------------------------------------------------------------- asynchronous resets
# rst_n and trst_n are asserted at any time and released through a two-stage
# synchronizer of their own clock, so each release path is bounded to one period
# of that clock and its hold check is dropped.
set_max_delay 6.4516 -from [get_ports rst_n]
set_max_delay 50.0   -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# ---------------------------------------------------------------- clock crossings
# clk, hclk and tck are asynchronous, and hclk and tck meet only through clk.
# Every crossing passes a synchronizer or a handshake on held data, so each path
# is bounded to one core period and its hold check is dropped, in place of
# clock groups that would leave it unbounded.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks tck]
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks tck]  -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks {hclk tck}]
set_false_path -hold -from [get_clocks {hclk tck}] -to [get_clocks clk]
