# ============================================================================
# metal_timing.tcl : timing of the changed layout on sign-off extraction
# ============================================================================

foreach name {PLATFORM_DIR METAL_IN METAL_SPEF_DIR METAL_REPORT FLOW_SDC SIGNOFF_MODE
              METAL_SETUP_MARGIN METAL_HOLD_MARGIN} {
  if {![info exists ::env($name)]} {
    error "metal timing: $name is not set"
  }
}
set flow_dir [file dirname [info script]]
set mode     $::env(SIGNOFF_MODE)

read_db $::env(METAL_IN)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $::env(METAL_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(METAL_SPEF_DIR)/FF.spef

set report [open $::env(METAL_REPORT) a]
set short 0
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  set line [format "%-7s %-5s setup %7.1f ps  hold %7.1f ps" $mode $corner $setup $hold]
  if {$setup < $::env(METAL_SETUP_MARGIN) || $hold < $::env(METAL_HOLD_MARGIN)} {
    append line "  under the margins"
    incr short
  }
  puts $report $line
  puts "metal timing: $line"
}

# Paths through the change, worst first
foreach side {max min} {
  set worst {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -through [get_nets metal_*] -path_delay $side -corner $corner -group_path_count 1] {
      lappend worst [list [get_property $path slack] $corner [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $worst] 0 0] {
    lassign $entry slack corner from to
    puts $report [format "%-7s %-5s %s through the change %7.1f ps  %s -> %s" $mode $corner \
                    [expr {$side eq "max" ? "setup" : "hold "}] $slack $from $to]
  }
}

# Clock of the spare flops against the rest of their leaf
foreach pin [get_pins -quiet spare_*/CLK] {
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] eq "" || [string match spare_*_low [get_full_name $net]]} {
    continue
  }
  foreach corner {slow fast} {
    set arrivals {}
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
      lappend arrivals [get_property $sink arrival_max_rise]
    }
    puts $report [format "%-7s %-5s %s on %s: arrival %s ps, leaf %s to %s ps, slew %s ps" $mode $corner \
                    [get_full_name $pin] [get_full_name $net] [get_property $pin arrival_max_rise] \
                    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [get_property $pin slew_max_rise]]
  }
}
close $report
if {$short} {
  error "metal timing: $mode is under the margins"
}
