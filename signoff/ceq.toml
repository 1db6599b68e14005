# ============================================================================
# ceq.toml : sign-off configuration of the chip equalizer
# ============================================================================

include = "signoff/ceq.limits.toml"
design  = "design.json"

# The layout flow leaves each stage in build/flow
patience = 6

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ---------------------------------------------------------------- decks
# Over 10,000 cells the extra rules run at release only, on one core for hours.
[decks]
extra_rules = false

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ---------------------------------------------------------------- macro pins
[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 64 fF that their tables reach"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch of chain 7 between its hclk and clk flops, put in by the scan stage"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]"]
reason = "the AHB-Lite slave ignores burst type and protection, and htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

# ---------------------------------------------------------------- power
# The chip's TopMetal2 feeds five taps per rail on TopMetal1 along y = H/4,
# VDD on the strap 6 um west and VSS on the strap 6 um east of W/10, 3W/10,
# W/2, 7W/10 and 9W/10, for the outline in flow/settings.tcl (4170 x 2780 um).
[power]
sources.VDD = [["TopMetal1",  411.00, 695.00], ["TopMetal1", 1245.03, 695.00], ["TopMetal1", 2079.06, 695.00],
               ["TopMetal1", 2913.09, 695.00], ["TopMetal1", 3747.12, 695.00]]
sources.VSS = [["TopMetal1",  423.00, 695.00], ["TopMetal1", 1257.03, 695.00], ["TopMetal1", 2091.06, 695.00],
               ["TopMetal1", 2925.09, 695.00], ["TopMetal1", 3759.12, 695.00]]
