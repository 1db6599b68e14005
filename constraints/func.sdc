# ============================================================================
# func.sdc : functional mode
# ============================================================================

# ---------------------------------------------------------------- mode
# Functional mode: the reset bypass and scan shift are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST ports of the SRAMs are idle outside memory test, so their checks are
# left to the mbist mode.
set_case_analysis 0 [get_pins *u_macro/A_BIST_MEN]

source constraints/functional.sdc
