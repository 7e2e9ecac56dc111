# ============================================================================
# gate_timing.tcl : enable slack of every clock gate
# ============================================================================

# Run with one corner loaded, as sign-off times it. Writes one CSV row for
# each clock gate: the setup and hold slack at its enable and the clock
# arrival at its clock pin. A gate whose enable the mode holds constant is
# written as such.

foreach name {PLATFORM_DIR FLOW_DIR NETLIST SPEF SDC SIGNOFF_MODE CORNER DESIGN_TOP OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "gate_timing: $name is not set"
    exit 1
  }
}
array set tag {slow SS typical TT fast FF}
if {![info exists tag($::env(CORNER))]} {
  puts stderr "gate_timing: unknown corner $::env(CORNER)"
  exit 1
}
source $::env(FLOW_DIR)/corner_libraries.tcl
read_corner_libraries $tag($::env(CORNER))

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc slack_ps {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} {
    return "none"
  }
  return [format "%.2f" $value]
}

set out [open $::env(OUT).part w]
puts $out "gate,cell,mode,corner,setup_ps,hold_ps,clock_arrival_ps"
set gates 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {![string match ICG* $cell]} {
    continue
  }
  set name [get_full_name $inst]
  set enable [get_pins $name/ENA]
  set clock_pin [get_pins $name/CLK]
  set arrival [get_property $clock_pin arrival_max_rise]
  set arrival [expr {$arrival eq "" ? "none" : [format "%.2f" $arrival]}]
  puts $out [format "%s,%s,%s,%s,%s,%s,%s" $name $cell $::env(SIGNOFF_MODE) $::env(CORNER) \
    [slack_ps $enable slack_max] [slack_ps $enable slack_min] $arrival]
  incr gates
}
close $out
if {$gates == 0} {
  puts stderr "gate_timing: no clock gate in $::env(NETLIST)"
  exit 1
}
file rename -force $::env(OUT).part $::env(OUT)
puts "gate_timing: $gates gates, $::env(SIGNOFF_MODE) $::env(CORNER)"
