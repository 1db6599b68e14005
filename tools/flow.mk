# ============================================================================
# flow.mk : synthesis, layout, picture and early sign-off commands
# ============================================================================

FLOW_THREADS := 8

# Synthesis script: output folder, then the RTL in reading order
SYNTHESIZE   := gatesyn tools/synth.tcl

# One layout stage: a plain Tcl script that reads and writes under FLOW_BUILD.
# The repair stages source the hook for the layout tool's own settings.
LAYOUT       := laypnr -exit
export FLOW_HOOK := tools/layout_hook.tcl

# Pictures need the open tool, which reads DEF but not the layout tool's database
PICTURE      := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Constraints and taps on the placed DEF, every mode and corner
EARLY        := signoff run -j 4 signoff/ceq.toml --early
