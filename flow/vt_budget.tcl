# ============================================================================
# vt_budget.tcl : SLVT share held under the leakage budget
# ============================================================================

# Swaps SLVT cells to their LVT twins, those with the most setup slack first,
# until at most the given share of the cells is SLVT. Fill, decap and taps are
# not counted, and clock cells keep their SLVT. Returns the number of cells
# swapped.
proc hold_slvt_share {percent} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set cells 0
  set fast {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {[string match *_ASAP7_75t_SL [$master getName]] && !$clock} {
      lappend fast $inst
    }
  }
  set excess [expr {[llength $fast] - int($cells * $percent / 100.0)}]
  if {$excess <= 0} {
    return 0
  }

  set ranked {}
  foreach inst $fast {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $inst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  }
  puts [format "vt budget: %d of %d cells were SLVT, %d swapped to LVT" [llength $fast] $cells $excess]
  return $excess
}
