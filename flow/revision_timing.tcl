# ============================================================================
# revision_timing.tcl : timing of a METAL_REV step on sign-off extraction
# ============================================================================

foreach name {PLATFORM_DIR REVISION_IN REVISION_NETS REVISION_SPEF_DIR REVISION_TIMING FLOW_SDC SIGNOFF_MODE
              REVISION_SETUP_MARGIN REVISION_HOLD_MARGIN} {
  if {![info exists ::env($name)]} {
    error "revision timing: $name is not set"
  }
}
set flow_dir [file dirname [info script]]
set mode     $::env(SIGNOFF_MODE)

read_db $::env(REVISION_IN)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $::env(REVISION_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(REVISION_SPEF_DIR)/FF.spef

set report [open $::env(REVISION_TIMING) a]
set faults 0

proc report_line {text} {
  puts $::report $text
  puts "revision timing: $text"
}

proc total_capacitance {net corner} {
  return [format %.2f [expr {[sta::Net_capacitance $net [sta::find_corner $corner] max] * 1e15}]]
}

proc worst {side corner args} {
  set paths [find_timing_paths {*}$args -path_delay $side -corner $corner -group_path_count 1]
  if {$paths eq {}} {
    return [list {} {} {}]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Whole layout
# ----------------------------------------------------------------------------
# The step changes no path that starts or ends on a register, so the layout
# is only held to non-negative slack here, as the sign-off slack check holds
# it.
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  set line [format "%-7s %-5s layout   setup %7.1f ps  hold %7.1f ps" $mode $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    append line "  negative"
    incr faults
  }
  report_line $line
}

# ----------------------------------------------------------------------------
# Nets of the step
# ----------------------------------------------------------------------------
# A tie drives a constant, so no path starts on the stepped net or the
# bit's buffer. Each is given with its load and the constant that the timer
# sees, and the read paths are timed through the cells that the buffer
# drives, which take the bit into the ID read data of both lanes.
set listing [open $::env(REVISION_NETS)]
set entries [split [string trim [read $listing]] \n]
close $listing
foreach entry $entries {
  lassign [split $entry \t] name role bit
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "revision timing: no net $name"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1} {
    error "revision timing: $name has [llength $drivers] drivers"
  }
  set driver [get_full_name [lindex $drivers 0]]
  if {$role eq "unloaded"} {
    if {$loads ne ""} {
      report_line [format "%-7s bit %s   %s from %s: %d loads, none expected" $mode $bit $name $driver [llength $loads]]
      incr faults
    } else {
      report_line [format "%-7s bit %s   %s from %s: no load" $mode $bit $name $driver]
    }
    continue
  }

  if {[llength $loads] != 1} {
    report_line [format "%-7s bit %s   %s from %s: %d loads, the bit's buffer alone expected" $mode $bit $name \
                   $driver [llength $loads]]
    incr faults
    continue
  }
  set buffer [get_cells -of_objects [lindex $loads 0]]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set value  [sta::pin_sim_logic_value $output]
  set wanted [expr {[string match *u_high/H $driver] ? 1 : 0}]
  set line [format "%-7s bit %s   %s from %s to %s: %s fF at SS, %s fF at FF, buffer output at constant %s" \
              $mode $bit $name $driver [get_full_name [lindex $loads 0]] [total_capacitance $net slow] \
              [total_capacitance $net fast] $value]
  if {$value ne $wanted} {
    append line ", $wanted expected"
    incr faults
  }
  report_line $line

  set bit_net [get_nets -of_objects $output]
  report_line [format "%-7s bit %s   %s from %s: %s fF at SS, %s fF at FF" $mode $bit [get_full_name $bit_net] \
                 [get_full_name $output] [total_capacitance $bit_net slow] [total_capacitance $bit_net fast]]
  foreach load [get_pins -of_objects $bit_net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      foreach corner {slow fast} {
        lassign [worst max $corner -through $pin] setup from to
        lassign [worst min $corner -through $pin] hold hold_from hold_to
        if {$setup eq "" || $hold eq ""} {
          report_line [format "%-7s %-5s bit %s   no path through %s" $mode $corner $bit [get_full_name $pin]]
          incr faults
          continue
        }
        set line [format "%-7s %-5s bit %s   through %s: setup %7.1f ps to %s, hold %7.1f ps to %s" \
                    $mode $corner $bit [get_full_name $pin] $setup $to $hold $hold_to]
        if {$setup < $::env(REVISION_SETUP_MARGIN) || $hold < $::env(REVISION_HOLD_MARGIN)} {
          append line "  under the margins"
          incr faults
        }
        report_line $line
      }
    }
  }
}
close $report
if {$faults} {
  error "revision timing: $mode has $faults faults"
}
