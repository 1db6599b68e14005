# ============================================================================
# synth.tcl : gatesyn synthesis of ceq at the slow corner
# ============================================================================

# Arguments: output folder, then the RTL files in reading order
set out   [lindex $argv 0]
set files [lrange $argv 1 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count 8

# ---------------------------------------------------------------- libraries
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
  read_liberty $platform/lib/${memory}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

# Scan flops are swapped in after the floorplan, so synthesis keeps to plain
# flops. The clock gates stay usable because the RTL instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ---------------------------------------------------------------- registers
# Registers keep their RTL names and polarity so that sign-off can pair them
# with the source, including constant and equal ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ---------------------------------------------------------------- design
read_rtl -top ceq {*}$files
link_design
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep every clock gate cell of ceq_clkgate, also one that is always enabled
set gates [get_cells -hierarchical *.u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Placement rebuilds buffer trees by timing, so trees with slack are left to it
set_layout_estimate -figures {hand_over 0.1}

# ---------------------------------------------------------------- build
synthesize -effort medium -stages $out/stages
report_results                > $out/synth_results.txt
report_cell_usage             > $out/synth_cells.txt
report_checks -path_count 20  > $out/synth_paths.txt
report_memories               > $out/synth_memories.txt
write_netlist $out/synth.v
