# ============================================================================
# pre_cts.tcl : clock switch cluster and tree root before the tree
# ============================================================================

source [file dirname [info script]]/clock_cells.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The platform prices clock wires at 51 ohm/um, near M2. The tree is built
# for M5 (19 ohm/um), where its trunk is routed.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spares go in after placement, so that neither the placed netlist nor scan
# sees them, and before the tree, which then routes around them.
source [file dirname [info script]]/../spares.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Clock switch cluster
# ----------------------------------------------------------------------------
# Each clock pin gets its buffer first, standing over the pin in the bottom
# row, the pclk_g5 one mirrored like its gate. The two gates stand mirrored
# about the point between the pclk_g6 and pclk_g5 pins, so that both input
# wires have the same length. The OR and the test clock mux sit on that axis
# in the rows above.
set port_buffers [lmap port {pclk_g6 pclk_g5 scan_clk} {port_buffer $port}]
set cells [clock_switch_cells]
dict with cells {}
set axis [clock_axis]

# row 0: each port buffer over its pin
foreach port {pclk_g6 pclk_g5 scan_clk} buffer $port_buffers mirror {0 1 0} {
  place_in_row $buffer [expr {[pin_x $port] - [width_of $buffer] / 2}] 0 $mirror
}

# row 1: the two gates, back to back on the axis
place_in_row $g6_gate [expr {$axis - [width_of $g6_gate]}] 1 0
place_in_row $g5_gate $axis 1 1

# row 2: the OR on the axis, each test mux outside it
set or_west [expr {$axis - [width_of $clock_or] / 2}]
set or_east [expr {$axis + [width_of $clock_or] / 2}]
place_in_row $clock_or $or_west 2 0
place_in_row $g6_mux [expr {$or_west - [width_of $g6_mux]}] 2 0
place_in_row $g5_mux $or_east 2 1

# row 3: the test clock mux on the axis
place_in_row $core_mux [expr {$axis - [width_of $core_mux] / 2}] 3 0

# A cluster cell on a tap would be an illegal placement that the legaliser
# cannot mend, since both are fixed.
set cluster [concat $port_buffers [dict values $cells]]
foreach inst $cluster {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {FIXED LOCKED}} {
      set fixed [$other getBBox]
      if {[$fixed xMin] < [$box xMax] && [$fixed xMax] > [$box xMin] && [$fixed yMin] < [$box yMax] && [$fixed yMax] > [$box yMin]} {
        error "pre cts: [$inst getName] overlaps the fixed cell [$other getName]"
      }
    }
  }
}

# The cluster is the first part of every insertion delay, so its cells take
# their SLVT twins, as the tree buffers do after the tree. Both gates change
# alike, and the two modes still differ by the OR's pins alone.
foreach inst $cluster {
  set slvt [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  $inst swapMaster [$db findMaster $slvt]
  puts [format "pre cts: %-40s %-22s at %s" [$inst getName] $slvt [$inst getLocation]]
}
set_dont_touch [lmap inst $cluster {$inst getName}]
detailed_placement

# ----------------------------------------------------------------------------
# Tree root
# ----------------------------------------------------------------------------
# The tree is built below the test clock mux only. The source wires, the
# gated sources, the OR and the test mux outputs that clock the switch's own
# flops are left as they are, so that the two modes share every cell behind
# the cluster.
set root_net [output_net $core_mux]
set skipped {}
foreach net [list [[$block findBTerm pclk_g6] getNet] [[$block findBTerm pclk_g5] getNet] \
               [[$block findBTerm scan_clk] getNet] {*}[lmap buffer $port_buffers {output_net $buffer}] \
               [output_net $g6_gate] [output_net $g5_gate] [output_net $clock_or] \
               [output_net $g6_mux] [output_net $g5_mux]] {
  lappend skipped [$net getName]
}
set_cts_config -skip_nets $skipped

# Each SRAM has a clock gate of its own, which drives its clock pin alone.
# The gates come off the root while the tree is built, so that the tree
# builder gives them no branch, and the post-tree hook hangs each one on the
# register tree at its SRAM's pin channel.
set ::sram_gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[output_net $inst] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend ::sram_gates $inst
      break
    }
  }
}
set sram_gate_master [$db findMaster $::env(CTS_SRAM_GATE_CELL)]
foreach inst $::sram_gates {
  [$inst findITerm CLK] disconnect
  $inst swapMaster $sram_gate_master
}
puts "pre cts: [llength $::sram_gates] SRAM clock gates taken off [$root_net getName], made $::env(CTS_SRAM_GATE_CELL)"

# The RTL's other clock gates are the kit's smallest, and each drives a
# subtree of up to 160 flops. They take the stronger gate, so that the gated
# branches, which the rest of the tree is balanced to, stay short.
set gate_master [$db findMaster $::env(CTS_GATE_CELL)]
set gates 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "pre cts: $gates clock gates on [$root_net getName] made $::env(CTS_GATE_CELL)"
detailed_placement

# An SRAM clock pin on the root itself would get an early branch of its own.
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    error "pre cts: [[$iterm getInst] getName] is clocked from the root, not from its gate"
  }
}

# ----------------------------------------------------------------------------
# Tree options
# ----------------------------------------------------------------------------
# The flow's tree command takes CTS_ARGS after this file. The router's own
# tree options come from its hook and are added to them.
set tree_options {}
source $::env(CTS_HOOK)
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) $tree_options]
