# ============================================================================
# metal_eco.tcl : spare-cell change of the routed layout in metal only
# ============================================================================

foreach name {PLATFORM_DIR METAL_IN METAL_OUT METAL_CHANGES METAL_REPORT METAL_CHAINS_IN METAL_CHAINS_OUT
              FLOW_SDC SIGNOFF_MODE MIN_ROUTING_LAYER MAX_ROUTING_LAYER METAL_TOP_LAYER} {
  if {![info exists ::env($name)]} {
    error "metal eco: $name is not set"
  }
}
set flow_dir [file dirname [info script]]

read_db $::env(METAL_IN)
source $flow_dir/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# The global route of the change stays at METAL_TOP_LAYER and below, clock
# branches included, so that the masks above it are reused. The detailed
# route keeps the layout's full range: with a lower top it treats every wire
# above as foreign and routes the whole block again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_TOP_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(METAL_TOP_LAYER)

# The router needs the mode's clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block  [ord::get_db_block]
set report [open $::env(METAL_REPORT) w]

proc report_line {text} {
  puts $::report $text
  puts "metal eco: $text"
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  return $net
}

# Cells, places and masters of the base, to prove that none changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
set rows {}
set listing [open $::env(METAL_CHANGES)]
gets $listing
while {[gets $listing line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "metal eco: change list line not understood: $line"
  }
  lappend rows $fields
}
close $listing

set new_nets [dict create]
proc change_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match metal_* $name]} {
    error "metal eco: net $name is neither in the layout nor a new net"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::new_nets $name $net
  return $net
}

# Pins of the spares in the list, kept apart from the loads that a rewire moves
set spare_pins [dict create]
foreach row $rows {
  lassign $row kind function instance master pin net from
  if {$kind eq "spare"} {
    dict set spare_pins "$instance/$pin" 1
  }
}

# Loads move first, onto the nets that the spares will drive.
set rewired [dict create]
foreach row $rows {
  lassign $row kind function instance master pin net from
  if {$kind ne "rewire"} {
    continue
  }
  set old [find_net $from]
  set target [change_net $net]
  if {$instance eq "*"} {
    set moved 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $spare_pins $key]} {
        continue
      }
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
    report_line "$function: $moved loads of $from moved to $net"
  } else {
    set iterm [[find_inst $instance] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$old getName]} {
      error "metal eco: $instance/$pin is not on $from"
    }
    $iterm disconnect
    $iterm connect $target
    report_line "$function: $instance/$pin moved from $from to $net"
    dict set rewired "$instance/$pin" [list $from $net]
  }
}

# Each listed pin of a spare leaves its tie net for the net of the list.
# Pins that the list does not name stay tied low. Spares and tie nets are
# dont_touch, which is lifted for the change and set again after it.
set used [dict create]
set flop_pins [dict create]
set held {}
foreach row $rows {
  lassign $row kind function instance master pin net from
  if {$kind eq "spare" && [lsearch -exact $held $instance] < 0} {
    set inst [find_inst $instance]
    regexp {^spare_(\d+)_} $instance -> cluster
    $inst setDoNotTouch 0
    [find_net spare_${cluster}_low] setDoNotTouch 0
    lappend held $instance
  }
}
foreach row $rows {
  lassign $row kind function instance master pin net from
  if {$kind ne "spare"} {
    continue
  }
  set inst [find_inst $instance]
  if {[[$inst getMaster] getName] ne $master} {
    error "metal eco: $instance is [[$inst getMaster] getName], the list says $master"
  }
  dict set used $instance $function
  if {[string match SDFH* $master] && $pin in {CLK SE SI}} {
    dict set flop_pins $instance $pin $net
    continue
  }
  regexp {^spare_(\d+)_} $instance -> cluster
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $master has no pin $pin"
  }
  set current [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    if {$current ne "NULL"} {
      error "metal eco: output $instance/$pin is already connected"
    }
  } elseif {$current eq "NULL" || [$current getName] ne "spare_${cluster}_low"} {
    error "metal eco: $instance/$pin is not on its tie net"
  } else {
    $iterm disconnect
  }
  $iterm connect [change_net $net]
}
report_line "spares used: [dict size $used], new nets: [dict size $new_nets]"

# ----------------------------------------------------------------------------
# Clock, scan and reset of the spare flop
# ----------------------------------------------------------------------------
# A leaf qualifies when its tree reaches the ck_core root through buffers and
# inverters alone, so that no clock gate lies above it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {[string match u_clock_switch.* [$inst getName]]} {
      return 1
    }
    if {![regexp {^(BUF|CKINV|INV)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set ahead_of [dict create]
dict for {instance function} $used {
  set inst [find_inst $instance]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set place [$inst getLocation]

  # The nearest scan flop on an ungated ck_core leaf gives the leaf, the
  # scan enable and the chain link that is cut.
  set leaves [dict create]
  set best {}
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || $other eq $inst
        || [string match spare_* [$other getName]]} {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    set scan_in [[$other findITerm SI] getNet]
    if {$clock eq "NULL" || $scan_in eq "NULL"} {
      continue
    }
    if {![dict exists $leaves [$clock getName]]} {
      dict set leaves [$clock getName] [ungated $clock]
    }
    if {![dict get $leaves [$clock getName]]} {
      continue
    }
    set gap [distance $place [$other getLocation]]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  if {$best eq {}} {
    error "metal eco: no ungated leaf for $instance"
  }
  set next [lindex $best 1]
  set next_name [string map {\\ {}} [$next getName]]
  if {![dict exists $rewired "$next_name/SI"]} {
    error "metal eco: the list cuts no scan link ahead of $next_name, the nearest flop on an ungated leaf"
  }
  lassign [dict get $rewired "$next_name/SI"] link_net link_to
  if {$link_to ne [[[$inst findITerm QN] getNet] getName]} {
    error "metal eco: $next_name/SI goes to $link_to, not to the QN net of $instance"
  }
  set expected [dict create CLK [[[$next findITerm CLK] getNet] getName] SE [[[$next findITerm SE] getNet] getName] \
                  SI $link_net]
  regexp {^spare_(\d+)_} $instance -> cluster
  foreach pin {CLK SE SI} {
    if {![dict exists $flop_pins $instance $pin]} {
      error "metal eco: the list does not name $instance/$pin"
    }
    if {[dict get $flop_pins $instance $pin] ne [dict get $expected $pin]} {
      error "metal eco: the list joins $instance/$pin to [dict get $flop_pins $instance $pin],\
        the nearest ungated leaf flop $next_name gives [dict get $expected $pin]"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${cluster}_low"} {
      error "metal eco: $instance/$pin is not on its tie net"
    }
    $iterm disconnect
    $iterm connect [find_net [dict get $expected $pin]]
  }
  report_line "$instance ($function): clock [dict get $expected CLK], scan enable [dict get $expected SE],\
    scan in ahead of $next_name, [expr {[lindex $best 0] / 1000.0}] um away"
  dict set ahead_of [$next getName] $instance
}

# The chain listing gains each spare flop ahead of its neighbour.
set listing_in [open $::env(METAL_CHAINS_IN)]
set listing_out [open $::env(METAL_CHAINS_OUT) w]
puts $listing_out [gets $listing_in]
set position 0
set last_chain ""
set placed 0
while {[gets $listing_in line] >= 0} {
  lassign [split $line \t] chain old_position flop
  if {$chain ne $last_chain} {
    set position 0
    set last_chain $chain
  }
  if {[dict exists $ahead_of $flop]} {
    puts $listing_out "$chain\t[incr position]\t[dict get $ahead_of $flop]"
    incr placed
  }
  puts $listing_out "$chain\t[incr position]\t$flop"
}
close $listing_in
close $listing_out
if {$placed != [dict size $ahead_of]} {
  error "metal eco: [dict size $ahead_of] spare flops, $placed found a place in the chain listing"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# A net that lost a pin is routed again, since its wires still reach that
# pin. A net that only gained pins keeps its wires and gets a branch, which
# leaves the layers of its trunk untouched.
set touched [dict create]
set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  if {[$net isSpecial]} {
    error "metal eco: supply net $name changed"
  }
  dict set touched $name $net
  set lost 1
  if {[dict exists $pins_before $name]} {
    set lost 0
    foreach pin [dict get $pins_before $name] {
      if {[lsearch -exact $pins $pin] < 0} {
        set lost 1
      }
    }
  }
  if {$lost && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
report_line "nets with other pins: [dict size $touched], $cleared of them routed again from scratch"
set names [open [file rootname $::env(METAL_REPORT)]_nets.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names

foreach instance $held {
  regexp {^spare_(\d+)_} $instance -> cluster
  [find_inst $instance] setDoNotTouch 1
  [find_net spare_${cluster}_low] setDoNotTouch 1
}

global_route -end_incremental
# The changed nets go first, keep to the layers of their guides and keep
# clear of their neighbours, so that few wires of the base move.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -first_nets [dict keys $touched] -no_timing \
  -output_drc [file rootname $::env(METAL_REPORT)]_drc.rpt
global_connect

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# Every cell of the base keeps its master, place and orientation, and no cell
# comes or goes.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    report_line "cell added: $name"
    incr changed
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    report_line "cell changed: $name"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  report_line "cell count [llength [$block getInsts]], base [dict size $before]"
  incr changed
}
if {$changed} {
  error "metal eco: the base layers changed"
}
report_line "base layers: [dict size $before] cells, none added, removed, moved or swapped"

write_db $::env(METAL_OUT)
write_def [file rootname $::env(METAL_OUT)].def
close $report
