# ============================================================================
# tree_constraints.tcl : constraints read again behind a built tree
# ============================================================================

# The first reading is checked like every stage before the tree. The second,
# with the tree built, moves the port budgets to the tree's mean arrival.
source [file dirname [info script]]/constraints.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# With the tree built, the router counts an input port that drives nothing
# (a reserved bit) as an unconstrained endpoint once its input delay takes a
# reference pin, which OpenSTA does not. Such ports are passed over here, as
# are the spare flops, whose clock pins are tied low, and the timer's own
# log lines. Every other finding stops the flow.
proc check_constraints_after_tree {} {
  tee -variable setup_log -quiet {check_setup -verbose}
  set faults {}
  foreach line [split $setup_log \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "\[" || [regexp {^Warning: There are [0-9]+ [a-z /]+\.$} $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [string match spare_*_low [get_full_name [get_nets -of_objects $pin]]]} {
      continue
    }
    lappend faults $line
  }
  if {[llength $faults] > 0} {
    error "constraints: check_setup is not clean:\n[join $faults \n]"
  }
}
