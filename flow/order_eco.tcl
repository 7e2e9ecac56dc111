# ============================================================================
# order_eco.tcl : ordering control change brought into the routed database
# ============================================================================

foreach name {PLATFORM_DIR ORDER_IN ORDER_OUT ORDER_NETLIST ORDER_REPORT ORDER_SPARES SPARE_SHARE FLOW_SDC
              CHANGE_HOOK SIGNOFF_MODE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_LAYER CLOCK_MAX_LAYER FILL_CELLS} {
  if {![info exists ::env($name)]} {
    error "order eco: $name is not set"
  }
}
set flow_dir [file dirname [info script]]

read_db $::env(ORDER_IN)
source $::env(CHANGE_HOOK)
source $flow_dir/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

# The router needs the clocks. Without them, 50 nets of the base routed
# again with no edit left 300 violations that grew with every pass.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(ORDER_REPORT) a]

proc report_line {text} {
  puts $::report $text
  puts "order eco: $text"
}

# Cells, places and pin counts of the base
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

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The netlist with the copied cones replaces the base's. Registers pair by
# name, and the update keeps every gate of the base whose net it proves equal
# to one of the copy, so only the gates that the change needs come in.
set changed_nets [bring_in_netlist $::env(ORDER_NETLIST)]
set added {}
set removed {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $entry 0]]
      && ![string match DECAP* [lindex $entry 0]]} {
    lappend removed "$name [lindex $entry 0]"
  }
}
report_line "netlist update: [llength $added] cells added, [llength $removed] removed, $changed_nets nets with other pins"
foreach inst $added {
  puts $report "  added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $report "  removed $line"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source $::env(ORDER_SPARES)

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Only new cells move. Every cell of the base keeps its place.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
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
report_line "nets routed again: [dict size $touched]"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file rootname $::env(ORDER_REPORT)]_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
  report_line [format "$::env(SIGNOFF_MODE) %s, router extraction: setup %.1f ps, hold %.1f ps" $corner \
                 [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $::env(ORDER_OUT)
write_def [file rootname $::env(ORDER_OUT)].def
close $report
