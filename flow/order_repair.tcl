# ============================================================================
# order_repair.tcl : timing repair of the changed layout, one mode a session
# ============================================================================

# Timing is read on the sign-off command's extraction of the changed layout.
# The hold stage of release 1.1 (eco.tcl) stays as that release built it, so
# this stage has its own script. Ends under the margins at either corner are
# repaired, only new and resized cells move, and the nets whose pins changed
# are routed again.
foreach name {PLATFORM_DIR ORDER_IN ORDER_OUT ORDER_SPEF_DIR ORDER_REPORT FLOW_SDC SIGNOFF_MODE ROUTER_HOOK CHANGE_HOOK
              ORDER_SETUP_MARGIN ORDER_HOLD_MARGIN ECO_SLEW_MARGIN SLVT_SHARE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              CLOCK_MIN_LAYER CLOCK_MAX_LAYER FILL_CELLS} {
  if {![info exists ::env($name)]} {
    error "order repair: $name is not set"
  }
}
set flow_dir [file dirname [info script]]
set mode     $::env(SIGNOFF_MODE)

read_db $::env(ORDER_IN)
set hold_options {}
source $::env(ROUTER_HOOK)
source $::env(CHANGE_HOOK)
source $flow_dir/corners.tcl
source $flow_dir/vt_budget.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $::env(ORDER_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ORDER_SPEF_DIR)/FF.spef

set report [open $::env(ORDER_REPORT) a]

proc slack_line {label} {
  set line [format "%-24s" "$::mode $label"]
  foreach corner {slow fast} {
    append line [format "  setup %s %8.1f ps  hold %s %8.1f ps" $corner [worst_slack -max -corner $corner] \
                   $corner [worst_slack -min -corner $corner]]
  }
  puts $::report $line
  puts "order repair: $line"
}

proc failing_ends {side margin} {
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ends]
}

slack_line "sign-off extraction"
set mend {}
foreach {side check margin} [list max setup $::env(ORDER_SETUP_MARGIN) min hold $::env(ORDER_HOLD_MARGIN)] {
  set ends [failing_ends $side $margin]
  puts $report "$mode: [llength $ends] $check ends under $margin ps"
  foreach end [lrange $ends 0 19] {
    puts $report "  $check $end"
  }
  if {[llength $ends] > 0} {
    lappend mend $check
  }
}

if {[llength $mend] > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }

  remove_fillers
  global_route -start_incremental

  # Copied cones keep the sizes that synthesis gave them for short wires, so
  # slew is mended ahead of setup. Cells of the base are sized, never moved.
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  if {"setup" in $mend} {
    unset_dont_use {*_ASAP7_75t_SL}
    repair_timing -setup -setup_margin $::env(ORDER_SETUP_MARGIN) {*}$::change_setup_options
    set_dont_use {*_ASAP7_75t_SL}
    hold_slvt_share $::env(SLVT_SHARE)
  }
  if {"hold" in $mend} {
    unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin $::env(ORDER_HOLD_MARGIN) {*}$::hold_options
    set_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

  # only new and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
          && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "$mode: [join $mend { and }] repaired, [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file rootname $::env(ORDER_REPORT)]_${mode}_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  slack_line "repaired, router extraction"
} else {
  puts $report "$mode: nothing under the margins"
}

check_placement -verbose
write_db $::env(ORDER_OUT)
write_def [file rootname $::env(ORDER_OUT)].def
close $report
