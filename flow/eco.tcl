# ============================================================================
# eco.tcl : timing ECO on the routed database, one mode a session
# ============================================================================

# Each sign-off mode gets a session of its own, in that mode's constraints,
# and starts from the database that the mode before it left. A round finds
# the ends under the margins at either corner, and the pins near their slew
# limit, from freshly extracted parasitics, repairs them, legalises only the
# new and resized cells, routes again the nets whose pins changed, and
# extracts again. With nothing under the margins the database passes through
# unchanged.
foreach name {PLATFORM_DIR ECO_IN ECO_OUT ECO_REPORT FLOW_SDC SIGNOFF_MODE ECO_SETUP_MARGIN ECO_HOLD_MARGIN
              ECO_MAX_ENDS ECO_MAX_HOLD_ENDS ECO_ROUNDS ECO_SLEW_MARGIN ECO_REPEATER SLVT_SHARE MIN_ROUTING_LAYER
              MAX_ROUTING_LAYER CLOCK_MIN_LAYER CLOCK_MAX_LAYER FILL_CELLS ROUTER_HOOK ECO_CLOCK_SLEW_LIMIT
              CTS_BUF_LIST} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set mode     $::env(SIGNOFF_MODE)

read_db $::env(ECO_IN)
set hold_options {}
source $::env(ROUTER_HOOK)
source $flow_dir/corners.tcl
source $flow_dir/vt_budget.tcl
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The router's own extraction read the routed layout of r14 15 ps more
# kindly than the sign-off's on a 230 um macro read-data wire, and its slew
# 90 ps lower on another. Each round is therefore timed on the extraction
# that the sign-off makes: the layout goes out as DEF, OpenROAD extracts it
# (extract.tcl) and the timer reads that SPEF at both corners.
proc extract {} {
  set stem [file rootname $::env(ECO_OUT)]_extract
  write_def $stem.def
  if {[catch {exec env PLATFORM_DIR=$::env(PLATFORM_DIR) EXTRACT_DEF=$stem.def EXTRACT_SPEF=$stem.spef \
                openroad -no_init -exit $::flow_dir/extract.tcl > $stem.log 2>@1} message]} {
    error "eco: extraction failed ($message), see $stem.log"
  }
  read_spef $stem.spef
}

# Ends under the margin of setup (max) or hold (min) at either corner, up to
# a count one past the limit
proc failing_ends {side margin limit} {
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
                    -group_path_count [expr {$limit + 1}] -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ends]
}

# Signal pins whose slew comes within ECO_SLEW_MARGIN percent of their limit
# at either corner. The limit check lists pins worst first; the list ends at
# the first pin with more in hand than the margin, or the search widens.
proc slew_pins {} {
  set pins {}
  foreach corner {slow fast} {
    set count 50
    while 1 {
      set listing [file rootname $::env(ECO_OUT)]_slew.txt
      report_check_types -max_slew -max_count $count -corner $corner > $listing
      set in [open $listing]
      set text [read $in]
      close $in
      set rows 0
      set done 0
      foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
          continue
        }
        incr rows
        if {$slack >= $limit * $::env(ECO_SLEW_MARGIN) / 100.0} {
          set done 1
          break
        }
        # The tree's own pins keep to the clock transition limit and are not
        # the ECO's to buffer.
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        lappend pins $pin
      }
      if {$rows == 0} {
        error "eco: no slew check rows read at $corner"
      }
      if {$done || $rows < $count} {
        break
      }
      set count [expr {$count * 4}]
    }
  }
  return [lsort -unique $pins]
}

# Tree pins whose slew comes within ECO_SLEW_MARGIN percent of the
# constraints' clock-path transition limit. Their drivers take the strongest
# buffer of the tree's list, because a repeater would delay that branch
# alone and a new driver of the same kind keeps it close to its neighbours.
proc clock_slew_drivers {} {
  set limit $::env(ECO_CLOCK_SLEW_LIMIT)
  set threshold [expr {$limit * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
  set drivers [dict create]
  set read 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm $loads {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      incr read
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $threshold} {
        dict set drivers [[$driver getInst] getName] [list [$driver getInst] $slew [get_full_name $pin]]
      }
    }
  }
  if {$read == 0} {
    error "eco: no tree pin slews read"
  }
  return $drivers
}

proc strengthen_clock_drivers {drivers} {
  set strongest [lindex $::env(CTS_BUF_LIST) end]
  dict for {name entry} $drivers {
    lassign $entry inst slew pin
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
      puts $::report "$::env(SIGNOFF_MODE): $pin has $slew ps of clock slew, its driver $name ($master) is no tree buffer"
      continue
    }
    set stronger [regsub {_ASAP7_75t_\w+$} $strongest _ASAP7_75t_$flavour]
    if {$stronger eq $master} {
      puts $::report "$::env(SIGNOFF_MODE): $pin has $slew ps of clock slew, its driver $name is already $master"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    puts $::report [format "%s: %s has %.1f ps of clock slew, its driver %s from %s to %s" $::env(SIGNOFF_MODE) \
      $pin $slew $name $master $stronger]
  }
}

# A repeater halfway along the wire. Before a load pin, it stands halfway
# between the net's driver and that pin; at a driver's own output, it takes
# over all the loads from halfway between the driver and their centre. The
# legaliser puts it on a free site near there.
proc add_repeater {pin_name} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set driver ""
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } else {
      lappend loads $other
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    puts $::report "$::env(SIGNOFF_MODE): no repeater for $pin_name, its net [$net getName] has no driver or no load"
    return 0
  }
  lassign [[$driver getInst] getLocation] dx dy
  if {$iterm eq $driver} {
    set lx 0.0
    set ly 0.0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      set lx [expr {$lx + $x / double([llength $loads])}]
      set ly [expr {$ly + $y / double([llength $loads])}]
    }
    set where [list -net [get_nets [$net getName]]]
  } else {
    lassign [[$iterm getInst] getLocation] lx ly
    set where [list -load_pins [list $pin_name]]
  }
  set x [expr {($dx + $lx) / 2.0 / $dbu}]
  set y [expr {($dy + $ly) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $::env(ECO_REPEATER) {*}$where -location [list $x $y] \
    -buffer_name eco_repeater -net_name eco_repeater_net
  puts $::report [format "%s: repeater for %s on %s at (%.1f, %.1f) um" $::env(SIGNOFF_MODE) $pin_name \
                    [$net getName] $x $y]
  return 1
}

# The revision buffers stand fixed beside the configuration unit and are
# dont_touch, so repair neither sizes nor moves them. Where the read muxes
# that one drives lie more than ECO_REVISION_REACH away, a repeater halfway
# to their centre takes them over, since a BUFx2 with 205 um of wire read
# 417 ps of slew at SS on the sign-off extraction of a trial of r18, against
# the 320 ps limit, where the ECO's own extraction saw it within its margin.
# The repeater goes in before the loads, as the buffer's own net is closed.
proc revision_repeaters {insert} {
  global block
  set reach [expr {$::env(ECO_REVISION_REACH) * [$block getDbUnitsPerMicron]}]
  set found 0
  set far_buffers 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_config\.g_revision\[\d\]\.u_cell\.g_(low|high)\.u_bit$} $name]} {
      continue
    }
    incr found
    lassign [$inst getLocation] driver_x driver_y
    set far 0
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match eco_repeater* [$load getName]]} {
        set far 0
        break
      }
      lassign [$load getLocation] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      lappend loads "[string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]"
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$far <= $reach} {
      continue
    }
    incr far_buffers
    if {!$insert} {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::env(ECO_REPEATER) -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name eco_repeater -net_name eco_repeater_net
    puts $::report [format "%s: repeater for %s, %d loads up to %.1f um away, at (%.1f, %.1f) um" \
                      $::env(SIGNOFF_MODE) $name [llength $loads] [expr {$far / double($dbu)}] $x $y]
  }
  if {$found != 4} {
    error "eco: $found revision buffers found, not 4"
  }
  return $far_buffers
}

proc slack_line {label} {
  set line [format "%-28s" "$::env(SIGNOFF_MODE) $label"]
  foreach corner {slow fast} {
    append line [format "  setup %s %8.1f ps  hold %s %8.1f ps" $corner [worst_slack -max -corner $corner] \
                   $corner [worst_slack -min -corner $corner]]
  }
  puts $::report $line
  puts "eco: $line"
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# An ECO mends the last few setup ends. Far more than that is work for the
# RTL or the earlier stages, and that side is then left as it is and
# reported. Hold is repaired here on extracted wires, since the repair at
# global routing is left out, so its limit is higher.
proc eco_round {round} {
  global block
  set mend {}
  foreach {side check margin limit} [list max setup $::env(ECO_SETUP_MARGIN) $::env(ECO_MAX_ENDS) \
                                          min hold $::env(ECO_HOLD_MARGIN) $::env(ECO_MAX_HOLD_ENDS)] {
    set failing [llength [failing_ends $side $margin $limit]]
    if {$failing > $limit} {
      puts $::report "$::env(SIGNOFF_MODE) round $round: more than $limit $check ends under $margin ps, left to the earlier stages"
    } elseif {$failing > 0} {
      lappend mend $check
    }
    puts $::report "$::env(SIGNOFF_MODE) round $round: $failing $check ends under $margin ps"
  }
  set slewing [slew_pins]
  puts $::report "$::env(SIGNOFF_MODE) round $round: [llength $slewing] pins within $::env(ECO_SLEW_MARGIN)% of their slew limit"
  if {[llength $slewing] > 0} {
    lappend mend slew
  }
  set far_revision [revision_repeaters 0]
  puts $::report "$::env(SIGNOFF_MODE) round $round: $far_revision revision buffers with loads beyond\
    $::env(ECO_REVISION_REACH) um"
  if {$far_revision > 0} {
    lappend mend "revision reach"
  }
  set clock_drivers [clock_slew_drivers]
  puts $::report "$::env(SIGNOFF_MODE) round $round: [dict size $clock_drivers] tree drivers with a load within\
    $::env(ECO_SLEW_MARGIN)% of the clock transition limit"
  if {[dict size $clock_drivers] > 0} {
    lappend mend "clock slew"
  }
  if {[llength $mend] == 0} {
    return 0
  }

  # Every cell and every net's pin count is noted first, so that the nets of
  # new, resized and moved cells can lose their wires and be routed again.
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
  if {"slew" in $mend} {
    foreach pin $slewing {
      add_repeater $pin
    }
  }
  if {"revision reach" in $mend} {
    revision_repeaters 1
  }
  if {"clock slew" in $mend} {
    strengthen_clock_drivers $clock_drivers
  }
  if {"setup" in $mend} {
    unset_dont_use {*_ASAP7_75t_SL}
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    set_dont_use {*_ASAP7_75t_SL}
    hold_slvt_share $::env(SLVT_SHARE)
  }
  if {"hold" in $mend} {
    unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_options
    set_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
  }

  # A delay cell that a hold repair sets before a long wire, such as an SRAM
  # input high in its channel, can miss the slew limit by a few percent on
  # the sign-off extraction (328 ps against 320 at SS in a trial run).
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

  # Only new and resized cells move in legalisation.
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
  puts $::report "$::env(SIGNOFF_MODE) round $round: [join $mend { and }] repaired, [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file rootname $::env(ECO_REPORT)]_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  return 1
}

set report [open $::env(ECO_REPORT) a]
extract
slack_line "routed"
set rounds 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {![eco_round $round]} {
    break
  }
  incr rounds
  slack_line "after round $round"
}
check_placement -verbose
write_db $::env(ECO_OUT)
puts $report "$mode: $rounds rounds"
close $report
