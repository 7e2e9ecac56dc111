# ============================================================================
# revision_step.tcl : METAL_REV step on the revision cells, in metal
# ============================================================================

foreach name {PLATFORM_DIR REVISION_IN REVISION_OUT REVISION_FROM REVISION_TO REVISION_REPORT REVISION_ROUTE_LAYERS
              FLOW_SDC SIGNOFF_MODE MIN_ROUTING_LAYER MAX_ROUTING_LAYER FIRST_NETS_HOOK} {
  if {![info exists ::env($name)]} {
    error "revision step: $name is not set"
  }
}
set flow_dir [file dirname [info script]]
set from     [expr {"0x$::env(REVISION_FROM)"}]
set to       [expr {"0x$::env(REVISION_TO)"}]

read_db $::env(REVISION_IN)
source $flow_dir/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FIRST_NETS_HOOK)

# The router needs the mode's clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block  [ord::get_db_block]
set report [open $::env(REVISION_REPORT) w]

proc report_line {text} {
  puts $::report $text
  puts "revision step: $text"
}

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "revision step: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "revision step: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Cells, places and masters of the base, to prove that none changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                     [$inst getPlacementStatus]]
}

# The global route needs a layer of each direction, so the step's guides
# may take M2 and M3. The layer comparison holds the result to the layers
# that the specification names.
set_routing_layers -signal $::env(REVISION_ROUTE_LAYERS)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Stepped bits
# ----------------------------------------------------------------------------
# Nets are found from the cells' pins, since synthesis names them anew on
# every run. The buffer must sit on the tie that the old METAL_REV gives,
# and the other tie must drive nothing.
set stepped {}
set routed {}
for {set bit 0} {$bit < 4} {incr bit} {
  set old_high [expr {($from >> $bit) & 1}]
  set new_high [expr {($to >> $bit) & 1}]
  if {$old_high == $new_high} {
    continue
  }
  set cell   "u_config.g_revision\[$bit\].u_cell"
  set low    [find_inst $cell.u_low]
  set high   [find_inst $cell.u_high]
  set buffer [$block findInst [string map {[ \\[ ] \\]} $cell.g_low.u_bit]]
  if {$buffer eq "NULL"} {
    set buffer [find_inst $cell.g_high.u_bit]
  }
  set low_net  [pin_net $low L]
  set high_net [pin_net $high H]
  if {$old_high} {
    lassign [list $high_net $low_net] old_net new_net
  } else {
    lassign [list $low_net $high_net] old_net new_net
  }
  if {[[pin_net $buffer A] getName] ne [$old_net getName]} {
    error "revision step: bit $bit buffer input is on [[pin_net $buffer A] getName], not on the\
      [expr {$old_high ? "high" : "low"}] tie's net [$old_net getName]"
  }
  if {[llength [$new_net getITerms]] != 1 || [llength [$new_net getBTerms]] != 0} {
    error "revision step: bit $bit, the tie net [$new_net getName] has loads"
  }

  # dont_touch is lifted for the move and set again after the route.
  foreach inst [list $low $high $buffer] {
    $inst setDoNotTouch 0
  }
  foreach net [list $old_net $new_net] {
    $net setDoNotTouch 0
  }
  set iterm [$buffer findITerm A]
  $iterm disconnect
  $iterm connect $new_net

  # The old net keeps its driver alone, and its wire still reaches the
  # buffer, so it goes. The new net is routed from scratch.
  foreach net [list $old_net $new_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_line "bit $bit: [$buffer getName]/A moved from [$old_net getName] to [$new_net getName]"
  lappend stepped [list $bit $low $high $buffer $old_net $new_net]
  lappend routed [$new_net getName]
}
if {$stepped eq {}} {
  error "revision step: METAL_REV $::env(REVISION_FROM) and $::env(REVISION_TO) are the same"
}

set names [open [file rootname $::env(REVISION_REPORT)]_nets.txt w]
foreach entry $stepped {
  lassign $entry bit low high buffer old_net new_net
  puts $names "[$old_net getName]\tunloaded\t$bit"
  puts $names "[$new_net getName]\trouted\t$bit"
}
close $names

global_route -end_incremental

# The stepped nets go first and keep to the layers of their guides. The
# detailed route keeps the layout's full range, since with a lower top it
# would route every net with wire above it again.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  {*}[first_nets_options $routed] -output_drc [file rootname $::env(REVISION_REPORT)]_drc.rpt
global_connect
if {[file size [file rootname $::env(REVISION_REPORT)]_drc.rpt] > 0} {
  error "revision step: the router left violations, see [file rootname $::env(REVISION_REPORT)]_drc.rpt"
}

foreach entry $stepped {
  lassign $entry bit low high buffer old_net new_net
  foreach inst [list $low $high $buffer] {
    $inst setDoNotTouch 1
  }
  $new_net setDoNotTouch 1
  if {[$new_net getWire] eq "NULL"} {
    error "revision step: bit $bit, [$new_net getName] has no wire"
  }
}

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    report_line "cell added: $name"
    incr changed
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                           [$inst getPlacementStatus]]} {
    report_line "cell changed: $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  report_line "cell count [llength [$block getInsts]], base [dict size $before]"
  incr changed
}
if {$changed} {
  error "revision step: the base layers changed"
}
report_line "base layers: [dict size $before] cells, none added, removed, moved or resized"

write_db $::env(REVISION_OUT)
close $report
