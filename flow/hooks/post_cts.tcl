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
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# The SRAM clock pins sit at the far end of their pin channels, where no row
# reaches. Each gets a buffer of its own at the channel mouth, a sibling of
# the nearest ungated leaf, so that the SRAM is clocked with the flops around
# that leaf.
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

set row_south 1e18
foreach iterm $::sram_clock_pins {
  set row_south [expr {min($row_south, [[[$iterm getInst] getBBox] yMin])}]
}
set mouth_y [expr {$row_south - round(2 * $dbu)}]

set sram_buffer [$db findMaster $::env(CTS_SRAM_BUFFER)]
set index 0
foreach iterm $::sram_clock_pins {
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
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($mouth_x)}] $mouth_y
  $buffer setPlacementStatus PLACED
  puts [format "post cts: %s clocked beside %s, %.1f um from the mouth" \
    [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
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
for {set index 0} {$index < [llength $::sram_clock_pins]} {incr index} {
  assign_ndr -ndr clock_sram -net clknet_sram_$index
}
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
    assign_ndr -ndr clock_trunk -net [[output_net $inst] getName]
    incr trunk
  }
}
puts "post cts: $trunk trunk nets on $clock_layers"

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
# hold alone: the SRAM write data and the scan hops each need several.
unset_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

detailed_placement
global_connect
check_placement -verbose
