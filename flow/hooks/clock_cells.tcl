# ============================================================================
# clock_cells.tcl : clock switch cells and tree cells by query
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the net on a cell's output, or "" where it has none (a spare cell)
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "" : $net}]
    }
  }
  return ""
}

# the one cell of a kind that a net feeds
proc only_load {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "clock cells: [$net getName] feeds [llength $found] cells of $pattern, not one"
  }
  return [lindex $found 0]
}

# Each clock pin passes one buffer, as every input does. The pre-tree hook
# puts it there, since the flow's port buffering leaves clock inputs alone.
# Returns the buffer, made if the pin has none yet.
proc port_buffer {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[lindex $loads 0] getInst]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)] ${port}_buffer]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  $buffered setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffer
}

# the net behind a clock pin's buffer, or the pin's own net before it has one
proc source_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  return $net
}

# The switch cells are found from the clock pins: each source feeds its gate
# and its test mux, both gates feed the OR, the OR feeds the test clock mux.
proc clock_switch_cells {} {
  set g6_net [source_net pclk_g6]
  set g5_net [source_net pclk_g5]
  set cells [dict create \
    g6_gate [only_load $g6_net ICG*] \
    g5_gate [only_load $g5_net ICG*] \
    g6_mux  [only_load $g6_net AO22*] \
    g5_mux  [only_load $g5_net AO22*]]
  set clock_or [only_load [output_net [dict get $cells g6_gate]] OR2*]
  if {[only_load [output_net [dict get $cells g5_gate]] OR2*] ne $clock_or} {
    error "clock cells: the two gates do not meet at one OR"
  }
  dict set cells clock_or $clock_or
  dict set cells core_mux [only_load [output_net $clock_or] AO22*]
  return $cells
}

# x of a pin's centre, in um
proc pin_x {port} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Placement beside the clock pins
# ----------------------------------------------------------------------------
# x midway between the pclk_g6 and pclk_g5 pins, in um
proc clock_axis {} {
  set block [ord::get_db_block]
  set sum 0.0
  foreach port {pclk_g6 pclk_g5} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  return [expr {$sum / 2 / [$block getDbUnitsPerMicron]}]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Places a cell with its west edge at x (um) in one of the bottom rows,
# snapped to the site grid, mirrored about its own vertical axis when asked.
proc place_in_row {inst x row_index mirror} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
  set row [lindex $rows $row_index 0]
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] x0 y0
  set x_site [expr {$x0 + round(($x * $dbu - $x0) / $site) * $site}]
  set flipped [expr {[$row getOrient] eq "MX"}]
  set orient [lindex {{R0 MY} {MX R180}} $flipped $mirror]
  place_inst -name [$inst getName] -location [list [expr {$x_site / double($dbu)}] [expr {$y0 / double($dbu)}]] \
    -orientation $orient -status FIRM
}

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------
# Placement repair also uses the tree's buffer masters on data nets, so a
# tree cell must drive a clock net as well.
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {!($master in $::env(CTS_BUF_LIST) || $master eq $::env(CTS_ROOT_BUFFER))} {
    return 0
  }
  set net [output_net $inst]
  return [expr {$net ne "" && [$net getSigType] eq "CLOCK"}]
}

# a tree cell reached from the root net through tree cells alone
proc ungated {inst root_net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $root_net} {
      return 1
    }
    set inst [driver_of $net]
    if {$inst eq "" || ![tree_cell $inst]} {
      return 0
    }
  }
  return 0
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
