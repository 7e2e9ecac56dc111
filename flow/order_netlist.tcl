# ============================================================================
# order_netlist.tcl : changed cones copied into the released netlist
# ============================================================================

foreach name {PLATFORM_DIR ORDER_IN ORDER_NETLIST ORDER_CONES ORDER_REPORT ORDER_CHAINS_IN ORDER_CHAINS_OUT} {
  if {![info exists ::env($name)]} {
    error "order eco: $name is not set"
  }
}

# The cones are copied into the released layout's netlist and written out
# as the netlist that the change stage brings into the routed database.
read_db $::env(ORDER_IN)

set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(ORDER_REPORT) w]
source $::env(ORDER_CONES)

# Names in the database carry escaped brackets, as the netlist reader left them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "order eco: no instance $name in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "order eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc report_line {text} {
  puts $::report $text
  puts "order eco: $text"
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# The synthesized DFFHQN becomes its scan twin, as in the flow's scan swap.
set new_insts {}
set net_map [dict create]

proc new_net {name} {
  set net [odb::dbNet_create $::block [db_name "order.$name"]]
  if {$net eq "NULL"} {
    error "order eco: net order.$name exists"
  }
  return $net
}

foreach entry $order_added {
  lassign $entry name master pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master -> drive flavour]} {
    error "order eco: $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] [db_name $name]]
  lappend new_insts $inst
  set qn [dict get $pins QN]
  dict set net_map $qn [new_net $qn]
  [$inst findITerm QN] connect [dict get $net_map $qn]
}

# ----------------------------------------------------------------------------
# Cone inputs
# ----------------------------------------------------------------------------
foreach entry $order_sources {
  lassign $entry net kind owner pin
  if {[dict exists $net_map $net]} {
    continue
  }
  if {$kind eq "register"} {
    dict set net_map $net [pin_net [find_inst $owner] $pin]
  } else {
    set bterm [$block findBTerm [db_name $owner]]
    if {$bterm eq "NULL"} {
      error "order eco: no port $owner"
    }
    dict set net_map $net [$bterm getNet]
  }
}

proc mapped_net {name} {
  if {![dict exists $::net_map $name]} {
    dict set ::net_map $name [new_net $name]
  }
  return [dict get $::net_map $name]
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
foreach entry $order_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name "order.$name"]]
  if {$inst eq "NULL"} {
    error "order eco: cell order.$name could not be made"
  }
  lappend new_insts $inst
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [mapped_net $net]
  }
}

foreach entry $order_added {
  lassign $entry name master pins
  [[find_inst $name] findITerm D] connect [mapped_net [dict get $pins D]]
}

# The old drivers of the changed D pins are cut, and each cell left without a
# load is removed, back to the registers.
set old_nets {}
foreach entry $order_changed {
  lassign $entry name net
  set iterm [[find_inst $name] findITerm D]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [mapped_net $net]
}

proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"
      || [$driver isDoNotTouch] || ![unloaded $driver]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
      }
      odb::dbNet_destroy $output
    }
  }
  lappend queue {*}$inputs
}
report_line "cells removed with the old cones: [llength $removed]"
foreach line $removed {
  puts $report "  removed $line"
}

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------
# Each new cell goes to the mean of the pins that it shares a net with,
# repeated until the chains of new cells settle between the fixed pins of the
# base. Nets of more than 16 pins, such as the reset, pull too little to count.
set fixed_pins [dict create]
set net_lists [dict create]
foreach inst $new_insts {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
      continue
    }
    lappend nets $net
    if {[dict exists $fixed_pins [$net getName]]} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[lsearch -exact $new_insts $owner] < 0 && [$owner getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [$owner getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
    dict set fixed_pins [$net getName] $points
  }
  dict set net_lists $inst $nets
}

# start at the mean of all fixed pins of the change
set xs {}
set ys {}
dict for {name points} $fixed_pins {
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
}
set start_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
set start_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
set place [dict create]
foreach inst $new_insts {
  dict set place $inst [list $start_x $start_y]
}

for {set pass 0} {$pass < 50} {incr pass} {
  set next [dict create]
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [dict get $net_lists $inst] {
      foreach point [dict get $fixed_pins [$net getName]] {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner ne $inst && [dict exists $place $owner]} {
          lassign [dict get $place $owner] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count == 0} {
      dict set next $inst [dict get $place $inst]
    } else {
      dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set place $next
}
dict for {inst point} $place {
  $inst setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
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

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [ungated $net]
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set ahead_of [dict create]
foreach entry $order_added {
  set name [lindex $entry 0]
  set inst [find_inst $name]
  set place [$inst getLocation]

  # nearest scan flop on an ungated ck_core leaf, whose leaf and chain
  # place the new flop
  set best {}
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || $other eq $inst} {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    set scan_in [[$other findITerm SI] getNet]
    if {$clock eq "NULL" || $scan_in eq "NULL" || ![dict get $leaves [$clock getName]]} {
      continue
    }
    set gap [distance $place [$other getLocation]]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  if {$best eq {}} {
    error "order eco: no ungated leaf for $name"
  }
  set next [lindex $best 1]
  set scan_net [[$next findITerm SI] getNet]
  [$inst findITerm CLK] connect [[$next findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$inst findITerm SI] connect $scan_net
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  report_line "$name: clock [[[$inst findITerm CLK] getNet] getName], scan in ahead of [$next getName], [expr {[lindex $best 0] / 4000.0}] um away"
  dict set ahead_of [$next getName] [$inst getName]
}

# The chain listing of the base gains each new flop ahead of its neighbour.
set listing_in [open $::env(ORDER_CHAINS_IN)]
set listing_out [open $::env(ORDER_CHAINS_OUT) w]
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
  error "order eco: [dict size $ahead_of] new flops, [expr {$placed}] found a place in the chain listing"
}

write_verilog $::env(ORDER_NETLIST)
close $report
