# ============================================================================
# scan_cells.tcl : scan flop queries shared by stitch and reorder
# ============================================================================

# A chain must not end on the first stage of a synchroniser. Such a flop takes
# its D from an asynchronous input or from a flop on another clock.
proc first_stage {inst} {
  set d_pin [get_pins [$inst getName]/D]
  set own_clocks [lsort [get_property [get_pins [$inst getName]/CLK] clocks]]
  foreach start [get_fanin -to $d_pin -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      if {[get_name $start] in $::env(ASYNC_INPUTS)} {
        return 1
      }
    } elseif {[lsort [get_property $start clocks]] ne $own_clocks} {
      return 1
    }
  }
  return 0
}

proc clock_of {inst} {
  return [join [lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]] +]
}

proc connect_net {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# the net that carries a flop's QN, made for a flop whose QN is unread
proc scan_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}
