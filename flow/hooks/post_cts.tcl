# ============================================================================
# post_cts.tcl : first stage, SRAM clocks, trunk rules, repair
# ============================================================================

set hooks_dir [file dirname [info script]]
set flow_dir  $hooks_dir/..
source $hooks_dir/clock_cells.tcl
source $flow_dir/vt_budget.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core_mux [dict get [clock_switch_cells] core_mux]
set root_net [output_net $core_mux]

# The tree builder sets its first buffers toward the middle of their sinks,
# which leaves the test clock mux to drive the first stretch of trunk. They
# are moved beside the mux in the row above it, so that strong cells drive
# the trunk from the cluster.
set first_stage {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
    lappend first_stage [$iterm getInst]
  }
}
set west [expr {[clock_axis] - [tcl::mathop::+ {*}[lmap inst $first_stage {width_of $inst}]] / 2}]
foreach inst $first_stage {
  place_in_row $inst $west 4 0
  set west [expr {$west + [width_of $inst]}]
  puts "post cts: first stage [$inst getName] beside the test clock mux"
}
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------
# The SRAM clock pins sit in their pin channels, where no row reaches: at the
# mouth for the 256x128 and the lower 256x32, halfway up for the upper 256x32.
# Each SRAM's clock gate stands at its channel mouth and drives the pin alone.
# Its clock comes from beside the nearest ungated leaf, so that the SRAM is
# clocked with the flops around that leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![tree_cell $inst]} {
    continue
  }
  set sinks 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0 && [ungated $inst $root_net]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "post cts: the tree has no ungated leaf"
}

set ::sram_clock_pins {}
foreach gate $::sram_gates {
  set pins {}
  foreach iterm [[output_net $gate] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    error "post cts: [$gate getName] drives [llength $pins] SRAM clock pins"
  }
  lappend ::sram_clock_pins [lindex $pins 0]
}

set row_south 1e18
foreach iterm $::sram_clock_pins {
  set row_south [expr {min($row_south, [[[$iterm getInst] getBBox] yMin])}]
}
set mouth_y [expr {$row_south - round(2 * $dbu)}]

# A climb of over CLOCK_SRAM_CLIMB up the channel makes an SRAM's last stage
# slower than a leaf's, so such a gate starts a level higher, beside the
# leaf's driver, with a small buffer there that drives it. A gate whose leaf
# net already clocks CLOCK_SRAM_GATES_PER_NET gates starts there as well,
# since each gate's pin and wire to the mouth load that net like a leaf
# (four on one net gave 90.6 ps of slew at SS, against 80).
set sram_feeder [$db findMaster $::env(CTS_SRAM_FEEDER)]
set net_gates [dict create]
set index 0
foreach gate $::sram_gates iterm $::sram_clock_pins {
  set mouth_x [lindex [centre [$iterm getBBox]] 0]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $mouth_x) + abs($leaf_y - $mouth_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm A] getNet]
  set parent [driver_of $leaf_net]
  set climb [expr {[lindex [centre [$iterm getBBox]] 1] - $mouth_y}]
  set crowded [expr {[dict exists $net_gates [$leaf_net getName]]
                     && [dict get $net_gates [$leaf_net getName]] >= $::env(CLOCK_SRAM_GATES_PER_NET)}]
  if {($climb > $::env(CLOCK_SRAM_CLIMB) * $dbu || $crowded) && $parent ne "" && [tree_cell $parent]
      && [[$parent findITerm A] getNet] ne $root_net} {
    set feeder [odb::dbInst_create $block $sram_feeder clkbuf_sram_feed_$index]
    set feed [odb::dbNet_create $block clknet_sram_feed_$index]
    $feed setSigType CLOCK
    [$feeder findITerm A] connect [[$parent findITerm A] getNet]
    [$feeder findITerm Y] connect $feed
    lassign [$parent getLocation] parent_x parent_y
    $feeder setLocation $parent_x $parent_y
    $feeder setPlacementStatus PLACED
    [$gate findITerm CLK] connect $feed
    set source [$parent getName]
  } else {
    [$gate findITerm CLK] connect $leaf_net
    dict incr net_gates [$leaf_net getName]
    set source [$best getName]
  }
  [output_net $gate] setSigType CLOCK
  $gate setLocation [expr {int($mouth_x - [[$gate getMaster] getWidth] / 2)}] $mouth_y
  $gate setPlacementStatus PLACED
  puts [format "post cts: %s clocked from beside %s, leaf %.1f um from the mouth, pin %.1f um up" \
    [$gate getName] $source [expr {$best_distance / double($dbu)}] [expr {$climb / double($dbu)}]]
  incr index
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Clock gates beside the tree
# ----------------------------------------------------------------------------
# The tree builder takes the core's clock gates for sinks and balances them
# with the flops, so a gated register gets a whole tree below its gate on top
# of a whole tree above it (386 ps at SS, against 350). The gates hang
# instead from a tree of their own: a feeder beside the first stage on the
# test clock mux's output, a hub at the gates' centroid and one buffer for
# each group of at most CLOCK_GATE_GROUP gates, grouped by unit and from west
# to east. Tree buffers left with no load go.
set gate_buffer_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
proc gate_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::gate_buffer_master clkbuf_gates_$name]
  set net [odb::dbNet_create $block clknet_gates_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}
set ::gate_buffer_master $gate_buffer_master

# The feeder is a small cell, since its input loads the test clock mux that
# drives the whole tree (a BUFx16f there cost every register 7 ps).
set feeder [odb::dbInst_create $block [$db findMaster $::env(CTS_GATE_FEEDER)] clkbuf_gates_feed]
set feed_net [odb::dbNet_create $block clknet_gates_feed]
$feed_net setSigType CLOCK
[$feeder findITerm A] connect $root_net
[$feeder findITerm Y] connect $feed_net
place_in_row $feeder $west 4 0

set gate_groups [dict create]
set leaf_gates {}
set all_x {}
set all_y {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_switch.* $name]
      || $inst in $::sram_gates} {
    continue
  }
  set leaf_gate 0
  foreach pattern $::env(CLOCK_LEAF_GATES) {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      set leaf_gate 1
    }
  }
  if {$leaf_gate} {
    lappend leaf_gates $inst
    continue
  }
  lassign [centre [$inst getBBox]] x y
  dict lappend gate_groups [string map {\\ {} [ _ ] {}} [lindex [split $name .] 0]] [list [$inst findITerm CLK] $x $y]
  lappend all_x $x
  lappend all_y $y
}

set hub_net [gate_buffer hub $feed_net \
  [expr {[tcl::mathop::+ {*}$all_x] / [llength $all_x]}] [expr {[tcl::mathop::+ {*}$all_y] / [llength $all_y]}]]

set group_size $::env(CLOCK_GATE_GROUP)
dict for {unit gates} $gate_groups {
  set gates [lsort -real -index 1 $gates]
  set count [expr {int(ceil([llength $gates] / double($group_size)))}]
  set each [expr {int(ceil([llength $gates] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set group [lrange $gates [expr {$index * $each}] [expr {($index + 1) * $each - 1}]]
    set xs [lmap gate $group {lindex $gate 1}]
    set ys [lmap gate $group {lindex $gate 2}]
    set net [gate_buffer ${unit}_$index $hub_net \
      [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    foreach gate $group {
      set iterm [lindex $gate 0]
      $iterm disconnect
      $iterm connect $net
    }
    puts "post cts: [llength $group] clock gates of $unit on clkbuf_gates_${unit}_$index"
  }
}
# The gates of the ingress ports lie at the west edge, far from the hub, and
# their flops take the port's data beside ungated ones, whose arrival the
# port budgets count from. Each such gate takes the clock where its nearest
# ungated leaf's driver does, so that the gate stands in for that driver.
foreach gate $leaf_gates {
  lassign [centre [$gate getBBox]] gate_x gate_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [driver_of [[$best findITerm A] getNet]]
  if {$parent ne "" && [tree_cell $parent] && [[$parent findITerm A] getNet] ne $root_net} {
    set source [[$parent findITerm A] getNet]
    set beside [$parent getName]
  } else {
    set source [[$best findITerm A] getNet]
    set beside [$best getName]
  }
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $source
  puts [format "post cts: %s clocked beside %s, leaf %.1f um away" [$gate getName] $beside \
    [expr {$best_distance / double($dbu)}]]
}

set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {[tree_cell $inst] && [llength [[output_net $inst] getITerms]] == 1} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "post cts: $removed tree buffers without a load removed"

# ----------------------------------------------------------------------------
# Long tree nets
# ----------------------------------------------------------------------------
# A load more than CLOCK_REACH of wire from its driver is fed mostly through
# the wire's resistance, and the far leaf inputs of such nets came within 1 to
# 5 ps of the clock transition limit at SS (runs r09 and r10). The far loads
# on each side of the driver go behind a repeater: at their middle where there
# are several, so that the long wire carries one pin, and halfway to a single
# one, which halves the wire that each stage drives.
set reach [expr {$::env(CLOCK_REACH) * $dbu}]
set repeater_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set long_nets {}
foreach inst [$block getInsts] {
  if {![tree_cell $inst]} {
    continue
  }
  lassign [centre [$inst getBBox]] driver_x driver_y
  foreach iterm [[output_net $inst] getITerms] {
    lassign [centre [[$iterm getInst] getBBox]] x y
    if {[$iterm isInputSignal] && abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend long_nets $inst
      break
    }
  }
}
set repeaters 0
foreach inst $long_nets {
  set net [output_net $inst]
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  lassign [centre [$inst getBBox]] driver_x driver_y
  set groups [dict create low {} high {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre [[$iterm getInst] getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      set side [expr {[lindex [list $x $y] $axis] < [lindex [list $driver_x $driver_y] $axis] ? "low" : "high"}]
      dict lappend groups $side [list $iterm $x $y]
    }
  }
  foreach side {low high} {
    set group [dict get $groups $side]
    if {[llength $group] == 0} {
      continue
    }
    set repeater [odb::dbInst_create $block $repeater_master clkbuf_repeat_$repeaters]
    set repeat_net [odb::dbNet_create $block clknet_repeat_$repeaters]
    $repeat_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeat_net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $repeat_net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {[llength $group] == 1} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    incr repeaters
  }
}
puts "post cts: [llength $long_nets] long tree nets, $repeaters repeaters"
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Trunk rules
# ----------------------------------------------------------------------------
# Tree nets that feed only tree buffers are the trunk, routed on the clock
# layers at double spacing. The kit's width tables on M5 to M7 leave a wider
# trunk wire no via that fits, so the rule keeps the least width.
set clock_layers $::env(CLOCK_MIN_LAYER):$::env(CLOCK_MAX_LAYER)
create_ndr -name clock_trunk -spacing [list $clock_layers *2]

# Each SRAM clock wire climbs its channel to a 25 fF pin, about 1.2 kohm
# away at the least width. It takes the first wide entry of each width table.
create_ndr -name clock_sram -width {M5 0.12 M6 0.16 M7 0.16} -spacing [list $clock_layers *2]
set sram_rule [$block findNonDefaultRule clock_sram]
foreach gate $::sram_gates {
  [output_net $gate] setNonDefaultRule $sram_rule
}

set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk 0
foreach inst [concat [list $core_mux] [$block getInsts]] {
  if {$inst ne $core_mux && ![tree_cell $inst]} {
    continue
  }
  set reaches_sink 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && ![tree_cell [$iterm getInst]]} {
      set reaches_sink 1
    }
  }
  if {!$reaches_sink} {
    [output_net $inst] setNonDefaultRule $trunk_rule
    incr trunk
  }
}
puts "post cts: $trunk trunk nets on $clock_layers"

# ----------------------------------------------------------------------------
# Clock cells in SLVT
# ----------------------------------------------------------------------------
# The tree is built and balanced in LVT, since the flow bars SLVT until setup
# repair. Every tree buffer and core clock gate then takes its SLVT twin, which
# shortens each stage alike and keeps the balance. SLVT costs leakage on some
# 600 cells, against 55 of the 345 ps of insertion delay at SS (run r09).
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set net [output_net $inst]
  set buffer [expr {[string match BUF* $master] && $net ne "" && [$net getSigType] eq "CLOCK"}]
  set gate [expr {[string match ICG* $master] && ![string match u_clock_switch.* [$inst getName]]}]
  if {($buffer || $gate) && ![$inst isDoNotTouch]} {
    $inst swapMaster [$db findMaster [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]]
    incr swapped
  }
}
puts "post cts: $swapped clock cells swapped to SLVT"

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source $flow_dir/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The constraints are read again with ::clock_tree_built set, which moves the
# port budgets to the built tree's mean arrival.
source $flow_dir/tree_constraints.tcl
check_constraints_after_tree
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# SLVT is open to setup repair alone. Where repair takes more than the
# leakage budget allows, the cells with most slack go back to LVT and sizing
# wins back what it can without SLVT.
unset_dont_use {*_ASAP7_75t_SL}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set_dont_use {*_ASAP7_75t_SL}
if {[hold_slvt_share $::env(SLVT_SHARE)] > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}

# The delay cells are barred with the other weak cells, and are let in for
# hold alone, mostly for the SRAM inputs and their 50 ps hold time.
set hold_options {}
source $::env(ROUTER_HOOK)
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_options
set_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

detailed_placement
global_connect
check_placement -verbose
