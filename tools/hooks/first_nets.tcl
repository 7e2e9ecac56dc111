# ============================================================================
# first_nets.tcl : laypnr's options for routing a few nets first
# ============================================================================

# laypnr's detailed route takes the named nets first. Without timing they
# keep to the layers of their guides and keep clear of their neighbours,
# which holds a metal step of the revision cells to its lowest layers.
proc first_nets_options {nets} {
  return [list -first_nets $nets -no_timing]
}
