# ============================================================================
# change_options.tcl : laypnr options and netlist update of the change stage
# ============================================================================

# Setup repair of the change stage sizes cells of the base and never moves
# them, so that the placement of release 1.1 stays.
set change_setup_options [list -skip_cell_moves]

# laypnr brings a netlist into the routed database. Registers pair by name,
# and every gate of the base whose net it proves equal to a net of the new
# netlist stays, so only the gates that the change needs come in. It returns
# the count of nets whose pins change.
proc bring_in_netlist {path} {
  return [update_netlist $path]
}
