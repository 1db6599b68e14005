# ============================================================================
# views.tcl : hand-off timing model, parasitics, abstract and SDC
# ============================================================================

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
read_db $build/13_final.odb
source flow/corners.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_thread_count 8

set views $build/views
file mkdir $views

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/ceq_$corner.spef
read_spef $views/ceq_$corner.spef

# ---------------------------------------------------------------- timing model
write_timing_model $views/ceq_$corner.lib

# ---------------------------------------------------------------- abstract and SDC
if {$corner eq "slow"} {
  write_abstract_lef $views/ceq_box.lef
  write_sdc $views/ceq_func.sdc
}
