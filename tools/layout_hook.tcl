# ============================================================================
# layout_hook.tcl : layout tool settings beyond OpenROAD's
# ============================================================================

# Repair goes on past the point where its own area rule would stop it, since
# the rows have room to spare.
set_opt_config -area_per_period 20

# Ends that miss are repaired one by one, not only the worst
set_opt_config -close_reachable 1

# Repair keeps the buffer of every input port, which sign-off requires and
# setup repair had taken off hwdata[16] in run 17
set_opt_config -keep_port_buffers 1
