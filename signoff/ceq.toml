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
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 64 fF that their tables reach; the SDC holds these pins to 64 fF"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch of chain 7 between its hclk and clk flops, put in by the scan stage"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]"]
reason = "the AHB-Lite slave ignores burst type and protection, and htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"

# ---------------------------------------------------------------- equivalence
# group_fresh resets to 1. With no set flop in use, synthesis holds it as its
# complement in a reset flop, which the check does not pair; run 18's rtl check
# then found these seven next states different. The project's own proof (make
# equiv) shows them equal to the RTL from reset, and the outputs and bank
# enables that they feed rest on the check's random runs.
[[retimed]]
registers = ["u_est.group_fresh*", "u_est.engine_fresh", "u_est.chan_men_q*", "u_est.chan_wen_q*", "u_out.head_sof*"]
reason    = "group_fresh is held as its complement in a reset flop, and the check fails it and the registers that it feeds (run 18: seven next states, chp0_sof, chp1_sof and the channel banks' A_MEN and A_WEN); equal from reset by the project's own sequential proof"

# Arrays written at a computed index: the check's reading of the RTL flattens
# each into one vector (sums_seen[17]), while synthesis keeps every word
# (sums_seen[1][7]), so no bit of them pairs by name. Run 24's rtl check found
# 80 RTL registers with no partner, all in these arrays or in the lists above,
# and 68 next states behind them different.
[[retimed]]
registers = ["u_sched.sums_seen", "u_est.outstanding", "u_sched.skid"]
reason    = "arrays written at a computed index, flattened by the check's RTL reading and kept word by word by synthesis, so their bits have no partner by name (run 24); equal from reset by the project's own sequential proof"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_in.aligned", "u_mbist.busy", "u_mbist.core_ready", "u_mbist.done", "u_regs.cmd_ack_c", "u_regs.cmd_req_h",
          "u_regs.snap_ack_c", "u_regs.snap_req_h", "u_sched.active_set", "u_sched.set_valid", "u_tapdr.start_req",
          "u_regs.solve_busy_c"]
reason = "single-bit levels and four-phase request and acknowledge flags, each into a two-stage ceq_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1", "u_rst_sync.stage2"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_trst_sync.stage1", "u_trst_sync.stage2"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer on tck"

[[crossing]]
scheme = "qualified"
from   = ["g_chan[*].u_chan_bank.u_collar.fail", "g_cov[*].u_cov_bank.u_collar.fail", "g_pair[*].u_coef_bank.u_collar.fail",
          "g_pair[*].u_smp_bank.u_collar.fail", "u_vec_bank.u_collar.fail"]
to     = ["u_tapdr.fail_hold"]
reason = "the fail bits hold still once BIST ends, and the TAP register loads them only after u_mbist.done has crossed to tck"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.p_write", "u_regs.p_wdata", "u_regs.p_tap", "u_regs.p_set", "u_regs.p_carrier", "u_regs.p_ant",
          "u_regs.p_wshift", "u_regs.p_window", "u_regs.p_sw_own", "u_regs.p_solve_en", "u_regs.p_scram",
          "u_regs.p_enable", "u_regs.p_commit_pending", "u_regs.p_commit_new"]
reason = "hclk command words held from cmd_req_h until its acknowledge returns; clk loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.r_rdata_c", "u_regs.r_err_c", "u_regs.snap_events", "u_regs.snap_drops", "u_regs.snap_slot",
          "u_regs.snap_batches", "u_regs.snap_chip"]
reason = "clk results and snapshots held from their acknowledge until the next request; hclk loads them on the synchronized acknowledge"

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
