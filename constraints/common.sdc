# ============================================================================
# common.sdc : port drive, loads, design rules and derates
# ============================================================================

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------- design rules
set_max_fanout 8 [current_design]

set_max_capacitance 0.3 [current_design]

# The SRAM views limit A_DOUT to 6.4e-14 pF, a unit slip for the 64 fF where
# their tables end. Those pins are held to 64 fF here.
set_max_capacitance 0.064 [get_pins *u_macro/A_DOUT*]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
