# ============================================================================
# global_route_setup.tcl : layers and capacities for global routing
# ============================================================================

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/grt_adjust.tcl

# Clock nets above the leaf buffers are routed on Metal4 and Metal5 only.
# The router applies the clock range to every clock net that reaches no
# register clock pin, and the leaf nets keep the signal range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal4-Metal5

# ----------------------------------------------------------------------------
# Repair margins on the global route
# ----------------------------------------------------------------------------
# The flow repairs after global routing on the router's wire estimate, which
# run 17 found optimistic: setup +0.08 ns and hold +0.05 ns at global route
# became -0.48 ns and -0.063 ns on the extracted wires, and SRAM outputs
# under their 64 fF limit reached 90 fF. The repairs of this stage therefore
# work to wider margins than those of the tree stage.
set ::env(SETUP_SLACK_MARGIN) 0.4
set ::env(HOLD_SLACK_MARGIN)  0.2
set ::env(CAP_MARGIN)         40
set ::env(SLEW_MARGIN)        30
