# ============================================================================
# shift.sdc : scan shift mode
# ============================================================================

# ---------------------------------------------------------------- mode
# Shift mode: resets come straight from their pins and every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- clocks
# The tester drives clk and hclk from one timing generator, so they are timed
# together here and chains may cross between them through a lockup latch.
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name tck  -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

source constraints/common.sdc

source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]
set tck_edge  [at_mean_arrival tck]

# ---------------------------------------------------------------- scan
# Chain 7 starts in the hclk registers, the other chains in clk.
set_input_delay  {*}$clk_edge  -max 10.0 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$clk_edge  -min 0.0  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$hclk_edge -max 10.0 [get_ports scan_in[7]]
set_input_delay  {*}$hclk_edge -min 0.0  [get_ports scan_in[7]]
set_output_delay {*}$clk_edge  -max 10.0 [get_ports scan_out*]
set_output_delay {*}$clk_edge  -min 0.0  [get_ports scan_out*]

# ---------------------------------------------------------------- core ports (clk)
set core_inputs  [get_ports {rst_n smp_valid smp_sof smp_data* chp0_ready chp1_ready}]
set core_outputs [get_ports {chp0_data* chp0_valid chp0_sof chp1_data* chp1_valid chp1_sof}]
set_input_delay  {*}$clk_edge -max 10.0 $core_inputs
set_input_delay  {*}$clk_edge -min 0.0  $core_inputs
set_output_delay {*}$clk_edge -max 10.0 $core_outputs
set_output_delay {*}$clk_edge -min 0.0  $core_outputs

# ---------------------------------------------------------------- AHB-Lite (hclk)
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$hclk_edge -max 10.0 $ahb_inputs
set_input_delay  {*}$hclk_edge -min 0.0  $ahb_inputs
set_output_delay {*}$hclk_edge -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0.0  $ahb_outputs

# ---------------------------------------------------------------- TAP user register (tck)
set_input_delay  {*}$tck_edge -max 12.5 [get_ports trst_n]
set_input_delay  {*}$tck_edge -min 0.0  [get_ports trst_n]
set_input_delay  {*}$tck_edge -max 25.0 [get_ports {tap_sel tap_capture tap_shift tap_update tap_tdi}]
set_input_delay  {*}$tck_edge -min 0.0  [get_ports {tap_sel tap_capture tap_shift tap_update tap_tdi}]
set_output_delay {*}$tck_edge -max 25.0 [get_ports tap_tdo]
set_output_delay {*}$tck_edge -min 0.0  [get_ports tap_tdo]

# ---------------------------------------------------------------- clock crossings
# tck stays asynchronous to the shift clocks. Its few crossings pass
# synchronizers, so each path is bounded to the shift period and its hold check
# is dropped.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk hclk}] -to [get_clocks tck]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk hclk}]
set_false_path -hold -from [get_clocks {clk hclk}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk hclk}]
