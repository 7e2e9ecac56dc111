# ============================================================================
# pre_global_route.tcl : routing layers for signals and the clock trunk
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# ----------------------------------------------------------------------------
# Setup repair alone
# ----------------------------------------------------------------------------
# The global-route estimate saw the SRAMs clocked 90 ps late at FF, against
# 15 ps once extracted (run r09), since it prices each SRAM clock wire at the
# least width of the layers in its guides. Hold repair here then put four or
# five buffers on every SRAM input, 3,821 in all. Hold is repaired after the
# tree and on the extracted layout instead, and here setup alone.
set setup_only_options {}
source $::env(ROUTER_HOOK)
set ::setup_only_options $setup_only_options
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::setup_only_options -verbose {*}$args
}
