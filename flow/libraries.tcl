# ============================================================================
# libraries.tcl : slow-corner timing views and wire parasitics
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, which no load
# meets; their tables reach 0.064 pF. Repair reads a copy with that limit.
file mkdir $::env(FLOW_BUILD)/lib
foreach memory $memories {
  set view $::env(FLOW_BUILD)/lib/${memory}_slow_1p08V_125C.lib
  set source [open $platform/lib/${memory}_slow_1p08V_125C.lib]
  set text [string map {{"6.4e-14"} 0.064} [read $source]]
  close $source
  set copy [open $view w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $view
}

# Scan cells and the lockup latch go in by script only
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1}

source $platform/setRC.tcl
