# ============================================================================
# footprint.tcl : macro row, keep-outs and pins from the plan
# ============================================================================

# The flow has already made the outline from DIE_AREA and CORE_AREA, which
# are read from this same plan, so the plan's outline and track commands are
# passed over and the rest is run as written.
# Revision cells are fixed where the plan puts them and kept dont_touch, so
# that no repair, tie fanout split or legalisation resizes, removes or moves
# them. The net from the tie to the buffer is dont_touch as well, because a
# metal step moves exactly that net.
proc place_fixed_cell {name master location orient} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "footprint: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "footprint: $name is [[$inst getMaster] getName], the plan says $master"
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 1
    }
  }
}

set plan [open $::env(FLOORPLAN_PLAN)]
set command ""
while {[gets $plan line] >= 0} {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[lindex $command 0] ni {initialize_floorplan source}} {
    eval $command
  }
  set command ""
}
close $plan

# The plan marks its pins as placed, which would let the flow's pin placer
# move them off their designed order. They are fixed instead.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}

# The flow's floorplan stage repairs timing after this file without setting
# the dont-use list, which let it swap flops to SLVT. The list is set here.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraints are read again under the team's check, which stops the
# flow on a name that matches nothing. Open SI pins would read as
# unconstrained ends once the flops are swapped, so setup is checked here.
source [file dirname [info script]]/../constraints.tcl
check_constraints
