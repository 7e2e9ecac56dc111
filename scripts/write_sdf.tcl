# ============================================================================
# write_sdf.tcl : SDF of the routed netlist at one corner
# ============================================================================

# Run in sta with one corner loaded, as sign-off times it, so that the fast
# file carries fast delays alone. The clock-switch simulation reads it.

foreach name {PLATFORM_DIR FLOW_DIR NETLIST SPEF CORNER DESIGN_TOP OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "write_sdf: $name is not set"
    exit 1
  }
}
array set tag {slow SS typical TT fast FF}
if {![info exists tag($::env(CORNER))]} {
  puts stderr "write_sdf: unknown corner $::env(CORNER)"
  exit 1
}
source $::env(FLOW_DIR)/corner_libraries.tcl
read_corner_libraries $tag($::env(CORNER))

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)

# No constraints are read: a mode's case analysis would drop the arcs that
# the other mode uses, and the simulation drives both sources and the select.
# Every port sees the ideal edge; the clock pins reach the switch through
# their buffers.
write_sdf -divider . -digits 4 -no_timestamp -no_version $::env(OUT)
if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
  puts stderr "write_sdf: nothing written to $::env(OUT)"
  exit 1
}
puts "write_sdf: $::env(CORNER) delays in $::env(OUT)"
