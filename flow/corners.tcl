# ============================================================================
# corners.tcl : slow and fast timing views after placement
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# A timing view is written in a session with its own corner alone, so that no
# other corner's delays leak into it.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner_views [dict filter $corner_views key $::env(VIEW_CORNER)]
}
define_corners {*}[dict keys $corner_views]

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, which no load
# meets; their tables reach 0.064 pF. Repair reads a copy with that limit.
file mkdir $::env(FLOW_BUILD)/lib
dict for {corner views} $corner_views {
  lassign $views stdcell suffix
  read_liberty -corner $corner $platform/lib/$stdcell.lib
  foreach memory $memories {
    set view $::env(FLOW_BUILD)/lib/${memory}_$suffix.lib
    set source [open $platform/lib/${memory}_$suffix.lib]
    set text [string map {{"6.4e-14"} 0.064} [read $source]]
    close $source
    set copy [open $view w]
    puts -nonewline $copy $text
    close $copy
    read_liberty -corner $corner $view
  }
}

# Scan cells and the lockup latch go in by script only
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dllrq_1}

source $platform/setRC.tcl
