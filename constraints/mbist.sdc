# ============================================================================
# mbist.sdc : at-speed memory BIST mode
# ============================================================================

# ---------------------------------------------------------------- mode
# Memory test runs with the reset bypass and scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# During BIST the controller holds func_en low, which keeps every functional
# SRAM select (A_MEN) low, so only the BIST port of each macro is checked here.
set_case_analysis 0 [get_pins *u_macro/A_MEN]

source constraints/functional.sdc
